==============================
Run 019: fill of both levels
==============================

Release 1.2 fills both levels so that the block meets the kit's density
rules on its own (specification, section 17). This record covers the trials
that chose the fill's tool, shape and clearances, the timing method, and the
first passing sign-off of the filled lane. The inputs were the release
databases of the build folder: the lane of release 1.0 and the top after the
ECO of release 1.1 (run 018).

1. The router's fill command
============================

The router's ``density_fill`` was run on the lane's release database with
pieces of 1 to 5 um kept 0.42 um off every shape, as the kit's rules allow.
It took 0.2 s and added the densities listed below to the lane's own. It
fills the core only, keeps out of each SRAM's obstruction, and keeps one
spacing to every shape of a layer.

=========  =========  =========  =========  =========  =========  =========
Layer      Metal1     Metal2     Metal3     Metal4     Metal5     TopMetal1
=========  =========  =========  =========  =========  =========  =========
added      12.62%     16.34%     13.73%     16.12%     40.07%     17.80%
=========  =========  =========  =========  =========  =========  =========

It has no setting for a clearance that depends on the net, so it cannot keep
fill off clock nets and the worst paths' nets by more than the rule, and it
draws no Activ, which is not a routing layer of the technology LEF. The
fill is therefore drawn by a KLayout script that finds each layer's free area
by query (``flow/lib/fill.py``).

2. Extraction with fill
=======================

The extractor reads no fill: the lane's SPEF with the router's fill in the
database was byte-equal to the SPEF without it. Fill is therefore made one
grounded special net in a copy of the DEF for extraction.

The router's extraction of the unchanged lane DEF equals the sign-off
extraction byte for byte. With the fill of one corner of 100 um only (447
shapes) made a grounded net, it read 3.7% more capacitance in total and
15.6 fF more on the lane's clock root (0.103 pF), the same as with an empty
ground net alone or with the DEF's FILLS section alone. OpenROAD, which
sign-off runs, read 0.01% more for that corner. A first flat timing with the
router's extraction gave clock arrivals 81 ps later and setup 0.2 ns worse,
nearly all of it from that offset. The grounded copies are extracted by
OpenROAD.

3. Three fill plans
===================

Each plan was run on the lane, whose Metal2 and Metal3 are the hardest
layers: the SRAMs own Metal1 to Metal4 over 36% of its area, and the kit's
SRAM layouts leave their bit cells empty. The figures are the lane's global
densities with the fill. The clearances from clock wires count from the clock
wire's own layer outwards.

=================================================  ===========  =========  =========
Plan                                               Clock        Metal2     Metal3
=================================================  ===========  =========  =========
A: stripes of 2 and 1 um along each layer's        3.0, 1.0 um  31.73%     33.20%
direction, cut every 20 um
B: the free area cut into pieces of 1 to 5 um      3.0, 1.0 um  36.09%     38.19%
B with 3.0 um on every layer                       3.0 um       33.74%     35.84%
B with 5.0 um on every layer                       5.0 um       31.10%     33.36%
C: B with the worst paths' nets kept 1.0 um off,   2.6, 2.6,    36.21%     36.62%
pieces at fault cut or dropped                     1.0, 0.5 um
=================================================  ===========  =========  =========

Stripes on a fixed grid miss channels narrower than about 2.4 um that run
along them, which is where most of the free Metal2 lies. Cutting the free area
itself into pieces fills those channels. The grounded extraction of plan B
with 3 um on the clock wire's own and next layer changed 454 of the lane's
578 clock nets, by up to 1.35 fF on a leaf (5%) and 0.3 fF on the root, and
with 5 um on every layer still changed 16, all on the nets that run on
TopMetal1. Every um of clock clearance on every layer costs about 1.2 points
of the lane's Metal2, and at 5 um the lane falls 4 points under the rule.
Plan C keeps the clock clearance just past the extractor's table (2.52 um) on
the clock wire's own and next layer, and the flat timing takes the clock
arrival moves that remain off both checks (section 5).

4. Design rule checks of the filled lane
========================================

