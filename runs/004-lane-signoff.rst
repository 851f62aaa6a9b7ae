===================================
Run 004: whole sign-off of the lane
===================================

The first whole run of ``signoff run signoff/evp_lane.toml`` on the routed lane
(pins still on the east edge) passed every layout, timing and deck check and
failed these:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  gatesim      fail synth/test=edges: fails from ones: Assertion failed in
                      evp_tb.dut.u_event_buffer.g_half[0].u_sram.assert_guard_a_after
   FAIL  mutants      83.333 % (at least 85), 25 of 30 caught
   ERROR power, ir    the workload fails on the final netlist ($readmem file not found)

The causes and fixes were these.

* ``test_mode`` reaches no cell of the lane, whose reset arrives already
  synchronized and bypassed by the top. It is listed as an unread input with
  that reason; the port stays as the specification's interface.
* From an all-ones start the bench held ``rst_core_n`` low from time 0, so the
  simulator saw no falling edge and the asynchronous resets acted only at the
  first clock edge, after the guard assertion of the event SRAM wrapper had
  sampled the start state. The bench now starts with both resets high and
  asserts them by an edge 1 ns in.
* The power and IR errors came from bench files that were being changed while
  the run read them, and the mutant score from the same state. The better tests
  for the survivors (fault-carrying SRAM models, BIST resets in every entry
  cycle, odd interpolation denominators) then raised the lane to 29 of 30.

After these fixes and the move of the pins to the south edge (run 003), the
whole run at b535a45 gave ``SIGNOFF PASS evp_lane: 29 passed``. Its figures
are recorded in ``runs/signoff.csv`` and its verdict lines are in
``runs/reports/evp_lane_signoff.txt``.

=========================  ===========  ===================================
Figure                     Value        Limit
=========================  ===========  ===================================
setup slack, slow          +1.069 ns    0
hold slack, fast           +0.060 ns    0
clock latency, slow        1.344 ns     (block insertion 5.1 ns)
clock skew                 0.170 ns     (block skew 0.7 ns)
clock-pin slew, typical    77 ps        150 ps
IR drop                    0.138%       0.6%
power, workload            22.2 mW
DRC, LVS, router           0, clean     0
mutants, control           96.7%, 85%   85%, 70%
lines, branches            100%, 100%   90%
=========================  ===========  ===================================
