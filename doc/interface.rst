===================================
Farnham-EVP Interface Specification
===================================

1 Top ports
===========

``evp_top`` has a candidate stream in, an event stream out, a register port on
its own clock, and test pins. The ports are listed below in the order of the
module header. Clock "async" marks an input that is synchronized inside, and
"static" one that does not change while the block runs.

================ ===== ====== ============================ ====================================
Port             Dir   Width  Clock                        Meaning
================ ===== ====== ============================ ====================================
``clk_core``     in    1                                   core clock, 8.51 ns
``rst_core_n``   in    1      async                        core reset, active low
``clk_reg``      in    1                                   register clock, 40 ns
``rst_reg_n``    in    1      async                        register reset, active low
``reg_req``      in    1      ``clk_reg``                  request, held until ``reg_ack``
``reg_write``    in    1      ``clk_reg``                  1 for a write, 0 for a read
``reg_addr``     in    16     ``clk_reg``                  32-bit word address
``reg_wdata``    in    32     ``clk_reg``                  write data
``reg_ack``      out   1      ``clk_reg``                  acknowledge, one cycle
``reg_rdata``    out   32     ``clk_reg``                  read data in the ``reg_ack`` cycle,
                                                           0 otherwise
``cand_valid``   in    1      ``clk_core``                 candidate beat valid
``cand_last``    in    1      ``clk_core``                 last beat of a candidate
``cand_data``    in    64     ``clk_core``                 candidate beat
``cand_ready``   out   1      ``clk_core``                 input stage can take a beat
``evt_ready``    in    1      ``clk_core``                 receiver can take an event
``evt_valid``    out   1      ``clk_core``                 event valid
``evt_data``     out   64     ``clk_core``                 event
``test_mode``    in    1      static                       1 in scan shift
``scan_en``      in    1      static in func               scan shift enable
``scan_in``      in    20     ``clk_core``, bit 19         scan chain inputs
                              ``clk_reg``
``mbist_start``  in    1      async                        a rising edge starts a BIST run
``scan_out``     out   20     as ``scan_in``               scan chain outputs
``mbist_done``   out   1      quasi-static                 BIST run complete
``mbist_fail``   out   1      quasi-static                 BIST found a mismatch
================ ===== ====== ============================ ====================================

The block also has the supply nets ``VDD`` and ``VSS``, each on five TopMetal2
taps 29 um wide at the south edge (specification, section 15.4). The chip's
core ring joins every tap. ``make handoff`` writes the tap map, with each
tap's box and its current at 1.25 times the workload's power. The formats of
``cand_data`` and ``evt_data`` are given in the specification, sections 3.2 and
3.4, and the candidate framing rule in section 3.3.

2 Candidate stream
==================

A beat is transferred at a rising ``clk_core`` edge at which ``cand_valid`` and
``cand_ready`` are both 1. ``cand_data`` and ``cand_last`` are sampled only at a
transfer, so the sender may change or withdraw a beat that has not been
transferred. ``cand_ready`` does not depend combinationally on ``cand_valid``,
and ``cand_valid`` must not depend combinationally on ``cand_ready``.

Between the fall of ``rst_core_n`` and the reset edge (specification, section
2.3) ``cand_ready`` is 0, but the input stage still runs and may take in the
beat that the sender holds. The reset then discards it.

Pixels are unsigned. The sender clips pedestal-subtracted values below zero to
0 before sending.

``cand_ready`` is 0 while ``rst_core_n`` is low. No beat is transferred at or
before the fourth rising ``clk_core`` edge after ``rst_core_n`` rises, and a beat
offered from the first cycle after it is transferred by the eighth edge. That
beat counts as beat index 0.

``cand_ready`` falls when the input stage is full. That happens under
back-pressure from the event stream (section 3) and while ``CONTROL.LOAD``
holds the dispatcher. It also falls at the start of a BIST run and stays 0
until the next ``clk_core`` reset (section 7.1).

3 Event stream
==============

