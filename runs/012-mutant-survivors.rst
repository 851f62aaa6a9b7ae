=================================
Run 012: mutant survivors
=================================

The whole sign-off runs left three mutants alive at each level. One is now
caught by a new test, and the other five are shown by proofs to be invisible
at the block's ports. The bench and the proofs are described in
``tb/README.rst``. The RTL is unchanged.

Caught by a test
================

``u_mbist.u_start_sync.stage1`` without its reset samples the BIST pin through
a core reset, so a pin that rises between the third and fourth ``clk_core``
edge after ``rst_core_n`` rises starts a run, where the specification, section
2.5, allows none. The ``mbist`` run now raises the pin in the middle of each
cycle from the release to the seventh edge and checks the outcome by a run of
the usual length. On a copy of the RTL with the mutation the run fails at the
third cycle:

.. code-block:: text

   BENCH FAIL: test=mbist at cycle 383686: mbist_done after 10206 cycles, under 10248

The sign-off mutant run of the top now lists it as caught by ``test=mbist``.

Shown invisible by proofs
=========================

The bit-36 constant of the interpolator's product enters at step 0 and is
shifted out of the 48-bit register by the end of the 16 steps, so the result
never differs. ``tw_valid_q`` without its reset keeps its value only until the
first ``clk_core`` edge of a core reset, while every lane is held in the same
reset, and only the sequencer reads ``tw_valid``. The reset sweep of
``reset_transfer`` checks the outcome that the specification fixes for a cut
transfer, the host's word in every lane, now in all four lanes, and the mutant
does not change it.

The three lane mutants act only where the top never drives the lane. A write
can wait in an idle sequencer while BIST blocks it only if the top wrote a
template during BIST or to a busy lane, which it never does. The stuck
``read_next`` and ``~coarse_begin`` change the lane only after BIST has run
without a core reset, where the specification, section 10.2, defines no
candidate or event data. The split into proofs on the template crossing, the
top with stub lanes, the lane, the sequencer and the correlator follows from
the first attempts: PDR on the whole top had no answer after 25 minutes, and
smtbmc on a miter of two whole lanes none after 28 minutes.

Results
=======

The mutant figures before and after are listed below. Each former survivor
stays counted as a survivor by the sign-off where a proof answers it.

=========  =================  ================  ================  ===============================
Level      Draw               Last whole run    This run          Folder
=========  =================  ================  ================  ===============================
lane       all                100% (30 of 30)   100% (30 of 30)   ``build/mut_work/mut_lane``
lane       control            85% (17 of 20)    85% (17 of 20)    ``build/mut_work/mut_lane``
top        all                90% (27 of 30)    93.3% (28 of 30)  ``build/mut_work/mut_top``
top        control            100% (20 of 20)   100% (20 of 20)   ``build/mut_work/mut_top``
=========  =================  ================  ================  ===============================

``make check-proofs`` passed every proof in 15 minutes 21 seconds, and ``make
check-proofs-fault`` saw each of its three broken variants fail. The bench
passes at both levels in the sign-off's bench check (15 and 16 items), line
and branch coverage stay at 100% at both levels, and all twelve runs pass in
the simulator from an X start and from two random starts.

Not checked
===========

No whole sign-off run was made. The proofs hold ``scan_en`` and, at the top,
``test_mode`` at 0, and make no claim after a BIST run without a core reset.
The correlator's part goes through a synthesized netlist of one side, proved
against its own reference first.
