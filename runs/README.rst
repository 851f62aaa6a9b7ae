====
Runs
====

Each run that decided something has a record in this folder. The table below
lists the runs with the stage reached and the main figures, at the slow corner
in func mode for setup and at the fast corner for hold. Runs that stopped before
routing have no overflow or DRC figure.

===  =======================  ============  ========  =========  ==========  ==================  =========  ======================
Run  Level and flow state     Stage         WNS (ns)  TNS (ns)   Hold (ns)   Overflow            DRC        Area (um2)
===  =======================  ============  ========  =========  ==========  ==================  =========  ======================
001  lane, first synthesis    synthesis     +0.07     0          not timed   n/a                 n/a        529,282 (with SRAMs)
002  lane, placement          placement     +0.898    0          not timed   n/a                 n/a        570,888 core (69%)
003  top, lane pins east      global route  +0.956    0          not timed   up to 602%          n/a        3,722,679 core (90%)
004  lane, sign-off b535a45   sign-off      +1.069    0          +0.060      0                   0          285,610 cells
005  top, sign-off c59dff1    sign-off      +1.222    0          +0.067      0                   0          see record
006  flat grid, c59dff1       flat checks   +0.733    0          +0.052      n/a                 n/a        n/a                   
007  lane, 50 um straps       sign-off      +0.922    0          +0.038      0                   0          283,397 cells
007  top, 50 um lane straps   sign-off      +0.931    0          +0.066      0                   0          172,370 cells
008  both, clean rebuild      sign-off      +0.922    0          +0.038      0                   0          as run 007
009  top, sign-off drop       power, ir     n/a       n/a        n/a         n/a                 n/a        layout of run 007
010  netlist simulations      own checks    n/a       n/a        n/a         n/a                 n/a        layout of run 007
011  both, flow library       GDS           +0.906    0          not timed   0                   n/a        byte-equal to 007
012  bench, mutant survivors  bench         n/a       n/a        n/a         n/a                 n/a        n/a
013  hand-off views           views         +0.610    0          +0.053      n/a                 n/a        layout of run 007
014  layer density            density       n/a       n/a        n/a         n/a                 n/a        layout of run 007
015  both, release 1.0        release       +0.922    0          +0.038      0                   0          as run 007
016  lane, kit Liberty        sign-off      +0.610    0          +0.010      0                   0          as run 007
017  top, functional ECO      sign-off      +0.522    0          +0.030      0                   0          16 cells added
018  all, release 1.1         release       +0.522    0          +0.030      0                   0          as run 017
019  both, fill               sign-off      +0.609    0          +0.010      0                   0          lane as run 007, filled
020  all, release 1.2         release       +0.522    0          +0.030      0                   0          as run 017, filled
021  lane, kit Liberty flow   sign-off      +0.756    0          +0.029      0                   0          295,869 cells
022  both, spare-cell trial   checks        +1.159    0          not timed   0                   n/a        one group per level
023  top, rows set back       sign-off      +1.426    0          +0.041      0                   0          185,439 cells
024  both, fill on 1.2        fill checks   +0.563    0          +0.047      n/a                 n/a        layouts of run 020
025  all, release 1.2 again   sign-off      as 020    0          as 020      0                   0          as run 020
026  all, release 2.0 clean   sign-off      +0.756    0          +0.029      0                   0          lane 295,869, top 185,439
027  all, clk_reg buffer      sign-off      +0.756    0          +0.029      0                   0          top with a buffer more
028  all, release 2.0         release       +0.756    0          +0.029      0                   0          as run 026
029  top, unmapped ECO        sign-off      +1.426    0          +0.041      0                   0          as 028, 11 spares used
030  top, clk_reg port net    models        n/a       n/a        n/a         n/a                 0          scratch copies of run 028
031  top, ECO fill and masks  fill checks   n/a       n/a        n/a         n/a                 n/a        ECO of run 029, filled
032  all, release 2.1         release       +0.756    0          +0.029      0                   0          as runs 028 and 029
033  top, reset at an edge    sign-off      +0.746    0          +0.030      0                   0          top 184,940
034  all, release 3.0         release       +0.746    0          +0.029      0                   0          as run 033
035  all, release 3.0 again   release       +0.746    0          +0.029      0                   0          as run 033
036  all, bench at 4 added    sign-off      +0.746    0          +0.029      0                   0          as run 033
===  =======================  ============  ========  =========  ==========  ==================  =========  ======================

The records are listed below.

* ``001-first-synthesis.rst``: cell counts at ``MULTIPLIERS`` 8 and 4, and the
  lane outline derived from them.
* ``002-lane-placed.rst``: lane placement and its worst paths.
* ``003-top-route-lane-pins.rst``: the top's global route failing on the
  lane's east-edge pins, and the move of the pins to the south edge.
