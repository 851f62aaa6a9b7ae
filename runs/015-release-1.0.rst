===================================
Run 015: clean rebuild, release 1.0
===================================

Commit c31a4f6 holds the closure work of runs 009 to 014: the flow library
fixes, the netlist checks on the team's simulator, the new bench stimulus and
the mutant proofs, the hand-off views and the density check. It was cloned
into an empty folder with ``build/`` empty and built and signed off there in
three steps: ``make signoff``, then ``signoff run --release`` at each level,
then ``make handoff`` with the hand-off checks. Excerpts are in
``runs/reports/``.

Rebuild
=======

``make signoff`` ended with status 0 in 45 minutes 2 seconds, of which the
proofs took about 16. Both levels were rebuilt from RTL, and every stage
printed the figures of run 007 (lane ``10_final`` setup +1.019 ns, top
``6_final`` +0.906 ns, event SRAM advance 0.946 ns at placement). The sign-off
runs inside it gave the lines below. The clone lay outside the project's
usual place, so ``lock`` had nothing to compare there and read N/A.

.. code-block:: text

   SIGNOFF PASS evp_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS evp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The project's checks in the same command all passed, and each bad input
failed with its expected message: the scan shift of all 20 chains (501 x 16,
539 x 3, 115), the reset check, the BIST in 10,267 cycles with all ten SRAMs
passing, seven bad inputs of the netlist checks, the flat timing in three
modes at two corners with its two bad inputs, the flat IR and current density,
the TopMetal2 spacing (0 violations, 10.0 um least), the channels (29.76 um),
five bad inputs of the grid checks, all ten mutant proofs and their three
broken variants.

Release
=======

The lock was then made readable from the clone, ``signoff lock`` printed
``LOCK PASS``, and the release runs were made one after the other. The lane
took 5 minutes 51 seconds and the top 10 minutes 11 seconds.

.. code-block:: text

   SIGNOFF PASS evp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evp_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure of the record check lay within its band of runs/signoff.csv, so
nothing was recorded anew. The main figures are listed below against run 007.

=============================================  ================  ================
Figure                                         Run 007           Run 015
=============================================  ================  ================
lane setup, slow / hold, fast                  +0.922 / +0.038   +0.922 / +0.038
top setup, slow / hold, fast                   +0.931 / +0.066   +0.931 / +0.066
flat setup, slow / hold, fast                  +0.610 / +0.053   +0.610 / +0.053
insertion delay / skew, slow                   2.465 / 0.218     2.465 / 0.218
lane / top die area (um^2)                     843,057 /         843,057 /
                                               4,246,131         4,246,131
block power at the workload                    91.8 mW           91.8 mW
top drop at the workload, VSS                  0.608%            0.608%
flat drop at 1.25x, VDD / VSS                  0.38% / 0.44%     0.38% / 0.44%
mutants, lane all / control                    100% / 85%        100% / 85%
mutants, top all / control                     90% / 100%        93.3% / 100%
BIST cycles                                    10,267            10,267
=============================================  ================  ================

Hand-off
========

``make handoff`` first stopped on the top's abstract, which ``make signoff``
does not build and the hand-off target only copied. The target now writes it
from the final database (c3a6f76), and it then wrote 34 files with the
manifest in 8 minutes 55 seconds, most of them in the density check. The
``mbist`` models equal the ``func`` ones at every corner and are listed as
left out. ``make check-handoff`` passed at all nine mode and corner pairs.
``make check-handoff-fault`` then stopped because its third bad input reads
the flow's own nominal parasitics, which a clean build does not write, so
the target now builds them first (cd9c3d0). The manifest of the hand-off set
names commit c3a6f76 with a clean tree, and both commits change hand-off
targets only.

.. code-block:: text

   handoff: 34 files, 3 left out, commit c3a6f76614a0
   func/slow_1p08V_125C      0.610    0.610   +0.000    0.202    0.202   +0.000      0      0  pass
   shift/slow_1p08V_125C     3.504    3.509   -0.005    0.202    0.202   +0.000      0      0  pass
   helper           fails as it must: ... does not read alone: invalid command name "source"
   missing_port     fails as it must: ... port 'evt_strobe' not found.
   nominal          fails as it must: ... setup_wns_ns 0.711 against the flat timing's 0.610, beyond 0.010 ns
   shift  slow_1p08V_125C  scan_out[0]  output  setup  clk_core    13.600   13.575   -0.025
   Result: PASS

``make compare-models`` passed with every compared port within 0.016 ns
better and 0.025 ns worse through the models. ``make check-density-faults``
passed, each of its bad inputs failing, and ``make count-units`` printed the
counts of the specification, section 1.5. The GDS files equal those on which
the density of run 014 was measured, and the layout pictures were drawn from
this build.

Not checked
===========

The lane's release run left the kit's extra DRC rules out, as sign-off does
at a release of over 10,000 cells; the lane's whole run inside ``make
signoff`` ran them and passed. Density does not gate (run 014),
and the block fails the kit's minimum densities unfilled. No dynamic drop,
scan capture timing or ATPG was run.
