=====================================
Run 016: lane path in the flat timing
=====================================

The worst setup path of the flat block at func/slow lies inside a lane, from
``u_lane2/u_patch_buffer.patch_sum[6]`` to
``u_lane2/u_correlator1.u_score.energy_part0[23]``. The flat timing gives it
+0.610 ns, while the lane's own sign-off gives the same path +0.922 ns on the
same netlist and parasitics. Each cell of the data path reads 1 to 9% slower
in the flat timing, and the data path takes 7.224 ns against 6.947 ns.

1. Cause
========

The two analyses read different copies of the standard-cell Liberty. The flat
timing reads the kit's own files, revision 0.1.4 of 4 November 2025. The lane's
sign-off reads the flow platform's copy, revision 0.1.3 of 13 June 2025, which
sign-off takes for the kit when the configuration names no corner library. The
lane's place-and-route flow reads the platform's copy too, and the top's flow
and the lane's synthesis read the kit's.

The delay and transition tables of the two copies are equal to within 0.1%.
What differs is the input pin capacitance. Revision 0.1.4 gives 392 of the 412
``rise_capacitance_range`` and ``fall_capacitance_range`` entries a real span,
where 0.1.3 sets both bounds to one value. At the slow corner the upper bound
lies a median 8.9% above the older value and the lower bound 9.3% below it,
while the nominal ``capacitance`` is unchanged. The timer loads late paths
with the upper bound and early paths with the lower one, so every net of a
setup path carries more pin load (38.8 fF against 39.7 fF on the launching
flop's output, 13.9 fF against 15.2 fF on ``_2481_/Y``) and every arc is
slower. The same holds at the typical and fast corners.

With the ranges removed from a scratch copy of the kit's file, the lane alone
gives exactly the sign-off's figures (6.947 ns data path, +0.922 ns). The
0.312 ns is made up of 0.277 ns of data path, 0.033 ns of clock (the lane's
tree buffers are slower by the same mechanism) and 0.002 ns of setup time.

2. Both analyses side by side
=============================

The path was timed in three sessions from the built files: the lane alone with
the sign-off's inputs, the lane alone with only the cell Liberty swapped for
the kit's, and the flat block as the flat timing reads it. Both analyses read
the same lane netlist (``build/signoff/evp_lane/layout/final.v``) and the same
extraction (``slow_1p08V_125C.spef``, capacitance scaled by 1.12 for max RC,
resistance unscaled), the flat timing once for each lane by ``read_spef
-path``. Both set derates of 0.95 early and 1.05 late on cells and nets and a
setup uncertainty of 0.26 ns.

.. table:: The path at func/slow in ns

   =================================  =========  ===========  =========
   Figure                             Sign-off   Lane, kit    Flat
   =================================  =========  ===========  =========
   Cell Liberty revision              0.1.3      0.1.4        0.1.4
   Slack                              +0.922     +0.610       +0.610
   Data path                          6.947      7.224        7.224
   Launch clock arrival               1.446      1.466        2.519
   Capture clock arrival              1.359      1.336        2.278
   Reconvergence credit               0.038      0.047        0.158
   Setup time                         0.331      0.333        0.333
   Slew at the lane's clock root      0.077      0.078        0.052
   =================================  =========  ===========  =========

The lane alone on the kit's Liberty equals the flat timing to 0.1 ps. The
clock from the top and the sharper slew at the lane's clock port leave this
path unchanged, so the lane's context accounts for none of the difference.
The stages below are taken from ``scripts/path_compare.tcl`` (input slew in
ns, load in fF, wire and arc delay in ns, and the arc ratio of flat over
sign-off).

.. code-block:: text

   stage                                    cell              sign-off                   flat                       ratio
   u_patch_buffer.patch_sum[6]$_DFF_PN0_/Q  sg13g2_sdfrbpq_1  0.056  38.8  0.000  0.502  0.058  39.7  0.000  0.508  1.012
   fanout3428/X                             sg13g2_buf_1      0.132  48.3  0.000  0.354  0.136  51.3  0.000  0.368  1.040
   u_correlator1.u_score._2481_/Y           sg13g2_o21ai_1    0.136  13.9  0.000  0.194  0.142  15.2  0.001  0.207  1.067
   u_correlator1.u_score._2553_/Y           sg13g2_a22oi_1    0.173   9.7  0.001  0.183  0.183  11.1  0.000  0.200  1.093
   u_correlator1.u_score._2930_/Y           sg13g2_o21ai_1    0.086   9.0  0.001  0.210  0.090  10.2  0.001  0.226  1.076
   u_correlator1.u_score._2959_/X           sg13g2_xor2_1     0.156   3.3  0.000  0.205  0.165   3.5  0.001  0.210  1.024

3. One input at a time
======================

The lane was timed alone in the open timer with the sign-off's inputs, and
one input was changed at a time. Only the Liberty moves the data path from
6.947 ns to 7.224 ns. Without the derates both libraries keep the same ratio
(1.040), and the flow's own nominal extraction shifts both alike. Timed flat
on the platform's copy, the whole block gives +0.922 ns on the same path in
``u_lane0``.

.. table:: Data path and slack of the path in ns

   ========================================  =========  ======
   Session                                   Data path  Slack
   ========================================  =========  ======
   Lane, sign-off inputs                     6.947      +0.922
   Lane, kit's Liberty                       7.224      +0.610
   Lane, kit's Liberty without cap ranges    6.947      +0.922
   Lane, sign-off inputs, no derates         6.616      +1.355
   Lane, kit's Liberty, no derates           6.881      +1.056
   Lane, platform, flow's nominal RC         6.870      +1.020
   Lane, kit's Liberty, flow's nominal RC    7.146      +0.711
   Flat block, kit's Liberty                 7.224      +0.610
   Flat block, platform's Liberty            6.947      +0.922
   ========================================  =========  ======

The +1.020 ns on the platform's copy and nominal RC is the lane flow's own
final figure (+1.019 ns). On the platform's copy the flat block's hold slack
at func/slow reads 0.225 ns against 0.202 ns.

4. Lane sign-off on the kit's Liberty
=====================================

The lane's sign-off is optimistic for a lane inside the block, because the
block is judged on the kit's current Liberty. It needs no SDC change. The
configuration can name the kit's cell Liberty for each corner, which leaves
the layout, the flow and the constraints as released:

.. code-block:: toml

   [[corner]]
   name = "slow_1p08V_125C"
   role = "slow"
   rc   = "max"
   lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

   [[corner]]
   name = "typ_1p20V_25C"
   role = "typical"
   rc   = "nom"
   lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

   [[corner]]
   name = "fast_1p32V_m40C"
   role = "fast"
   rc   = "min"
   lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

A scaled late derate was not taken, because the arcs move by 1 to 9% and the
early loads fall, which a derate cannot follow. A copy of the lane's
configuration with these entries passed ``signoff validate`` and a partial run
of the slack and electrical checks into a scratch folder (57 s, 63 of 63 and
28 of 28 items). The setup figure then equals the flat timing's, and the
worst hold at the fast corner, on the input ``cand_pixels[138]`` against its
budget, falls from +0.038 ns to +0.010 ns.

.. table:: Lane worst slack in func mode in ns, partial run

   ===============  ============  ============  ============  ============
   Corner           Setup, 0.1.3  Setup, 0.1.4  Hold, 0.1.3   Hold, 0.1.4
   ===============  ============  ============  ============  ============
   slow_1p08V_125C  +0.922        +0.610        +0.161        +0.114
   typ_1p20V_25C    +2.655        +2.611        +0.084        +0.048
   fast_1p32V_m40C  +3.431        +3.396        +0.038        +0.010
   ===============  ============  ============  ============  ============

.. code-block:: text

   PASS  slack        63 of 63 items passed, 57 s
   PASS  electrical   28 of 28 items passed, 57 s
   figures: period_ns=8.51 setup_slack_ns=0.60971 hold_slack_ns=0.010463
   SIGNOFF PARTIAL evp_lane (not signed off): 2 passed; ...

5. Comparison script
====================

``scripts/path_compare.tcl`` times the path in one session for each set of
inputs and sets the sessions side by side: Liberty files with their revision,
parasitics with their units, derates and uncertainty as the timer holds them,
clock arrivals, reconvergence credit, setup time and each stage's slew, load,
wire and arc. It reads the built netlists and parasitics under
``build/signoff``. The three sessions take about 30 s together, and a path
that does not exist ends the session with status 1.

6. Whole lane sign-off on the kit's Liberty
===========================================

The three corner entries went into the lane's sign-off configuration, with
the layout, flow and constraints of release 1.0 unchanged, and the lane was
signed off again whole with ``--record`` (12 minutes, 6 cores). Its figures
replaced the lane's rows of ``runs/signoff.csv``. Power rose from 22.25 mW to
22.42 mW with the larger pin loads.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 133 s
   PASS  mutants      2 of 2 items passed, 717 s
   figures: ... power_mw=22.42 period_ns=8.51 setup_slack_ns=0.60971 hold_slack_ns=0.010463 ...
   SIGNOFF PASS evp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

7. Not checked
==============

The top's release 1.0 sign-off reads the platform's copy for its own cells
and was not changed, so that release 1.0 stays as signed off. The release 1.1
configuration of the top names the kit's copy. The lane's timing views, which
the top's sign-off reads, are written by the lane flow on the platform's copy
and were not compared, and the lane's next implementation should read the
kit's copy in its flow too. Only this path was compared stage by stage, and
only func/slow was timed flat on both copies. The worst hold of the lane at
the fast corner, +0.010 ns on the input ``cand_pixels[138]`` against its
budget, passes with little margin.