* ``004-lane-signoff.rst``: the lane's whole sign-off, its failures and the
  passing run.
* ``005-top-signoff.rst``: the top's whole sign-off.
* ``006-grid-checks.rst``: the flat IR and current-density analysis from the
  taps, TopMetal2 spacing and channel widths.
* ``007-lane-straps-and-signoff.rst``: the gate simulation's reset edge, the
  lane straps at 50 um per net, and the passing sign-off runs of both levels.
* ``008-make-signoff-clean.rst``: ``make signoff`` and ``make handoff`` as
  one command each from a clean checkout.
* ``009-top-ir-drop.rst``: the cause of the top's drop in its sign-off run,
  the sign-off solver's branch from each strap's north end.
* ``010-netlist-sims-simulator.rst``: scan shift and BIST netlist checks on
  the team's simulator, four-state from X.
* ``011-flow-library-fixes.rst``: the clock library and GDS merge fixes, with
  both levels rebuilt byte-equal.
* ``012-mutant-survivors.rst``: a test for one mutant survivor and proofs for
  the other five.
* ``013-handoff-views.rst``: resolved constraints, timing models per mode and
  corner, and the lane's views in the hand-off set.
* ``014-density.rst``: layer density of both levels and the decision to ship
  unfilled.
* ``015-release-1.0.rst``: ``make signoff`` from a clean checkout, the
  release runs of both levels and the hand-off set of release 1.0.
* ``016-lane-flat-timing.rst``: the lane's worst path 0.31 ns better in its
  sign-off than in the flat timing, traced to the older cell Liberty, and the
  lane signed off again on the kit's.
* ``017-eco-quiet-window.rst``: the quiet window after a BIST start, made
  as an ECO on the routed release top, and its sign-off.
* ``018-release-1.1.rst``: ``make signoff`` from a clean checkout with both
  releases, the release runs and the hand-off set of release 1.1.
* ``019-fill.rst``: the fill's tool, three fill plans, the extraction with
  grounded fill, the DRC repairs and the filled lane's sign-off.
* ``020-release-1.2.rst``: ``make signoff`` from a clean checkout with all
  three releases, the release runs of the filled levels and the hand-off set
  of release 1.2.

* ``021-lane-kit-liberty.rst``: the lane's flow on the kit's cell Liberty,
  and its fast-corner hold before and after.
* ``022-spare-cell-trial.rst``: the spare-cell plan, the trial with one group
  per level through every netlist check, and the full placement.
* ``023-rows-set-back.rst``: every layer inside the outlines, and the
  TopMetal2 bands beside the straps.
* ``024-fill-margin.rst``: fill kept off the nets near the worst on every
  layer, the bound path by path, and GatPoly fill.
* ``025-release-1.2-rebuilt.rst``: releases 1.0 to 1.2 rebuilt from their
  commit by ``make rebuild-release-1.2``.
* ``026-release-2.0.rst``: the clean build of release 2.0 and the verdicts of
  its four sign-off runs.
* ``027-clk-reg-buffer.rst``: the hand-off constraints resolved per corner, a
  buffer at the ``clk_reg`` pin, and the clean build with it that missed the
  fill's setup bound.
* ``028-release-2.0.rst``: the clean build of release 2.0 without that
  buffer, its release runs and the hand-off set with its checks.
* ``029-eco-unmapped.rst``: release 2.1's ECO on release 2.0's top: the
  start, the derivation, the spares used, the flag's clock and stitch, the
  checks before routing and the route of the changed nets alone.
* ``030-clk-reg-port-net.rst``: the ``clk_reg`` port net rerouted within the
  ECO's metal layers, the second attempt at K9, which missed.
* ``031-eco-fill-masks.rst``: release 2.1's fill carried from release 2.0's,
  and the comparison of both filled GDS layer by layer.
* ``032-release-2.1.rst``: the clean build of release 2.1, its six sign-off
  runs, the release runs and the hand-off set.
* ``033-reset-edge.rst``: the core reset taken at a clock edge, the top laid
  out three times, the fill's Metal5 window and the review's findings.
* ``034-release-3.0.rst``: the clean build of release 3.0, its four sign-off
  runs, the own checks and the hand-off set.
* ``035-release-3.0-signed-off.rst``: the clean build of release 3.0 that
  passed every own check, the cause of the setup set's 12 ps and its hand-off
  set with every check passing.
* ``036-multipliers-4.rst``: the bench runs with every lane at four
  multipliers and their bad input, and a clean build with them among the own
  checks.

``signoff.csv`` holds the figures of the recorded sign-off runs, and
``reports/`` short excerpts of the reports, those of run 018 at its top and
those of run 020 and later in ``reports/NNN/``.
