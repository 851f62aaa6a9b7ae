========================================================
Run 027: hand-off constraints per corner, clk_reg buffer
========================================================

Run 026 left two misses in the checks of the hand-off set. This run traced
both, changed the hand-off constraints, tried a buffer at the ``clk_reg``
pin, and ran ``make signoff`` in a clean checkout of commit 9aaa043. That
build missed the fill's setup bound, and the buffer was taken out again
(commit 5acebb6) before run 028.

1. Hold through the setup views
===============================

Through the setup views of run 026 the fast corner's hold read +0.031 ns in
func and mbist against the flat timing's +0.016 ns. The worst hold path,
``cand_data[16]`` into ``u_input_stage.g_slice[2].beat_q[16]``, is the same
in both, and its input budget counts from a different reference register:
``u_event_buffer.g_half[0].u_sram.bist_addr_q[4]`` (0.982 ns) in the
hand-off constraints, a lane register ``u_correlator0.u_score.cost_hold[24]``
(0.967 ns) in the flat timing.

The hand-off constraints were resolved in one timing session with the three
corners named. In that session ``read_spef -corner`` annotated nothing: the
top and its lanes read as 67,368 drivers without parasitics, and the mean
``clk_core`` arrival at the fast corner came out 0.773 ns against 1.036 ns
with the parasitics read as the flat timing reads them. Every reference
register of the set was therefore chosen on timing without wires.

The constraints of each mode are now resolved once for each corner, in a
session of that corner alone that reads the design and parasitics through the
flat timing's own procedures, and the step stops on any driver left without
parasitics (commit 05650d2). ``make check-handoff-sdc-fault`` leaves the
lanes' parasitics out and sees the step fail (``u_lane0: 19065 drivers
without parasitics``) without writing a file. On run 026's build, in a copy
of the checkout with this change, the set was written again and checked:
the setup views pass in every mode and corner (fast func hold +0.016 ns
against +0.016 ns), the hold views equal the flat timing without fill to the
picosecond in all nine runs, the lane's views and extraction pass, and every
bad input of the set fails as it must.

2. The top's models at the clk_reg ports
========================================

At the slow corner the top's func model read ``reg_addr[0]`` and
``reg_wdata[0]`` setup 21 to 24 ps better and ``reg_rdata[0]`` hold 27 ps
better than the netlists. Every ``clk_reg`` port moved the same way, as if
the model's ``clk_reg`` latency were about 25 ps longer. Timed through the
netlists with an ideal ramp of the same slew at the pin in place of the
driving cell, ``reg_rdata[0]`` arrives at 1.515 ns, the model's arc
(1.514 ns); with the driving cell on the real net it arrives at 1.558 ns
less the cell's 0.087 ns. The pin's net runs 740 um up the west channel to
the tree's root (0.097 pF at the slow corner, against 0.072 pF and 521 um in
release 1.2), and the model holds it as a lumped capacitance at the pin, so
the driving cell sees no resistive shielding and the wire's delay is timed
from an ideal ramp.

A buffer of drive 8 was set on the pin's net at the pin's x, just above the
south supply band, held as placed, with the tree built below it (commit
9aaa043). On run 026's placement, redone from the tree on, the top's flow
ended with setup +1.445 ns, the pin's net ran about 60 um, and the func
model at the slow corner read every ``clk_reg`` port within 2 ps of the
netlists, where the same method on run 026's top read 13 to 18 ps (both on
the flow's own extraction).

3. Clean build of commit 9aaa043
================================

``make signoff`` ran at eight threads in a clean checkout from 13:08 UTC.

.. table:: Verdicts of the build

   ===============  ==============================  ========
   Configuration    Verdict                         Ended
   ===============  ==============================  ========
   evp_lane         SIGNOFF PASS, 30 passed         13:34
   evp_top          SIGNOFF PASS, 31 passed         13:42
   evp_lane_fill    SIGNOFF PASS, 31 passed         13:48
   evp_top_fill     SIGNOFF PASS, 32 passed         14:00
   ===============  ==============================  ========

The lane and its fill came out equal to run 026's. The top's sign-off read
setup +1.409 ns and hold +0.035 ns (run 026: +1.426 and +0.041 ns), within
the record's bounds. The fill of the block reached Metal2 37.19% (run 026:
36.98%).

The flat timing then missed the fill's setup bound at the slow corner in
func and mbist: +0.756 ns without fill, +0.731 ns with grounded fill and a
bound of +0.723 ns, 33 ps under the slack without fill, over the 30 ps that
the plan allows. The worst path is the lane's own, as in run 026, and the
fill's slack is the same; the bound is 4 ps lower because the clock moves at
its pins are larger. The top's ``clk_core`` tree came out otherwise
(insertion 2.599 ns and skew 0.246 ns without fill, against 2.574 and
0.226 ns), and under grounded fill every lane register moved 7.79 to
13.40 ps (mean 9.69 ps) against 2.96 to 8.57 ps (mean 4.85 ps) in run 026,
the top's registers 6.85 ps on average against 2.20 ps. A shared part of the
tree upstream of the lanes picks up about 5 ps more under fill; which wires,
was not traced. The flat hold at the fast corner fell to +0.007 ns without
fill (+0.002 ns with the bound), on the same kind of candidate input.
``make signoff`` ended at 14:12 with exit 2 at ``fill-clock-arrivals``.

Release runs were started on this build: ``evp_lane``, ``evp_lane_fill`` and
``evp_top`` passed, and ``evp_top_fill`` was stopped unfinished when the
buffer was taken out.

The buffer was taken out (commit 5acebb6), so that the release keeps the
tree of run 026, which meets the fill's bound, and the top models'
``clk_reg`` miss stays open with its cause. The lines of this run are in
``reports/027/``: the verdicts, the end of the log, the fill's timing report
and density of the build, the checks of the hand-off set on run 026's build
(``handoff_check_026_build.txt``) and the model comparisons with and without
the buffer (``models_clk_reg_buffer.txt``).
