=============================
Run 022: the spare-cell trial
=============================

Spare cells change the netlist that several checks compare, and the project's
scan checks count every scan flop against the chains. Before the full set was
placed, a trial with one group at each level ran every check that reads the
placed or final netlist, so that a spare read as a fault would show there.

1. Group and reach
==================

A group holds 27 cells on 372 um^2: 2 ``sg13g2_sdfrbp_1``, 3 ``inv_1``,
3 ``nand2_1``, 2 ``nor2_1``, 2 ``a21oi_1``, 2 ``o21ai_1``, 2 ``mux2_1``,
1 ``xor2_1``, 1 ``xnor2_1`` and 2 ``buf_4``, with 6 ``tielo`` and 1 ``tiehi``,
none driving more than eight pins. Groups go in after global placement and
scan stitching, before detailed placement and the clock tree, at the centers
of clusters of the placed registers, and placement stops if a register lies
more than 150 um (x plus y) from a group. Every input is tied low except the
flops' reset, which is tied high, so each spare flop's clock is held low and
off the tree. Gates, buffers and tie cells carry ``dont_touch``. The flops do
not, because that stops the clock tree builder, and they have neither load nor
clock for any repair to act on. The plan is in section 13.5 of the
specification.

2. Trial
========

The trial build (one group per level, four threads) ran these checks.

.. table:: Checks on the trial build

   ==========================================================  ========  ========
   Check                                                       Lane      Top
   ==========================================================  ========  ========
   sign-off structure, equiv, rtl, crossings, placement        pass      pass
   sign-off --early (lock, sdc, constrained, exceptions)       pass      pass
   floorplan and scan targets (``check-floorplan-lane``)       pass      n/a
   placement checks of CI (``ci-lane``, ``ci-top``)            pass      pass
   scan shift, reset and four-state, BIST netlist runs         pass      pass
   bad inputs of the netlist runs (``check-sims-fault``)       fail      fail
   final lane netlist against the RTL (``equiv-lane-final``)   pass      n/a
   spare count after routing (``count-spares``)                27 of 27  27 of 27
   ==========================================================  ========  ========

Two faults showed on the trial and were fixed in the scripts, not by moving
or removing a spare.

* Each tie net had its tie cell's name. Yosys then refused the final lane
  netlist, and the sign-off's structure, equiv, rtl and crossings could not
  run. The nets are now named ``spare_NN_low_K`` and ``spare_NN_high_K``.
* The top's placement check in CI counted the spare flops as registers
  without a clock. It now finds those by their clock pins and leaves out only
  the flops of the placed spare map, and a functional flop with its clock pin
  disconnected still fails it.

The scan checks leave out exactly the flops of each level's spare map. A map
flop on a chain, a map flop missing from the netlist, or a run without the
maps fails them, and a functional flop taken off its chain with the chain
closed around it fails both the floorplan check (``make
check-floorplan-spares-bad``, "1 scan flops are in no chain") and the netlist
scan run ("1 registers on no chain"). No ``[[allow]]``, ``except`` or pending
row was needed. The fill's ``frozen`` check was not run on the trial. It
belongs to the sign-off of the filled levels of the full build.

3. Full placement
=================

The first full build stopped at the reach check with a register 221.9 um from
its group: the legalizer keeps other cells out of the lane's correlator strips,
which pushed the groups sited there out of them. Such groups now join the
strip's region.

.. table:: Spare cells after routing, full build

   ===========  ======  ===========  ===========  ==========  ==================
   Level        Groups  Spare cells  Spare flops  Tie cells   Farthest register
   ===========  ======  ===========  ===========  ==========  ==================
   each lane    31      620          62           217         128.9 um
   top          30      600          60           210         134.4 um
   ===========  ======  ===========  ===========  ==========  ==================

Every spare and tie cell of both levels was found after routing, placed and
unconnected at its outputs. The block holds 4,158 of them. The lane's placed
utilization rose from 0.550 to 0.573, and its worst setup path in sign-off
from +1.083 to +0.756 ns (run 021). The same checks as on the trial passed
again on the full build, with the sign-off's ``constrained``, ``electrical``
and ``clocks`` added at both levels. The table is that of the full build at
commit fe4f8fc. The clean build of release 2.0 (run 026), whose top was placed
again after its TopMetal2 bands, holds 32 groups and 864 cells at the top,
every register within 131.3 um, and ``make count-spares`` found every spare
and tie cell of both levels after routing.
