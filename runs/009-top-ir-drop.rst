=============================================
Run 009: the top's drop in its sign-off run
=============================================

With the lanes' TopMetal1 straps at 50 um per net, the top's sign-off run read
a static drop of 0.608% at the workload power (5.93 mV on VDD, 6.56 mV on VSS),
against 0.286% with the straps at 100 um. The flat analysis of the same layout
fell over the same change. A partial sign-off run (``power`` and ``ir``) of a
copy of the signed-off layout gave the same figures to the last digit. The
excess lies in the sign-off solver's mesh of the top's TopMetal2 straps, not in
the grid, and the grid is unchanged.

Cause
=====

The solver's current file lists every branch of its mesh with its end points.
It holds each TopMetal2 strap as one chain of nodes along the strap's centre
line, from the first node above the south band up to y = 2,213.37 um. That
chain reaches the south band through exactly one branch, which runs from its
north end straight back to a node on the band. The branch is as long as the
strap, so every strap is fed from its north end, and a point near the south
band sees the strap's resistance twice. The lines below are taken from the
current files of the partial run, for the VDD strap at x = 292.48 um and the
VSS strap at x = 317.48 um (layer, x, y of each end, current in A).

.. code-block:: text

   TopMetal2,292.4800,17.0000,TopMetal2,299.7300,19.0000,3.327e-03
   TopMetal2,292.4800,27.0000,TopMetal2,292.4800,37.0000,0.000e+00
   TopMetal2,292.4800,2213.3700,TopMetal2,299.7300,19.0000,2.041e-03
   TopMetal2,317.4800,49.8200,TopMetal2,323.3600,49.8200,4.486e-04
   TopMetal2,317.4800,56.0000,TopMetal2,317.4800,61.8000,1.240e-06
   TopMetal2,317.4800,2213.3700,TopMetal2,323.3600,49.8200,2.252e-03

The break is at the foot of each strap. On VDD the strap's lowest node on the
bar (y = 17 um) is joined to the bar's node at the strap's edge, 7.5 um away,
and not to the next strap node 10 um above it. On VSS the strap's first node
above the TopVia2 arrays that join it to the bar (y = 56.0 um) lies 6.18 um
above the arrays' top row, farther than the 5.88 um between the arrays'
columns, so the chain again starts above the arrays. With the 29 um straps of
the 100 um lane pitch, the strap's edge lay 14.5 um from its centre line.

The branches carry nearly all of the supply current, as listed below. Without
them no VDD node of TopMetal2 above y = 1,000 um reaches a tap.

=============================================== ================== ==================
Branch from a strap's north end to the band     VDD                VSS
=============================================== ================== ==================
branches                                        40                 36
length                                          2,194 to 2,200 um  2,163.5 um
current in all, of 85.0 mA                      85.0 mA            83.0 mA
current in one                                  1.44 to 2.41 mA    2.17 to 2.52 mA
voltage across one at the strap's width         3.17 to 5.30 mV    4.38 to 5.10 mV
median voltage across one                       4.69 mV            4.61 mV
=============================================== ================== ==================

This also sets where the current enters the lanes in that run. On VDD, 72 mA
of the TopVia2 current flows at the north lanes' north ends (y above
2,150 um) and about 41 mA at each of the two lane edges that face the arm,
against under 5 mA in every other 50 um band over the lanes and the arm. Every
lane column carries a strap with its TopVia2 arrays, and no pin is left
unconnected.

Runs
====

Three analyses were compared on the signed-off layout, all at the workload
power (91.8 mW). The flat analysis has a new option, ``--lane-model pins``,
in which each lane is only the TopMetal1 pins of its abstract and its whole
current (22.25 mW, as in the sign-off run) is drawn at one node tied through
1 mOhm to the centre of every pin shape. The sign-off run's voltage file shows
each lane as one node at its centre, and this option attaches it the same way.
``--cell-drops`` writes the drop at every load for the comparison.

At the 5,100 instances found in both the sign-off voltage file and the flat
analysis with pins only, the sign-off drop lies above the flat one by a median
of 4.77 mV (VDD) and 4.83 mV (VSS) in the arm and 4.23 and 4.65 mV in the
north channels. This offset matches the voltage across the strap branches.
Attached the way the solver attaches it, the grid itself gives 1.16 mV on VDD
and 1.86 mV on VSS.

A study copy of the layout had every TopMetal2 strap over a lane or channel
column widened to 20.5 um, which does not meet the TopMetal2 spacing rule and
served only these two analyses. The VDD straps were then joined at their feet
in the solver's mesh (10.8 mA left in the branches), and the VDD figure fell to
within 0.5 mV of the flat analysis with pins only. The VSS foot is set by the via arrays, not
by the width, and the VSS figure kept its branches. The figures are listed
below.

