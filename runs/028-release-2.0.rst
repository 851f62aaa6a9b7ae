=================================
Run 028: release 2.0, clean build
=================================

``make signoff`` ran at eight threads in a clean checkout of commit 5acebb6
with an empty ``build/``, from 14:19 UTC. Commit 5acebb6 builds the layouts
of run 026 (commit 3700695) with the hand-off constraints of run 027. It
rebuilt both levels from their RTL, filled them, ran the sign-off of
``evp_lane``, ``evp_top``, ``evp_lane_fill`` and ``evp_top_fill`` and every
own check, and ended at 16:32 UTC with exit 0, after 132 minutes.

1. Sign-off
===========

.. table:: Verdicts of the clean build

   ===============  ==================================  ========
   Configuration    Verdict                             Ended
   ===============  ==================================  ========
   evp_lane         SIGNOFF PASS, 30 passed             14:43
   evp_top          SIGNOFF PASS, 31 passed             14:51
   evp_lane_fill    SIGNOFF PASS, 31 passed             14:58
   evp_top_fill     SIGNOFF PASS, 32 passed, with the   15:10
                    kit's density deck on the whole
                    filled block
   ===============  ==================================  ========

The top's final DEF is byte-equal to run 026's, and every figure of the four
runs equals run 026's and the rows of ``runs/signoff.csv``, against which
each run's ``record`` check passed. The lane's and the block's fill reports
equal run 026's (Metal2 36.98% on the block). The verdict lines are in
``reports/028/signoff_verdicts.txt``.

2. Release runs
===============

``signoff run --release`` ran on this run's build once the four sign-off
runs were done, each configuration with an ``--out`` folder of its own,
beside the run's own checks. All four gave ``SIGNOFF PASS`` with nothing
open: ``evp_lane`` (30 passed) and ``evp_lane_fill`` (31) ended at 15:25,
``evp_top`` (31) at 15:34 and ``evp_top_fill`` (32) at 15:38. The lines are
in ``reports/028/release_runs.txt``.

3. Own checks
=============

Every own check of ``make signoff`` passed and each bad input failed as it
must, with the figures of run 026:

* the fill: no bound missed, the largest clock move 9.40 ps in the block,
  setup with the fill's bound 29 ps under the slack without fill in the
  block (+0.756 to +0.727 ns) and 28 ps in the lane, hold bounded by
  +0.015 ns in the block at the fast corner, and every bad input of ``make
  fill-faults``;
* the final lane netlist proved equal to the RTL, its bad input not
  equivalent;
* the quiet mutants (72 of 72 caught, the bad input with 1 of 2), the
  quiet-window proof and its bad input;
* the netlist simulations: scan through every chain with 62 spare flops of
  each lane and 64 of the top left out, reset from X on the RTL and the
  netlists, BIST in 10,267 cycles, BIST across held streams, each with its
  bad inputs;
* flat timing in every mode at both corners (setup +0.756 ns at the slow
  corner, hold +0.016 ns at the fast one, insertion 2.574 ns, skew
  0.226 ns, SRAM advance 0.861 to 0.901 ns) and its bad inputs;
* the grid (flat drop 0.37% on VDD and 0.42% on VSS, Via1 to Via4 at 63.5%
  of the current limit), TopMetal2 spacing, channels, every layer of both
  levels inside its outline, the spare counts after routing (837 per lane,
  864 at the top), each with its bad input;
* the lane's extraction against the sign-off's parasitics and the lane's
  views against its netlist timing;
* the mutant proofs and their bad inputs.

The result lines are in ``reports/028/own_checks.txt``, the fill's reports
in ``reports/028/``.

4. Hand-off set
===============

``make fill-handoff`` ran on this build after ``make signoff``, with commit
ed7b5a9, from 16:33 to 17:00 UTC. The commits after 5acebb6 change the
hand-off checks, so that every comparison runs and the target fails at the
end, and documents only. The set holds 59 files with the spare-cell map of
each level; six mbist models whose arcs equal the func models' are left out
and listed in the manifest.

* Setup views, with the grounded-fill parasitics, against the flat timing
  with fill: every mode and corner within 2 ps (fast corner, func and mbist:
  hold +0.016 ns against +0.016 ns, where run 026 read +0.031 ns).
* Hold views, without fill, against the flat timing without fill: equal in
  all nine runs.
* The lane's views of both kinds against its netlist timing, and the lane
  flow's extraction and views against the sign-off's: pass.
* The top's timing models against the netlists: in both kinds, five
  ``clk_reg`` port slacks at the slow corner read 21 to 27 ps better
  through the models (``reg_rdata[0]`` hold +1.535 against +1.508 ns with
  fill, +1.530 against +1.503 ns without), beyond the 20 ps allowed. This is
  the set's one miss, in ``signoff/pending``; run 027 traces it to the
  ``clk_reg`` pin's 740 um net.
* Every bad input failed as it must: the helper in the constraints, a
  missing port, the flows' nominal parasitics and the other kind's
  parasitics on each kind of view, the typical extraction, lane view and
  top model against the slow corner, a missing spare-cell map, and the
  constraints' resolver without the lanes' parasitics.

``make fill-handoff`` therefore ended with exit 2. The lines are in
``reports/028/handoff_check.txt``.