An event is transferred at a rising ``clk_core`` edge at which ``evt_valid``
and ``evt_ready`` are both 1. Once ``evt_valid`` is 1 it stays 1 and
``evt_data`` stays unchanged until the transfer. The exception is a
``clk_core`` reset, at which the event is lost. From the start of a BIST run
until the next ``clk_core`` reset no new event is offered (section 7.1).
``evt_data`` is defined only while ``evt_valid`` is 1.
``evt_valid`` does not depend combinationally on ``evt_ready``, so
``evt_ready`` may depend on ``evt_valid``.

Events leave in the order in which their candidates were accepted, and a
dropped candidate gives no event. The receiver may hold ``evt_ready`` low for
any time. The event buffer then holds 256 events and the prefetch register one
more, after which the collector, the lanes and finally ``cand_ready`` stop.
No event is lost or reordered by back-pressure, and the flow resumes when
``evt_ready`` rises.

``evt_valid`` is 0 while ``rst_core_n`` is low and while the ``clk_core`` logic
is in reset, and every event in the buffer is lost at a ``clk_core`` reset.

4 Register port
===============

4.1 Protocol
------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four unchanged up to and including the cycle in
which ``reg_ack`` is 1. The port takes a request at a rising ``clk_reg`` edge at
which ``reg_req`` is 1, no earlier request is open and the ``clk_reg`` logic is
out of reset. A request is open from the edge that takes it to the end of its
``reg_ack`` cycle. ``reg_ack`` is 1 for exactly one cycle per request.

``reg_rdata`` carries the read value in the ``reg_ack`` cycle of a read and is
0 in every other cycle, including the ``reg_ack`` cycle of a write.

The latency from the taking edge to ``reg_ack`` is listed below.

=================================== ==============================================
Access                              ``reg_ack``
=================================== ==============================================
read of any address                 in the cycle after the taking edge
write to 0x8000 and above           in the cycle after the taking edge
write to 0x0800..0x7FFF             in the cycle after the taking edge
template write, 0x0000..0x07FF      after the template crossing completes, in the
                                    seventh or eighth cycle after the taking edge
                                    at the nominal periods while the ``clk_core``
                                    logic is out of reset (specification, section
                                    8.3)
=================================== ==============================================

A template write that is taken while the ``clk_core`` logic is in reset waits
and completes after it. Its latency then counts from the end of that reset.

4.2 Back-to-back requests
-------------------------

The host may present the next request from the cycle after ``reg_ack``. A
request that is still high in the ``reg_ack`` cycle is not taken a second time,
because the earlier request is open until that cycle ends. If ``reg_req`` is
still high in the next cycle, the port takes it as a new request with the
values then present. At one cycle of latency the port thus takes a request
every second cycle.

A host that lowers ``reg_req`` or changes its fields before ``reg_ack`` breaks
the protocol, and the outcome is not defined.

4.3 Reset and the first cycle after it
--------------------------------------

``reg_ack`` is 0 while ``rst_reg_n`` is low and until the ``clk_reg`` logic
leaves reset at the second rising edge after ``rst_reg_n`` rises. A request
raised in the first cycle after ``rst_reg_n`` rises is held by the host and
taken at the third edge. Its ``reg_ack`` follows with the latency of section
4.1. A read in that first access returns current values, because the
register-side synchronizers are flushed during the reset.

An open request at a ``clk_reg`` reset is not acknowledged, and the host must
repeat it after the reset. For a template write the retry writes the same
word again (section 6).

A ``clk_reg`` reset clears both flags of ``ERROR`` (section 5.5). An access to
an unmapped address raised in the first cycle after ``rst_reg_n`` rises sets
``UNMAPPED`` at the third edge, the edge that takes it, so a read that follows
its ``reg_ack`` shows the flag. A ``clk_core`` reset leaves ``ERROR`` as it
is, and an access in the first ``clk_reg`` cycle after ``rst_core_n`` rises is
taken and flagged as at any other time.

5 Registers
===========

5.1 Map
-------

Addresses are 32-bit word addresses. Reserved bits read 0 and ignore writes.
Every access to any address is acknowledged. An access to an address without a
register sets ``ERROR.UNMAPPED``, which release 2.0 lacks.

