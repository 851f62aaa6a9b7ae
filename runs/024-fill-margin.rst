==================================
Run 024: fill that keeps the margin
==================================

In release 1.2 grounded fill took 0.108 ns from the block's worst setup path
and 0.126 ns from the lane's (run 019). The nets of each level's 400 worst
paths kept fill 1.0 um off on their own layer only, so fill above and below
them stayed, and the bound took the block's largest clock move (16.8 ps, at a
register of the tag FIFO) off every path. The GatPoly no-fill marker, drawn
as squares of 399.5 um with gaps of 0.5 um, closed the block to poly fill
(review table, K1 and K3).

1. Changes
==========

* The nets kept off are those of every path within 0.3 ns of the worst setup
  slack at the slow corner and within 0.05 ns of the worst hold slack at the
  fast corner, in func, shift and mbist, chosen on each level's final netlist
  with the kit's Liberty and the sign-off extractor's rules, the top timed
  flat with its lanes. The windows replace a fixed count of 200 paths.
* Those nets keep fill 2.6 um off on their own layer and 1.0 um off their
  footprint on every other layer in the lane, 2.6 um on the next layers for
  nets within 0.1 ns of the worst; the top keeps 3.5 um and 2.6 um. The
  lane's clock wires keep fill 1.0 um off their footprint above and below.
* Each path is bounded by the clock arrival moves at its own launch and
  capture pins, and the block's largest move is reported beside it. Setup
  with the grounded-fill bound may fall at most 30 ps under its slack
  without fill, at the slow corner in every mode, and ``make
  fill-lane-timing`` times the lane alone in the same way.
* Each level draws GatPoly fill inside its Activ fill, set in by 0.2 um and
  kept 1.1 um from diffusion, poly, contacts, implants, wells and TRANS, and
  no GatPoly marker is drawn.

2. Results on the release 1.2 layouts
=====================================

The changed stage ran on the routed databases of run 020, so that the
figures compare with release 1.2's fill on the same layouts.

.. table:: Setup at the slow corner, ns

   ======  =====  ========  ===============  ===============  ===============
   Level   Mode   No fill   Fill of 1.2      Fill of 1.2,     This fill,
                            grounded         bound            bound
   ======  =====  ========  ===============  ===============  ===============
   lane    func   +0.610    +0.484           +0.483           +0.595
   lane    shift  +18.208   +18.025          +18.024          +18.194
   block   func   +0.570    +0.462           +0.452           +0.563
   block   shift  +3.475    +3.387           +3.373           +3.457
   ======  =====  ========  ===============  ===============  ===============

Grounded fill now costs the block 7 ps in func and 18 ps in shift and the
lane 15 ps and 14 ps, against the limit of 30 ps. The largest clock arrival
move at the slow corner is 11.1 ps in the block, at ``core_idle_q`` of the
top (16.8 ps with release 1.2's fill), and 5.1 ps in the lane. Hold at the
fast corner is bounded by +0.047 ns in the block and +0.010 ns in the lane,
against +0.051 ns and +0.011 ns without fill.

The kit's density deck passed all its rules on the filled block. Against
release 1.2's fill, the block loses 0.7 to 1.7 points on Metal1 to Metal5,
and Metal2 keeps 37.07%. The lane alone reaches 35.52% on Metal2 and 36.76%
on Metal3, because its SRAMs own Metal1 to Metal4 over a third of its area.
The block's GatPoly density is 25.36% with fill.

3. Release 2.0
==============

On the layouts of release 2.0 the block's Metal2 density with fill is 36.98%,
0.02 points under the plan's margin of 2 points inside the kit's 35% rule, so
the stage's Metal2 target of the block is 36.5% (run 026).

The bad inputs of ``make fill-faults`` include a moved capture clock, flat
and in the lane, a lane held to a cost of 0 ns and a GatPoly piece set in by
0.1 um.
