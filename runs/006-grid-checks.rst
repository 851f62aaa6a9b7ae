==========================================
Run 006: flat power-grid and layout checks
==========================================

The merged grids of the top and its four lanes (each lane transformed by its
orientation) were solved as one resistive mesh fed only from the ten south
taps, at 1.25 times the workload's power from the sign-off power tables
(91.5 mW for the block, 106 mA per rail), by ``make check-ir-flat``. Inputs
were the top DEF of the flow at c59dff1 and the lane DEF of b535a45.

=============================  ====================  ================
Figure                         Value                 Limit
=============================  ====================  ================
drop, VDD                      5.48 mV (0.51%)       21.6 mV (2%)
drop, VSS                      6.40 mV (0.59%)       21.6 mV (2%)
drop in the top, VDD / VSS     3.77 / 4.84 mV        13.5 mV
drop in a lane alone           1.94 mV               8.1 mV
Metal1                         38.6% of limit        100%
Via1 to Via4                   128.6% of limit       100%
TopMetal1 / TopMetal2          6.4% / 15.5%          100%
TopVia1 / TopVia2              18.0% / 6.4%          100%
TopMetal2 wide-line spacing    0 violations          5 um over 50 um
channels                       29.76 um              30 um
=============================  ====================  ================

The limits on current are 70% of each layer's DCCURRENTDENSITY, with a cut
layer's value read as milliamperes per square micron of cut, as the LEF
defines it (0.0101 mA for a Via1 cut). Read as milliamperes per cut, every via
passes with a wide margin; the specification takes the stricter reading.

The overloaded stacks lie in every lane on the VDD rail at y = 370.44 um and
the VSS rail at y = 540.54 um (lane frame), between x = 362 and 563 um, under
the clusters of clock buffers. Each stack from the 0.44 um Metal1 rail has one
row of 14 cuts (10 at the top), where the specification assumed 34. The
sign-off run's own lane current file shows 0.129 mA through the stack at
(362.72, 370.44) at the workload's power, 0.0115 mA a cut at 1.25 times, so
the excess does not rest on this solver. The fix is more stacks near the
clock buffers, for example TopMetal1 straps at 50 um per net in place of
100 um, which would also raise the lanes' TopMetal1 density towards the kit's
minimum. It was not made in this session and the item stays open.

The solver agrees with the lane's sign-off drop per instance (correlation 0.97
on VDD and 0.96 on VSS) and reads slightly high (1.94 mV against 1.86 and 1.34
mV, scaled to 1.25 times). Only static drop is covered.
