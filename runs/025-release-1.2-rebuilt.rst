========================================
Run 025: release 1.2 rebuilt from its commit
========================================

Releases 1.0 to 1.2 are built by the ``make signoff`` of commit c055082, the
last commit of release 1.2, whose ECO stage and configuration left main with
release 2.0. ``make rebuild-release-1.2`` makes a checkout of that commit in
a folder of its own, puts a copy of the locked limits beside it where the lock
check looks for them, runs the commit's own ``signoff lock`` and ``make
signoff`` at eight threads, and writes the verdicts.

1. Run
======

The target ran once, from 04:57 to 07:17 UTC, beside the work on release 2.0,
which took up to seven more threads. The lock check compared all three locked
limit files, none missing or changed, and gave ``LOCK PASS``.

.. table:: Verdicts of the rebuild

   ==================  ===========================================================
   Configuration       Verdict
   ==================  ===========================================================
   lock                LOCK PASS, 0 of 3 locked files missing or changed
   evp_lane            SIGNOFF PASS, 30 passed
   evp_top             SIGNOFF PASS, 31 passed
   evp_top_eco         SIGNOFF PASS, 32 passed
   evp_lane_fill       SIGNOFF PASS, 31 passed
   evp_top_fill        SIGNOFF PASS, 32 passed
   make signoff        exit 0 in 139 min
   ==================  ===========================================================

Every project check of that commit passed, and each bad input failed as it
must. The lines that say so are in ``reports/025/own_checks.txt``, the
verdicts in ``reports/025/verdicts.txt`` and the lock check's output in
``reports/025/lock.txt``. The run took 22 minutes more than run 020, which
had the machine to itself.

2. What was not run
===================

The release runs (``signoff run --release``) and ``make fill-handoff`` of
release 1.2 were not repeated. The figures of the rebuilt layouts were not
compared with those of run 020 beyond the verdicts.
