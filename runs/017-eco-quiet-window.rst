=====================================
Run 017: functional ECO, quiet window
=====================================

Release 1.0 left both streams undefined from the start of a BIST run until
the next ``clk_core`` reset, and let the host clear ``LOAD`` during a run.
Release 1.1 holds both streams quiet and locks ``LOAD`` in that window
(specification, section 10.2). The change was made as an ECO on the routed
release top, with the lanes untouched.

1. Logic
========

The RTL patch ``eco/rtl.patch`` touches five top units. The BIST controller
gets a quiet flag, set by every start and cleared only by the core reset,
and a stop that is the start itself or the flag, so that it holds already in
the cycle before the run's first edge. The input stage masks its ready
register with the stop for the port and for its own accept. The event buffer
offers no new event while stopped. The template crossing drops writes while
the flag is set. The register port synchronizes the flag into ``clk_reg`` and
locks ``LOAD`` with it, and a flip-flop that copies the synchronized start
covers the edge before the flag arrives.

A first version of the lock's flip-flop followed the pin level. The review
of the specification change (review table, V1) showed that a pin raised
during a core reset then locked ``LOAD`` with no run, and the flip-flop was
made a one-edge copy of the start before the patch was written.

2. ECO stage
============

``flow/evp_top/eco_streams.tcl`` reads the release database ``6_final.odb``
as make rebuilds it. The block has no spare cells, so this is a cell-level
change, not a metal-only one. Each edit finds its registers by their RTL
names. The pin of the template crossing's apply logic that reads the BIST
state is found as the one input of that cone whose own fan-in is the three
state flip-flops. Each new cell starts on the register beside which it is
placed, fillers within 15 um and two rows are lifted, every release cell is
locked, and only the new cells are legalized. The four new flip-flops are
scan flops stitched into the chain of their clock between two neighbours.
Every clock leaf near them already drove eight flops, the Liberty fanout
limit, and a first try on a leaf 310 um away missed the clock slew limit
(258 ps against 150), so each clock got one new leaf buffer from the branch
above the nearest leaf. Repair reaches only the new nets, and routing is
incremental.

The added cells are listed below, from ``reports/7_eco.changes.rpt``.

===================================  ================  ================
Cell                                 Master            Place (um)
===================================  ================  ================
``u_mbist.start_idle_nor``           sg13g2_nor4_1     961.44, 625.59
``u_mbist.streams_stop_or``          sg13g2_a21o_2     968.64, 633.15
``u_mbist.quiet_q``                  sg13g2_sdfrbpq_1  970.32, 618.03
``u_input_stage.ready_gate``         sg13g2_nor2b_1    291.60, 980.91
``u_event_buffer.valid_keep_nand``   sg13g2_nand2b_1   1759.92, 1139.67
``u_event_buffer.valid_next_and``    sg13g2_and2_1     1762.32, 1139.67
``u_reg_port.u_quiet_sync`` stage 1  sg13g2_sdfrbpq_1  8.40, 383.67
``u_reg_port.u_quiet_sync`` stage 2  sg13g2_sdfrbpq_1  12.24, 379.89
``u_reg_port.start_rise_nor``        sg13g2_nor2b_1    2.16, 364.77
``u_reg_port.start_hold_q``          sg13g2_sdfrbpq_1  8.88, 349.65
``u_reg_port.unlocked_nor``          sg13g2_nor2_1     1.44, 360.99
``u_reg_port.run_next_and``          sg13g2_and2_1     1.20, 353.43
``u_template_bus.quiet_inv``         sg13g2_inv_1      91.92, 977.13
clock leaf buffer, ``clk_core``      sg13g2_buf_4      969.60, 625.59
clock leaf buffer, ``clk_reg``       sg13g2_buf_8      3.12, 395.01
repair buffer                        sg13g2_buf_4      964.80, 625.59
===================================  ================  ================

The top's chains went from 539, 539, 539 and 115 flops to 539, 539, 540 and
118. The release records gave 539, 540 and 538 for the ``clk_core`` chains,
which the database does not show, and the integration notes now give the
traced lengths. The stage takes about 11 s on 8 threads.

3. Sign-off
===========

