===================================
Run 014: layer density of the block
===================================

The kit's KLayout density deck was run through the kit's DRC runner, density
rules only, on the final GDS of each level in the build folder (SHA-256
beginning ``0a4a9cb18c9a`` for the lane and ``c33da2ca7798`` for the top,
streamed with the 50 um lane straps of run 007). The runner took 2 minutes on
the lane and 8 minutes on the top, in one KLayout process of four threads.
``make check-density`` repeats the run and writes ``build/density/evp_lane.rpt``
and ``build/density/evp_top.rpt``. No fill is drawn in either GDS.

Neither GDS has a prBoundary or seal ring boundary, so the deck divides by the
layout extent. That is the outline for the lane (843,057 um2). The top's
extent is 0.24 um wider on the west and east sides than its outline, where
the row-end NWell and pSD shapes reach out, and its area of 4,247,198 um2 is
0.03% over the outline's.

.. code-block:: text

   RESULT evp_lane: 26 pass, 11 fail (reported, not gating): AFil.g M1.j M2.j M3.j M4.j M5.j M2Fil.h M3Fil.h M4Fil.h M5Fil.h TM2.c
   RESULT evp_top: 27 pass, 10 fail (reported, not gating): AFil.g M1.j M2.j M3.j M4.j M5.j M2Fil.h M3Fil.h M4Fil.h M5Fil.h
   M5Fil.h    Metal5     window  min 25.00%   20 windows, worst 11.30%       FAIL
              worst window (800,0)-(1600,800) um

Densities
=========

The table below gives each layer's density over the whole cell and the
deck's failing windows (800 um square, 400 um apart) against the kit's rule
values. GatPoly has a global minimum only and LBE a global maximum only, and
Activ and Metal1 to Metal5 have both window limits.

=========  ================  ==============  ==============  ===================  ===================
Layer      Global min / max  Window min/max  Lane  /  top    Lane windows below   Top windows below
=========  ================  ==============  ==============  ===================  ===================
Activ      35% / 55%         25% / 65%       34.01 / 32.95   0                    0
GatPoly    15% / none        none            21.07 / 21.13   n/a                  n/a
Metal1     35% / 60%         25% / 75%       30.50 / 28.78   0                    0
Metal2     35% / 60%         25% / 75%       20.03 / 18.97   3, worst 17.89%      18, worst 14.07%
Metal3     35% / 60%         25% / 75%       22.86 / 21.67   3, worst 20.86%      17, worst 16.39%
Metal4     35% / 60%         25% / 75%       26.30 / 24.32   3, worst 23.88%      14, worst 19.26%
Metal5     35% / 60%         25% / 75%       15.18 / 14.32   3, worst 14.42%      20, worst 11.30%
TopMetal1  25% / 70%         none            30.46 / 30.75   n/a                  n/a
TopMetal2  25% / 70%         none            0.00 / 59.50    n/a                  n/a
LBE        none / 20%        none            0.00 / 0.00     n/a                  n/a
=========  ================  ==============  ==============  ===================  ===================

Activ and Metal1 to Metal5 are under their global minimum at both levels, and
Metal2 to Metal5 under the window minimum. No layer is over a maximum at
either level, and no window is over its window maximum. The highest figure is
TopMetal2 in the top, at 59.50% against 70%. The slit rule (Slt.i, plates over
35 um) has no marker at either level. The lane draws no TopMetal2, which the
top draws over it, so its TM2.c failure has no meaning for the block. The
deck counts every TopMetal1 shape of the lane, the SRAM's and the pins'
included, and so reads 30.46% where the straps alone cover 26%.

The top holds 20 windows and the lane 4. A separate count of the same grid
with KLayout's Python module agreed with the deck on the top (18, 17, 14 and
20 windows on Metal2 to Metal5). On the lane it found the lower-left window
(0,0)-(800,800) below 25% as well, at 19.00%, 22.56%, 24.83% and 15.81% on
Metal2 to Metal5, which the deck does not flag. Likewise a test layout of
200 um square got no window marker at all. The deck judges no window at the
lower-left corner of an axis that holds only one, it appears, so the test
cases are 1,000 um square.

Fill
====

The kit's filler was run on a copy of each level, inside a temporary seal
ring frame on the outline, and the density deck on the filled copy. The
scripts were first run one by one, and ``make density-fill-trial`` then
repeated every figure exactly in 45 minutes, most of it the top's Activ fill
while a density run went beside it. The
free area of each metal was measured beside it, as the outline less the drawn
metal grown by the filler's clearance, then the part that holds a fill square
(1 um for Metal1 to Metal5, 0.42 um off, and 5 um for TopMetal, 3 um off).
The table below lists both.

=========  ====================  ===================  =====================  ===================
Layer      Free, lane / top      Filled, lane / top   Lane windows below     Top windows below
=========  ====================  ===================  =====================  ===================
Activ      not measured          35.44 / 35.32        0                      0
Metal1     21.58% / 25.06%       32.00 / 31.53        0                      0
Metal2     29.65% / 33.79%       23.02 / 24.08        3, worst 20.66%        17, worst 18.59%
Metal3     27.58% / 31.05%       24.81 / 25.10        3, worst 22.38%        14, worst 20.08%
Metal4     40.90% / 45.37%       28.29 / 28.40        0                      5, worst 23.36%
Metal5     58.53% / 60.42%       23.92 / 23.98        3, worst 20.95%        19, worst 17.66%
TopMetal1  32.17% / 32.71%       35.32 / 35.16        n/a                    n/a
TopMetal2  100% / 1.43%          46.65 / 59.50        n/a                    n/a
=========  ====================  ===================  =====================  ===================

The filler lifts Activ above its minimum, and every other rule that failed
still fails, except Metal4's windows in the lane. Its squares are placed
1.5 um (Metal1, Metal2) and 2 um (Metal3 to Metal5) apart in batch mode, so in
the narrow gaps between routed wires a lone 1 um square covers only a sixth to
a ninth of its cell.
Metal1 to Metal5 stay under their global minimum, and Metal2, Metal3 and
Metal5 windows (and Metal4 windows in the top) under 25%. Squares at the
spacing of 0.42 um that the filler names as the rule's minimum would cover
about half of the free area, which would put every global figure of the top
above 35% (Metal2 about 35.7%), though not the lane's Metal2 (about 34.7%).
That is an estimate and was not run. The top
leaves no room for TopMetal2 fill, so fill cannot carry it over 70%.

Decision
========

The block ships unfilled and fill is left to the chip. Fill inside the block
with the kit's filler fails the same rules as no fill, so it would gain
nothing for the cost of new sign-off runs at both levels. No layer is over a
maximum, so fill at the chip can only help. The block's abstract LEF
obstructs Metal1 to TopMetal2 over the whole outline at both levels, so a fill
that reads the abstract will not enter the block. The GDS draws no no-fill
layer, so a fill on the merged GDS will. The chip must fill inside the
block's outline on the GDS, closer than the kit filler's batch spacing on
Metal2, Metal3 and Metal5 (and Metal4 in the top), and must time the block
again with its fill in place, since the block's timing views have none.

Not checked
===========

The filled copies were not run through sign-off DRC or LVS, and their timing
was not extracted. Denser fill was not tried. The deck's missing lower-left
window on the lane was not raised with the kit. Chip-level density, which
decides in the end, needs the chip and was not computed.
