=========================
Farnham-EVP Design Review
=========================

1 Method
========

The design was reviewed before implementation, from the requirements and the
design description. Concrete cases were worked through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power structure, and the design's own hazards. Only faults shown by a
failing case are recorded. A second review, of the revised design, added the
cases S1 to S4, and a review of the signed-off design added the cases C1 to
C6 and, for the hand-off, H1 to H5. The review of release 1.0 and of its
first ECO added E1 to E3, Q1 to Q5 and V1 to V7 (section 5), and the review
of release 1.1 added F1 to F3 (section 6), and the review of release 1.2
and of the order for release 2.0 added K1 to K7 (section 7), with K8 and K9
from its runs. The review of release 2.0 and of the order for release 2.1
added L1 to L4 and M1 to M5 (section 8). Every fix is part of the
specification.

The column "Covered by" names the bench runs by their test and the physical
items by the sign-off check that covers them. The column "Result" gives what
has run. A bench run marked pass passes on the RTL and on both lane netlists,
after synthesis and after routing, in gate simulation from three random start
states and from all ones. All of these runs were made by the sign-off runs of
the release run 015, which give SIGNOFF PASS for ``evp_lane`` and ``evp_top``.

2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Because coarse winners lie on even offsets and the vertex was clamped to
       half a fine step, half of the 64 codes could never be reported, and an
       exact match at ox = 3 came out at 20/64 instead of 24/64.
     - serious
     - The vertex is clamped to one fine step either side of the window
       center.
     - test=exact_sweep, exact-match patches of all 256 templates and patches
       between offsets
     - pass
   * - R2
     - At offset 0 the missing neighbor took the center's cost, which moved the
       vertex by up to 1/8 pixel on about 7/16 of events, wrapped x at column
       0 and left an all-zero patch with a zero denominator.
     - serious
     - The window moves inward to offsets 0 to 2 at offset 0. A denominator of
       zero or less gives the center. Codes stay within 0 to 63, so positions
       never wrap and need no saturation.
     - test=edges, grid edges, all-zero and saturated patches, coordinates 0
       and 4095, the divider's last quotient bit
     - pass
   * - R3
     - A core reset after two beats of a candidate shifted the beat count of
       every later candidate by two, with no way to recover.
     - serious
     - ``cand_last`` marks beat 3, a candidate with a misplaced ``cand_last``
       is dropped and counted, and the count restarts after each drop and each
       core reset (as revised by S4).
     - test=framing, a core reset after each beat count of a candidate and
       misplaced ``cand_last``, test=reset_traffic
     - pass
   * - R4
     - Templates written during traffic were scored part old and part new, so a
       torn template could win with a negative residual, and back-to-back
       input left no idle cycle for the write.
     - serious
     - Load state. ``CONTROL.LOAD`` stops the dispatcher, ``STATUS.IDLE`` shows
       the block empty, and a template write at any other time is acknowledged,
       dropped and flagged.
     - test=template_writes, writes outside load state and while busy, a full
       reload
     - pass
   * - R5
     - A ``clk_reg`` reset while a template request sat in the core's
       synchronizer cleared the held address and data, so zero was written to
       template 0 word 0 in all lanes.
     - serious
     - The crossing's holding registers have no reset, only the request and
       acknowledge state is reset, and a new request waits for the
       synchronized acknowledge to be low.
     - test=reset_transfer, either or both resets swept over every cycle of
       template transfers, test=reset_traffic
     - pass
   * - R6
     - ``mbist_start`` during traffic changed the SRAMs' BIST enable while the
       sequencers read, against the SRAM's guard rule and unseen by timing or
       the SRAM model, and left March data in the event buffer.
     - serious
     - Fixed entry and exit sequences, memory enables held low one cycle either
       side of each BIST enable change by each wrapper from its own flip-flop,
       the dispatcher stopped during a run, and a core reset and a reload after
       every run.
     - test=mbist with the wrappers' assertions on the guard cycles,
       test=mbist_fault with ``+sram_fault`` (a coupling fault, a bridge and
       a stuck cell), ``make check-mbist`` on the netlists
     - pass. ``make check-mbist`` passes on the routed lane and the top
       layout with mbist_done after 10,267 cycles, and fails on its bad input
       with a guard error.
   * - R7
     - With TopMetal2 horizontal, the 165 mA at 1.25 times for the arm and north
       lanes could flow north only in lane TopMetal1, which needed 28%
       TopMetal1 per rail and dropped 7.9 mV in south-lane straps that neither
       level's analysis sees.
     - serious
     - TopMetal2 straps run north and south over the whole die on lane
       TopMetal1 straps of the same net, with bars in a south band, a lane
       strap pattern symmetric for the mirrored copies, and a flat analysis
       from the taps.
     - sign-off checks grid and ir at each level, a flat IR analysis of the
       merged grids from the taps
     - pass. Sign-off run 007: lane 0.057%, top 0.608% at the workload.
       ``make check-ir-flat`` from the taps at 1.25 times: 0.38% (VDD) and
       0.44% (VSS), Via1 to Via4 at 71.9% of the current limit
   * - R8
     - The event SRAMs have supply pins only on Metal4, which the top's
       TopMetal1 and TopMetal2 grid could not reach.
     - serious
     - Each event SRAM gets a Metal5 grid of four VDD and four VSS straps
       across its Metal4 pins, tied to the arm's TopMetal1 straps.
       The sign-off grid check covers every pin of both macros.
     - sign-off checks grid and ir of the top
     - pass. Sign-off run 007 of the top: grid and ir pass, and the flat
       analysis loads both macros through their pins
   * - R9
     - The SRAM inputs need about 1.0 ns of hold at the slow corner against
       0.4 ns of flip-flop clock-to-output, so about 2,250 inputs (about 560
       cells per lane) would each need a delay cell.
     - serious
     - Every SRAM clock pin is advanced by 0.7 to 1.0 ns at the slow corner,
       the setup loss is budgeted on the address and enable paths, and SRAM
       clock pins are left out of the skew figure.
     - sign-off checks slack and clocks, hold at every corner
     - pass. Sign-off run 007: hold +0.038 ns (lane) and +0.066 ns (top) at
       the fast corner; SRAM clocks advanced 0.836 ns (lane) and 0.942 ns
       (top) at the slow corner in ``make flat-timing``

