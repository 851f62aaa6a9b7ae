=================================
Run 026: release 2.0, clean build
=================================

``make signoff`` ran at eight threads in a clean checkout of commit 3700695
with an empty ``build/``, from 09:40 UTC. It rebuilt both levels from their
RTL, filled them, and ran the sign-off of ``evp_lane``, ``evp_top``,
``evp_lane_fill`` and ``evp_top_fill``.

1. Sign-off
===========

The four sign-off runs are listed below with the time at which each ended.

.. table:: Verdicts of the clean build

   ===============  ==================================  ========
   Configuration    Verdict                             Ended
   ===============  ==================================  ========
   evp_lane         SIGNOFF PASS, 30 passed             10:10
   evp_top          SIGNOFF PASS, 31 passed             10:18
   evp_lane_fill    SIGNOFF PASS, 31 passed             10:26
   evp_top_fill     SIGNOFF PASS, 32 passed, with the   10:39
                    kit's density deck and 862 rules
                    on the whole filled block
   ===============  ==================================  ========

The routed DEFs of both levels are byte-equal to those of the build whose
sign-off runs of ``evp_lane`` and ``evp_top`` wrote the record rows of
commit c41998a. The record rows of the filled levels did not exist before
this run. They were written by ``signoff run --record`` of each filled
configuration on this run's build, once its fill was done and before its own
runs of those configurations, into the checkout's ``runs/signoff.csv``, and
the top's power figure by a run with ``--only power`` once the lane's filled
sign-off was in place. The same rows are committed in 06c5497. The four
verdicts above therefore rest on the checkout of 3700695 with those rows
added, and the ``record`` check of each filled level compared its figures
with rows that this build had written.

The verdict lines are in ``reports/026/signoff_verdicts.txt``.

2. Fill
=======

The fill stage's report of the whole block, from
``reports/026/evp_top_fill.rpt``, is listed below.

.. table:: Density of the filled block

   ==========  =======  =======  ================
   Layer       Drawn    Filled   Windows
   ==========  =======  =======  ================
   Activ       33.13%   38.29%   34.77 to 41.66%
   GatPoly     20.80%   25.03%   22.07 to 27.36%
   Metal1      29.16%   43.90%   38.51 to 47.65%
   Metal2      19.16%   36.98%   28.16 to 41.41%
   Metal3      22.06%   38.11%   28.41 to 43.05%
   Metal4      24.23%   42.00%   33.50 to 47.71%
   Metal5      14.47%   51.02%   30.28 to 67.78%
   TopMetal1   31.62%   31.62%   28.54 to 37.35%
   TopMetal2   59.51%   59.51%   59.10 to 59.88%
   ==========  =======  =======  ================

Metal2 keeps 1.98 points to the kit's 35% rule, 0.02 points under the plan's
margin of 2 points, and the block's Metal2 target of the stage is 36.5%
(commit 3700695).

3. Not in this record
=====================

This record was written when the four sign-off runs had ended. The project's
own checks of the same run (fill checks and bounds, flat timing, grid,
netlist simulations, proofs, quiet mutants, outline layers, spare counts,
model comparison), the release runs (``signoff run --release``) and ``make
fill-handoff`` are not part of it.