================ ============ ======== ===================================================
Address          Name         Access   Content
================ ============ ======== ===================================================
0x0000..0x07FF   templates    wo       template halves, reads return 0
0x0800..0x7FFF                none     writes ignored, reads return 0, sets ``UNMAPPED``
0x8000           CONTROL      rw       load state
0x8001           STATUS       ro       block status, writes ignored
0x8002           ERROR        w1c      sticky error flags
0x8003           FRAMING      ro       framing error count, writes ignored
0x8004..0xFFFF                none     writes ignored, reads return 0, sets ``UNMAPPED``
================ ============ ======== ===================================================

5.2 Template halves, 0x0000..0x07FF
-----------------------------------

The address is {t[7:0], word[1:0], half}, so ``reg_addr[10:3]`` is the template
index, ``reg_addr[2:1]`` the word and ``reg_addr[0]`` the half. Half 0 writes
``reg_wdata`` into bits 31:0 of the 64-bit word and half 1 into bits 63:32.
The other half of the word is unchanged. A write goes to all four lanes in the
same ``clk_core`` cycle.

A template write is applied only if, at the moment the core side takes it, the
core side sees ``LOAD`` = 1, the block is idle and no BIST run has set its quiet
flag since the last ``clk_core`` reset. Otherwise it is dropped and
``ERROR.TW_DROPPED`` is set. The flag is set at the run's first edge, so a write
taken at that edge is still applied and one taken from the next edge is dropped
(section 7.1). Either way the write is acknowledged, after the outcome has
returned to the register side, so a read that follows the ``reg_ack`` of a
dropped write sees the flag.

5.3 CONTROL, 0x8000
-------------------

CONTROL has one field.

====== ========== ======== ======= =============================================================
Bits   Field      Access   Reset   Meaning
====== ========== ======== ======= =============================================================
0      ``LOAD``   rw       1       1 stops the dispatcher and allows template writes
31:1              ro       0       reserved
====== ========== ======== ======= =============================================================

``LOAD`` is written by the host. It is set to 1 by a ``clk_reg`` reset and by
the rising edge of ``mbist_start`` as synchronized into ``clk_reg``. Only a host
write clears it. When a host write of 0 and a BIST start fall in the same
``clk_reg`` cycle, ``LOAD`` becomes 1. A ``clk_core`` reset does not change
``LOAD``.

From a BIST start until the ``clk_core`` reset that follows the run, ``LOAD``
is locked at 1. A write of 0 in that time is acknowledged and leaves it at 1,
and a read returns 1. Section 7.1 gives the bounds of the lock.

While the core side sees ``LOAD`` = 1 the dispatcher hands no candidate to a
lane. Candidates already handed to lanes finish and their events leave
normally. A candidate that was accepted but not yet dispatched waits, and it is
scored after ``LOAD`` returns to 0, against the templates present then.

5.4 STATUS, 0x8001
------------------

Each STATUS bit is a synchronized copy of a ``clk_core`` signal. A read returns
each ``clk_core`` signal as it was at some moment within the three ``clk_reg``
cycles before the edge that takes the read.

====== ================== ======== ===================================================================
Bits   Field              Access   Meaning
====== ================== ======== ===================================================================
0      ``IDLE``           ro       the tag FIFO is empty and the collector holds nothing, 0 while the
                                   ``clk_core`` logic is in reset, not defined from a BIST start
                                   until the next ``clk_core`` reset
1      ``LOAD_ACTIVE``    ro       the core side sees ``LOAD`` = 1, 1 while the ``clk_core`` logic is
                                   in reset
2      ``MBIST_DONE``     ro       copy of ``mbist_done``
3      ``MBIST_FAIL``     ro       copy of ``mbist_fail``
31:4                      ro       reserved, 0
====== ================== ======== ===================================================================

After both resets and with no traffic STATUS reads 0x0000_0003. ``IDLE`` and
``LOAD_ACTIVE`` are synchronized separately, so a read can show both at 1 an
instant before a last candidate was dispatched. A template write that then finds
the block busy is dropped and flagged, never applied in part. The host
sequence in the specification, section 8.2, checks ``ERROR`` for that reason.

5.5 ERROR, 0x8002
-----------------

ERROR has two sticky flags.

====== ================== ======== ======= ========================================================
Bits   Field              Access   Reset   Meaning
====== ================== ======== ======= ========================================================
0      ``TW_DROPPED``     w1c      0       a template write was dropped since the flag was cleared
1      ``UNMAPPED``       w1c      0       an access to an unmapped address was acknowledged since
                                           the flag was cleared, release 2.1 only