3 Second review
===============

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - With the clamp at one fine step the largest code was 48 + 8 = 56, so
       tracks in the last 7/64 of a pixel (codes 57 to 63) could not be
       reported.
     - serious
     - The upper bound of the clamp is +15 at window center 6.
     - test=exact_sweep, offsets 7 of every class reported above 56
     - pass
   * - S2
     - A ``clk_reg`` reset during loading cleared ``LOAD``, so the dispatcher
       resumed with only part of the templates written.
     - serious
     - ``LOAD`` resets to 1, and only a host write clears it.
     - test=reset_traffic, a ``clk_reg`` reset during loading with no
       candidate scored until ``LOAD`` is written 0
     - pass
   * - S3
     - The pixel number format was undefined, so a sender of signed
       pedestal-subtracted bytes would send -1 as 255, which scores as a
       bright pixel.
     - moderate
     - Pixels are unsigned, 0 to 255, and the sender clips values below zero
       to 0.
     - test=workload, test=edges with all-zero and saturated patches
     - pass
   * - S4
     - The rule that discarded beats after a reset up to the first
       ``cand_last`` also discarded the first whole candidate after every core
       reset, without counting it.
     - moderate
     - The discard rule is removed. The count starts at 0 after a reset, and
       the remainder of a cut candidate is dropped with one framing error.
     - test=framing, a beat offered through a core reset and taken in the first
       cycle ``cand_ready`` rises, test=reset_traffic
     - pass

4 Review of the signed-off design
=================================