=============================================== ================ ================
Figure, workload power                          Layout as built  Straps 20.5 um
=============================================== ================ ================
sign-off ``ir``, VDD                            5.93 mV          1.46 mV
sign-off ``ir``, VSS                            6.56 mV          5.38 mV
sign-off ``ir_drop_pct``                        0.608%           0.498%
current in the VDD / VSS strap branches         85.0 / 83.0 mA   10.8 / 83.4 mA
flat, lanes as pins, VDD / VSS                  1.16 / 1.86 mV   1.00 / 1.82 mV
flat, whole grid, VDD / VSS                     3.30 / 3.77 mV   2.82 / 3.40 mV
flat, whole grid, top's cells, VDD / VSS        2.29 / 2.79 mV   1.91 / 2.49 mV
=============================================== ================ ================

Fix
===

None. The grid has no fault. Every node of the flat analysis reaches a tap,
every lane column is joined to a strap, and the block's drop is 4.13 mV (VDD)
and 4.71 mV (VSS) at 1.25 times. The sign-off figure of 0.608% stays within the
top's limit of 1.0%, and about 4.7 mV (0.43%) of it comes from the solver's
branches. VDD straps of 20.5 um would fit, 7 um from the VSS straps, and would
remove the branches on VDD only. The sign-off figure is that of the worse
net, VSS, so it would not change, and the grid is left as it is.

Block drop at 1.25 times
========================

The drop at 1.25 times the measured power is listed below per rail, from the
two sign-off runs and from the flat analysis of the merged grids. A static drop
scales with the current, so the sign-off figures are multiplied by 1.25.

=============================================== ================ ================
Item                                            VDD              VSS
=============================================== ================ ================
lane, its own sign-off run                      0.77 mV          0.72 mV
top, its own sign-off run                       7.41 mV          8.20 mV
of which the strap branches (median)            5.86 mV          5.76 mV
sum of the sign-off runs                        8.18 mV (0.76%)  8.92 mV (0.83%)
flat, at the worst lane's pins                  3.47 mV          4.02 mV
flat, inside that lane                          0.66 mV          0.69 mV
flat, block                                     4.13 mV (0.38%)  4.71 mV (0.44%)
limit                                           21.6 mV (2%)     21.6 mV (2%)
=============================================== ================ ================

Each sign-off run sees the other level only as pins. The top's run ties a
lane's pins together at one node, through which current crosses the lane
without resistance, and the lane's run feeds its pins ideally. Less its strap
branches, the top's sign-off reading is about 1.55 and 2.44 mV, close to the
flat analysis with pins only (1.45 and 2.33 mV at 1.25 times). The flat
analysis carries the lanes' current along their own TopMetal1 and the top's
straps, so it gives the block's figure. The sum of the two sign-off figures
includes the solver's branches and lies above it, and it too is within the
limit.

Currents at the measured power
==============================

The sign-off power of the workload is 91.8 mW for the block, 22.25 mW for each
lane and 2.79 mW for the top's own cells and event SRAMs. The currents at 1.25
times that power are compared below with the estimate of 250 mW for which the
grid was sized.

=============================================== ================ ================
Current at 1.25 times, per rail                 Measured         Estimate
=============================================== ================ ================
block                                           106.2 mA         290 mA
one lane                                        25.8 mA          62.5 mA
top's own cells and event SRAMs                 3.2 mA           39 mA
one tap, mean                                   21.2 mA          58 mA
one tap, flat analysis, VDD                     15.7 to 25.1 mA
one tap, flat analysis, VSS                     17.1 to 23.5 mA
=============================================== ================ ================

The measured current is 37% of the estimate, so the grid keeps a factor of
2.73 on the current that it was sized for. The block's drop of 4.71 mV on VSS
at 114.7 mW (1.25 times the measured power) would reach the 21.6 mV limit at
about 526 mW with the same spread of power.

Checks and what went unchecked
==============================

``make check-ir-flat`` gave the same figures as before, with one line added to
its report that names the lane model, and ``make check-grid-faults`` passed and
failed as before. With pins only, the grid test case failed as it must with a
tap removed (``VDD has 4 south-edge taps``), and an abstract of the wrong size
is refused. The overload case passes with pins only, because its drop lies in
the lane's own grid, which that option leaves out.

The layout with 100 um lane straps was not run again, so the reason given for
its lower figure (straps joined at their feet) is not confirmed. The solver's
mesh was read only from its current and voltage files. Only static drop was
analysed.