31:2                      ro       0       reserved
====== ================== ======== ======= ========================================================

Writing 1 to a bit clears its flag, and writing 0 leaves it, so each flag is
cleared alone by its own bit. When a clear and a new drop fall in the same
``clk_reg`` cycle, ``TW_DROPPED`` stays 1. A ``clk_reg`` reset clears both
flags, and a ``clk_core`` reset clears neither. Release 2.0 has no bit 1, and
it reads 0 there.

``UNMAPPED`` is set by every read or write that the port acknowledges at
0x0800..0x7FFF or 0x8004..0xFFFF. Template writes, reads of 0x0000..0x07FF and
every access to ``CONTROL``, ``STATUS``, ``ERROR`` and ``FRAMING`` leave it
unchanged. The flag is set at the edge that takes the access, and a read of
``ERROR`` taken at any later edge returns it. The earliest such read is the
next request, presented in the cycle after the ``reg_ack`` of the unmapped
access (section 4.2).

An access that sets ``UNMAPPED`` and a write that clears it never meet, because
the port takes one request at a time, and the flag follows the later of the
two. The port takes no request while a template transfer is in progress, and a
template write's ``reg_ack`` rises only once the transfer is at rest, so an
access raised in the cycle after it is taken with the latency of section 4.1.

After scan shift both flags hold the bits shifted into them, and ``ERROR`` has
no defined value until a ``clk_reg`` reset clears it.

5.6 FRAMING, 0x8003
-------------------

FRAMING holds the count of dropped candidates.

====== ================== ======== ======= =======================================================
Bits   Field              Access   Reset   Meaning
====== ================== ======== ======= =======================================================
7:0    ``COUNT``          ro       0       framing errors since the last ``clk_core`` reset,
                                           modulo 256, as a binary number
31:8                      ro       0       reserved
====== ================== ======== ======= =======================================================

The count is kept in Gray code in ``clk_core``, synchronized and converted to
binary on the register side. A read during an increment returns the old or the
new value. A ``clk_core`` reset clears the count just after its reset edge
(specification, section 2.3), and the read value is 0 within three ``clk_reg``
cycles after that edge. Between the fall of ``rst_core_n`` and the reset edge
the input stage may still take a beat that the sender holds, although
``cand_ready`` is 0 at the pin, at each edge, so a read in that time may count
up to three more framing errors. A ``clk_reg`` reset does not change the count.

6 Template transfer under reset
===============================

A template write crosses from ``clk_reg`` to ``clk_core`` in a four-phase
handshake. Its phases are listed below. The specification, section 8.3, gives
the edge of each step.

====== ========================================================= ========================================
Phase  Register side                                             Core side
====== ========================================================= ========================================
A      request taken, holding registers loaded, request raised
B      request high                                              request in the synchronizer
C      request high                                              request taken, write applied or dropped,
                                                                 an applied word on its way to the lanes
D      request high, acknowledge in the synchronizer             acknowledge and outcome raised at the
                                                                 edge at which the lanes write an applied
                                                                 word, two edges after the take
E      acknowledge seen, outcome recorded, request lowered       acknowledge high
F      request low                                               request low in the synchronizer
G      waiting for the acknowledge to fall                       acknowledge lowered
H      acknowledge seen low, ``reg_ack`` given, at rest
====== ========================================================= ========================================

The outcome of a ``clk_reg`` reset asserted in each phase is listed below.
Because the holding registers have no reset, every word that reaches the SRAMs
is the word the host sent.

====== ==================================================================================
Phase  Outcome of a ``clk_reg`` reset
====== ==================================================================================
A, B   The request falls. If the first stage of the core side's request synchronizer
       has taken it, the core side completes phases C and D with the held address and
       data, and the write is applied or dropped by the rule of section 5.2. Otherwise
       nothing is written. No ``reg_ack`` is given, and no flag is recorded.
C, D   The core side completes the write or the drop. No ``reg_ack`` is given, the
       outcome is not recorded and both flags of ``ERROR`` are cleared. The core
       side lowers its acknowledge once it has raised it and sees the request low.