The signed-off first full pass (runs 007 and 008) was reviewed from what had
been built and recorded, and the review then covered the hand-off to chip
integration. Its findings are listed below. The results are those of the
clean rebuild and release run 015 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - The top's static drop in its sign-off run rose from 0.286% to 0.608%
       at the workload when the lane straps went to 50 um per net, against a
       flat figure about half as large, and no cause was known.
     - moderate
     - Found by partial sign-off runs and the flat analysis with the lanes as
       pins: the sign-off solver feeds each TopMetal2 strap from its north
       end only, about 4.7 mV. The grid is unchanged, and the specification,
       section 15.8, adds up both analyses per rail.
     - run 009, the top's sign-off ``ir`` check, ``make check-ir-flat``
     - cause found, 0.608% within 1.0%
   * - C2
     - The grid was derived from a 250 mW estimate, 2.7 times the measured
       91.8 mW, and the derivation did not say so.
     - minor
     - The specification, section 15.1, gives the currents per rail, lane and
       tap at both powers and the margin of 2.73, and the grid script says
       which current it quotes.
     - the top's sign-off ``power`` check, the tap map of ``make
       check-ir-flat``
     - stated
   * - C3
     - Six mutants survived on arguments read from the RTL, and the reset
       sweep over a template transfer could not catch a missing reset on
       ``tw_valid_q``.
     - moderate
     - The BIST pin is swept over every cycle around a core reset release,
       which catches the synchronizer without reset. Ten proofs show the
       other five invisible at the block's ports. The sweep scores every
       swept half-word in all four lanes.
     - test=mbist, test=reset_transfer, ``make check-proofs`` and
       ``make check-proofs-fault``, run 012
     - pass
   * - C4
     - The scan and BIST netlist simulations ran on an open simulator with no
       failure of the team's simulator on record.
     - minor
     - Both run on the team's simulator, four-state from X with the kit's
       cell and SRAM models, with two new bad inputs that hold X.
     - ``make check-sims``, ``make check-sims-fault``, run 010
     - pass
   * - C5
     - Flow library defects were worked around in the top's clock script, and
       two scripts merged GDS files.
     - minor
     - Fixed in the library, the workaround and the second script removed.
     - run 011, both levels rebuilt byte-equal
     - pass
   * - C6
     - The top's own cells were 8,689 placed against an estimate of 13,000,
       with no corrected plan.
     - minor
     - The specification, section 1.5, lists cells and registers per unit at
       synthesis, placed totals and the reasons, with nothing padded or cut.
     - ``make count-units``
     - stated
   * - H1
     - No integration notes existed.
     - serious
     - The integration notes cover outline, pins, clocking, resets,
       procedures, test, power, density and the hand-off set.
     - ``doc/integration.rst``
     - written
   * - H2
     - The hand-off constraints sourced a file of the sign-off installation.
     - serious
     - Each mode's constraints are written resolved from a timing session of
       the flat block and read alone in a fresh session at every corner.
     - ``make check-handoff``, ``make check-handoff-fault``, run 013
     - pass
   * - H3
     - The top's timing model covered the functional mode only.
     - moderate
     - A model per mode and corner, written from the flat block with the
       lanes as netlists.
     - ``make compare-models``, run 013
     - pass
   * - H4
     - The lane's views were not in the hand-off set.
     - moderate
     - The lane's netlist, abstract, GDS, timing views and sign-off
       parasitics per corner are handed off with the top's.
     - ``make handoff`` and its manifest, ``make check-handoff``
     - pass
   * - H5
     - Density was not checked.
     - moderate
     - The kit's density check runs on both levels. The block ships unfilled
       and the integration notes, section 7, give the chip what it must
       fill.
     - ``make check-density``, ``make check-density-faults``, run 014
     - open: Activ and Metal1 to Metal5 under their minimum

5 Review of release 1.0 and of its first ECO
============================================