``signoff/evp_top_eco.toml`` includes the locked limits of the top, freezes
ports, pins, pin order, outline, clock tree and placement against the release
DEF, and lists the four new flops and the two new leaf buffers under
``except``. Its goals are at most 20 cells added and 200 nets rerouted, and
none removed, moved or resized. It names the kit's cell Liberty at each
corner (run 016). The first whole run failed on the bench alone: 20 runs
against the limit of 12, and the early-reset case written from the first
text of the specification. The cases were then run in one run,
``bist_window``, and the early-reset case rewritten from the corrected text.
The recording run then gave the lines below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  slack        69 of 69 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS evp_top_eco: 31 passed; not applicable: rebuilt, faults, record

The main figures are listed below against the release top.

=============================================  ==================  ==================
Figure                                         Release 1.0 top     ECO
=============================================  ==================  ==================
setup, func/slow (ns)                          +0.931              +0.522
worst setup path                               inside the arm      start synchronizer
                                                                   to ``cand_ready``
hold, fast (ns)                                +0.066              +0.030
cells added / removed / moved / resized        n/a                 16 / 0 / 0 / 0
nets rerouted                                  n/a                 199
power at the workload (mW)                     91.8                92.5
drop at the workload, VSS                      0.608%              0.612%
mutants, all / control                         93.3% / 100%        93.3% / 100%
DRC, LVS                                       clean               clean
=============================================  ==================  ==================

The ECO's setup and hold are read on the kit's cell Liberty, which the
release top's configuration did not name, so part of the fall in slack comes
from the library (run 016). The goal of at most 200 rerouted nets was set
when a trial with a smaller edit rerouted 132, and is met by one net. Section
4 splits the 199.

4. Rerouted nets
================

A net counts as rerouted when its routed wiring differs from the release DEF.
The edits changed the pins of 38 nets, listed under "nets edited" in
``reports/7_eco.changes.rpt``. The stage created 16 of them, one for the
output of each new cell, and reconnected the other 22, whose wires it
destroyed before routing. The router rewired 161 more nets, whose pins did
not change, as listed below.

=====================================================  =====
Nets                                                   Count
=====================================================  =====
created by the edits                                   16
reconnected by the edits, wires destroyed              22
rewired by the router, pins unchanged                  161
rerouted in all, the sign-off's ``nets_rerouted``      199
=====================================================  =====

The rewired nets lie beside the edits. For 156 of them the changed wiring
comes within 10 um of the new wiring of an edited net, and for the other five
within 165 um. Of the 161, 115 lie around the BIST controller, where two
gates, a flip-flop, a leaf buffer and the repair buffer were added, 44 around
the register port and 2 at the input stage, and none at the event buffer or
the template crossing. The stage log gives the cause. The incremental global
route of the changed nets left an overflow of 71, so the router routed
them again together with the nets around the congestion. The detailed router
then began with 271 shorts and spacing violations, most of them on Metal2 and
Metal4, and cleared them in its next iteration by ripping up and rerouting the
nets in each violation's region. One antenna violation was repaired with a
jumper on one net. The goal of 200 therefore bounds the router's rewiring of
neighbours more than the edit itself, which changed 38 nets.

The split was counted once with a short script, which is not kept, that
compares the pins and wire pieces of every net between
``build/evp_top/final/evp_top.def`` and ``build/evp_top_eco/final/evp_top.def``.
It finds 16 new nets and 183 release nets with other wiring, 199 as the
sign-off reports, and the 22 release nets whose pins changed are exactly the
reconnected ones. DEF files written from ``6_final.odb`` and ``7_eco.odb``
give the same wiring for every net.

5. Cases added after sign-off
=============================

Three cases were added to ``bist_window`` with the bench of commit 1362384:
a template write pending at the closing core reset (``template_retake``), a
core reset between the two stages of the quiet flag's ``clk_reg``
synchronizer (``bist_flag_reset``), and a template write that the core side
takes at edges 1 to 5 of the run (``template_at_start``). They were run on
the patched RTL and on release 1.0 with the same bench, in Verilator from
all zeros, all ones and random starts 3 and 4, and in the simulator from X.
Every start gave the same result.

The first two pass on release 1.1 and fail on release 1.0.
``template_at_start`` first failed on both releases at each of its four edge
3 points, where the crossing applies the write and reports it applied, while
the specification dropped every write that the core side takes from the
run's start. The crossing of release 1.1 drops on the quiet flag, which is
set at edge 3, so its decision for a take at that edge still sees the flag
low. Release 1.0 drops on the BIST state, which also changes at edge 3. A
diagnostic run that printed the crossing's acknowledge, which the bench
itself may not read, showed every take at the intended edge.