The first sign-off DRC of the filled lane, with the kit's extra rules, found
188 pieces under 1 um wide and 142 pairs under 0.42 um apart on Metal2 (and
fewer on Metal3 to Metal5). Cutting the free area leaves pieces of 0.998 um
where the opening took half a width less one grid step, and necks and
staircases whose corners come closer than the rules allow once measured
Euclidean. The opening now takes half a width plus one step, and each piece
at fault is cut around its marker twice and dropped if still at fault. The
next run found pieces off the 5 nm grid, from cutting around the markers'
diagonal edges: the cut is now the marker's box grown out to the grid, and
the stage stops if any fill shape is off the grid. The third run passed.

.. code-block:: text

   FAIL  drc          3 of 11 items passed, 336 s
           fail rule/M2Fil.a1: 188 of 'Min. Metal2:filler width = 1.00' at (708.83, 694.68) ...
           fail rule/M2Fil.b: 142 of 'Min. Metal2:filler space = 0.42' at (735.87, 614.04) ...
   FAIL  drc          3 of 7 items passed, 347 s
           fail rule/metal2_filler_Offgrid: 171 of '3.1 metal2_filler_Offgrid: ...
   PASS  drc          3 of 3 items passed, 438 s
           note: density was not checked

The repairs dropped 0.16 points of the lane's Metal2, which then missed its
target of 35.5% at 35.46%. The clock clearance of 3.0 um on the own and next
layer was brought to 2.6 um, past the extractor's 2.52 um, which gave 36.21%.

5. Timing with fill
===================

The flat block was timed on the sign-off netlists and parasitics of release
1.1 (runs of the build folder), once with the grounded copies of both levels
and once without fill (``make fill-clock-arrivals``). Every clock arrival at
every register and SRAM clock pin, early and late, was compared.

========  ================  ============  =============  ========  ============  ===========
Mode      Corner            Setup, fill   Hold, no fill  Move      Setup bound   Hold bound
========  ================  ============  =============  ========  ============  ===========
func      slow              +0.462 ns     +0.202 ns      16.8 ps   +0.445 ns     +0.185 ns
func      fast              +2.827 ns     +0.051 ns      6.3 ps    +2.821 ns     +0.045 ns
shift     slow              +3.387 ns     +0.202 ns      16.8 ps   +3.370 ns     +0.185 ns
shift     fast              +6.479 ns     +0.068 ns      6.3 ps    +6.473 ns     +0.062 ns
========  ================  ============  =============  ========  ============  ===========

Without fill the block's setup was +0.570 ns at func/slow, so grounded fill
costs it 0.108 ns. The worst setup path is the same in both runs, from the
BIST start synchronizer to ``cand_ready``. The largest clock move is 16.8 ps,
at ``u_tag_fifo.write_ptr_q[3]``, whose leaf in the top gained 4 fF. The
insertion delay went from 2.465 to 2.475 ns and the skew from 0.218 to
0.216 ns at the slow corner.

The lane alone, timed the same way with its own constraints, had +0.610 ns
of setup at the slow corner without fill and +0.484 ns with grounded fill. Its
clock arrivals moved by at most 4.8 ps at the slow corner and 1.7 ps at the
fast one, so its sign-off hold of +0.010 ns at the fast corner is bounded by
+0.008 ns with fill. These lane figures come from a timer session run by hand
on the filled lane's sign-off netlist and both parasitics files, without the
sign-off's port drivers and loads.

6. Sign-off of the filled lane
==============================

The filled lane's whole sign-off passed with the kit's extra rules (862
rules), the release database with its fill as the DEF's FILLS, and
``[frozen]`` on the release DEF.

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 92 s
   PASS  drc          3 of 3 items passed, 403 s
   SIGNOFF PASS evp_lane_fill: 30 passed; not applicable: rebuilt, levels, faults, record

The first whole run failed only its goal of no rerouted net, with 1: the DEF's
NETS and SPECIALNETS sections were byte-equal to the release's, and the one
item is the fill. The goal was set to 1 with that reason before the next run.

7. Not checked
==============

The coupling of a floating fill piece between two signal wires, which can
carry one wire's switching to the other, is outside both bounds. The kit's
density deck was not run on the lane alone, which the top's sign-off judges
as part of the block.
