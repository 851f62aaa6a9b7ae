==================================
Run 005: whole sign-off of the top
==================================

The first whole run of ``signoff run signoff/evp_top.toml`` on the routed top
(04:06, before c59dff1) passed 28 checks and failed three.

.. code-block:: text

   FAIL  crossings  unlisted/func: 81 crossings with no [[crossing]] entry:
                    core_idle_q (clk_core) to u_reg_port.u_status_sync.stage1[0] (clk_reg),
                    mbist_start (asynchronous) to u_mbist.u_start_sync.stage1 (clk_core), ...
   FAIL  gatesim    final/test=workload: fails from seed1: event of case 1.1:
                    expected 406c04f6d8d7c50b, seen 406c0036d8cfc50a
   ERROR record     runs/signoff.csv has no row for evp_top

Two DRC faults of an earlier build had been cleared before it: 36 NW.b1
markers beside the event SRAMs (rows now keep 4 um from their sides) and a
Slt.c.TM1 marker on the 42.7 um VSS bar in the south band (now 29 um, under the
30 um that needs slits).

The crossings were listed by scheme with their reasons (resets in func and
mbist, ``mbist_start`` in both domains, the template handshake and its held
data, the status and Gray-coded framing count, the load level, the scan
inputs outside shift), and the check then passed 13 of 13.

The gate simulation of the final netlist fails seven runs from the random start
``seed1`` alone: the first event after the template load has a slightly wrong
position and a residual of 0. The synthesized netlist passes from the same
start, the previous layout (03:40) passed all 24 runs, and equivalence and the
RTL check prove the final netlist equal to the RTL. The cause was not found in
this session; it is listed as open with this figure.

Figures of that run: setup slack +1.222 ns (slow, func and mbist), hold slack
+0.067 ns (fast), IR drop 0.286% (limit 1.0%), power 91.5 mW for the block at
the workload, DRC 0 markers and LVS clean on the merged GDS.
