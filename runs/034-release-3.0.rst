=================================
Run 034: release 3.0, clean build
=================================

``make signoff`` ran at eight threads in a clean checkout of commit ba50c8c
with an empty ``build/``, from 10:46:57 UTC. It built both levels from their
RTL, filled them, ran the four sign-off runs two at a time and the own checks
in three groups side by side, and ended at 12:18:50 UTC, after 92 minutes,
with an error: ``quiet-mutants`` failed, and its group stopped before its
last line (section 3).

1. Start
========

The layouts equal those of the working build of run 033 byte for byte, and
the lane's is release 2.0's.

============================== ==========================================================
File                           SHA-256, first 20 digits
============================== ==========================================================
evp_top/final/evp_top.def      ef17f8dd8927dd7252f8
evp_top/final/evp_top.v        ec3ffa7ea3840d6e1785
evp_lane/final/evp_lane.def    0a86f81a38046cce0776 (release 2.0's)
evp_top_fill/evp_top.gds       99755bb16ac7c2c2684c
============================== ==========================================================

2. Sign-off
===========

.. table:: Verdicts of the clean build

   ==================  ===================================  ==========
   Configuration       Verdict                              Report at
   ==================  ===================================  ==========
   evp_lane            SIGNOFF PASS, 30 passed              11:31
   evp_lane_fill       SIGNOFF PASS, 31 passed              11:31
   evp_top             SIGNOFF PASS, 31 passed              11:49
   evp_top_fill        SIGNOFF PASS, 32 passed              11:55
   ==================  ===================================  ==========

The ``record`` check of each run found its figures within 2% of
``runs/signoff.csv``, whose top rows run 033 wrote. The main figures are
setup +0.756 ns (lane) and +0.746 ns (top) at the slow corner, hold +0.029 ns
and +0.030 ns at the fast corner, 22.1 mW for each lane and 91.2 mW for the
block at the workload, and mutants caught 96.7% (lane) and 93.3% (top).

3. Own checks
=============

The three groups ran side by side, and no stage of either level ran again
inside them, so the two race fixes of run 032 (commits c7c02bf and c7e08c4)
hold. Every check below passed and every bad input failed as it must, but
for ``quiet-mutants``.

* fill group: flat timing (setup +0.746 ns, hold +0.020 ns, insertion 2.564
  ns, skew 0.224 ns, SRAM advance 0.861 to 0.871 ns) and its two bad inputs;
  the reset paths into the SRAMs (setup +0.393 ns, hold +0.576 ns) and their
  bad input; the fill's bounds (block 21 ps, lane 28 ps, largest clock move
  11.51 ps and 7.30 ps, hold bound +0.018 ns) and their bad inputs; the flat
  grid (0.37% and 0.42%, 63.5% of the via limit), TopMetal2 spacing,
  channels and the grid's bad inputs; every layer of both levels, filled and
  not, inside the outlines, and its bad input;
* logic group: the spare maps (837 cells at each level, all unused) and
  their bad inputs, the lane's floorplan targets, both final netlists proved
  equal to the RTL with their bad inputs, the netlist simulations (scan
  shift, reset from X, BIST in 10,267 cycles) and their bad inputs, the BIST
  streams, and the BIST trace proof with its bad input;
* proofs group: all eleven proofs and their bad inputs, the reset-edge bench
  (4 of 4 runs) and its bad input (all four fail on ``SRAM HOLD``).

``quiet-mutants`` stopped before any run, because its list had no mutant for
the lines that releases 2.1 and 3.0 added to the RTL::

    mutants: added lines without a mutant:
      rtl/top/evp_reg_port.sv: assign unmapped_access = register_access & ...

Its group then left ``compare-lane-parasitics`` and ``compare-lane-views``
unrun. Commit 8196ce4 completes the list (134 mutants) and adds two bench
checks, and changes no file that a layout or a view reads.

4. At commit 8196ce4
====================

The build's checkout was moved to commit 8196ce4, whose differences from
ba50c8c are the mutant list, the bench's two new checks and the bench record,
and the following ran there on the same build.

* ``compare-lane-parasitics`` and ``compare-lane-views``: the lane flow's
  extraction equals the sign-off's at every corner (19,094 nets, 0.0000%),
  and the lane's views read every port within 6 ps of the netlists; both
  passed.
* The sign-off's ``bench`` and ``gatesim`` of both levels (``--only``, each
  with its own folder): top 16 of 16 and 24 of 24, lane 15 of 15 and 24 of
  24, the netlist runs from all ones and from random starts included.
* CI (``.ci/run``, a fresh clone, an empty HOME): 13 passed, 0 failed, with
  the sign-off's bench, coverage and mutants of both levels.

The post-freeze mutants (``make quiet-mutants``) were run on the working
tree with the list and bench of commit 8196ce4, whose script differed only in
its banner, its description and a blank line: 134 of 134 caught in 63
minutes, and ``quiet-mutants-fault`` found its one survivor. The same target was started on commit
8196ce4 in a clean clone at 12:49 UTC and had not ended when this record was
written, so no clean-clone figure is given.

5. Hand-off
===========

``make fill-handoff`` ran in the build's checkout at commit 8196ce4 from
12:21 to 12:55 UTC and wrote the set of 50 files into
``build/handoff_fill``. Its checks passed but one:

::

    setup views: Result: FAIL, models Result: PASS, lane views Result: PASS
    hold views: Result: PASS, models Result: PASS, lane views Result: PASS
    lane parasitics: Result: PASS, lane flow views Result: PASS

The setup set's constraints, read with the grounded-fill parasitics in shift
mode at the slow corner, give the worst setup 3.025 ns against the flat
timing's 3.037 ns with fill, 12 ps where 10 ps is allowed, on
``reg_addr[11]`` into ``u_reg_port.unmapped_error_q``. The set resolves each
budget against the register nearest the mean arrival without fill
(``u_template_bus.hold_data_q[5]`` for ``clk_reg``); the fill moves clock
arrivals by up to 11.5 ps. The likely cause was not traced further, and the
miss stands in ``signoff/pending``. Every bad input of the checks failed as
it must, and the target ended with exit 2.

The top's models now read the ``clk_reg`` ports at most 14 ps better than
the netlists at the slow corner, where releases 2.0 and 2.1 read 21 to 27 ps
(K9). No change aimed at it: the top was laid out again with the same
scripts, so ``compare-models`` passes on this layout and its pending row is
gone.