Release 1.0 was reviewed from what had landed and from one clean
``make signoff`` of its last commit (findings E1 to E3). The order for its
first functional ECO, a quiet candidate and event stream from a BIST start to
the next core reset, was read against the specification and the RTL before it
was issued (Q1 to Q5). The specification change was then read against the RTL
and the intended logic at the limits, before the patch was written, by a
reviewer who had no part in it (V1 to V6). The results are those of the
release 1.1 run 018 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The flat block's worst setup path lies inside a lane at +0.610 ns,
       while the lane's own sign-off gave +0.922 ns on the same netlist.
     - serious
     - The lane's sign-off read the flow platform's cell Liberty (0.1.3),
       which has no input capacitance ranges, and the flat timing the kit's
       (0.1.4). The lane's sign-off configuration now names the kit's
       Liberty at each corner, with layout and constraints unchanged, and
       so does the ECO's.
     - ``make path-compare``, run 016, lane sign-off
     - pass, lane +0.610 ns setup, +0.010 ns hold
   * - E2
     - The committed flat-timing and grid excerpts came from run 007 while
       the README cited run 015.
     - minor
     - Each release commits the excerpts of its own run, each naming it.
     - ``runs/reports/``
     - done for run 018
   * - E3
     - The hand-off check repeated about 37 lines of the flat timing script.
     - minor
     - Both source one shared file for inputs, libraries, link and
       parasitics.
     - ``make flat-timing``, ``make check-handoff`` and their bad inputs
     - pass, figures of run 015 unchanged
   * - Q1
     - A stop taken from the BIST state or done flag acts one edge late, so
       a beat is taken and an event can rise at the run's start edge.
     - serious
     - The stop is formed from the start synchronizer and the BIST state in
       the cycle before edge 3, then held by a quiet flag until the core
       reset.
     - ``quiet_candidates``, ``quiet_events``
     - pass, fail on 1.0
   * - Q2
     - A gate on the ``cand_ready`` port alone lets the input stage take a
       held beat from its own ready register and count framing errors.
     - serious
     - The ready register is masked for the port and the input stage alike.
     - ``quiet_candidates`` (``FRAMING`` read before the reset)
     - pass, fail on 1.0
   * - Q3
     - The host can clear ``LOAD`` during a run, so candidates are scored
       against March data after the core reset.
     - serious
     - ``LOAD`` is locked at 1 from the start until the core reset.
     - ``load_lock``, ``bist_core_reset``, ``bist_reg_reset``
     - pass, fail on 1.0
   * - Q4
     - The netlist BIST run ties off both streams and ends without a reset.
     - moderate
     - A netlist run with traffic, back-pressure across the start and a
       closing reset.
     - ``make check-mbist-streams``
     - pass on the ECO, fails on 1.0 at edge 3
   * - Q5
     - An ECO that edits the top's RTL and configuration in place loses the
       rebuild of release 1.0.
     - serious
     - RTL and bench changes are patches in ``eco/`` applied to a copy, the
       layout change is a script on the rebuilt release database, and the
       ECO has its own configuration with a frozen table. The lane fix of E1
       goes into its sign-off configuration only.
     - ``make signoff`` (both releases), ``frozen``
     - pass
   * - V1
     - The intended lock flip-flop followed the pin level, so a pin raised
       while the core was in reset locked ``LOAD`` with no run, and a run cut
       early held the lock while the pin stayed high.
     - serious
     - The flip-flop copies the start for one ``clk_reg`` edge, and the
       quiet flag, which reaches the register side by the edge after,
       holds the lock from then on. The specification derives the bound.
     - ``load_lock``, ``bist_early_reset``
     - pass
   * - V2
     - A framing error of a beat taken at edge 2 is counted at edge 3, not
       by edge 4 as written.
     - minor
     - Corrected in the specification and the interface.
     - ``quiet_candidates``
     - pass
   * - V3
     - The ready register can change in the window, since a complete
       candidate still moves to the dispatcher's broadcast register.
     - minor
     - The specification states that the register is masked, not held.
     - ``quiet_candidates``
     - pass
   * - V4
     - A held first beat forms a whole candidate after the reset, and a held
       last beat counts one framing error, where the interface said
       otherwise.
     - minor
     - The interface table gives both outcomes.
     - ``quiet_candidates``
     - pass
   * - V5
     - The event buffer reads its SRAMs at edges 2, 4 and from 10,265, so
       ``evt_data`` changes while ``evt_valid`` is 0 at other edges than
       stated.
     - minor
     - The specification says only that ``evt_data`` may change while
       ``evt_valid`` is 0.
     - ``quiet_events``, ``quiet_end``
     - pass
   * - V6
     - A template write pending at the closing reset is taken again after
       it and applied, against "every write until the reset is dropped".
     - minor
     - The specification and the interface say so.
     - ``reset_transfer`` (the retake after a core reset, without a BIST
       run); a write pending at the closing reset of a run is not tested
     - stated
   * - V7
     - ``cand_ready`` is no longer driven straight from a register but
       through the stop, from the BIST start synchronizer across the arm,
       under the 3.8 ns output budget. Release 1.0 never timed this path.
     - moderate, not shown to fail
     - Kept, since a registered port would let a beat in at edge 3. The
       path is timed in the ECO's sign-off and flat timing.
     - ``slack`` (output setup), ``make flat-timing`` on the ECO
     - pass, +0.522 ns at func/slow

6 Release 1.2 findings
======================