E      As in phase D: the recorded outcome is cleared with both flags, and no
       ``reg_ack`` is given.
F, G   The write is complete, and no ``reg_ack`` is given. The register side
       waits for the acknowledge to fall.
H      The transfer is at rest. If the host sampled ``reg_ack`` before the reset
       asserted, the access is complete. Otherwise no ``reg_ack`` is given.
====== ==================================================================================

After a ``clk_reg`` reset the register side starts a new transfer only once its
synchronized acknowledge is low. The host retries every access that was not
acknowledged, and a retried template write writes the same word again. In every
phase the reset clears ``TW_DROPPED`` and ``UNMAPPED``. No unmapped access
falls inside a transfer, because the port takes none until the transfer is at
rest.

The outcome of a ``clk_core`` reset is listed below by the phase in progress at
its reset edge, the third rising ``clk_core`` edge after ``rst_core_n`` falls or
the fourth when it falls close to an edge (specification, section 2.3). A reset
edge at which a phase begins counts in that phase. Every ``clk_core`` register,
the lanes' included, takes its next value at the reset edge and is cleared just
after it, so the core side's request synchronizer, the outcome in flight and
the acknowledge clear then, and the lanes write nothing after the reset edge.

====== ==================================================================================
Phase  Outcome of a ``clk_core`` reset
====== ==================================================================================
A, B   After the reset the core side sees the held request and takes it. The
       transfer completes normally, later.
C      The reset cuts the acknowledge, which has not risen, and the lanes' write of
       an applied word. After the reset the core side takes the request again and
       writes the word, or drops it by the rule of section 5.2. ``reg_ack``
       follows, with the outcome of the second take.
D      An applied word has been written. If the first stage of the register
       side's acknowledge synchronizer took the acknowledge before it fell, the
       register side records the outcome of the first take, gives ``reg_ack`` and
       lowers the request within two ``clk_reg`` edges, inside the reset. The core
       side leaves reset with the request low and does not take the write again.
       Otherwise the core side takes the request again after the reset and writes
       the same word a second time, or drops it, and ``reg_ack`` carries the
       outcome of the second take.
E      The register side has recorded the outcome and lowered the request. The
       core side leaves reset with the request low, does not take the write again
       and completes phases F to H.
F, G   The acknowledge falls early, and the register side comes to rest.
H      No effect on the transfer.
====== ==================================================================================

A ``reg_ack`` that reports a template write applied therefore means that the
lanes have written the word. When a write is taken again after a ``clk_core``
reset, the block is idle and no BIST run has started since it, so the retake is
applied if the core side sees ``LOAD`` = 1. Writing one word twice has no other
effect. A write that the quiet window of a BIST run dropped before a captured
acknowledge stays dropped and flagged, and the host writes it again in the
reload after the reset. When both resets assert together, each side behaves as
under its own reset, and the crossing is at rest when both have ended. A
``clk_core`` reset in any phase leaves both flags of ``ERROR`` as they are.

7 Test pins
===========

7.1 Memory BIST
---------------

``mbist_start`` is a level. A rising edge starts a run while no run is in
progress, and an edge during a run is ignored. The pin must stay high for at
least three ``clk_reg`` cycles, and low for at least three ``clk_reg`` cycles
before each rising edge, so that the edge reaches both domains. It may stay
high through the run. A pin held high through a reset starts no run, and the
specification, section 2.5, gives the rule for a pin that rises just after a
reset. Edges below are counted from the first rising ``clk_core`` edge
at which the synchronizer takes the pin high, and the specification, section
10.2, lists the whole sequence.

==================================== ================================================
Event                                Outcome at the ports
==================================== ================================================
cycle before edge 3                  ``cand_ready`` 0, no new event can be offered
run starts, edge 3                   ``mbist_done`` 0, the dispatcher stopped, a
                                     template write taken at this edge applied
``clk_reg`` edge R + 1               ``CONTROL.LOAD`` set and locked at 1
run in progress                      no beat taken, no new event offered, every
                                     candidate and event held in the block lost,
                                     template writes taken from edge 4 dropped
                                     and flagged, ``mbist_fail`` not defined
