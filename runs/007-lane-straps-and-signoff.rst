=======================================================
Run 007: lane strap pitch, gate simulation and sign-off
=======================================================

Two items were open after run 006: the top's gate simulation from one random
start, and the current density of the lanes' Via1 to Via4 stacks in the flat
analysis. Both were mended in this run, and a whole sign-off run at each level
then passed.

Gate simulation
===============

The top's gate simulation of the final netlist failed seven runs from the
random start ``seed1`` (run 005). A repeat with sign-off 1.6d failed the same
way:

.. code-block:: text

   fail final/test=template_writes: fails from seed1: event of case 1.1:
        expected 406c04f6d8d7c50b, seen 406c0036d8cfc50a

The lanes run as RTL inside that simulation, and the simulator applies an
asynchronous reset only on a falling edge. Where the random start left the
lanes' reset copies low, asserting ``rst_core_n`` gave those nets no edge, and
the lanes' flops behind closed clock gates kept their start values. The
testbench now pulses ``test_mode`` for 1 ns inside the power-up reset, before
the first clock edge. ``test_mode`` bypasses the reset synchronizers and the
reset copies, so every reset net rises once and then falls with the reset. A
first attempt, which released both resets for a few cycles before asserting
them, let the SRAM wrappers' guard assertions judge the random start state and
failed from all ones, so it was dropped. With the pulse, ``gatesim`` passes 24
of 24 runs at both levels, and the tests themselves are unchanged.

Lane straps
===========

The flat analysis read 0.0130 mA per Via1 cut at 1.25 times the workload
power, 128.6% of 70% of the LEF's limit, in the stacks from the Metal1 rails
under the lanes' clock-buffer clusters. A stack fed 100 um of rail through
14 cuts. The lane's TopMetal1 straps were made 6.5 um wide at 50 um per net in
place of 6 um at 100 um. Each stack now feeds 50 um of rail through 16 cuts,
and the straps cover 26% of the lane against the kit's TopMetal1 minimum
density of 25%. The top takes one TopMetal2 strap over every lane column, as
before, so its straps are now 25 um apart, 14.5 um wide (VDD) and 15.5 um
(VSS).

Four faults followed from the change and were mended before the passing runs.

* The top's east-edge VSS strap sat under the east lanes' outermost VDD
  column. It is now drawn only where no lane VSS column lies within 50 um of
  the edge, which no longer happens.
* Taps as wide as a strap would have halved the VSS tap's TopVia2 array. Taps
  stay 29 um wide, and each VDD and VSS pair straddles its point 37.5 um to
  either side, because straps of the two nets are only 25 um apart. The
  straps were sized to an 8.5 mV share, so that the VSS path of the south band
  stays within the top's 13.5 mV in the specification's estimate.
* The TopMetal2 spacing check found a signal wire in the arm 3.41 um and
  4.59 um from the two straps beside it, over 66 um. Gaps narrower than
  11.64 um now carry a routing blockage, and the check then passed.
* A lane sign-off run failed ``electrical`` on ten BIST data pins of one SRAM
  (0.6347 ns against 0.5952 ns), and the next failed ``antenna`` on one
  address net (ratio 201.50 against 200). The lane now repairs slew and load
  after global routing with margins of 20% and 10%. Sign-off counts an SRAM
  pin's own Metal2 into the cumulative antenna ratio and the router's check
  does not (101.08 for the same net), so all 36 SRAM address pins get a
  diode before global routing.

Results
=======

The whole runs were ``SIGNOFF PASS evp_lane: 29 passed`` (06:30 to 06:39) and
``SIGNOFF PASS evp_top: 30 passed`` (06:38 to 06:50), with the flow files of
commit c0d2d60. The project's own checks passed on the same outputs. The figures before and after are listed below.

===================================  ===================  ===================
Figure                               Before (004 to 006)  After (this run)
===================================  ===================  ===================
Via1 to Via4, worst, of limit        128.6%               71.9%
flat drop at 1.25x, VDD / VSS        0.51% / 0.59%        0.38% / 0.44%
lane drop, sign-off, workload        0.138%               0.057%
top drop, sign-off, workload         0.286%               0.608%
lane TopMetal1 density               11.7%                26%
top gatesim runs passed              17 of 24             24 of 24
lane setup / hold slack              +1.069 / +0.060 ns   +0.922 / +0.038 ns
top setup / hold slack               +1.222 / +0.067 ns   +0.931 / +0.066 ns
flat setup / hold slack              +0.733 / +0.052 ns   +0.610 / +0.053 ns
insertion max, skew (flat)           2.43 / 0.192 ns      2.465 / 0.218 ns
block power at the workload          91.5 mW              91.8 mW
===================================  ===================  ===================

The top's own drop in its sign-off run rose from 0.286% to 0.608% at the
workload power, against its share of 1.0%. The flat analysis gives the top's
cells 2.86 mV (VDD) and 3.48 mV (VSS) at 1.25 times, lower than before. The
cause of the difference between the two readings was not found. The sign-off
run's voltage map shows most of its VSS drop between the south band and the
arm, and a level of about 6.1 mV over the whole north half.

Only static drop was analysed, and no density rule other than TopMetal1's was
computed. The setup slack of the top fell by 0.29 ns with the new placement,
and the lane's hold slack at the fast corner is 0.038 ns.
