==========================================
Run 010: scan and BIST netlist runs from X
==========================================

The scan shift through every chain and the memory BIST run on the final
netlists had run in an open simulator in two states, with cells written from
the Liberty and a random start state. Only the reset check ran in the team's
simulator. All three netlist checks now run in the team's simulator, four-state
and from X, with the kit's cell models and its SRAM models, without timing. The
kit has a model of the scan clock gate, so the project's own clock gate model
was deleted. The BIST's stuck-cell runs use the same run-time copies of the
SRAM core models as before, which can now also make one cell read X.

Both benches now show that a run starts from X. The scan bench leaves the scan
inputs unknown until the first stimulus bit, and each chain must shift out X
ahead of its data. The BIST bench holds both resets unknown for 0.5 ns and
prints ``mbist_done`` and ``mbist_fail``, of which one must be X. A
``mbist_fail`` of X at the end fails the BIST check like a 1.

Commands
========

Both make targets were run on the lane netlist of 06:30 and the top netlist of
06:34 in the build folder, each with ``NETSIM`` set to a folder of its own and
``SIM_THREADS`` at 4:

.. code-block:: text

   make check-sims NETSIM=DIR
   make check-sims-fault NETSIM=DIR

Results
=======

Every chain shifted out exactly its traced length, and X for as many cycles
before its first stimulus bit.

.. code-block:: text

   evp_top: 1732 registers, 1732 on chains
   evp_lane: 2004 registers, 2004 on chains
   chain  length  shift delay  X cycles  result
       0     501          501       501  ok
      16     539          539       539  ok
      19     115          115       115  ok
   PASS scan
   netlists: RESET pass: 21 control outputs known in 321 clk_core cycles
   PASS reset-x
   before reset: mbist_done x, mbist_fail x
   fault-free run: mbist_done after 10267 cycles, mbist_fail 0, run 2.1 s
   stuck cell u_lane2.u_sram1:37:5: mbist_done after 10267 cycles, mbist_fail 1, run 2.0 s
   PASS mbist

The BIST wrote and read each lane SRAM 5,120 times and each half of the event
buffer 2,560 times, with two ``BIST_EN`` changes per port and no guard error.
The run took 10,267 cycles, against the limit of 50,000.

The cells have zero delay in these runs, so a flop's output changes in the same
time step as the buffered clocks behind it. In the lane, 51 scan links lead
from a flop 7 clock cells deep to one 8 deep with no cell between them. A race
there would shorten a chain. The chains shifted their traced lengths with seeds
1, 2 and 3 on one thread and with seed 7 on four, so neither the benches nor the
models were changed for it.

Each bad input failed with the line below. Two of them are new: the scan input
of the middle flop of top chain 17 tied to X, and one SRAM cell that reads X.

================  ==============================================================
Bad input         Failure line
================  ==============================================================
scan              ``1  501  none  250  MISMATCH``, and chains 5, 9 and 13
scan_unknown      ``17  539  none  859  MISMATCH``
reset_rtl         ``rtl: RESET unknown u_lane3.cand_free = x at 170.20 ns``
reset_netlist     ``netlists: RESET unknown u_lane3.cand_free = x at 170.20 ns``
mbist_stuck       ``FAIL mbist: mbist_fail = 1 in the fault-free run``
mbist_unknown     ``FAIL mbist: mbist_fail = x in the fault-free run``
mbist_guard       ``GUARD ERROR ... u_lane0.u_sram0.u_macro.u_guard port A:
                  BIST_EN 0 -> 1 with memory enables 1 -> 1 at 557.40 ns``
================  ==============================================================

The checks that a run starts from X were seen to fail once, outside make, on a
run whose flops started at 0: ``chains [0, 1, ... 19] shift out no X ahead of
their data`` and ``mbist_done and mbist_fail known before reset``.

The run times before and after are listed below. The earlier runs were timed
on the same netlists with two compile threads per build, so that the two BIST
builds together kept to four.

==============================  ====================  ====================
Figure                          Before, two-state     After, four-state
==============================  ====================  ====================
check-scan                      44 s                  2 s
check-reset-x                   under 1 s             under 1 s
check-mbist, two runs           98 s                  4 s
make check-sims                 2 min 23 s            8 s
make check-sims-fault           3 min 53 s (five)     14 s (seven cases)
Start state                     random                X
Cell models                     from the Liberty      the kit's
==============================  ====================  ====================

Not checked
===========

Scan capture was not simulated, only the shift. No run had timing, and the
zero-delay race was looked for only in the lane's scan links. The BIST found
one stuck cell in one macro and failed on one X cell in another. The top's
conversion from DEF was not used, since the top's Verilog netlist exists.