The findings below were made on release 1.1 and are answered for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - F1
     - Three cases of the quiet window were untested: a template write that
       the core side takes at the run's first edge (edge 3), a write pending
       at the closing core reset, and a core reset that falls after the quiet
       synchronizer's first stage has taken the flag. Once written, the first
       failed at 4 of 20 points on both releases: a write taken at edge 3 is
       applied and ``TW_DROPPED`` stays 0, where the specification dropped and
       flagged every write from the run's start. The proof that no template
       write follows a BIST start had no standing bad input.
     - minor
     - The fault was in the specification. Release 1.1 was to keep release
       1.0's behaviour outside the stream stop, the ``LOAD`` lock and writes
       after the run's end, and release 1.0 applies a write taken at edge 3.
       Sections 2.4, 8.1, 8.3 and 10.2 and the interface sections 5.2, 6, 7.1
       and 9 now apply it and drop and flag every write from edge 4 until the
       core reset. That write reaches the SRAMs at edge 5, before
       ``A_BIST_EN`` rises, and the run overwrites it while ``LOAD`` stays
       locked. The lock bound after a core reset and the retake rule now agree
       with the design. RTL and layout are unchanged. The proof runs along one
       trace from reset and fails on the release 1.0 crossing.
     - ``template_at_start`` (edges 1 to 5), ``template_retake`` and
       ``bist_flag_reset`` (R + 3) in ``bist_window``; ``make eco-mutants``;
       ``make eco-proofs-fault``
     - pass on release 1.1 from all zeros, all ones, two random starts and X;
       ``template_at_start`` passes on release 1.0 too, the other two fail
       there; 55 of 55 mutants caught; the proof's bad input fails on
       ``no_write_after_bist`` at step 21,011 (run 017)
   * - F2
     - The ECO's goal of at most 200 rerouted nets was set from a trial that
       rerouted 132, and the release met it by one net, with no count of the
       nets that the edits changed and of those that the router rewired.
     - minor
     - The record of the ECO splits the 199: 16 nets created and 22
       reconnected by the edits, whose wires the stage destroyed, and 161
       rewired by the router beside them to clear the overflow of its
       incremental global route and 271 violations of its first detailed
       pass. The goal is unchanged.
     - the ECO's sign-off ``goals``, a count of the wiring of every net
       between the release and ECO DEFs (run 017)
     - stated, 199 = 38 + 161
   * - F3
     - The lane's sign-off compares its final netlist with the RTL by proof
       except at 338 of 6,608 compare points, registers of the correlators'
       products, word sums and energy parts, which rest on 64 random runs of
       20,000 cycles, and no document said so. CI proves only the stitched
       netlist, before port buffers, clock tree, routing and repair, equal to
       the RTL, and the sign-off proves the final netlist equal to the
       synthesized one, so no complete proof joined the RTL to the final
       netlist.
     - moderate
     - The equivalence checker proves the final lane netlist as handed off
       equal to the RTL, with ``scan_en`` held at 0, the scan outputs
       removed and the settings of the CI proof: registers free, every
       output and SRAM input pin compared. A copy in which the gate that
       drives ``u_correlator0.product[100]`` is a NAND2 is its bad input.
     - ``make equiv-lane-final``, ``make equiv-lane-final-fault``
     - pass on the lane of release 1.1 in 3 s, and the bad input not
       equivalent at ``res_x[0]``; both run by ``make signoff`` from release
       1.2 on

7 Release 2.0 findings
======================

