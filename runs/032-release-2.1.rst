=================================
Run 032: release 2.1, clean build
=================================

``make signoff`` ran at eight threads in a clean checkout of commit 6be55e9
with an empty ``build/``, from 22:36 UTC. It rebuilt both levels from their
RTL with release 2.0's scripts, filled them, made release 2.1's ECO on the
routed top with its checks before routing, carried the fill onto it, ran
the six sign-off runs two at a time and every own check in five groups side
by side, and ended at 00:36 UTC, after 120 minutes. It ended with an error,
because ``eco-fill-checks`` failed in the check phase (section 4).

1. Start
========

The rebuilt release 2.0 gives the order's sums (run 029): the top's final
DEF cfd6a0b6..., its netlist a60540bc... and the lane's DEF 0a86f81a....
The ECO's final DEF, netlist and GDS equal those of run 029 byte for byte.

2. Sign-off
===========

.. table:: Verdicts of the clean build

   ==================  ===================================  ========
   Configuration       Verdict                              Ended
   ==================  ===================================  ========
   evp_lane            SIGNOFF PASS, 30 passed              23:08
   evp_lane_fill       SIGNOFF PASS, 31 passed              23:08
   evp_top             SIGNOFF PASS, 31 passed              23:19
   evp_top_fill        SIGNOFF PASS, 32 passed, with the    23:24
                       kit's density deck on the whole
                       filled block
   evp_top_eco         SIGNOFF PASS, 32 passed              23:39
   evp_top_eco_fill    SIGNOFF PASS, 32 passed, with the    23:45
                       kit's density deck on the whole
                       filled ECO
   ==================  ===================================  ========

Every figure of the six runs equals the rows of ``runs/signoff.csv``,
against which each run's ``record`` check passed. ``evp_top_eco`` holds
release 2.0's final top frozen in its ports, pins, pin order, outline,
netlist, placement, base layers and clock tree but for the eleven spares and
the two flops whose pins moved, with no cell added, removed, moved or
resized and 36 nets rerouted. ``evp_top_eco_fill`` holds the ECO's routed
top frozen as ``evp_top_fill`` holds release 2.0's. The verdict lines are
in ``reports/032/signoff_verdicts.txt``.

3. Release runs
===============

``signoff run --release`` ran on this run's build with an ``--out`` folder
of its own for each configuration, beside the own checks, two at a time.
All four gave ``SIGNOFF PASS`` with nothing open: ``evp_lane`` (30 passed)
at 23:33, ``evp_lane_fill`` (31) at 23:34, ``evp_top_eco`` (32) at 23:47 and
``evp_top_eco_fill`` (32) at 23:52. The lines are in
``reports/032/release_runs.txt``.

4. Own checks
=============

The own checks ran in five groups side by side. Every check of release 2.0
passed on the rebuilt release 2.0 with its bad input failing, with run 028's
figures (flat setup +0.756 ns, fast hold +0.016 ns, fill cost 29 ps in the
block and 28 ps in the lane, clock move 9.4 ps, drop 0.37% and 0.42%,
63.5% of the via current limit, 837 spares per lane and 864 at the top,
quiet mutants 72 of 72, the final lane and top netlists proved equal to the
RTL). On the ECO:

* the checks before routing: next states 1,741 of 1,741 and the swapped
  multiplexer failing, the equivalence checker EQUIVALENT, the sign-off's
  logic checks passed, scan, reset, BIST and held-stream BIST passing;
* the patch's bench (twelve runs as the sign-off builds them and from X),
  the seven flag cases failing on release 2.0's RTL and the two others
  passing, 38 of 38 mutants of the patch caught and the bad input with one
  survivor;
* flat timing in every mode at both corners (setup +0.756 ns, fast hold
  +0.016 ns, insertion 2.349 to 2.577 ns, skew 0.228 ns, SRAM advance 0.861
  to 0.901 ns) and its bad inputs; every new path's slack as in run 029;