run ends, edge 10,267                ``mbist_done`` 1, ``mbist_fail`` 1 if any SRAM
                                     mismatched
after the run                        ``mbist_done`` and ``mbist_fail`` held, both
                                     streams still stopped, ``LOAD`` still locked,
                                     template writes dropped and flagged
``clk_core`` reset                   ``mbist_done`` and ``mbist_fail`` 0, both
                                     streams resume, ``LOAD`` still 1 but no longer
                                     locked
new rising edge after the run        a new run starts, ``mbist_done`` falls at edge
                                     3 and ``mbist_fail`` is not defined until the
                                     run ends, the window goes on
==================================== ================================================

The run overwrites every template and every buffered event, so a ``clk_core``
reset must follow it, and the templates must be reloaded before ``LOAD`` is
cleared. The reload may be made only after that reset, because template writes
are dropped until then. A template write that the core side takes at edge 3 is
still applied, because the quiet flag that drops writes is set at that same
edge and the core side decides on the state before it. The lanes write it into
their SRAMs at edge 5, before the BIST takes them, and the run then overwrites
it. It does no harm, since ``LOAD`` stays locked until the reset and the host
reloads every template after it. A ``clk_core`` reset during a run ends the run
and the window just after its reset edge, leaves the SRAM contents undefined
and clears both outputs. A ``clk_reg`` reset during a run does not affect it.

The lock on ``LOAD`` is kept by the register side. Edge R is the ``clk_reg``
edge at which the second stage of the register side's ``mbist_start``
synchronizer takes the pin high. From edge R + 1 a write of 0 leaves ``LOAD``
at 1. After the ``clk_core`` reset a write of 0 takes effect from the third
``clk_reg`` edge after its reset edge, or from the fourth when the reset edge
comes close to a ``clk_reg`` edge, and from edge R + 3 at the earliest. A write of 0
that lands between edge 3 and edge R + 1 may clear ``LOAD`` until edge R + 1
sets it again, while the dispatcher is already stopped by the run. A
``clk_reg`` reset inside the window leaves the lock in place from the first
cycle after it. After a run cut short by a ``clk_core`` reset, ``LOAD`` is 1
and the lock ends by the same rule (specification, section 10.2). A pin that
rises while the ``clk_core`` logic is in reset starts no run and locks ``LOAD``
at edges R + 1 and R + 2 only.

The outcome for a candidate beat around the start is listed below, with the
run starting at edge 3.

============================================ ==================================================
Beat                                         Outcome
============================================ ==================================================
transferred at edge 2 or earlier             stored. A framing error in it is counted at
                                             edge 3, and a candidate it completes is lost at
                                             the reset
offered at edge 3 or later, held             not transferred before the reset. Taken after it
                                             as beat index 0 (section 2). A held first beat
                                             of a candidate then begins a whole candidate,
                                             and any other held beat begins a short one that
                                             is dropped and counted in ``FRAMING`` after the
                                             reset
offered at edge 3 or later, withdrawn        no effect
last beat held at edge 3                     as any held beat. The candidate is incomplete and
                                             lost, ``FRAMING`` does not change before the
                                             reset, and the held beat counts one framing
                                             error after it
============================================ ==================================================

The outcome for an event handshake around the start is listed below.

============================================ ==================================================
Case                                         Outcome
============================================ ==================================================
``evt_valid`` 1 before edge 3, ``evt_ready`` transferred at edge 3, then ``evt_valid`` stays 0
1 at edge 3                                  until the reset
``evt_valid`` 1 before edge 3, ``evt_ready`` offered with unchanged ``evt_data``, during and
0                                            after the run, until the first edge with
                                             ``evt_ready`` 1, then 0 until the reset, or lost
                                             at the reset if never taken
``evt_valid`` 1 before edge 3, ``evt_ready`` transferred at the first edge with ``evt_ready``
toggling                                     1, then 0 until the reset
``evt_valid`` 0 at edge 2                    never offered. The event that would have risen at
                                             edge 3 or later stays in the block and is lost
events in the buffer, ``evt_ready`` 1        none offered, also after the event SRAM wrappers
during the run                               accept reads again at the run's end.
                                             ``evt_data`` may change while ``evt_valid`` is 0
============================================ ==================================================

