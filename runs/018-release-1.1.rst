===================================
Run 018: clean rebuild, release 1.1
===================================

Commit 1a9703a holds the ECO of run 017, the lane's sign-off on the kit's
Liberty of run 016 and the shared flat session. It was cloned into an empty
folder with ``build/`` empty and the locked limits readable, and built and
signed off there in three steps: ``make signoff``, then ``signoff run
--release`` on the lane and on the ECO, then ``make eco-handoff`` with its
checks. Excerpts are in ``runs/reports/``, each naming this run.

Rebuild
=======

``make signoff`` ended with status 0 in 70 minutes 44 seconds. It rebuilt
both levels of release 1.0 from RTL, applied the ECO to the routed top and ran
the three sign-off runs, then the project's checks on the ECO and on release
1.0. The lane's GDS was written 31 s after the
start, the release 1.0 top's 3 minutes 10 s after it and the ECO's 8 s later.
The sign-off runs gave the lines below.

.. code-block:: text

   SIGNOFF PASS evp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS evp_top_eco: 32 passed; not applicable: rebuilt, faults

The lane's GDS and the release 1.0 top's GDS are byte-equal to those of run
015, and the release 1.0 top signed off again with its record check
passing. The project's checks on the ECO all
passed, and each bad input failed with its expected message: the flat timing
in three modes at two corners and its two bad inputs, the flat grid, the
TopMetal2 spacing and channels and five bad inputs, the scan shift of all 20
chains (501 x 16, 539, 539, 540, 118), the reset check on the patched RTL and
the netlists, the BIST in 10,267 cycles with all ten SRAMs passing, the
held-stream BIST run, which failed on the release 1.0 top at edge 3 as it
must, seven bad inputs of the netlist checks and two of the held-stream run,
all ten mutant proofs on the patched copy and their three broken variants,
and the mutants of the new logic (55 of 55 caught, and the bad input's
survivor reported). The same checks of release 1.0 passed again with the
figures of run 015.

.. code-block:: text

   PASS mbist-streams
   streams_release_1_0: failed as expected
   FAIL mbist-streams: ERROR edge 3: beat transferred, cand_ready 1
   55 of 55 mutants caught, 0 survived

Release
=======

The release runs were made in the clone, each with its own output folder.
The lane took 10 minutes 35 seconds and the ECO 12 minutes 29 seconds, side
by side with the last checks of ``make signoff``.

.. code-block:: text

   SIGNOFF PASS evp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evp_top_eco: 32 passed; not applicable: rebuilt, faults

The main figures are listed below against release 1.0 (run 015).

=============================================  ================  ================
Figure                                         Run 015           Run 018
=============================================  ================  ================
lane setup, slow / hold, fast                  +0.922 / +0.038   +0.610 / +0.010
top setup, slow / hold, fast                   +0.931 / +0.066   +0.522 / +0.030
flat setup, slow / hold, fast                  +0.610 / +0.053   +0.570 / +0.051
insertion delay / skew, slow                   2.465 / 0.218     2.465 / 0.218
SRAM clock advance, lane / event               0.836 / 0.942     0.836 / 0.942
top's own cells placed                         8,689             8,705
block power at the workload                    91.8 mW           92.5 mW
top drop at the workload, VSS                  0.608%            0.612%
flat drop at 1.25x, VDD / VSS                  0.38% / 0.44%     0.39% / 0.44%
worst via current density, share of limit      71.9%             72.8%
mutants, top all / control                     93.3% / 100%      93.3% / 100%
BIST cycles                                    10,267            10,267
=============================================  ================  ================

The lane's figures and the top's fall in slack come partly from the kit's
Liberty, which the lane's and the ECO's configurations now name (run 016),
and the top's worst path is now the ECO's path to ``cand_ready``. The
release 1.0 top, timed in the same run on its own configuration, kept
+0.931 ns and +0.066 ns.

Hand-off
========

``make eco-handoff`` wrote the set of release 1.1 in ``build/handoff_eco``,
27 files with the manifest, the mbist models left out as equal to the func
ones, and ran its checks in 21 minutes 22 seconds, most of them in the
density check. The resolved constraints read alone agreed with the ECO's flat
timing within 6 ps at all nine mode and corner pairs, the three bad inputs
failed, and the timing models agreed with the netlists within the bounds of
record 013. The density report puts the ECO's GDS under the same minimums as
release 1.0, and the block ships unfilled.

.. code-block:: text

   func/slow_1p08V_125C      0.576    0.570   +0.006    0.202    0.202   +0.000      0      0  pass
   nominal          fails as it must: func/slow_1p08V_125C: setup_wns_ns 0.711 against the flat timing's 0.570, beyond 0.010 ns
   Result: PASS

Not run
=======

CI ran ``.ci/run`` on the same commit in a clean clone with an empty
``HOME``: 12 steps passed in 14 minutes 19 seconds, the ECO's function among
them. No dynamic drop, scan capture timing or ATPG was run. The weaknesses
of the quiet window's bench are listed in the bench record, section 6.
