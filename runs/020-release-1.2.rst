==========================
Run 020: release 1.2
==========================

Release 1.2 is commit c055082: release 1.1 with both levels filled (run 019)
and the findings F1 to F3 of the release 1.1 review answered. This run
rebuilt all three releases from a clean checkout and signed them off, ran the
release runs of the filled levels, and built the hand-off set of release 1.2.

1. What was run
===============

``make signoff`` ran in a clean clone of commit c055082 with an empty
``build/``, on the machine's 15 cores, from 23:40 to 01:37 UTC on
25 and 26 December 2026 (117 min 26 s, status 0). It rebuilt the lane and the
top of release 1.0, applied the ECO of release 1.1, filled both levels, ran
the five sign-off configurations and then every project check.

.. code-block:: text

   SIGNOFF PASS evp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS evp_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS evp_lane_fill: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS evp_top_fill: 32 passed; not applicable: rebuilt, faults

The filled lane's and block's DRC ran the kit's main and extra rules (862
rules, the fill rules AFil, GFil, M1Fil to M5Fil, TM1Fil and TM2Fil among
them) and found no marker, and the block's DRC ran the kit's density deck on
the whole block with its four lanes. Most of the fill rules are in the kit's
extra rules (``sg13g2_maximal.drc``), and the rest (AFil.c to AFil.j,
GFil.d to GFil.i, MFil.c, MFil.a2, TM1Fil.c, TM2Fil.c) in its main rules.

The release runs (``signoff run --release``) of the filled lane and block ran
on the work tree's build, whose filled GDS and DEF of both levels are
byte-equal to those of the clean run, and passed with nothing open. A
release of over 10,000 cells leaves the kit's extra rules out, and the
filled lane's release run ran 590 rules without them. The block's release run
ran all 862 and the density deck. The make signoff runs above keep the extra
rules at both levels.

.. code-block:: text

   SIGNOFF PASS evp_lane_fill: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS evp_top_fill: 32 passed; not applicable: rebuilt, faults

``make fill-handoff`` then ran in the clean clone (19 min 27 s, status 0).
It wrote the set of release 1.2 to ``build/handoff_fill``: 51 files, 6 mbist
models left out where they equal the func ones, with the manifest of commit
c055082 and a clean work tree. Every mode and corner, read from the set alone,
matched the flat timing within 10 ps, the setup views against the flat
timing with fill and the hold views against the flat timing without fill, and
the models matched the netlists on both kinds. Each bad input failed as it
must, the other kind's parasitics among them.

.. code-block:: text

   handoff: 51 files, 6 left out, commit c0550824fbc9
   setup views: Result: PASS, models Result: PASS
   hold views: Result: PASS, models Result: PASS
   swapped          fails as it must: func/slow_1p08V_125C: setup_wns_ns 0.576 against the flat timing's 0.462, beyond 0.010 ns
   swapped          fails as it must: func/slow_1p08V_125C: setup_wns_ns 0.467 against the flat timing's 0.570, beyond 0.010 ns

2. Density before and after fill
================================

The block's figures are those of the kit's density deck in the filled block's
sign-off run, against run 014 without fill. The windows are the fill stage's
own count of 800 um windows, 400 um apart and clipped at the outline, in
which the deck found no window outside its rule.

=========  ==============  ===========  ===========  =====================
Layer      Rule, global    Block, 014   Block, 020   Windows, 020
=========  ==============  ===========  ===========  =====================
Activ      35% to 55%      32.95%       38.11%       34.60% to 41.51%
GatPoly    15% minimum     21.13%       21.12%       19.51% to 23.71%
Metal1     35% to 60%      28.78%       45.07%       40.44% to 48.26%
Metal2     35% to 60%      18.97%       38.79%       29.64% to 44.44%
Metal3     35% to 60%      21.67%       38.66%       29.17% to 42.73%
Metal4     35% to 60%      24.32%       43.64%       34.73% to 48.79%
Metal5     35% to 60%      14.32%       52.14%       33.25% to 67.95%
TopMetal1  25% to 70%      30.75%       30.75%       27.58% to 35.85%
TopMetal2  25% to 70%      59.50%       59.50%       59.10% to 59.88%
=========  ==============  ===========  ===========  =====================

The lane alone reads Activ 37.57%, Metal1 44.02%, Metal2 36.21%, Metal3
36.62%, Metal4 41.64% and Metal5 51.54% after fill, against 34.01%, 30.50%,
20.03%, 22.86%, 26.30% and 15.18% before. Every target of the fill plan was
met at both levels.