7.2 Scan
--------

In shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at 40 ns.
``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it. Chains 0 to 15 pass
through the lanes, lane i div 4 chain i mod 4. Chains 16 to 18 are the top's
``clk_core`` chains and chain 19 is the top's ``clk_reg`` chain. While
``test_mode`` is 1 both reset synchronizers hold their outputs inactive. In
func and mbist, ``scan_en`` is 0 and ``scan_out`` carries no defined value.

8 Lane ports
============

8.1 Port list
-------------

``evp_lane`` is hardened once and placed four times. Every port except
``clk_core`` is synchronous to ``clk_core`` and is timed to the budget of the
specification, section 16. ``rst_n`` is released synchronously, and
``test_mode`` and ``scan_en`` are static. The ports are listed below in the
order of the module header.

======================== ===== ====== ==============================================================
Port                     Dir   Width  Meaning
======================== ===== ====== ==============================================================
``clk_core``             in    1      core clock
``rst_n``                in    1      registered copy of the core reset, asserted and released at a
                                      ``clk_core`` edge
``cand_load``            in    1      one-cycle strobe, copy the candidate into the next-patch
                                      buffer
``cand_free``            out   1      the next-patch buffer is empty
``cand_pixels``          in    200    pixel k in bits 8k+7:8k, k from 0 to 24
``cand_sum``             in    16     patch sum S
``cand_energy``          in    24     patch energy P
``tw_valid``             in    1      one-cycle template half-word write
``tw_addr``              in    11     {t[7:0], word[1:0], half}
``tw_data``              in    32     template half-word
``res_valid``            out   1      result valid, held until taken
``res_ready``            in    1      result taken
``res_x``                out   6      x code in 1/64 pixel
``res_y``                out   6      y code in 1/64 pixel
``res_class``            out   2      class of the coarse winner
``res_residual``         out   10     residual field
``mbist_enable``         in    1      BIST owns the lane's SRAMs
``mbist_addr``           in    9      BIST address
``mbist_write``          in    1      BIST write operation
``mbist_read``           in    1      BIST read operation
``mbist_value``          in    1      data value of the operation, 0 or 1
``mbist_background``     in    1      0 solid, 1 checkerboard
``mbist_fail``           out   2      sticky mismatch flag, bit s for SRAM s
``test_mode``            in    1      1 in scan shift
``scan_en``              in    1      scan shift enable
``scan_in``              in    4      scan chain inputs
``scan_out``             out   4      scan chain outputs
======================== ===== ====== ==============================================================

8.2 Candidate hand-off
----------------------

At the rising edge at which ``cand_load`` is 1, the lane copies
``cand_pixels``, ``cand_sum`` and ``cand_energy`` into its next-patch buffer.
``cand_free`` is registered and is 0 from the cycle after that edge.
``cand_free`` returns to 1 when the lane moves the patch into its passes, at the
edge of its first coarse read. When the passes are idle, that read, and with it
the return of ``cand_free`` to 1, comes at the second edge after the
``cand_load`` edge. ``cand_free`` is 0 while ``rst_n`` is 0 and 1 from the first
edge after ``rst_n`` rises.

The top gives ``cand_load`` only while ``cand_free`` is 1 and never in two
cycles running to the same lane. A ``cand_load`` while ``cand_free`` is 0 does
not occur, and the lane's behavior for it is not defined.

8.3 Results
-----------

A result is transferred at a rising edge at which ``res_valid`` and
``res_ready`` are both 1. ``res_valid`` stays 1 with the result unchanged until
the transfer and does not depend combinationally on ``res_ready``. Results
leave in candidate order. ``res_x`` and ``res_y`` are the codes of the
specification, section 6.2, and ``res_residual`` the field of section 6.3.

8.4 Template writes
-------------------

At the rising edge at which ``tw_valid`` is 1, the lane takes a write of
``tw_data`` into half ``tw_addr[0]`` of word ``tw_addr[2:1]`` of template
``tw_addr[10:3]``. It writes the SRAM and address of the specification, section
3.5, through the bit mask, and the other half of the word is unchanged. A write
may arrive in every cycle. Writes take priority over the sequencer's reads, and
the top gives them only while the lane holds no candidate and none is being
loaded, so no read is ever displaced. The top never gives a write while
``mbist_enable`` is 1 or in the two cycles after it falls. While ``rst_n`` is
0, ``tw_valid`` is ignored.