The requirement of release 1.1 asked for the stream stop, the lock on
``LOAD`` and a stated outcome for a template write between the run's end and
the core reset, and kept everything else at the ports and registers as in
release 1.0, which applies a write taken at edge 3. The fault was therefore
in the specification. Sections 8.1 and 10.2 of the specification,
and sections 5.2, 7.1 and 9 of the interface specification, now apply a
write taken at edge 3 and drop and flag every write taken from edge 4 until
the core reset. The RTL and the layout are unchanged. A diagnostic copy that
prints the lanes' SRAM writes shows the edge 3 write reaching the SRAMs at
edge 5, one edge before ``A_BIST_EN`` rises, and the run then overwrites it.
``template_at_start`` now expects edges 1 to 3 applied and edges 4 and 5
dropped, at the same 20 points, and passes on both releases.

Two other points were made consistent with the design at the same time. The
lock's end after a core reset in the window now has one rule in sections 2.4
and 10.2, the later of edge R + 3 and the third ``clk_reg`` edge after
``rst_core_n`` falls, and ``bist_flag_reset`` now requires the write of 0 at
R + 3 to take effect, which it did at all 4 of its points. Section 2.4 now
takes a write again after a core reset only if the register side had not
captured the acknowledge, as interface section 6 did. The diagnostic run
also showed that a reset asserted 0.4 ns after the ``clk_reg`` edge that
captures the acknowledge, and before the lanes write an applied word, loses
that word with ``TW_DROPPED`` 0. Section 2.4 now states this window, which
release 1.0 has too, and no case covers it.

.. code-block:: text

   INFO template write taken at edge 3 of the run, first clk_core edge 4.90 ns after clk_reg: applied
   INFO template write taken at edge 4 of the run, first clk_core edge 7.39 ns after clk_reg: dropped
   INFO 20 template write points
   INFO case template_at_start passed in 2148 cycles
   BENCH PASS

The proof's assertion that no template write reaches the lanes from a BIST
start until the core reset now has a standing bad input, ``make
eco-proofs-fault`` (commits c537127 and 3ae52d4). The top's proof walks one
trace from reset, a whole run and then a template write, on the patched top,
where it passes in 4 s, and on a copy whose crossing drops writes on the
BIST state, where it fails in 23 s.

.. code-block:: text

   top_lane_inputs trace: PASS
   top_lane_inputs fault: failed as expected
   summary:   failed assertion top_write_after_run.u_proof.no_write_after_bist at top_lane_inputs.sv:131.7-131.65 step 21011

The bench figures are listed below against the recording run. The wall
times come from different builds and loads and compare only roughly.

==========================================  ======================  ==========================  ==========================
Item                                        Recording run           With the added cases        Specification corrected
==========================================  ======================  ==========================  ==========================
cases in ``bist_window``, with ``mbist``    9                       12                          12
``bist_window`` on release 1.1              pass, 856,342 cycles    fails in its last case,     pass, 1,092,826 cycles
                                                                    1,092,826 cycles
``template_at_start`` on release 1.1        not run                 4 of 20 points fail         pass, 20 points
twelve runs, Verilator wall time            21.2 s                  15.3 s                      15.2 s
mutants of the new logic caught             55 of 55, 7 cases       55 of 55, 10 cases          55 of 55, 10 cases
bad input of the new proof assertion        none standing           fails at step 21,011        not rerun
``make eco-proofs``                         not recorded            pass, 13 min 6 s            not rerun
==========================================  ======================  ==========================  ==========================

6. Not checked
==============

The sign-off configuration of the ECO was run again for its bench, gate
simulation and mutant checks only, on a patched copy made by ``make
eco-src`` with the corrected bench and an empty pending list. All three
passed, and the verdict is partial because every other check was left out.
The mutant draw passed with two survivors in its notes, ``tw_valid_q`` of
the crossing without reset and a constant bit of the interpolator's product.
``make eco-proofs`` was not run again.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 245 s
   PASS  gatesim      24 of 24 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 1198 s
   SIGNOFF PARTIAL evp_top_eco (not signed off): 3 passed; not run: lock, design, ...

The hand-off models and constraints of the ECO were written and checked in
the release run (run 018). The clock tree's frozen check was met only with
the six excepted cells listed. No metal-only variant was tried.