3. Timing before and after fill
===============================

The worst paths are listed below without fill (the sign-off parasitics) and
with the fill taken as grounded metal, at func/slow for setup and func/fast
for hold. The lane's figures are its own timing with its own constraints,
from run 019. The block's are the flat timing with the lanes as netlists.

=============  ======  ==============  ==============  ===========================================
Level          Check   Without fill    With fill       Worst path
=============  ======  ==============  ==============  ===========================================
lane           setup   +0.610 ns       +0.484 ns       ``u_patch_buffer.patch_sum`` to a correlator
                                                       energy part
lane           hold    +0.010 ns       bound +0.008    an input against its port budget
block, flat    setup   +0.570 ns       +0.462 ns       ``u_mbist.u_start_sync.stage2`` to
                                                       ``cand_ready``
block, flat    hold    +0.051 ns       bound +0.045    ``cand_data[55]`` to
                                                       ``u_input_stage.g_slice[1].beat_q[55]``
=============  ======  ==============  ==============  ===========================================

The clock arrival moves between the two runs are at most 16.8 ps at the slow
corner and 6.3 ps at the fast one, at ``u_tag_fifo.write_ptr_q[3]`` of the
top. The bounds take them off: setup +0.445 ns and hold +0.045 ns in func,
and +3.370 ns and +0.062 ns in shift (``make fill-clock-arrivals``). The
insertion delay is 2.475 ns with fill and 2.465 ns without, the skew 0.216 ns
and 0.218 ns, and the SRAM clock advance 0.836 to 0.945 ns and 0.836 to
0.943 ns, all at the slow corner.

4. Own checks
=============

The checks of the filled build ran after the sign-off runs and passed (``make
fill-checks fill-faults``), on the filled DEFs, the filled sign-off runs'
power tables and the netlists of release 1.1, which the fill leaves
unchanged.

==============================================  ==========================================
Check                                           Result
==============================================  ==========================================
flat timing with and without fill, bounds       PASS, 0 bounds below zero, move 16.80 ps
flat IR drop at 1.25 times the workload         0.39% VDD, 0.44% VSS, PASS
current density                                 metals at most 28.3%, Via1 to Via4 72.8%
                                                of 70% of the limit, PASS
TopMetal2 spacing beside lines over 5 um        0 violations, closest wide pair 10.0 um
channels                                        29.76 um against 30 um, PASS
scan shift through every chain                  20 chains shift exactly, PASS
four-state reset, RTL and netlists              21 control outputs known in 321 cycles
memory BIST, final netlists                     PASS, all ten SRAMs
BIST with held streams, final netlists          PASS
==============================================  ==========================================

Fill is floating metal and carries no current, so the grid figures are those
of release 1.1, and the grid check reads them from the filled DEFs. Each bad
input of the fill's own checks failed as it must: the lane's fill against a
Metal2 target of 45% (MISS at 36.21%), a DEF without fill for the grounded
extraction, a clock arrival moved by 10 ns (setup bound -9.554 ns) and a
missing flat run. ``make equiv-lane-final`` proved the final lane netlist
equal to the RTL (EQUIVALENT, exit 0), and its bad input with one product
gate turned into a NAND2 ended not equivalent.

The checks of releases 1.1 and 1.0 then passed as in run 018: the ECO's
flat timing, grid, netlist simulations and proofs with their bad inputs,
``make eco-mutants`` with 55 of 55 mutants caught (``template_at_start`` now
among its cases) and its bad input with one survivor, and the release 1.0
simulations, flat timing, grid checks and proofs with theirs. The excerpts
are in ``runs/reports/020/``.

=======================================  ============================================
Step of make signoff                     Figures
=======================================  ============================================
lane, top, ECO rebuilt                   byte-equal lane GDS to release 1.0
fill of the lane and the block           every target met, 0 missed
five sign-off runs                       SIGNOFF PASS each
checks of the filled build               as above, 4 bad inputs fail
lane final netlist against RTL           EQUIVALENT, bad input NOT-EQUIVALENT
ECO checks and mutants                   PASS, 55 of 55
release 1.0 checks                       PASS, every bad input fails
=======================================  ============================================

5. Not checked
==============

The coupling of floating fill between two signal wires is outside both
bounds. The lane's timing with fill was run by hand (run 019), not by make.
The typical corner has no bound. The clock arrival moves were not brought to
zero, which a clearance of 5 um on every layer would need at the cost of the
lane's Metal2 density (run 019).