The findings below were made on release 1.2 and on the order for release
2.0, the block's next implementation from its RTL, and are answered in
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - K1
     - The GatPoly no-fill marker was drawn as squares of 399.5 um with gaps
       of 0.5 um, narrower than the narrowest GatPoly fill. Each square kept
       GFil.i, and the whole closed the block to poly fill.
     - moderate
     - Each level draws its own GatPoly fill inside its Activ fill, set in by
       0.2 um and kept 1.1 um from diffusion, poly, contacts, implants, wells
       and TRANS, and the block draws no GatPoly marker. The integration notes
       (section 7) say what the chip's poly fill may still do inside the
       outline.
     - the kit's density and extra rules in the sign-off of the filled block;
       ``make fill-faults`` (a piece set in by 0.1 um)
     - block GatPoly 25.03% with fill (run 026)
   * - K2
     - A ``clk_core`` reset that asserts after the register side has captured
       a template write's acknowledge and before the lanes write the word
       loses the word while ``reg_ack`` reports it applied.
     - serious
     - The core side's verdict follows the word to the lanes' write edge,
       two ``clk_core`` edges after the take, and becomes the acknowledge
       there. No take starts while a verdict is in flight. A reset before the
       write edge cuts both the write and the acknowledge, and the request is
       taken again after the reset. Specification sections 2.4 and 8.3 and
       the interface, section 6, state it. The lane's RTL is unchanged.
     - ``write_edge_reset`` in ``reset_transfer``: a minimum-length core
       reset in 76 steps of 0.25 ns from 0.875 ns before the take to 0.855 ns
       after the write edge, judged by ``reg_ack`` and the scored events;
       proof ``template_bus_ack``; the quiet mutants
     - 76 of 76 steps pass on release 2.0; on release 1.2's RTL steps 66 to
       71, between the capture and the write edge, give wrong events; the
       proof holds and fails on a crossing that acknowledges at the take;
       72 of 72 quiet mutants caught (``tb/README.rst``)
   * - K3
     - Grounded fill took 0.108 ns from the block's worst setup path and
       0.126 ns from the lane's, because the worst paths' nets kept fill off
       on their own layer only, and the bound took the block's largest clock
       move off every path.
     - moderate
     - The nets kept off are those of every path within 0.3 ns of the worst
       setup slack at the slow corner and 0.05 ns of the worst hold at the
       fast corner, in every mode. They keep fill off on their own layer and
       off their footprint on every other layer. Each path is bounded by the
       clock moves at its own launch and capture pins, the block's largest
       move is reported beside it, and setup with fill may fall at most 30 ps
       under its slack without fill. ``make fill-lane-timing`` times the lane
       alone.
     - ``make fill-checks``, ``make fill-faults``, ``make fill-lane-timing``
     - on the release 1.2 layouts the cost fell from 118 to 7 ps flat and
       from 127 to 15 ps in the lane (run 024); on release 2.0 it is 29 ps
       flat and 28 ps in the lane, with the largest clock move 9.4 ps, and
       every bad input fails (runs 026 and 028); with the ``clk_reg``
       buffer of run 027 the flat cost was 33 ps
   * - K4
     - Spare cells change the netlist that several checks compare, the
       project's scan checks among them, and a ``dont_touch`` on a spare flop
       stops the clock tree builder.
     - moderate
     - A trial with one group per level ran the sign-off's logic and layout
       checks and the project's netlist checks before the full set was
       placed. The scan checks leave out exactly the flops of each level's
       spare map and still fail on a functional register taken off its
       chain. Spare flops carry no ``dont_touch`` and have neither load nor
       clock. Every spare is counted after routing.
     - run 022; ``make check-floorplan-spares-bad``, the netlist scan run's
       bad input, ``make count-spares`` and ``count-spares-fault``
     - all checks passed on the trial after two script fixes, none of them a
       spare removed; 837 cells per lane and 864 at the top found after
       routing
   * - K5
     - The first wording of K2's case swept the reset from the take to the
       capture of the acknowledge, which release 1.2 already retakes
       correctly, so the case could not fail there.
     - minor
     - The sweep runs from before the take to past the write edge, with the
       capture edge inside it.
     - ``write_edge_reset``
     - 8 of the 76 steps fall between the capture and the write edge
   * - K6
     - K2 moves the edge at which ``template_retake`` expects a write dropped
       rather than taken again, so that case could not pass unchanged.
     - minor
     - The expectation moves with the specification: a reset at the sixth
       ``clk_core`` edge after the register side's edge now expects the write
       taken again and applied (was dropped), and a new point at the tenth
       edge expects it dropped. The bench record lists both.
     - ``template_retake`` in ``bist_window``
     - pass on release 2.0; the new sixth-edge point fails on release 1.2
   * - K7
     - Lane views written from the sign-off's own parasitics would make the
       top's flow wait on a lane sign-off, whose folder every run empties.
     - minor
     - The lane's flow extracts each corner with the sign-off's rules, cut
       resistances and corner scaling, and writes each corner's view from
       that extraction in a session of its own.
     - ``make compare-models`` and ``compare-models-fault``
     - on the release 1.2 lane the extraction equals the sign-off's net by
       net, and the views read within 8 ps of the lane's netlist timing
   * - K8
     - The hand-off constraints were resolved in one timing session with the
       three corners named, in which the parasitics were not read into the
       corners' delays (67,368 drivers without wires), so each budget's
       reference register was chosen on timing without wires. Through the
       setup views, hold at the fast corner read 15 ps from the flat timing
       (run 026).
     - moderate
     - The constraints of each mode are resolved once for each corner, in a
       session of that corner alone that reads the design and parasitics as
       the flat timing does, and the step stops on a driver without
       parasitics. The set holds one constraints file per mode and corner
       (integration notes, section 8).
     - ``make check-fill-handoff``; ``make check-handoff-sdc-fault`` (the
       lanes' parasitics left out)
     - on the build of run 028 the setup views read the flat timing with fill
       within 2 ps in every mode and corner (fast hold +0.016 against
       +0.016 ns; +0.031 ns in run 026) and the hold views equal it; the
       resolver fails on its bad input
   * - K9
     - The ``clk_reg`` pin's net runs 740 um up the west channel to the
       tree's root. The top's timing models hold the pin as a lumped
       capacitance and time ``clk_reg`` about 25 ps later than the netlists
       at the slow corner, so setup at the ``clk_reg`` inputs and hold at the
       outputs read up to 27 ps better than allowed (20 ps).
     - minor
     - A buffer held at the pin, with the tree below it, brought the models
       within 2 ps of the netlists, but the top's ``clk_core`` tree came out
       otherwise and the fill's setup bound fell 33 ps under the slack
       without fill, over the plan's 30 ps (run 027). The release keeps the
       tree without the buffer, and the integration notes (section 2.1) give
       the chip the margin to keep.
     - ``make check-fill-handoff`` (the top's models against the netlists)
     - open: 21 to 27 ps better at the slow corner in runs 026 and 028
       (``signoff/pending``); with the buffer, within 2 ps (run 027)

8 Release 2.1 findings
======================

The findings L1 to L4 were made on release 2.0, and M1 to M5 on the first
wording of the order for release 2.1, its metal-only ECO on the top's spare
cells. They are answered in release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - K9 stays open after one attempt, and the hand-off check ends with a
       miss on the top models' ``clk_reg`` ports.
     - minor
     - A second attempt within the ECO's metal layers: the port net's rule
       and layer. Traced to 600 ohm of wire and vias, of which the models
       need under 430 ohm; no route in the west channel gets there without
       moving the ``clk_core`` trunk or breaking the antenna rule (run 030).
       The pending row carries the figures and the plan for a third attempt.
     - ``make eco-handoff`` (the top models against the netlists)
     - open at release 2.1: 21 to 27 ps better at the slow corner; the tried
       rules 40 to 57 ps, TopMetal1 15 to 20 ps with an antenna ratio of 790.
       Release 3.0's top, laid out again with the same scripts and no change
       aimed at K9, reads at most 14 ps better (run 034), so the check passes
   * - L2
     - The README's picture shows the lanes as closed boxes and the arm
       under its fill, so neither the lanes' SRAMs nor the arm's cells can
       be seen.
     - minor
     - The picture of the filled block stays, and a second picture shows
       the ECO: the spares used, the new wires and the release nets that
       gave way, over the placed cells without fill.
     - ``make eco-picture``
     - drawn from the ECO of run 029, byte-equal to run 032's
   * - L3
     - A metal-only change has no cell to spare for a mistake, yet release
       1.1's ECO was proved only once routed.
     - moderate
     - The ECO stage ends before routing with the edited netlist and DEF;
       the route waits on the next-state check against the patched
       synthesis and its bad input, the equivalence checker against the
       patched RTL, the sign-off's logic checks and the netlist simulations.
     - ``build/evp_top_eco/eco/preroute.ok``
     - all pass before routing (runs 029 and 032)
   * - L4
     - The top's sign-off leaves 59 of 7,169 compare points (the
       preprocessor's ``pair_q``, ``energy_q`` and ``pixel_total_q``) to
       random runs, and no document says so.
     - minor
     - The equivalence checker proves the final top netlist equal to the
       RTL at every output and lane and SRAM input, on release 2.0 and on
       the ECO against its patched RTL; the specification (section 1.4)
       names the points.
     - ``make equiv-top-final`` and ``equiv-top-final-fault`` (one NAND of
       ``pair_q[2][10]``'s carry made a NOR)
     - EQUIVALENT on both netlists, NOT-EQUIVALENT on the bad input
   * - M1
     - The flag's flop on the nearest ``clk_reg`` leaf makes a ninth load
       where the tree clusters eight sinks a leaf.
     - moderate
     - The flop takes the leaf ``clknet_leaf_4_clk_reg``, which drove seven;
       every net that the patch loads stays within eight.
     - sign-off's electrical check; ``make eco-new-paths`` (leaf slew)
     - eight loads, slew 0.078 to 0.094 ns at the slow corner (run 029)
   * - M2
     - A stitch beside a neighbour in the register port can follow a
       synchronizer's first stage, whose output must drive the second stage
       alone.
     - moderate
     - The stitch never cuts a link out of a first stage; the flag sits
       between ``u_template_bus.state_q[1]`` and ``state_q[0]``, chain 19
       grows from 118 to 119, and the integration notes give the chain.
     - sign-off's crossing check; the scan simulation and its flop taken
       off its chain
     - pass (runs 029 and 032)
   * - M3
     - Drawing the whole fill again would move fill anywhere, so every metal
       layer would become a changed mask.
     - moderate
     - Release 2.1's fill is release 2.0's less the pieces within the fill
       settings' clearances of the changed nets; the layer comparison fails
       on any fill difference beyond them and on any difference below
       Metal1.
     - ``make eco-masks`` and ``eco-masks-fault`` (a moved Activ fill
       piece)
     - see run 031
   * - M4
     - "The start equals release 2.0" had no reference outside the build
       that makes it, and new procedures in stamped files would place the
       start again.
     - moderate
     - The order's sums of a clean rebuild; the ECO stage stops unless its
       start writes release 2.0's final DEF; the ECO's stage, procedures and
       settings are new files that no release 2.0 stage sources or stamps;
       the hand-off set carries each level's final DEF with its sum.
     - the ECO stage; ``make eco-handoff``
     - sums equal on the working build and on a clean clone (run 029)
   * - M5
     - Putting release 2.1's function into ``rtl/`` and ``tb/`` would make
       ``make signoff`` place a new top that no mask carries.
     - moderate
     - Release 2.0's RTL, bench, model and scripts stay; the change is
       patches in ``eco/`` applied to a copy and signed off by
       ``evp_top_eco`` and ``evp_top_eco_fill``.
     - ``make signoff`` (six configurations)
     - run 032

9 Release 3.0 findings
======================

The findings N1 to N4 were made by a fresh reviewer on the reset change of
release 3.0 (commit 9c800a3), with the requirements, the plan, the change,
its documents and the RTL in hand. The reviewer worked each case by edges and
ran the timing of the reset paths, the sign-off's crossing check and the
proofs on copies. They are answered in release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - N1
     - The reset copies and their synchronizer have no reset, so from
       power-up they hold their power-up values until the third edge. Three
       proofs fail at step 0 or 1 from their free start (``top_reset_copies``,
       ``top_lane_inputs`` and its walk), and ``mbist_done``,
       ``mbist_fail`` and ``evt_valid`` are undefined in those edges.
     - serious
     - ``top_reset_copies`` proves the new structure from any start;
       ``top_lane_inputs`` holds both resets for their minimum lengths and
       judges from the first edge with all copies low. ``cand_ready``,
       ``evt_valid``, ``mbist_done`` and ``mbist_fail`` are gated by the
       pin-following synchronizer (commit 97f390f), and the SRAM wrappers'
       guard assertions hold from a first reset.
     - ``make check-proofs``, ``check-proofs-fault``,
       ``quiet-proof-fault``; the sign-off's netlist runs from all ones
     - passed (run 034)
   * - N2
     - The first reset-path timing check timed only paths from the copies'
       clock pins, so it passed on release 2.1's wiring, where the copies
       are cleared by the pin: 1,940 SRAM inputs are then reached from
       ``rst_core_n``.
     - serious
     - The check also fails on any path from ``rst_core_n`` or
       ``rst_reg_n`` through a reset pin to an SRAM input, requires all ten
       SRAMs and every template SRAM input but ``A_DLY``, ``A_BIST_EN`` and
       the BIST masks, and its bad input is release 2.1's wiring.
     - ``make reset-edge-timing`` and ``reset-edge-timing-fault``
     - passed, the bad input fails on 1,940 inputs (run 034)
   * - N3
     - Between the fall of ``rst_core_n`` and a reset edge at the fourth
       edge, the input stage takes a held beat with a misplaced
       ``cand_last`` at each edge, so a read of ``FRAMING`` returns 2 where
       the first wording allowed one more.
     - minor
     - The interface specification (sections 2 and 5.6) states that the
       input stage may take a held beat in that window and that a read may
       count up to three more framing errors.
     - reviewer's simulation of the case
     - documents changed
   * - N4
     - Specification 10.2 and the template crossing's comment still
       described the reset as clearing at its assertion, and the comment's
       argument counted sixteen cycles from the assertion.
     - minor
     - Both restated from the reset edge; the core logic is in reset for at
       least fifteen cycles (128 ns) from it.
     - reading
     - changed

Not a fault: a receiver whose ``evt_ready`` follows ``evt_valid``
combinationally brings the pin's moment into the event buffer's offer
register, since ``evt_valid`` falls with the pin while the logic runs to its
reset edge. From there it reaches the read pointer and the event SRAMs' read
port, which the reset edge clears or leaves unread, and the block's idle
state only through two more registers, so a template write that it could
decide is taken at or after the reset edge. The interface specification
(section 3) allows such a receiver.