* the grid (0.37% and 0.42%, 63.5%), TopMetal2 spacing, channels, every
  layer inside the outline, each with its bad input;
* scan through every chain with the flag's flop on chain 19 and the 63
  unused spare flops left out, reset from X, BIST and held-stream BIST on
  the final netlists, each with its bad inputs, the scan check failing on a
  lane flop taken off chain 1; on the ECO's netlist it also fails on the
  middle flop of the top's chain 19 taken off it
  (``u_reg_port.u_status_sync.stage1[3]``, ``make
  eco-scan-off-chain-fault``, run on the working build, whose ECO equals
  this run's byte for byte, after this run);
* the final netlist proved equal to the patched RTL, its bad input not
  equivalent; the spare map with the used spares as recorded, and both bad
  inputs failing; the proofs on the patched copy;
* the fill's bounds: no bound missed, setup 29 ps under the slack without
  fill, hold bounded at +0.015 ns, clock move 9.3 ps (run again alone, see
  below), and every bad input of the fill checks;
* the mask comparison: 16 of 55 layers differ, none below Metal1, and its
  three bad inputs failing.

In the check phase the groups' sub-makes each evaluated the stages' stamps.
Two of them wrote the top's floorplan stamp at once and one took the other's
half-written file for a change, so the top was run again from its floorplan
inside the checks (23:45 to 23:48), and ``count-spares`` rewrote the top's
spare map, which made the ECO's edit, checks before routing, route, GDS and
fill run again (23:48 to 23:59). Every file came out byte-equal: the sums of
the top's DEF and netlist and of the ECO's DEF, netlist, GDS and filled GDS
after the run equal those before it and those of run 029. The flat run of
the ECO's fill without fill in mbist mode at the fast corner ran while its
parasitics were written again and left no figures, so ``eco-fill-checks``
failed; run again alone in the same checkout from 00:40 to 00:58 UTC it passed
(no bound missed, largest clock move 9.30 ps, exit 0); its make ran the
ECO's edit, checks before routing, route and fill once more before it,
because the rewritten spare map was newer than them. Other checks read files while they were written again and
passed. Commits c7c02bf (each make writes its own temporary stamp file) and
c7e08c4 (``count-spares`` writes maps of its own) remove both causes; no
clean run has exercised them yet.

The result lines are in ``reports/032/own_checks.txt``.

5. Hand-off set
===============

``make eco-handoff`` ran on this run's build after ``make signoff`` and the
check run again (00:58 to 01:26 UTC), and earlier on the working build,
whose set it equals file by file where compared (GDS, DEF, netlist, LEF,
spare map, constraints, models). It runs release 2.0's hand-off recipe by
sub-make on the ECO's top, fill, fill sign-off and flat timing, and adds
both levels' final DEFs, whose full SHA-256 the manifest lists. The set
holds 61 files: the filled GDS, LEF, netlist, final DEF and spare-cell map
of both levels (the top's map marking the 11 used spares), parasitics by
corner without fill and with grounded fill, setup and hold views of the
lane, the top's setup and hold models and constraints of each mode and
corner, the tap map and the reports.

Its checks gave these results:

* setup and hold views of the top against the flat timing with and
  without fill: pass in every mode and corner;
* the lane's views and extraction: pass;
* the top's models: fail at the ``clk_reg`` ports as in release 2.0, 21 to
  27 ps better than the netlists at the slow corner (``reg_rdata[0]`` hold
  +1.547 against +1.520 ns), 14 ps at the fast and 19 ps at the typical
  corner; the target ends with exit 2 (``signoff/pending``);
* every bad input of the set failed as it must, and those of the ECO's
  additions too: a fill report with a miss or without its result line, a
  final DEF off its sum and the flag's flop unclocked.


6. Not checked
==============

The sign-off runs and the own checks ran side by side, so their times are
not those of a run alone. The hand-off set's model comparison misses at the
``clk_reg`` ports as in release 2.0 (K9, ``signoff/pending``).