8.5 BIST commands
-----------------

While ``mbist_enable`` is 1, the lane's SRAM wrappers stop functional accesses
and follow the entry and exit sequence of the specification, section 10.2. The
command inputs carry one operation per cycle. ``mbist_write`` and
``mbist_read`` are never 1 together. Each wrapper registers all BIST inputs
beside its macro, so their relative timing is kept, and the macro takes an
operation at the second edge after it is presented at the lane's pins. Each
wrapper writes the background pattern at ``mbist_addr`` or reads and compares
it. The read data is captured at the edge after the SRAM takes the read, and a
mismatch sets ``mbist_fail[s]`` at the edge after that. ``mbist_fail[s]`` stays
set and clears at the first edge at which the wrapper sees ``mbist_enable``
high. A core reset clears it too.

After ``mbist_enable`` has been 1, the lane's results and its candidate
hand-off are not defined until the lane's next reset.

9 Concurrent requests
=====================

Wherever two requests can meet on one address or resource, the outcome is
listed below. Where the order is free, the table says so.

========================================== ========================================================
Case                                       Outcome
========================================== ========================================================
template write with ``LOAD`` = 0, with     acknowledged, dropped, ``ERROR.TW_DROPPED`` set
the block busy, or taken from edge 4 of a
BIST run to the next ``clk_core`` reset
two writes to the same template half       applied in the order taken, the later one wins
writes to the two halves of one word       independent, the order is free
template write and candidate traffic       cannot meet, writes are applied only while the block
                                           is idle and the dispatcher is stopped
``CONTROL`` write 0 and a BIST start in    ``LOAD`` = 1
the same ``clk_reg`` cycle
``CONTROL`` write 0 from a BIST start to   acknowledged, ``LOAD`` stays 1, section 7.1
the next ``clk_core`` reset
``ERROR`` clear and a new drop in the      ``TW_DROPPED`` = 1
same ``clk_reg`` cycle
unmapped access and a write of 1 to bit 1  cannot meet, one request is taken at a time, and
of ``ERROR``                               ``UNMAPPED`` follows the later one
unmapped access right after the            taken with the latency of section 4.1, the template
``reg_ack`` of a template write            write's ``reg_ack`` comes once the transfer is at rest
``CONTROL`` write 0 after the last         ordered, the template's ``reg_ack`` follows the
template write                             lanes' write, so the word lands before ``LOAD`` falls
``LOAD`` set while candidates are in       dispatched candidates finish, an undispatched one
flight                                     waits for ``LOAD`` = 0
``evt_ready`` low until the buffer is      257 events buffered, then back-pressure reaches
full                                       ``cand_ready``, nothing lost or reordered
lanes finishing in another order than      free inside the block, events leave in acceptance
they started                               order
misplaced ``cand_last``                    candidate dropped, framing count + 1, specification
                                           section 3.3
``mbist_start`` during traffic             section 7.1, both streams stopped, every candidate
                                           and event in the block lost, an event already
                                           offered stays until taken
``mbist_start`` during a template write    applied if the core side takes the write at edge 3
                                           or earlier, dropped from edge 4, overwritten by the
                                           run in both cases
``mbist_start`` edge during a run          ignored
either reset during a template transfer    section 6, each phase
register access in the first cycle after   taken at the third ``clk_reg`` edge, section 4.3
``rst_reg_n`` rises
register read in the first cycle after     STATUS shows the reset state (``IDLE`` 0,
``rst_core_n`` rises                       ``LOAD_ACTIVE`` 1) until the synchronizers follow
template write in the first cycle after    waits in the crossing until the ``clk_core`` logic is
``rst_core_n`` rises                       out of reset, then taken
beat in the first cycle after              held by the sender until ``cand_ready`` = 1, taken as
``rst_core_n`` rises                       beat index 0
back-to-back register requests             at most one taken per two cycles, section 4.2
read of FRAMING during an increment        old or new value
both resets together                       each domain as under its own reset, release order
                                           free
========================================== ========================================================
