=========================
Farnham-EVP Specification
=========================

1 Design
========

1.1 Function
------------

Farnham-EVP is the template-fit event positioner of a direct-electron counting
camera's readout ASIC. For every event candidate it finds the best of 256
simulated track footprints, refines the position to 1/64 pixel and reports the
position, the incidence class and the fit residual. The block is built in IHP
SG13G2 for a 117.5 MHz core clock and accepts one candidate every 40 cycles.
The ASIC carries eight such blocks.

A candidate arrives as four 64-bit beats holding a 5x5 patch of pixels, the
coordinates of its center pixel and a frame tag. A preprocessor forms the patch
sum and energy, and a dispatcher hands the candidates in strict round-robin
order to four identical lanes. Each lane holds all 256 templates in two 512x64
SRAMs, scores 64 of them in a coarse pass, picks the best, scores its eight
neighbors in a fine pass and interpolates between them. Results are collected in
the same round-robin order, joined with the coordinates and tag, and leave as
64-bit events through a buffer of 256 entries. Templates are written through a
register port on its own clock.

1.2 Levels and units
--------------------

The block is hardened at two levels. The lane is placed four times in the top.
The cell counts below exclude the SRAM macros and filler cells, and the top's
exclude the lanes. They are those of the sign-off runs of run 007.

=========== ======================= ============================= ============ ============
Level       Module                  Instances                     Synthesis    Placed
=========== ======================= ============================= ============ ============
lane        ``evp_lane``            ``u_lane0`` to ``u_lane3``    15,766       18,251
top         ``evp_top``             1                             5,257        8,689
=========== ======================= ============================= ============ ============

Each unit is one module. The units and their functions are listed below.

===== ======================== ==========================================================
Level Module                   Function
===== ======================== ==========================================================
top   ``evp_input_stage``      beat assembly, framing, ``cand_ready``
top   ``evp_preprocessor``     patch sum S and energy P, eight squarers per beat
top   ``evp_dispatcher``       round-robin hand-off, 240-bit broadcast register
top   ``evp_tag_fifo``         coordinates and tag of candidates in flight, 16 entries
top   ``evp_collector``        lane results in round-robin order, event formation
top   ``evp_event_buffer``     256 x 64 FIFO over two ``evp_sram_256x32_2p``
top   ``evp_reg_port``         ``clk_reg`` registers and address decode
top   ``evp_template_bus``     template write crossing into ``clk_core``
top   ``evp_mbist``            March C- controller for all ten SRAMs
top   ``evp_sram_256x32_2p``   two-port SRAM wrapper with BIST compare
lane  ``evp_patch_buffer``     next and current patch, one copy per correlator
lane  ``evp_sequencer``        SRAM addresses for both passes, template writes
lane  ``evp_correlator``       eight 8x8 multiplies, word sum, dot accumulator
lane  ``evp_score``            S x E_t and the cost
lane  ``evp_argmin``           running minimum per correlator and final compare
lane  ``evp_interpolator``     parabolic refinement and residual
lane  ``evp_sram_512x64``      single-port SRAM wrapper with BIST compare
both  ``evp_clock_gate``       wrapper of ``sg13g2_slgcp_1``
both  ``evp_sync``             two-flop synchronizer
both  ``evp_reset_sync``       reset synchronizer, asynchronous assertion
===== ======================== ==========================================================

Each lane contains two correlators, one per SRAM, each with its own
``evp_score``. The SRAM macros ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` are instantiated only inside their wrappers.

1.3 Performance
---------------

The throughput targets are measured at the ports by the top-level testbench in a
sustained workload with back-to-back candidates and ``evt_ready`` held high.

=============================== ======= ========= ===================================================
Figure                          Limit   Measured  Definition
=============================== ======= ========= ===================================================
``cycles_per_candidate``        40      37.25     mean interval between events in steady state
``lane_cycles_per_candidate``   160     149       four times ``cycles_per_candidate``
``turnaround_cycles``           7       6         ``lane_cycles_per_candidate`` less 143
=============================== ======= ========= ===================================================

The testbench prints each figure and fails when one exceeds its limit. The
measured values are those of the workload run in the lane's sign-off.

1.4 RTL freeze
--------------

The RTL was frozen at commit a0ac168. A later change to the RTL must give its
reason from a report, a review finding or a failing test, and is listed in the
table below. Every change of logic is in the top. The lane's RTL changed only
in a simulation assertion of its SRAM wrapper (commit 97f390f), and its
netlist and layout are those of release 2.0. Release 2.1 was a metal-only ECO
of release 2.0's top, with its change as a patch. Release 3.0 takes that
change into the RTL and mends the core reset, and its top is laid out again
from the RTL.

======= ================================================= ==================================
Commit  Change                                            Reason
======= ================================================= ==================================
2c9b98b quiet window after a BIST start and the lock on   streams undefined after a BIST run
        ``LOAD`` (section 10.2)                           until the core reset, review
                                                          findings Q1 to Q3
d93ca1d template acknowledge at the lanes' write edge     a ``clk_core`` reset between the
        (section 8.3)                                     acknowledge and the lanes' write
                                                          lost the word, review finding K2
0003f36 ``ERROR.UNMAPPED`` (section 9.1), release 2.1's   the firmware could not see an
        patch (ea76bb9) taken into the RTL                access to an unmapped address,
                                                          change request of release 2.1
9c800a3 the ``clk_core`` logic takes its reset at a clock a ``clk_core`` reset moved the
        edge (section 2.3)                                lanes' SRAM inputs inside the
                                                          macros' hold windows, so a reset
                                                          during template loading could
                                                          corrupt a template already
                                                          written, failing case of the
                                                          bench's SRAM input check
97f390f ``cand_ready``, ``evt_valid``, ``mbist_done`` and from power-up to the first reset
        ``mbist_fail`` gated by the pin (section 2.3),    edge the logic runs from its
        the SRAM wrappers' guard assertions armed by a    power-up state, so an output
        first reset                                       could show a garbage event and
                                                          the assertions fired, review of
                                                          9c800a3 and the sign-off's
                                                          netlist runs from all ones
======= ================================================= ==================================

The lane's sign-off proves its final netlist equal to the RTL at all but 338
of 6,608 compare points, registers of the correlators' products, word sums
and energy parts, which rest on 64 random runs of 20,000 cycles. The
equivalence checker proves the same netlist equal to the RTL at every output
and SRAM input, with ``scan_en`` at 0 (review finding F3).

The top's sign-off proves its final netlist equal to the RTL at all but 56 of
7,178 compare points, registers of the preprocessor's pair sums of squares
(34 bits of ``pair_q``), energy sum (16 bits of ``energy_q``) and pixel sum
(6 bits of ``pixel_total_q``), which rest on 64 random runs of 20,000 cycles
(run 034).
The equivalence checker proves the same netlist, with its scan flops, spare
cells and the lanes as blocks, equal to the RTL at every output and at every
lane and SRAM input, with ``scan_en`` at 0, so every value that these
registers pass on is proved (``make equiv-top-final``, review finding L4).
The proof runs with the checker's control rule off, since the top has two
clocks, and leaves the crossings to the sign-off's crossing check.

1.5 Size
--------

The plan estimated about 18,000 cells per lane and about 13,000 of the top's
own as placed, about 85,000 for the block. With ``MULTIPLIERS`` at 8, the top
of its range, the block measures as below (run 007). No unit was padded or cut
to meet the estimate.

============== ============ ============ ============
Level          Planned      Synthesis    Placed
============== ============ ============ ============
lane           18,000       15,766       18,251
top, own       13,000       5,257        8,689
block          85,000       68,321       81,693
============== ============ ============ ============

The cells and registers of each unit at synthesis are listed below, as
``make count-units`` prints them from the synthesized netlists. Clock gates
and synchronizers count with the unit that holds them. Synthesis optimizes
across unit borders, and 929 combinational cells of the lane lost their unit
in the name. Every register that the units' functions need is present, as the
last column shows.

====================== ====== ========= ============================================================
Unit                   Cells  Registers Registers held
====================== ====== ========= ============================================================
lane
``evp_correlator``     6,236  458       per correlator, operand word (64), 8 products (128), word
                                        sum (19), pass control
``evp_score``          3,824  322       per correlator, energy term in three parts, partial dot
                                        product, cost (32 each)
``evp_interpolator``   3,041  358       window sums, numerators and denominators of both axes,
                                        sequential divider, residual product, result
``evp_argmin``         577    135       running minimum per correlator, best cost, winner, pass
                                        pipeline
``evp_patch_buffer``   487    482       next and current patch (200 pixel bits, S, P each)
``evp_sram_512x64``    456    176       per SRAM, read-data capture (64), BIST command and compare
``evp_sequencer``      216    73        read addresses, pending template write (43 bits), state
no unit in name        929    0         logic merged across unit borders
lane total             15,766 2,004
top
``evp_preprocessor``   2,260  123       squarer pairs, patch sum and energy
``evp_tag_fifo``       805    653       16 entries of 40 bits, pointers and count
``evp_collector``      742    71        event register, lane turn, result ready
``evp_input_stage``    313    258       three beats (192), coordinates and tag, framing
``evp_dispatcher``     296    287       240-bit broadcast register, coordinates, lane loads
``evp_sram_256x32_2p`` 223    44        per SRAM, BIST command, enable guard chain, compare
``evp_mbist``          165    39        March C- element, address, background, result
``evp_event_buffer``   128    84        pointers, prefetch register (64)
``evp_template_bus``   121    101       held address and data, write to the lanes, handshake
``evp_reg_port``       113    62        read data, status and error bits, synchronizers
``evp_reset_sync``     4      4         two reset synchronizers
``evp_top`` own        87     6         reset copies for the lanes, idle flag
top total              5,257  1,732
====================== ====== ========= ============================================================

The top is 5,743 cells under its estimate at placement. Its largest stores,
the 256-entry event FIFO and the templates, are SRAMs, the preprocessor
shares eight squarers over the beats of a candidate, and the tag FIFO holds
only the 40 bits of coordinates and tag that an event needs. Placement adds
3,432 cells to the top: 1,535 buffers of the clock tree, the long nets across
the die and timing repair, 1,356 antenna diodes beside the lanes' inputs and
the gates that lane outputs drive, 404 tie cells for constant inputs, and 137
inverters. The lane comes within 1.4% of its
estimate. Placement adds 2,174 buffers, 155 inverters, 129 tie cells and 36
antenna diodes at its SRAMs' address pins. The block is therefore 3.9% under
the plan's 85,000 cells, which is a corrected estimate, not a target.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. Their constraint names equal
their port names.

============= ========================= ================ ================================
Clock         Period in func and mbist  Period in shift  Source
============= ========================= ================ ================================
``clk_core``  8.51 ns (117.5 MHz)       40 ns            chip divider, southwest corner
``clk_reg``   40 ns (25 MHz)            40 ns            register host, southwest corner
============= ========================= ================ ================================

2.2 Modes
---------

Each mode has its own constraint set.

========= ============= =========== ====================================================
Mode      ``test_mode`` ``scan_en`` Operation
========= ============= =========== ====================================================
func      0             0           normal operation
shift     1             1           scan shift, both clocks at 40 ns
mbist     0             0           the BIST controller owns every SRAM, ``clk_core``
                                    at speed
========= ============= =========== ====================================================

``test_mode`` is static. ``scan_en`` is static in func and mbist.

2.3 Reset structure
-------------------

``rst_core_n`` and ``rst_reg_n`` are active low and asserted asynchronously.
``rst_reg_n`` resets the ``clk_reg`` logic at once and is released through an
``evp_reset_sync`` of two flip-flops, so the ``clk_reg`` logic leaves reset at
the second rising ``clk_reg`` edge after ``rst_reg_n`` rises. While
``test_mode`` is 1 every reset inside the block is forced inactive, so that
scan shift is never disturbed by a reset.

The ``clk_core`` logic takes its reset only at a ``clk_core`` edge, in both
directions, so that no SRAM input can change between clock edges when
``rst_core_n`` asserts. An ``evp_sync`` of two flip-flops without reset samples
``rst_core_n``, and its output drives one register stage of five flip-flops.
One flip-flop of that stage resets the top's own ``clk_core`` logic and one
drives the ``rst_n`` port of each lane, so the top and all four lanes enter and
leave reset at the same edge. The stage takes the low pin at the third rising
``clk_core`` edge after ``rst_core_n`` falls, or at the fourth when it falls
close to an edge, and this edge is called the reset edge. Every ``clk_core``
register still takes its next value at the reset edge and is cleared just
after it, so an SRAM completes the access that it takes at the reset edge and
starts none after it. The ``clk_core`` logic leaves reset at the third rising
``clk_core`` edge after ``rst_core_n`` rises.

The timer checks the release of every register's reset pin against the clock.
It does not time a path from a reset pin to a register's output by default, so
the paths from the register stage through the registers that it clears to
every SRAM input are timed in a run of their own (``make reset-edge-timing``),
at both corners in func and mbist.

Every flip-flop takes its domain's reset as an asynchronous reset, except for
these, which have no reset:

* the address and data holding registers of the template crossing
* the synchronizers listed with "none" in section 2.5, which are flushed while
  their domain is in reset
* the synchronizer of ``rst_core_n`` and the register stage behind it

No reset clears the SRAM contents.

No port accepts a transfer while the logic behind it is in reset.
``cand_ready`` and ``evt_valid`` are 0 while ``rst_core_n`` is low and while
the ``clk_core`` logic is in reset, and ``reg_ack`` is 0 while the ``clk_reg``
logic is in reset. ``cand_ready``, ``evt_valid``, ``mbist_done`` and
``mbist_fail`` are gated at the pins by an ``evp_reset_sync`` of
``rst_core_n``, which the pin resets at once and which drives nothing else, so
these four outputs read 0 while the pin is low. From the fall of the pin to
the reset edge the ``clk_core`` logic runs on, and a beat or event that it
exchanges inside the block in those cycles is lost with the reset.

From power-up to the first reset edge the ``clk_core`` logic runs from the
state in which its flip-flops power up, for at most four ``clk_core`` edges.
The SRAMs may take accesses then, but their contents are undefined at
power-up in any case, and the four gated outputs read 0 throughout.

2.4 Reset of one domain alone
-----------------------------

A ``clk_core`` reset alone loses every candidate in flight and every buffered
event. The input stage counts beats from 0 again. The framing error count
returns to 0. The BIST state and its outputs clear. The SRAM contents,
``CONTROL.LOAD`` and both flags of ``ERROR`` are unaffected. A ``clk_core``
reset also ends the quiet window that a BIST run opens (section 10.2). A host
write of 0 to ``LOAD`` then takes effect again from the third ``clk_reg`` edge
after the reset edge, or from the fourth when the reset edge comes close to a
``clk_reg`` edge, and from edge R + 3 of section 10.2 at the earliest.

Just after the reset edge the core side of the template crossing clears its
request synchronizer, the outcome in flight and its acknowledge. The
acknowledge rises at the edge at which the lanes write an applied word, the
second ``clk_core`` edge after the take (section 8.3). A reset edge before
that edge cuts both the write and the acknowledge. A reset edge at that edge
finds the word written, and the acknowledge that rises there is cleared just
after it. Whether a template write in progress is taken again depends on
whether the register side had captured the acknowledge, that is, whether the
first stage of its acknowledge synchronizer had taken it before it was
cleared.

* Not captured. The register side still holds the request, and the core side
  takes it again after the reset. The retake writes the word, a second time if
  the reset edge came at or after the lanes' write edge, and ``reg_ack``
  carries the outcome of the retake.
* Captured. The acknowledge had risen, so the lanes had already written an
  applied word. The register side records the outcome of the first take,
  gives ``reg_ack`` and lowers the request within two ``clk_reg`` edges. A
  reset lasts longer than that, so the core side leaves reset with the request
  low and does not take the write again.

A ``reg_ack`` that reports a template write applied therefore means that the
lanes have written the word, whenever a ``clk_core`` reset asserts. A write that
the quiet window of a BIST run dropped is applied by its retake when the
closing reset came before the acknowledge was captured, and stays dropped and
flagged otherwise, and the host writes it again in the reload that follows the
reset. The crossing and every lane take the reset at the same edge, so a word
is written whole or not at all, and every other SRAM word keeps its value.

A ``clk_reg`` reset alone sets ``CONTROL.LOAD`` to 1, so the dispatcher stops
taking candidates, and clears both flags of ``ERROR``. Candidates already
dispatched finish and their events leave normally. An open register request is
not acknowledged and the host must repeat it. The template crossing resets only
its request and acknowledge state. A write that the core side had already taken
completes, and the host's retry writes the same word again. After the reset the
register side starts a new transfer only once its synchronized acknowledge is
low. A ``clk_reg`` reset inside the quiet window of a BIST run leaves ``LOAD``
locked at 1 from the first ``clk_reg`` cycle after the reset, because the lock
follows a ``clk_core`` flag that only a ``clk_core`` reset clears (section
10.2). Section 8.3 of this specification and section 6 of the interface
specification give the outcome in each cycle of a transfer.

At power-up both resets must be asserted together with both clocks running.
Each is held for at least its minimum length, and either may be released first.

2.5 Minimum reset lengths
-------------------------

Both clocks must run during a reset. The minimum lengths are listed below.

============== ======================= ==================
Reset          Minimum length          At nominal period
============== ======================= ==================
``rst_core_n`` 16 ``clk_core`` cycles  136 ns
``rst_reg_n``  8 ``clk_reg`` cycles    320 ns
============== ======================= ==================

The length is set by the state that needs clock edges to clear and by the
handshakes that must settle in the other domain.

A ``clk_core`` reset must reach the reset edge (three edges, four when the pin
falls close to an edge), let every clock-gate latch take its disabled enable
(one edge) and end any SRAM access in progress (one edge). Sixteen cycles cover
these with margin. The ``clk_core`` logic is then in reset from the reset edge
to the third edge after the pin rises, at least 15 cycles (128 ns) and so more
than three ``clk_reg`` periods (120 ns), and every register-side synchronizer
of a core signal samples the reset state at least twice. The register side
therefore always sees the template acknowledge low during a core reset, and
``STATUS`` shows ``IDLE`` = 0 for at least one read cycle.

A ``clk_reg`` reset must flush the register-side synchronizers that have no
reset (two edges), and must carry ``LOAD`` = 1 to the core side before the
register logic leaves reset. It must also let a template transfer that was in
progress return to rest. The request falls at assertion. A write that the core
side takes before it sees the request low still raises its acknowledge two
edges after the take, so the acknowledge is low again by the fifth
``clk_core`` edge after the assertion (43 ns). The register side sees it low
within three ``clk_reg`` edges (120 ns) after that. The whole return takes at
most 163 ns, just over four ``clk_reg`` cycles. Eight cycles give nearly twice
that, so the crossing is at rest when the register logic leaves reset and a
read in its first cycle returns current status.

The crossings and the reset value of each synchronizer are listed below.

============================== ============ ============ ===========================
Signal                         From         To           Synchronizer reset
============================== ============ ============ ===========================
template request               ``clk_reg``  ``clk_core`` 0
``CONTROL.LOAD``               ``clk_reg``  ``clk_core`` 1
``mbist_start``                pin          ``clk_core`` 1
``mbist_start``                pin          ``clk_reg``  1
template acknowledge           ``clk_core`` ``clk_reg``  none
BIST quiet flag                ``clk_core`` ``clk_reg``  none
``IDLE``, ``LOAD_ACTIVE``      ``clk_core`` ``clk_reg``  none
``mbist_done``, ``mbist_fail`` ``clk_core`` ``clk_reg``  none
framing count, Gray code       ``clk_core`` ``clk_reg``  none
============================== ============ ============ ===========================

In both domains the ``mbist_start`` synchronizer and the flip-flop that
remembers its previous output reset to 1. A run therefore starts only when the
synchronizer has taken the pin low at an edge after the reset and high at a
later one, and a pin held high through a reset starts no run. The first edge
at which the ``clk_core`` logic samples the pin is the fourth rising edge after
``rst_core_n`` rises. A pin that rises before that edge starts no run until it
has been low again, a pin that rises after it starts a run, and a pin that
changes at that edge may do either.

The template address, data and the applied-or-dropped outcome cross as data,
held stable while the request or acknowledge that qualifies them is high.

3 Data formats
==============

3.1 Pixels
----------

Pixels are unsigned 8-bit values from 0 to 255. The sender clips
pedestal-subtracted values below zero to 0 before sending. The patch sum S is
therefore never negative, and S = 0 only for an all-zero patch.

3.2 Candidate
-------------

Pixel k of the 5x5 patch is k = 5 x row + column, with row and column from 0
to 4. The center pixel is k = 12. A candidate is four beats of
``cand_data[63:0]``, and byte b of a beat occupies bits 8b+7 to 8b.

====== ============== ========================================================
Beat   Bits           Content
====== ============== ========================================================
0      63:0           pixels 0 to 7, pixel k in byte k
1      63:0           pixels 8 to 15, pixel k in byte k - 8
2      63:0           pixels 16 to 23, pixel k in byte k - 16
3      7:0            pixel 24
3      23:8           reserved, ignored
3      35:24          ``x``, column of the center pixel, 0 to 4095
3      47:36          ``y``, row of the center pixel, 0 to 4095
3      63:48          frame tag
====== ============== ========================================================

``cand_last`` is high with beat 3.

3.3 Framing
-----------

The input stage counts accepted beats from 0 after every ``clk_core`` reset. A
candidate is the run of beats up to and including the beat with ``cand_last``.
It is good when ``cand_last`` comes with exactly the fourth beat (index 3).
Otherwise it is dropped and counted as one framing error:

* ``cand_last`` on beat index 0, 1 or 2 drops the beats so far.
* A fourth beat without ``cand_last`` is dropped together with every following
  beat up to and including the next ``cand_last``.

The framing error count increments at the edge after the beat that shows the
error, which is the beat with an early ``cand_last`` or the fourth beat without
it. After a drop the beat count restarts at 0. The remainder (one to three
beats) of a candidate cut by a reset is therefore dropped with one framing
error, and a whole candidate sent right after a reset is accepted. A dropped
candidate gives no event.

3.4 Event
---------

An event on ``evt_data[63:0]`` has the fields below.

====== ============================================================================
Bits   Field
====== ============================================================================
17:0   x position {``x[11:0]``, ``code_x[5:0]``}, unsigned, 12 integer and 6
       fraction bits
35:18  y position {``y[11:0]``, ``code_y[5:0]``}
37:36  class of the coarse winner
47:38  residual field, section 6.3
63:48  frame tag
====== ============================================================================

The reported position is the center pixel's coordinate plus the fitted offset,
x + code_x/64 with code_x from 0 to 63. The range is exactly 0 to 4095 63/64,
so no saturation is needed. Events leave in the order in which their candidates
were accepted.

3.5 Templates
-------------

Template index t[7:0] is {class[1:0], oy[2:0], ox[2:0]}, where (ox, oy) is the
track's offset within the center pixel on the eighth-pixel grid, 0 to 7 on each
axis. A template has 25 unsigned byte values T_0 to T_24 in pixel order and a
stored energy E_t. It occupies four 64-bit words.

====== ============ ===========================================================
Word   Bits         Content
====== ============ ===========================================================
0      63:0         T_0 to T_7, T_k in byte k
1      63:0         T_8 to T_15
2      63:0         T_16 to T_23
3      7:0          T_24
3      31:8         E_t, unsigned 24 bits
3      63:32        reserved, stored and never used
====== ============ ===========================================================

Templates are interleaved over the lane's two SRAMs. Template t lives in SRAM

    s = ox[1] xor oy[1]

at the 9-bit address {class[1:0], oy[2:0], ox[2], ox[0], word[1:0]}. Within one
SRAM, ox[1] follows from s and oy[1], so every template has its own four
addresses and each SRAM holds 128 templates.

The host writes templates in 32-bit halves. The write address, on the register
port and on the lane's ``tw_addr``, is {t[7:0], word[1:0], half}, where half 0
is bits 31:0 and half 1 is bits 63:32 of the word. A lane writes one half
through the SRAM's bit mask and leaves the other half unchanged.

4 Score arithmetic
==================

4.1 Terms
---------

All arithmetic is exact integer arithmetic. The lane minimizes a least-squares
cost against templates whose values sum to about 256, with E_t the sum of the
template's squared values. With that scaling the fit amplitude is S/256, and
the cost below is the squared error less P, scaled by 256/S. The hardware uses
the stored E_t as it is.

========== ================================================ ======================
Term       Definition                                       Range
========== ================================================ ======================
S          sum of the 25 pixels                             0 to 6,375
P          sum of the 25 squared pixels                     0 to 1,625,625
E_t        stored energy of template t                      0 to 2^24 - 1
D_t        sum over k of p_k x T_k                          0 to 1,625,625
F_t        (S x E_t) >> 8, floor                            0 to 417,791,975
C_t        F_t - 2 D_t                                      -3,251,250 to
                                                            417,791,975
========== ================================================ ======================

S is carried in 16 bits and P in 24 bits. The product S x E_t is below 2^37
and F_t below 2^29. C_t fits in 32-bit two's complement.

4.2 Tie rule
------------

Of two equal costs, the lower template index wins. The rule holds everywhere:
within a correlator, between the two correlators and in the fine window.

5 Passes
========

5.1 Coarse pass
---------------

The coarse pass scores the 64 templates with ox and oy even (0, 2, 4 or 6) in
all four classes. Since ox[1] and oy[1] each take 0 and 1 equally often, 32 of
them lie in each SRAM. Each SRAM reads its 32 coarse templates in ascending
template index, word 3 first and then words 0, 1 and 2, so that S x E_t is
formed while the dot product accumulates. That is 128 consecutive read cycles
on both SRAMs in parallel.

The coarse winner (class c, offsets cx and cy) is the template of least cost.

5.2 Fine window
---------------

On each axis the window center w is 1 when the coarse offset is 0 and the
coarse offset itself otherwise, so w is 1, 2, 4 or 6. The window on that axis
is w - 1, w and w + 1. At offset 0 the window moves inward to offsets 0, 1 and
2, so that all nine costs exist. The window holds the nine templates
{c, oy = wy + i, ox = wx + j} with i and j from -1 to 1. The coarse winner is
one of them, and its cost is kept from the coarse pass. The other eight are
read in the fine pass.

Every window puts exactly four of its eight reads in each SRAM. The table below
gives bit 1 of each offset in the four possible windows of one axis.

================ ============= ====================== ================ ==============
Coarse offset    Window        Bit 1 of the offsets   Majority bit m   Bit 1 of the
                                                                       coarse offset
================ ============= ====================== ================ ==============
0                0, 1, 2       0, 0, 1                0 (two of three) 0
2                1, 2, 3       0, 1, 1                1                1
4                3, 4, 5       1, 0, 0                0                0
6                5, 6, 7       0, 1, 1                1                1
================ ============= ====================== ================ ==============

On each axis two offsets of the window have bit 1 equal to m and one has the
other value, and the coarse offset always has bit 1 equal to m. A window
template is in SRAM (bx xor by), where bx and by are bit 1 of its offsets. The
SRAM of the coarse winner, mx xor my, then holds the 2 x 2 templates with
bx = mx and by = my and the 1 x 1 template with both bits different, which is
five. The other SRAM holds 2 x 1 + 1 x 2 = 4. Without the coarse winner each
SRAM reads four templates, for every class and every coarse winner.

The fine pass reads, on each SRAM, its four window templates in ascending
template index, word 3 first and then words 0, 1 and 2. That is 16 consecutive
read cycles on both SRAMs.

5.3 Cycle chart
---------------

Edges are counted from the edge at which both SRAMs take the first coarse
address of a candidate. T is the turnaround, the number of edges from the edge
that reads the last coarse word to the edge that reads the first fine word.

============================ =============================================================
Edges                        Action on each SRAM
============================ =============================================================
0 to 127                     coarse reads, template n (0 to 31) at edges 4n to 4n + 3,
                             words 3, 0, 1, 2
128 to 126 + T               no read (T - 1 edges)
127 + T to 142 + T           fine reads, template n (0 to 3) at edges 127 + T + 4n to
                             130 + T + 4n
143 + T                      first coarse read of the next candidate
============================ =============================================================

The next candidate's coarse pass starts at edge 143 + T when the next-patch
buffer is full, since each lane double-buffers its patch. Otherwise the lane
waits for it. Template writes never meet this schedule, because they are
applied only while the block is idle (section 8).

5.4 Turnaround pipeline
-----------------------

The turnaround is at most 7 cycles, and the pipeline below gives T = 6 with
one cycle of margin. Edges are counted from the edge that reads the last coarse
word.

====== ======================================================================
Edge   Event
====== ======================================================================
0      both SRAMs take the last coarse address (word 2 of the last template)
1      the read word is captured in flip-flops beside the SRAM pins
2      the compressor trees of the eight multipliers are registered
3      the word sum is registered
4      the dot product and the cost C_t are complete
5      the running minimum of each correlator and the compare between the two
       give the coarse winner
6      both SRAMs take the first fine address
====== ======================================================================

The path from the winner register through the window decode to the SRAM
address pins, between edges 5 and 6, is the tightest address path of the lane.
Its budget includes the SRAM clock advance of section 14.3. The turnaround
cannot be made deeper without missing the lane's cycle budget.

5.5 Lane period and throughput
------------------------------

A lane takes 143 + T cycles per candidate in steady state: 128 coarse reads, 16
fine reads and T - 1 idle edges. At T = 6 that is 149 cycles, against the
budget of 160. Four lanes give one candidate per (143 + T)/4 cycles, 37.25 at
T = 6 and 37.5 at T = 7, against the block's 40.

The interpolator and the residual of a candidate run while the next candidate's
coarse pass reads. They finish within 143 + T cycles of the last fine read, so
results never limit throughput while ``res_ready`` is high. A lane holds at
most four candidates: one in its next-patch buffer, one in its passes, one in
the interpolator and one result waiting on ``res_ready``. Lane results leave in
candidate order.

6 Interpolator and residual
===========================

6.1 Vertex on each axis
-----------------------

The nine window costs are C[i][j], with i the row offset along y and j the
column offset along x, both from -1 to 1. The column sums are
X[j] = sum over i of C[i][j] and the row sums are Y[i] = sum over j of C[i][j].
The x axis uses X and the y axis uses Y in the same way. For x:

    n = X[-1] - X[+1]

    d = X[-1] - 2 X[0] + X[+1]

A parabola through the three sums has its vertex at n/(2d) fine steps from the
window center. One fine step is 1/8 pixel, or 8 in units of 1/64 pixel, so the
vertex in 1/64 pixel is 4n/d.

* If d <= 0, q = 0 and the vertex is taken at the center.
* Otherwise q = sign(n) x floor(4 abs(n) / d), rounded toward zero, and then
  clamped.

6.2 Clamp and code
------------------

q is clamped to the range -8 to +8, one fine step either side of the window
center. The upper bound is +15 instead when w = 6. The code on that axis is

    code = 8 w + q

and lies from 0 to 63. Window centers 1, 2 and 4 give codes 0 to 16, 8 to 24
and 24 to 40, and center 6 gives 40 to 63. The raised bound at w = 6 makes the
codes 57 to 63 reachable, which are the positions in the last 7/64 of a pixel.
Every code from 0 to 63 can be reported.

6.3 Residual
------------

C_min is the least of the nine window costs. The tie rule does not affect the
value. The residual is

    R = P + ((S x C_min) >>> 8)

with an arithmetic right shift, which rounds toward minus infinity. R
approximates the squared error of the best fit. The residual field is 0 when
R < 0 and min(1023, R >> 4) otherwise, so it saturates from R = 16,368 on.
The class field is the class c of the coarse winner.

6.4 Ranges and widths
---------------------

The ranges below follow from section 4.1. An implementation may carry wider
values as long as the results are exact.

========================= ========================================== ================
Value                     Range                                      Minimum width
========================= ========================================== ================
C_t                       -3,251,250 to 417,791,975                  30 bits signed
X[j], Y[i]                -9,753,750 to 1,253,375,925                32 bits signed
n                         -1,263,129,675 to 1,263,129,675            32 bits signed
d                         -2,526,259,350 to 2,526,259,350            33 bits signed
S x C_min                 -20,726,718,750 to 2,663,423,840,625       43 bits signed
R                         -80,963,746 to 10,405,625,002              35 bits signed
q                         -8 to +15                                  5 bits signed
========================= ========================================== ================

7 Top data flow
===============

The input stage assembles beats, applies the framing rule and drives
``cand_ready``. The preprocessor forms S and P with eight squarers per beat.
The dispatcher loads the 240-bit broadcast register (200 pixel bits, S in 16
bits, P in 24 bits) and hands each candidate to the lanes in strict order 0, 1,
2, 3, 0 and so on. It waits for the target lane's ``cand_free`` and for space in
the tag FIFO, and it takes no candidate while the core side sees ``LOAD`` = 1 or
a BIST run is in progress. The tag FIFO stores x, y and the tag (40 bits) of each
candidate in flight, 16 entries, and is pushed at dispatch.

The collector takes lane results in the same round-robin order, pops the tag
FIFO and forms the event. The event buffer is a 256 x 64 FIFO over two
``evp_sram_256x32_2p``. The first holds event bits 31:0 and the second bits
63:32, at the same address. Port A writes and port B reads, and a prefetch
register drives ``evt_valid`` and ``evt_data``.

When ``evt_ready`` is low, the event buffer fills first (256 events and the
prefetch register), then the collector, then the lanes, and then ``cand_ready``
falls. Back-pressure never loses or reorders an event.

The block is idle when the tag FIFO is empty and the collector holds nothing.
Every lane is then empty, while the event buffer may still hold events.

A BIST run stops both streams at its start. From the cycle before the run's
first edge until the next ``clk_core`` reset the input stage takes no beat and
the event buffer offers no new event, while an event already offered stays
until it is taken. Section 10.2 gives the edges.

8 Template loading
==================

8.1 Load state
--------------

``CONTROL.LOAD`` stops the dispatcher. It is 1 after power-up, after a
``clk_reg`` reset and after a BIST run starts, so no candidate is scored until
the host has loaded the templates and cleared it. While the core side sees
``LOAD`` = 1 the dispatcher takes no candidate, though ``cand_ready`` may still
take beats until the input stage is full.

A BIST run locks ``LOAD`` at 1 until the ``clk_core`` reset that must follow
it. A host write of 0 is then acknowledged and leaves ``LOAD`` at 1, so after
that reset no candidate is scored before the host has reloaded the templates
and cleared ``LOAD``. Section 10.2 gives the bounds of the lock in ``clk_reg``
edges.

A template write is applied only if, when the core side takes it, the core side
sees ``LOAD`` = 1, the block is idle and the quiet flag of a BIST run (section
10.2) is clear. Otherwise it is dropped and ``ERROR.TW_DROPPED`` is set. A
write that is applied reaches all four lanes in the same cycle. No candidate is
therefore ever scored against a partly written template.

The core side decides on the state before the edge at which it takes the write,
and the quiet flag is set at the run's first edge, edge 3 of section 10.2. A
write taken at edge 3 is therefore applied, and the lanes write it into their
SRAMs at edge 5, before the BIST takes them. This does no harm, because the run
overwrites every template and ``LOAD`` stays locked until the next ``clk_core``
reset, so the host reloads the templates after that reset. Every template write
that the core side takes from edge 4 until the reset is dropped and flagged,
including a write after the run has ended. Section 2.4 gives the outcome of a
write still in progress at that reset.

8.2 Host sequence
-----------------

The host loads templates as follows:

1. Write ``CONTROL.LOAD`` = 1.
2. Read ``STATUS`` until ``LOAD_ACTIVE`` = 1 and ``IDLE`` = 1.
3. Write the 2,048 template halves.
4. Read ``ERROR``. If ``TW_DROPPED`` is 1, clear it and repeat from step 2.
5. Write ``CONTROL.LOAD`` = 0.

``IDLE`` and ``LOAD_ACTIVE`` are synchronized separately, so one read can show
both at 1 an instant before a last candidate was dispatched. Such a write is
dropped and flagged, never torn, and step 4 catches it.

A ``clk_reg`` reset during steps 2 to 5 clears ``TW_DROPPED``, so the host then
starts again from step 2 and writes every half.

8.3 Template crossing
---------------------

The template crossing is a four-phase handshake. The register side loads the
address and data holding registers, which have no reset, and raises the
request. The core side sees the synchronized request, takes it, and applies or
drops the write. An applied word leaves for the lanes at the take, and the
lanes write it into their SRAMs at the second ``clk_core`` edge after it. The
outcome follows the word through two flip-flops and becomes the acknowledge at
that same edge, so an acknowledge that reports a write applied always comes
after the lanes' write. The register side sees the synchronized acknowledge,
records the outcome in ``ERROR`` and lowers the request. The core side then
lowers the acknowledge, and the register side gives ``reg_ack`` once it sees
the acknowledge low, and starts no new transfer before. The core side takes no request
while an outcome is in flight or its acknowledge is high.

The rule is kept by the crossing alone. The lanes take each write as their
ports define it (interface specification, section 8.4), and the lane's logic
is the frozen one (section 1.4).

The edges of a transfer at the nominal periods are listed below. Edge E is the
``clk_reg`` edge that takes the request, and ``clk_core`` edges are counted
from the first one after it. A synchronizer stage that resolves late moves the
later edges by one.

================================ ==============================================
Edge                             Action
================================ ==============================================
E                                the request rises
1, 2                             the synchronizer stages take the request
3                                the core side takes the request and decides,
                                 and an applied word is driven to the lanes
4                                the lanes capture the address and data
5                                the lanes write an applied word, and the
                                 acknowledge rises with the outcome
E + 1 or E + 2                   the first stage of the acknowledge
                                 synchronizer takes it, at the first
                                 ``clk_reg`` edge after edge 5
two ``clk_reg`` edges later      the request falls
five ``clk_reg`` edges later     ``reg_ack`` rises
================================ ==============================================

Edge 5 comes before edge E + 1 when the first ``clk_core`` edge follows edge E
by less than about 6 ns (40 ns less four ``clk_core`` periods), and ``reg_ack``
then rises at edge E + 6. Otherwise it rises at edge E + 7. The interface
specification, section 4.1, gives this latency to the host.

With this structure a ``clk_reg`` reset during a transfer can neither write a
cleared word nor leave a stale acknowledge. A word that the core side has taken
is written with the held address and data. A ``clk_core`` reset whose reset
edge (section 2.3) comes before edge 5 cuts the write and the acknowledge, and
the core side takes the request again after the reset. One whose reset edge is
edge 5 or later finds the word written, and the request is taken again only if
the register side had not yet captured the acknowledge (section 2.4). At the nominal periods it has always
captured it by edge 10, and between edges 5 and 10 the outcome depends on the
phase of the two clocks. Writing the same word twice has no other effect.

9 Register map
==============

The register port is synchronous to ``clk_reg``, with 16-bit word addresses
and 32-bit data. The map is summarized below. The interface specification,
sections 4 and 5, gives the protocol and every field.

================ ============ ======== ===============================================
Address          Name         Access   Content
================ ============ ======== ===============================================
0x0000..0x07FF   templates    wo       template halves {t, word, half}, reads 0
0x8000           CONTROL      rw       bit 0 ``LOAD``, reset 1
0x8001           STATUS       ro       ``IDLE``, ``LOAD_ACTIVE``, ``MBIST_DONE``,
                                       ``MBIST_FAIL``
0x8002           ERROR        w1c      bit 0 ``TW_DROPPED``, bit 1 ``UNMAPPED``
0x8003           FRAMING      ro       bits 7:0 framing error count, modulo 256
other                         none     writes ignored, reads 0, always acknowledged,
                                       sets ``ERROR.UNMAPPED``
================ ============ ======== ===============================================

9.1 Unmapped accesses
---------------------

``ERROR.UNMAPPED`` tells the firmware that an access went to an address with
no register. It is set by every read or write that the port acknowledges at
0x0800..0x7FFF or 0x8004..0xFFFF. Template writes, reads of the template range
and every access to ``CONTROL``, ``STATUS``, ``ERROR`` and ``FRAMING`` leave it
unchanged. The access itself is served as in release 2.0. It is acknowledged in
the cycle after the edge that takes it, a write is ignored and a read returns 0.
Release 2.0 has no such flag, and bit 1 of its ``ERROR`` reads 0.

The flag is set at the ``clk_reg`` edge that takes the access, the edge after
which ``reg_ack`` is 1. A read of ``ERROR`` taken at any later edge returns it,
so the next request, presented in the cycle after that ``reg_ack``, already
sees the flag. Writing 1 to bit 1 of ``ERROR`` clears it at the edge that takes
the write, and writing 0 leaves it. Bit 0 of the write data clears
``TW_DROPPED`` alone and bit 1 clears ``UNMAPPED`` alone. A ``clk_reg`` reset
clears the flag and a ``clk_core`` reset does not.

An access that sets the flag and a write that clears it never meet. Both are
requests that the port takes, and it takes one request at a time (interface
specification, section 4.2), so the flag follows the later of the two. The port
takes no request while a template transfer is in progress, and the ``reg_ack``
of a template write rises only once its transfer is at rest (section 8.3). An
access raised in the cycle after that ``reg_ack`` is therefore taken with the
usual latency.

The flag is one flip-flop of the top's ``clk_reg`` scan chain (section 11.1).
After scan shift it holds the bit shifted into it, so bit 1 of ``ERROR`` has no
defined value until a ``clk_reg`` reset clears it.

10 Memory BIST
==============

10.1 Algorithm
--------------

``evp_mbist`` runs March C- over all ten SRAMs in parallel:

    ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)

Ascending order (⇑) runs from address 0 to 511 and descending order (⇓) from
511 to 0. The elements marked ⇕ run in ascending order. The run is made twice,
first with the solid and then with the checkerboard background.

============== =========================================================
Background     Bit b of the word at address a, for operation value v
============== =========================================================
solid          v
checkerboard   v xor b[0] xor a[0]
============== =========================================================

The address range is 0 to 511. The 256-word event SRAMs take part only at
addresses 0 to 255, and their wrappers ignore operations with address bit 8
set. In the two-port SRAMs, writes use port A and reads use port B, both
through the BIST inputs.

The controller sends one operation per cycle on a compact command bus (enable,
address, write, read, value, background) to each lane and to the event buffer.
Each wrapper registers the command beside its macro, expands the background to
its word width and compares its read data locally. For a read that the macro
takes at edge k, a lane wrapper captures the data at edge k + 1 and sets its
sticky fail flag at edge k + 2 on a mismatch. An event SRAM wrapper compares
the macro output directly and sets its flag at edge k + 1. The flags clear when
the wrappers see ``mbist_enable`` rise. ``mbist_fail`` is a registered copy of
the OR of the ten flags, and it is defined only while ``mbist_done`` is 1.
``mbist_done`` rises when the run ends, and both stay until the next start or
``clk_core`` reset.

10.2 Start, entry and exit
--------------------------

``mbist_start`` is a level driven by the tester. A run starts on a rising edge
of the synchronized ``mbist_start`` while no run is in progress, and an edge
during a run is ignored. The interface specification, section 7.1, gives the
pin's minimum high and low times, which let both domains see the edge. In
``clk_reg`` every rising edge of the synchronized pin sets ``CONTROL.LOAD``.
Section 2.5 gives the rule for a pin that is high at or after a reset.

The controller passes through an entry, the march, an exit and a release, and
entry, exit and release take eight cycles each. A run is in progress from the
edge at which it starts until ``mbist_done`` rises. Meanwhile the dispatcher
takes no candidate. Template writes that the core side takes from edge 4
until the next ``clk_core`` reset are dropped. Each SRAM macro requires
that neither its functional nor its BIST memory enable is active from one cycle
before until one cycle after any change of its BIST enable. Each wrapper drives
``A_BIST_EN`` (and ``B_BIST_EN``) from its own flip-flop, two stages after
``mbist_enable``, and gates both kinds of memory enable around it.

The sequence is listed below. Edges are counted from the first rising
``clk_core`` edge at which the synchronizer's first stage takes the pin high,
and an edge given for a signal is the edge at which its flip-flop changes.

========= ====================================================================
Edge      Action
========= ====================================================================
1, 2      the two synchronizer stages take the pin high
3         the run starts, entry begins, the dispatcher stops, the quiet flag
          is set, ``mbist_done`` falls, and no beat or new event is transferred
          (both held from the cycle before this edge)
4         ``mbist_enable`` rises, the event SRAM wrappers stop functional
          accesses
5         the wrappers take ``mbist_enable``, the lane wrappers stop
          functional accesses, every fail flag clears
6         ``A_BIST_EN`` and ``B_BIST_EN`` rise
7, 8      BIST memory enables are allowed from edge 7 in the lane wrappers and
          from edge 8 in the event SRAM wrappers
11        the march begins
12        the first operation is on the command bus
13        the wrappers register it
14        the macros take the first operation
10,251    the last operation is on the command bus, exit begins
10,253    the macros take the last operation, a read
10,256    ``mbist_fail`` holds the final result
10,259    release begins
10,260    ``mbist_enable`` falls
10,261    the wrappers take ``mbist_enable`` low, BIST memory enables end
10,262    ``A_BIST_EN`` and ``B_BIST_EN`` fall
10,263    functional accesses are allowed again in the lane wrappers, and from
          edge 10,264 in the event SRAM wrappers, whose reads are never
          offered
10,267    ``mbist_done`` rises, the run ends
========= ====================================================================

Both memory enables are thus low at the macro for at least one cycle on each
side of every change of its BIST enable. The SRAM clock and BIST clock pins of
every macro are the same ``clk_core``. ``A_DLY`` and ``B_DLY`` are tied to 1.

A run overwrites every template and every buffered event, and the lanes and the
event buffer are not emptied when it starts. Both streams are therefore held
quiet from the run's start until the next ``clk_core`` reset with ``test_mode``
at 0, which clears the quiet flag just after its reset edge (section 2.3) and
holds both streams in reset until it ends. The stop is formed from the start synchronizer and the BIST state,
which show the start in the cycle before edge 3, so it already holds at edge 3.
From edge 3 a quiet flag set at the start holds it until a ``clk_core`` reset
clears the flag. A second run inside the window keeps it. The outcome at the
ports and registers is listed below.

================= ==============================================================
Item              Outcome from the cycle before edge 3 until the reset
================= ==============================================================
``cand_ready``    0. Both the port and the input stage see the ready register
                  masked, so no beat is transferred at edge 3 or later,
                  whatever the sender holds.
input stage       stores no beat. Its slices, beat count and discard state
                  hold. A candidate held complete is never dispatched and is
                  lost at the reset.
``FRAMING``       counts no beat of the window. A framing error of a beat
                  transferred at edge 2 or earlier is counted by edge 3, and the
                  count then holds until the reset clears it.
``evt_valid``     rises at no edge from edge 3. An event offered before edge 3
                  stays offered with unchanged ``evt_data`` until it is taken,
                  and ``evt_valid`` then stays 0.
event buffer      offers none of its events, which are lost at the reset. It
                  may still read its SRAMs, before entry and again after the
                  run, so ``evt_data`` may change at any edge at which
                  ``evt_valid`` is 0.
``CONTROL.LOAD``  locked at 1, with the bounds given below.
template writes   applied when taken at edge 3, and written into the SRAMs
                  at edge 5, before the BIST takes them (section 8.1).
                  From edge 4 acknowledged, dropped and flagged in
                  ``ERROR.TW_DROPPED``, also between the run's end and the
                  reset.
================= ==============================================================

The register side keeps the lock on ``LOAD``. Let edge R be the ``clk_reg``
edge at which the second stage of its ``mbist_start`` synchronizer takes the
pin high. ``LOAD`` is set by edge R + 1, and from edge R + 1 a host write of 0
is acknowledged and leaves ``LOAD`` at 1. The lock is held at edge R + 1 by the
start itself, at edge R + 2 by a register flip-flop that copies the start, and
from then on by the quiet flag, which reaches the register side through its
own two-stage synchronizer two or three ``clk_reg`` edges after edge 3. The
flag is there in time because edge R + 1 comes at least 80 ns after the pin
rises and edge 3 at most four ``clk_core`` periods (34 ns) after it, so the
flag's first stage takes it by edge R + 1 and the second by edge R + 2. The
synchronized flag holds the lock until a ``clk_core`` reset clears the flag,
and a write of 0 takes effect again from the third ``clk_reg`` edge after the
reset edge (section 2.3), or from the fourth when the flag falls close to a
``clk_reg`` edge. A write of 0 that lands between edge 3 and edge
R + 1 may clear ``LOAD`` briefly. The run has then already stopped the
dispatcher, and edge R + 1 sets ``LOAD`` again. A ``clk_reg`` reset inside the
window clears the flip-flop but not the flag, so the lock holds from the first
cycle after the register logic leaves reset.

A ``clk_core`` reset that cuts a run short also ends the window and the lock.
``LOAD`` is then 1 after the reset, whether the reset came before or after edge
R + 1, and the host must reload the templates and clear ``LOAD`` as after a
whole run. The lock then ends by the same rule, but not before edge R + 2,
at which the flip-flop that copies the start still holds it. A write of 0
takes effect from the later of edge R + 3 and the third (or fourth)
``clk_reg`` edge after the reset edge. A reset edge in the first ``clk_core``
cycle after the flag's first stage has taken it, at edge R - 1 or R, therefore
ends the lock after edge R + 2. A pin that rises while the
``clk_core`` logic is in reset starts no run, and it sets ``LOAD`` and locks it
at edges R + 1 and R + 2 only. A host that clears ``LOAD`` before reloading
after the reset gets candidates scored against whatever the SRAMs hold, as at
power-up.

A ``clk_core`` reset during a run ends it just after the reset edge. The BIST
enables and the memory enables then fall together, the SRAM contents are
undefined, and the templates must be reloaded.

10.3 Cycle count
----------------

Each background takes 10 operations per address, 5,120 cycles over 512
addresses, and the two backgrounds take 10,240 cycles. The synchronizer and the
start take three edges, and entry, exit and release eight each. ``mbist_done``
therefore rises at the 10,267th ``clk_core`` edge after the pin rises, counted
as in section 10.2, or one edge later when the synchronizer's first stage
resolves late. This is well under the limit of 50,000 cycles.

11 Scan and clock gating
========================

11.1 Scan chains
----------------

Every flip-flop is scanned. The flow inserts and stitches the chains after
synthesis. In the RTL, ``scan_out`` is tied to 0 and ``scan_in`` is unread.
Shift runs with ``test_mode`` = 1 and ``scan_en`` = 1, both clocks at 40 ns,
and the reset synchronizers forced inactive. No chain mixes clocks.

================ ================= ================== =========================
Top scan pins    Clock             Chain              Placement
================ ================= ================== =========================
0 to 15          ``clk_core``      lane i div 4,      ``u_lane0`` to
                                   lane chain i mod 4 ``u_lane3``
16 to 18         ``clk_core``      top chains 0 to 2  top
19               ``clk_reg``       top chain 3        top
================ ================= ================== =========================

Each lane has four chains from ``scan_in[3:0]`` to ``scan_out[3:0]``. The
stitching keeps the two stages of every synchronizer next to each other, first
stage before second. The first stage's output then drives only the second stage
and is never loaded by a port, and no chain ends on a synchronizer's first
stage.

11.2 Clock gating
-----------------

Every register bank of four bits or more with a load enable is clocked through
an ``evp_clock_gate``, a wrapper of ``sg13g2_slgcp_1`` with ``GATE`` driven by
the enable and ``SCE`` by ``scan_en``. In shift the gate is forced open. Smaller
enabled registers use a hold multiplexer.

12 Sizing parameter
===================

``MULTIPLIERS`` is a parameter of ``evp_correlator``, passed from ``evp_lane``,
with the default 8. At 8 each SRAM word is multiplied in one cycle, and at 4
each word takes two cycles. The RTL builds and simulates at both values. The
sign-off runs the testbench at the default, and the top's sign-off runs are
also run with every lane at 4, where each event and register value is checked
as at 8 and the throughput targets are not judged. The first synthesis of the
lane, at the slow corner and 8.51 ns, gave the counts below. Cells exclude the
SRAMs, and the area includes them.

============= ======== =========== ============== ==============================
MULTIPLIERS   Cells    Registers   Area           Lane period
============= ======== =========== ============== ==============================
8             15,768   2,004       529,282 um^2   149 cycles
4             12,656   1,817       493,345 um^2   293 cycles
============= ======== =========== ============== ==============================

At 4 a lane takes 293 cycles per candidate against its budget of 160, and four
lanes take 73.25 cycles per candidate against the block's 40. The throughput
target fails at 4, so the parameter stays at 8, at a cost of 3,112 cells per
lane.

13 Floorplan
============

13.1 Lane outline
-----------------

A lane holds two 512x64 SRAMs and about 15,800 cells. The macro
``RM_IHPSG13_1P_512x64_c2_bm_bist`` measures 784.48 x 191.34 um and has its
signal pins on Metal2 along one long edge. Each macro lies on the west and outer
edges of the core and keeps a halo without rows of 10 um on its east side and
20 um in front of its pin edge, where the read and write buses leave it
(section 15.5). The lane area is derived below from the first synthesis.

================================================== =================
Item                                               Area
================================================== =================
scanned standard-cell area                         258,219 um^2
placeable area at 52% utilization                  496,575 um^2
one SRAM with halos, 794.48 x 211.34 um            167,905 um^2
two SRAMs with halos                               335,811 um^2
core area needed                                   832,386 um^2
core as built, 921.60 x 903.42 um                  832,592 um^2
lane outline, 925.44 x 910.98 um                   843,057 um^2
================================================== =================

The core is 239 rows of 3.78 um high, close to the first estimate of 910 um. That is two
macros with halos (422.68 um) and a middle band of 480.74 um. Its width follows
from the area, rounded up to whole sites of 0.48 um, and is one macro with its
halo (794.48 um) plus an east strip of 127.12 um. Margins of 1.92 um at the
sides and one row at the top and bottom give the outline of 925.44 x 910.98 um.
Utilization is the standard-cell area of the scanned netlist over the core less
the SRAMs and their halos. It starts at 52% and is 57% in the routed lane
(285,610 um^2), after clock tree and timing repair.

13.2 Lane arrangement
---------------------

In a lane at R0, SRAM 0 sits at the north edge in orientation R0 and SRAM 1 at
the south edge in orientation MX, both at the west end, with their pin edges
facing the lane's middle. Each correlator is held to a strip along its SRAM's
pin edge, beyond the halo, as deep as its cells need at 60% density. The shared
logic fills the middle band between the two strips and the east strip.

13.3 Die
--------

The lanes sit two by two around a cross-shaped spine of the top. Each lane is
placed so that its port corner faces the center of the die.

============== =============== ===============
Instance       Position        Orientation
============== =============== ===============
``u_lane0``    northwest       R0
``u_lane1``    northeast       MY
``u_lane2``    southwest       MX
``u_lane3``    southeast       R180
============== =============== ===============

The regions of the die are listed below, from west to east and from south to
north.

===================== ========================== ==============================================
Region                Size                       Content
===================== ========================== ==============================================
south band            full width x 56.70 um      supply bars and taps (section 15.4), no rows
west channel          29.76 um wide              clock trunk, rows for the top's cells
lanes                 925.44 x 910.98 um each    two rows of two lanes
lane channel          29.76 um wide              between the lane columns, rows for the top's
                                                 cells
horizontal arm        full width x 340.20 um     the top's own logic with the clock root at the
                                                 center, and the event SRAMs at the east end
north row             full width x 3.78 um       no cells, keeps the strap ends inside the die
===================== ========================== ==============================================

The channels are 30 um rounded down to whole sites of 0.48 um.
The die is 29.76 + 925.44 + 29.76 + 925.44 = 1,910.40 um wide and
56.70 + 910.98 + 340.20 + 910.98 + 3.78 = 2,222.64 um high. The core, which
holds the rows and the lanes, runs from 56.70 um to 2,218.86 um. The south band
is 15 rows high, because it carries the tap pins, the VDD bar and the VSS bar of
section 15.4.

The arm height follows from the two event SRAMs. Each
``RM_IHPSG13_2P_256x32_c2_bm_bist`` measures 702.83 x 136.97 um. They are
stacked at the east end of the arm with their pin edges facing each other
across the arm's center line. With a channel of at least 60 um between them
they need 2 x 136.97 + 60 = 333.94 um. The arm is at least 340 um and is
rounded up to 90 rows, 340.20 um, and each SRAM keeps 2 um from its edge of the
arm. The SRAMs start 20 um east of the east lanes' pins. Rows keep 2 um from
their long edges and 4 um from their short sides, where the macros' NWell
reaches their edge.

The outlines were frozen with the RTL and are limits of this specification.
The lane's die is 925.44 x 910.98 um, at most 843,058 um^2, and the block's
is 1,910.40 x 2,222.64 um, at most 4,246,132 um^2. Sign-off holds each
level's die area to its limit.

13.4 Pins
---------

The top's pins are placed by interface.

======================== ====================================== ===============================
Interface                Ports                                  Edge
======================== ====================================== ===============================
clocks                   ``clk_core``, ``clk_reg``              south, Metal2, at the foot of
                                                                the west channel
resets, register         ``rst_core_n``, ``rst_reg_n``,         south, from 31.76 to 160 um
                         ``reg_*``
candidate                ``cand_*``                             west, along the arm, 20 um
                                                                clear of its ends
event                    ``evt_*``                              east, along the arm, 20 um
                                                                clear of its ends
test                     ``test_mode``, ``scan_*``,             south, within 60 um of the
                         ``mbist_*``                            center of the lane channel
supply                   ``VDD``, ``VSS``                       five taps each on
                                                                TopMetal2, south
======================== ====================================== ===============================

Every signal pin of a lane lies on its south edge (at R0), on Metal4 and
Metal2, so that in every orientation the pins face the arm. The east edge faces
a channel of 29.76 um, and with pins there the top could not be routed,
because every lane net had to run along that channel to reach the arm. The 340
pins run west from the south-east corner in data-flow order: clock and reset,
candidate, template write, result, BIST and test ports, each bus from bit 0.
Two of every three pins are on Metal4, one per track of 0.48 um, and the third
is on Metal2 under a Metal4 pin, which packs three pins into two tracks. The
pins thus span x = 815.04 to 923.52 um, all within 110.4 um of the corner and
east of the south SRAM's halo.

13.5 Spare cells
----------------

Both levels carry groups of spare cells, so that a fault found after sign-off
can be mended by a change of the metal layers alone. Each group holds what one
such fix needs, and the groups are spread over each level's logic so that every
register lies within 150 um of a group.

The cells of one group are listed below. The flops are scan flops with reset,
of the family that the design's own registers use, with both ``Q`` and
``Q_N``, so that a fix can add a register with its reset.

===================== ====== ====================================================
Cell                  Count  Use in a fix
===================== ====== ====================================================
``sg13g2_sdfrbp_1``   2      state bits of a 2-bit state machine, request or
                             acknowledge of a handshake, a datapath register
``sg13g2_inv_1``      3      polarity of inputs and outputs
``sg13g2_nand2_1``    3      next-state and enable terms
``sg13g2_nor2_1``     2      next-state and enable terms
``sg13g2_a21oi_1``    2      set-or-hold term of a state bit
``sg13g2_o21ai_1``    2      clear-or-hold term of a state bit
``sg13g2_mux2_1``     2      hold multiplexer of a register, datapath select
``sg13g2_xor2_1``     1      sum or parity bit
``sg13g2_xnor2_1``    1      compare bit
``sg13g2_buf_4``      2      a net driven back over the distance, or a slow net
                             repaired
``sg13g2_tielo``      6      every input but the flops' ``RESET_B``, at most 8
                             pins each
``sg13g2_tiehi``      1      the flops' ``RESET_B``
===================== ====== ====================================================

The next-state logic of a 2-bit state machine with two inputs takes one AOI or
OAI and one NAND or NOR for each state bit, beside its two flops, whose
``Q_N`` outputs save most inverters. A handshake takes one flop and two or
three gates, and a datapath bit an XOR, a MUX2 and a flop. A group therefore
serves one state machine, or one handshake and one datapath bit. It has 20
spare cells of 321 um^2 and 7 tie cells of 51 um^2, 372 um^2 in all. The tie
cells drive at most 8 pins each, the fanout limit of the cells' Liberty.

The distance runs from a register's center to the mean of the centers of a
group's cells, along x plus along y. A fix joins spares to the nets that it
changes, so each net that it reroutes grows by up to the distance. At 150 um
that is about 26 fF of wire (0.173 fF/um in the flow platform's estimate),
which takes an ``sg13g2_nand2_1`` from 0.16 to 0.33 ns and an
``sg13g2_buf_4`` from 0.21 to 0.24 ns, in the kit's slow Liberty at an input
slew of 0.2 ns. A fix of two gates in series thus costs about 0.35 ns, 4% of
the 8.51 ns period.

Groups are placed after global placement and scan stitching and before
detailed placement, in the lane after the placement step's timing repair and
in the top after the tie fanout repair. Their sites follow the placed
registers. The first site is the register nearest the registers' mean. Each
register joins its nearest site, each site moves to the register nearest its
cluster's mean, and the register farthest from every site starts the next one,
until every register lies within 130 um of a site. The 20 um left to the
distance cover the spread of a group and its legalization. A group's cells are
set in short rows at its site and legalized with the other cells. A site in a
correlator strip (section 13.2) puts its group into the strip's region, since
the legalizer keeps other cells out of it. The placement step fails if a
register lies farther than 150 um from every group once the cells are legal.

Every input of a spare is tied low, but for the flops' ``RESET_B``, which is
tied high. A spare flop therefore has its clock held low, off the clock tree,
and its reset inactive. The groups are placed after the chains are stitched,
so no spare flop is on a chain. Outputs are left open. Gates, buffers and tie
cells carry ``dont_touch``, which keeps them through every later repair. The
flops carry none, because a ``dont_touch`` flop stops the clock tree builder.
They have no load and no clock, so no later step changes them, and the count
after routing shows that each one remains.

The groups of the clean build of release 3.0 (run 034) are listed below. A
lane's figures hold for each of the four lanes. Release 2.0's top had 32
groups, with its farthest register 131.3 um from one.

=========== ======== ============= ============ ============ =========== ===================
Level       Groups   Spare cells   Of them      Tie cells    Area        Farthest register
                                   flops
=========== ======== ============= ============ ============ =========== ===================
lane        31       620           62           217          11,530 um^2 128.9 um
top         31       620           62           217          11,530 um^2 134.6 um
=========== ======== ============= ============ ============ =========== ===================

The block holds 5 x 837 = 4,185 spare and tie cells. With every group
the placed lane's utilization (section 13.1) is 0.573, against 0.550 with a
single group.

Each level's spare cell map lists every spare and tie cell with the columns
below. It is written from the placed layout and again from the routed one,
and the routed maps (``evp_lane_spares.tsv`` and ``evp_top_spares.tsv``) are
part of the hand-off set.

=============== ===============================================================
Column          Content
=============== ===============================================================
instance        instance name within its level
cell            cell name
level           ``evp_lane`` or ``evp_top``
x_um, y_um      origin of the cell in the level's own DEF, in um
orientation     orientation as in the DEF
group           number of the group
used            after an ECO only: the spare's role in the patch, empty where
                the spare is unused
=============== ===============================================================

A map is written only if every cell that placement inserted is present,
placed and unused, with each input on a tie cell of the spares at its level
and no output loaded. The per-unit cell counts list the spare cells apart from
the function. The scan checks of the placed lane and of the netlists leave out
exactly the flops of the maps, and fail on a map flop that sits on a chain and
on a functional flop taken off its chain. The top's placement check admits a
register without a clock only among the spare flops.

Release 2.1 mapped its patch (section 9.1) onto eleven spares of the top's
group 22 by a metal-only ECO (run 029). That group sat at the die's west edge
under the register port's vertical Metal2 wires, where the patch's nets could
not reach three of the spares' outputs until four release nets beside them
were routed again. A group placed away from the channels' dense vertical
wiring, or a keep-out of upper-layer wire over the spares' pins, would leave
every pin of a group open to a metal-only change. Release 3.0 carries the
patch in its RTL, and every spare of both levels is unused.

14 Clocking
===========

14.1 Tree
---------

The ``clk_core`` pin sits on the south edge at the foot of the west channel.
From it a fixed trunk of five buffers runs up the middle of the west channel
and along the arm's center line to the root at the center of the die. Buffers
of drive 8 stand at one third and two thirds of the way from the south band to
the arm's center line, at the channel's crossing with that line and halfway
along the arm, and the root is a buffer of drive 16. The trunk stays away from
the south band, where the supply bars are densest.

The tree of the top's own flip-flops is built from the root. Each lane's clock
pin is driven from the root's net through its own buffer of drive 8, placed
6 um inside the arm from the pin, so the four branches are equal. The flow then
balances the lanes against the top. While the latest flip-flop inside the
lanes is clocked more than 0.08 ns after the top's latest, it adds a buffer of
drive 16 at the head of the top's tree, and while it is clocked earlier, a
buffer of drive 8 ahead of every branch buffer, until the two are within half
a stage of 0.16 ns. The lane arrivals come from the timing views of the lane.
Each corner's view is written in a session of its own from the lane's own
extraction of that corner, made from its final DEF with the sign-off rules and
cut resistances: maximum RC at the slow corner, minimum RC at the fast one and
nominal RC at typical, the capacitance scaled by 1.12 and 0.88 as sign-off
scales it. The views never read the sign-off folder, so the top's flow does
not wait on a lane sign-off run.
``clk_reg`` has its own tree from its pin beside ``clk_core``.

Inside a lane the tree is built from its clock pin with buffers of drive 2 to
16, a root buffer of drive 16 and clusters of eight sinks. The insertion delay
is budgeted below at the slow corner.

=================================================== ========= ==============
Segment                                             Budget    Lane as built
=================================================== ========= ==============
trunk, about 2.1 mm, pin to root                    1.9 ns
root to the four lane clock pins                    0.4 ns
lane tree, clock pin to flip-flop                   2.4 ns    1.34 ns
margin                                              0.4 ns
total insertion, limit                              5.1 ns
=================================================== ========= ==============

The skew over all ``clk_core`` flip-flops of the block is at most 0.7 ns. Each
lane's own tree is built to a skew of at most 0.4 ns, which leaves 0.3 ns for
the mismatch of the branches and of the top's own flip-flops. The lane's tree
as built is listed below, from its sign-off. Its arrivals count from the lane's
clock pin.

=================================================== ========= ========= =========
Quantity                                            Slow      Typical   Fast
=================================================== ========= ========= =========
mean arrival at the flip-flops                      1.399 ns  0.884 ns  0.591 ns
skew over the flip-flops                            0.155 ns
slew at the flip-flop clock pins                    75 ps
=================================================== ========= ========= =========

The block's figures, with the lanes in place, are measured by the top's
sign-off.

14.2 Limits
-----------

=================================================== ==================
Quantity                                            Limit
=================================================== ==================
insertion delay to any flip-flop                    5.1 ns
skew over all ``clk_core`` flip-flops               0.7 ns
SRAM clock advance at the slow corner               0.7 to 1.0 ns
=================================================== ==================

SRAM clock pins are not counted in the skew figure.

14.3 SRAM clock advance
-----------------------

At the slow corner the SRAM inputs need about 1.0 ns of hold (``A_DIN`` and
``A_BM`` 1.05 ns and ``A_ADDR`` 0.85 ns at a sharp input slew), against about
0.4 ns of flip-flop clock-to-output. Without an advance about 2,250 SRAM
inputs over the eight lane macros would each need a delay cell. Every SRAM
clock pin is therefore reached 0.7 to 1.0 ns before the mean arrival at the
flip-flops.

The flow takes the SRAM clock pins out of the tree while it is built and then
drives them through their own buffers, 0.85 ns ahead of the mean arrival at the
flip-flops of their level. The flat timing of the block, with extracted
parasitics, reads every lane SRAM 0.836 ns ahead of its lane's flip-flops at
the slow corner and the event SRAMs 0.942 ns ahead of the top's, and fails
outside 0.7 to 1.0 ns. The lane's worst hold slack, at the fast corner, is
+0.038 ns.

At 0.7 ns the hold margin at the sharpest slew is zero after the hold
uncertainty, so 0.7 ns is the floor. The advance also helps the read path,
whose clock-to-output is 6.4 to 6.6 ns at the slow corner. It costs setup time
on the address and enable paths, and the ceiling of 1.0 ns bounds that cost.

==================================== =================================================
Path at the slow corner              Time left for logic and wire
==================================== =================================================
read, ``A_DOUT`` to capture flop     8.51 + 0.7 - 6.56 - 0.26 - 0.33 - 0.1 = 1.96 ns
address and enable into the SRAM     8.51 - 1.0 - 0.26 - 0.4 - 0.85 = 6.0 ns
==================================== =================================================

The read row takes the smallest advance, the 5% derate on the clock-to-output
and a flip-flop setup of 0.1 ns. The address row takes the largest advance and
the ``A_MEN`` setup of 0.85 ns at a slow input slew. The turnaround's fine
address path of section 5.4 is held to this budget.

15 Power grid
=============

15.1 Budget
-----------

The block is estimated at 250 mW at full rate. The IR drop and current density
are designed at 1.25 times that power, 312.5 mW, which at the slow corner's
1.08 V is 290 mA per rail and 58 mA per tap. The estimate is split into
62.5 mA per lane and 39 mA for the top's own logic and event SRAMs, per rail at
1.25 times. The SRAM Liberty files carry no power figures, so the macros are
included in these shares. The grid was sized for the estimate.

The workload measures less (run 007). Its sign-off power analysis gives
91.8 mW for the block, 22.25 mW for each lane and 2.79 mW for the top's own
cells and event SRAMs. The currents at 1.25 times each power are listed below.

================================= =================== ===================
Current at 1.25x, per rail        Estimate, 250 mW    Measured, 91.8 mW
================================= =================== ===================
block                             290 mA              106.2 mA
one lane                          62.5 mA             25.8 mA
top's own cells and event SRAMs   39 mA               3.2 mA
one tap, mean                     58 mA               21.2 mA
one tap, flat analysis            n/a                 15.7 to 25.1 mA VDD,
                                                      17.1 to 23.5 mA VSS
================================= =================== ===================

The measured current is 37% of the estimate, so the grid keeps a factor of
2.73 on the current that it was sized for. Unless a figure is marked as
measured, the currents of this section are those of the estimate.

The static drop limit is 2% of 1.08 V per rail at 1.25 times. It is shared
between the levels, because their drops add.

=========== =================== =================== ====================
Level       Share at workload   Share at 1.25x      Drop at 1.25x
=========== =================== =================== ====================
lane        0.6%                0.75%               8.1 mV
top         1.0%                1.25%               13.5 mV
block       1.6%                2.0%                21.6 mV
=========== =================== =================== ====================

The current density limit is 70% of each layer's DCCURRENTDENSITY. TopMetal2
lines wider than 5 um keep 5 um spacing where they run side by side for more
than 50 um.

15.2 Layer data
---------------

The figures below are taken from the IHP SG13G2 technology LEF. Metal limits
are in mA per um of width. The LEF gives cut limits without an area unit, so
the stricter reading, mA per um^2 of cut, is used.

=========== ============= ==================== ====================================
Layer       Sheet R       DCCURRENTDENSITY     70% limit
=========== ============= ==================== ====================================
Metal1      0.135 ohm/sq  1 mA/um              0.7 mA/um
Metal2..5   0.103 ohm/sq  2 mA/um              1.4 mA/um
TopMetal1   0.021 ohm/sq  15 mA/um             10.5 mA/um
TopMetal2   0.0145 ohm/sq 16 mA/um             11.2 mA/um
Via1..4     20 ohm/cut    0.4                  0.010 mA per 0.19 um cut
TopVia1     4 ohm/cut     1.4                  0.17 mA per 0.42 um cut
TopVia2     2.2 ohm/cut   10                   5.7 mA per 0.9 um cut
=========== ============= ==================== ====================================

15.3 Top straps
---------------

Supply enters only through the south taps, so all current for the arm and the
north lanes flows north across the die. The top's main conductors are
TopMetal2 straps that run north and south over the whole die, against the
layer's preferred direction. Each strap over a lane lies on a lane TopMetal1
strap of the same net and is joined to it by TopVia2 along the whole overlap,
in arrays of at most 20 um a side.

The drop along the straps is estimated with each region's current spread
evenly over the region. Taken from the top of the south band, the drop at the
north edge is the sheet resistance over the total strap width W of one net,
times the sum over the regions of current times centroid height.

=================== ================== ============== ============ ==================
Region              Height range       Current, 1.25x Centroid     Moment
=================== ================== ============== ============ ==================
south lanes         0 to 911 um        125 mA         455 um       56,936 mA um
arm                 911 to 1,251 um    39 mA          1,081 um     42,162 mA um
north lanes         1,251 to 2,162 um  125 mA         1,707 um     213,334 mA um
total                                  289 mA                      312,432 mA um
=================== ================== ============== ============ ==================

The drop is then 0.0145 x 312,432 / W mV with W in um. Section 15.4 leaves
8.5 mV of the top's 13.5 mV for the straps, so W must be at least 533 um per
net. The flow sizes the straps with a coarser model, in which each strap of a
lane column carries its share of 290 mA drawn evenly over the die height and
drops I x R / 2. For the 38 VDD straps (7.6 mA each) that asks for 14.5 um and
gives 8.48 mV, and for the 36 VSS straps (8.1 mA each) 15.5 um and 8.37 mV.
With the two channel VDD straps described below counted, W is 580 um for VDD and
558 um for VSS, and the drop by regions is 7.8 and 8.1 mV. The lane TopMetal1
straps below add to the conductance and are not counted here.

The straps lie over the lane straps of section 15.5. With the lane columns at
x = 29.76 and 984.96 um, VDD straps are centered at x = 42.48 + 50k um and
997.68 + 50k um, k from 0 to 18, and VSS straps at x = 67.48 + 50k um and
1,022.68 + 50k um, k from 0 to 17. The mirrored lanes in the east column line
up because the lane pattern is symmetric about its vertical center line. The
gap between neighboring straps over a lane is 10 um, above the 5 um that the
wide-metal rule asks. A signal wire in such a gap would need 5 um on both
sides, so every gap narrower than 11.64 um carries a TopMetal2 routing
blockage. The router does not know the rule.

Each channel also has a pair of TopMetal1 straps 4 um wide, VDD in its middle
and VSS 5 um from its east side. Each channel VDD strap has a TopMetal2 strap
over it, 14.5 um wide, 13.1 um clear of the lane straps on either side. The
channel VSS straps have no TopMetal2 above them and join the VSS bar on
TopMetal1. The east lanes' outermost VSS column lies 37.7 um from the die's
east edge, so the arm's east end needs no VSS strap of its own. The TopMetal2
density is (580 + 558) / 1,910.4 = 60%.

In the arm and the channels the top places a TopMetal1 strap in every strap
column, as wide as the lane or channel strap of that column, and feeds its
rows from them through via stacks from the Metal1 rails. No Metal5 straps
are used there, because in the channels they would meet the lanes' pins at the
port corners, where the grid generator cannot place them.

15.4 South band and taps
------------------------

The taps join their straps through one bar per net in the band along the south
edge, below the south lanes. Heights in the band are listed below, counted from
the die edge.

================================ ============ =========================================
Shape                            Layer        Height
================================ ============ =========================================
VDD tap pins                     TopMetal2    0 to 12 um, joined to the VDD bar
VSS tap pins                     TopMetal2    0 to 9.9 um, over a TopMetal1 leg from 0
                                              to 25.7 um that joins the VSS bar
VDD bar                          TopMetal2    12 to 26 um
VSS bar                          TopMetal1    25.7 to 54.7 um
VDD straps                       TopMetal2    from 12 um, starting on the VDD bar
VSS straps                       TopMetal2    from 31 um, joined to the VSS bar
                                              through TopVia2 from 31 to 54.7 um
================================ ============ =========================================

The VDD bar thus crosses over the VSS tap legs, and every strap reaches a
continuous bar of its net. The VSS straps stop 5 um short of the VDD bar. The
VSS bar is 29 um wide, because TopMetal1 wider than 30 um needs slits, and it
keeps 2 um from the south lanes' straps. The band holds no rows.

Each tap sits at the foot of a TopMetal2 strap of its net and is 29 um wide.
Straps of the two nets stand 25 um apart, so each pair of taps straddles one
of the points at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width. The VDD tap takes
the strap nearest 37.5 um west of the point and the VSS tap the strap nearest
37.5 um east of it, at least 20 um clear of every VDD tap. The tap centers are
listed below.

====== =================================================================
Net    Tap centers
====== =================================================================
VDD    142.48, 542.48, 942.48, 1,297.68 and 1,697.68 um
VSS    217.48, 617.48, 1,022.68, 1,372.68 and 1,772.68 um
====== =================================================================

Neighboring taps of a net are 350 to 405 um apart, and each side of a tap
serves at most about 218 um of bar, at the VSS bar's west end and the VDD
bar's east end. A VSS tap pin joins its leg through 70 TopVia2 cuts, and each
VSS strap joins the bar through 77 cuts, in arrays of at most 20 um a side.

Each side of a tap carries up to 33 mA in its bar, falling to 0 at its far
end. The drops in the south band, at 1.25 times, are listed below.

=================================================== ========== ==========
Item                                                VDD        VSS
=================================================== ========== ==========
tap pin, 12 um of TopMetal2, 29 um wide, 58 mA      0.4 mV
TopVia2 array under a VSS tap, 70 cuts, 58 mA                  1.8 mV
VSS tap leg, 15.8 um of TopMetal1, 29 um wide                  0.7 mV
bar, 218 um at 33 mA, 14 um TopMetal2 or 29 um      3.6 mV     2.6 mV
TopMetal1
VSS strap to bar, 77 cuts, 8.1 mA                              0.2 mV
south band total                                    3.9 mV     5.3 mV
straps                                              7.8 mV     8.1 mV
top total, limit 13.5 mV                            11.7 mV    13.4 mV
=================================================== ========== ==========

The VSS path stays just within the top's share in this estimate. Because the
lane's own drop (section 15.5) is far below its share, the block's total stays
within 21.6 mV.

15.5 Lane grid
--------------

A lane's grid consists of Metal1 rails, TopMetal1 vertical straps and Metal5
horizontal straps over the SRAMs. The TopMetal1 straps are the lane's supply
pins and run its full height. They are 6.5 um wide at a pitch of 50 um per
net. VDD straps are centered on the lane's vertical center line (x = 462.72 um)
and every 50 um from it, 19 in all, and VSS straps midway, 18 in all. The
outermost straps, VDD, stand 12.72 um inside the lane's edges. The pattern is
mirror-symmetric about that line, so the mirrored copies line up with the
top's straps.

Every crossing of a TopMetal1 strap with a Metal1 rail of its net carries a via
stack, with 16 cuts on each of Via1 to Via4 and 7 cuts of TopVia1. A band
20 um deep in front of each SRAM's pin edge has no rows, so it holds no cells
and no supply via below TopMetal1, and the read and write buses can leave the
pins.

Each SRAM has Metal4 supply pins running its full height (``VDD!``,
``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` on the VDD net). Nine Metal5
straps, 5 um wide, cross each macro, VDD and VSS alternating at a pitch of
40 um per net. They join every pin of their net through Via4 and rise to the
TopMetal1 straps through TopVia1. The strap nearest the pin edge keeps 15 um
from it.

The lane's drop is estimated at 1.25 times with the mean current density of
62.5 mA over the 496,783 um^2 of core less the SRAMs and their halos,
1.26e-4 mA/um^2, doubled at hot spots. A Metal1 rail serves 7.56 um of row
height and is fed every 50 um by straps of its net, so a stack feeds 50 um of
rail, 0.095 mA at a hot spot.

===================================================== ==========
Item                                                  Drop
===================================================== ==========
TopMetal1 strap, fed along its length by TopVia2      under 0.1 mV
via stack, 0.095 mA through 5.6 ohm                   0.5 mV
Metal1 rail between straps, 50 um                     0.2 mV
lane total, limit 8.1 mV                              0.8 mV
===================================================== ==========

The lane's sign-off analysis, at the workload power and with the supplies
ideal at its straps, gives a worst drop of 0.615 mV (0.057%).

The lane's TopMetal1 straps cover 37 x 6.5 / 925.44 = 26% of its area, above
the global TopMetal1 density of 25% that the kit's rule TM1.c asks. The
sign-off run does not check density.

15.6 Event SRAM grid
--------------------

The event SRAMs have their supply pins only on Metal4. Each gets a Metal5 grid
of four VDD and four VSS straps, 4 um wide, alternating at a pitch of 24 um per
net, across its pins. The strap nearest the pin edge keeps 15 um from it. The
grid is tied to the arm's TopMetal1 straps through TopVia1, and the sign-off
grid check covers every pin of both macros.

15.7 Current density
--------------------

The densities below are at 1.25 times the estimate, against 70% of each
layer's limit. At the measured power every current is 37% of its value here.

========================================== ============ ========= ============ =======
Conductor                                  Current      Width     Density      Limit
========================================== ============ ========= ============ =======
VDD tap pin, TopMetal2                     58 mA        29 um     2.0 mA/um    11.2
VSS tap pin and leg                        58 mA        29 um     2.0 mA/um    10.5
VDD bar, TopMetal2                         33 mA        14 um     2.4 mA/um    11.2
VSS bar, TopMetal1                         33 mA        29 um     1.1 mA/um    10.5
TopMetal2 strap at its south end           8.1 mA       15.5 um   0.52 mA/um   11.2
lane TopMetal1 strap, fed from one end     3.5 mA       6.5 um    0.54 mA/um   10.5
Metal1 rail beside a stack, hot spot       0.048 mA     0.44 um   0.11 mA/um   0.7
Via1 cut in a stack (16 cuts), hot spot    0.0059 mA                           0.010
TopVia1 cut in a stack (7 cuts), hot spot  0.014 mA                            0.17
TopVia2 cut under a VSS tap (70 cuts)      0.83 mA                             5.7
TopVia2 cut, VSS strap to bar (77 cuts)    0.11 mA                             5.7
========================================== ============ ========= ============ =======

Every conductor stays within its limit at the hot-spot density of the
estimate. The sign-off runs check the IR drop but not the current density of
the cuts, which the flat analysis of the project's own covers.

A sign-off run of one level sees the other level's straps only as pins. The
current that the south lanes' straps carry to the north is covered by the top's
own TopMetal2, and a flat analysis of the merged grids from the taps gives the
block's figures for IR drop and current density.

15.8 Drop of the block
----------------------

Each level's sign-off run sees the other level only as pins. The top's run
ties a lane's supply pins together and draws the lane's power there, and the
lane's run feeds its pins ideally. The flat analysis solves the merged grids
of the top and the four lanes from the taps and gives the block's figure. The
drop per rail at 1.25 times the measured power is listed below (run 009, on
the layout of run 007).

============================================ ================== ==================
Item                                         VDD                VSS
============================================ ================== ==================
lane, its own sign-off run                   0.77 mV            0.72 mV
top, its own sign-off run                    7.41 mV            8.20 mV
of which the solver's strap branches         5.86 mV            5.76 mV
sum of the two sign-off runs                 8.18 mV (0.76%)    8.92 mV (0.83%)
flat analysis, at the worst lane's pins      3.47 mV            4.02 mV
flat analysis, inside that lane              0.66 mV            0.69 mV
flat analysis, block                         4.13 mV (0.38%)    4.71 mV (0.44%)
limit                                        21.6 mV (2%)       21.6 mV (2%)
============================================ ================== ==================

The top's sign-off run reads 0.608% at the workload (5.93 mV on VDD and
6.56 mV on VSS), against its share of 1.0%. About 4.7 mV of that comes from
the sign-off solver's mesh, not from the grid. The solver holds each
TopMetal2 strap as a chain of nodes that starts above the south band and joins
the band only through one branch from the strap's north end, as long as the
strap. At the workload 40 such branches carry all 85.0 mA of VDD and 36 carry
83.0 mA of VSS, with a median of 4.69 and 4.61 mV across one branch. The same
grid, with each lane's current drawn at its pins as the sign-off run draws it,
gives 1.16 mV on VDD and 1.86 mV on VSS in the flat analysis. With straps of
20.5 um, drawn only for this study, the solver joined the VDD straps to the
band at their south ends, and the sign-off VDD figure fell from 5.93 to
1.46 mV. They break the
TopMetal2 spacing rule and were not kept.

The sum of the two sign-off runs counts the solver's branches and lies above
the flat figure, and both are within the limit. The block's worst drop,
4.71 mV on VSS, would reach the 21.6 mV limit at about 526 mW with the same
spread of power.

16 Timing budgets
=================

Port delays count from the mean clock arrival at the registers. The budgets are listed below for the top's ports and
for the lane's ports at lane level, where a delay is the time taken outside the
lane.

============================= ============ ============== ===============
Ports                         Modes        Input delay    Output delay
============================= ============ ============== ===============
top ``cand_*``, ``evt_*``     func, mbist  3.4 ns         3.8 ns
top ``reg_*``                 func, mbist  20 ns          20 ns
top ``scan_*``                shift        20 ns          20 ns
lane, every port but the      func, mbist  3.404 ns       3.404 ns
clock
lane ``scan_in``,             shift        20 ns          20 ns
``scan_out``
lane, every other port but    shift        16 ns          16 ns
the clock
============================= ============ ============== ===============

Every lane port runs to or from a register of the top near the center of the
die, so the wire across the top takes 40% of the period on either side, 3.404 ns
in func and mbist and 16 ns in shift. The lane keeps 8.51 - 3.404 - 0.26 =
4.85 ns for its side of each port path in func and mbist. Every minimum delay
is 0.

Setup uncertainty is 0.26 ns and hold uncertainty 50 ps in every mode. Timing
derates are 5% late and 5% early on cells and nets. A crossing or asynchronous
input is bounded by a maximum delay of 8.5 ns. ``mbist_start`` is synchronized,
and ``mbist_done``, ``mbist_fail``, ``test_mode`` and ``scan_en`` are
quasi-static. Timing is closed at the slow corner (1.08 V, 125 C) and hold
also at the fast corner.

17 Fill
=======

Both levels are filled to the kit's density rules before hand-off, so that
the chip draws no fill inside the block's outline. The fill is a stage of
each level's flow after routing, on the level's final database. It adds
shapes only, on the kit's filler datatype (22), and moves or changes no cell,
wire or via.

17.1 Density rules and targets
------------------------------

The kit judges each layer over the whole chip (global) and over every window
of 800 um by 800 um, stepped by 400 um. The lane is filled once, in its own
cell, and the block's figures include the four placements of that cell. The
rules and the targets of this plan are listed below in percent. Each block
target lies at least 2 points inside its rule, but Metal2's lies 1.5 points
inside, since fill kept off the nets near the worst on every layer leaves
the block of release 2.0 at 36.98% there (run 026). Metal5's window target
was 30% until release 3.0, whose worst setup path lies in the top's
preprocessor: with its 97 nets kept off Metal4 to TopMetal1, the 800 um
window at the die's centre reaches 29.81% (run 033), and the target now
keeps 2 points, as on Metal2 and Metal3. The lane's targets are set from
what it can reach and what the block needs from it.

=========  ==============  ==============  ======================  ======================
Layer      Global rule     Window rule     Lane target             Block target
=========  ==============  ==============  ======================  ======================
Activ      35 to 55        25 to 65        37 to 50, window 35     37 to 50, window 33
GatPoly    15 minimum      none            18 minimum              18 minimum
Metal1     35 to 60        25 to 75        40 to 55, window 35     40 to 55, window 35
Metal2     35 to 60        25 to 75        35.5 to 55, window 30   36.5 to 55, window 27
Metal3     35 to 60        25 to 75        35.5 to 55, window 30   37 to 55, window 27
Metal4     35 to 60        25 to 75        39 to 55, window 35     40 to 55, window 30
Metal5     35 to 60        25 to 75        45 to 56, window 35     45 to 56, window 27
TopMetal1  25 to 70        none            28 to 65, no fill       28 to 65, no fill
TopMetal2  25 to 70        none            none drawn              28 to 65, no fill
=========  ==============  ==============  ======================  ======================

Windows of a target stay at or below 70% on every metal and 60% on Activ.

Unfilled, the block's Activ reads 32.95%, Metal2 18.98% and Metal5 14.34%
(run 014). The SRAMs own Metal1 to Metal4 over 36% of the lane's area, where
no fill may go, and the kit's SRAM layouts leave the bit cells empty, so that
area reads low on those layers. The lane's Metal2 and Metal3 therefore reach
their global rule by only half a point, and the block's margin on these
layers comes from the top's own area, which has no SRAM array over most of
it. GatPoly reads 21.1% from the cells alone, above its rule. It is filled
all the same (section 17.2), so that the block needs no GatPoly no-fill
marker (section 17.6).
TopMetal1 reads 30.8% from the straps and TopMetal2 59.5% from the top's
grid, and neither is filled. TopMetal2 leaves no room, and TopMetal1 fill
would lie within the extractor's reach of the TopMetal1 clock trunks.

The Activ figure comes from two sources. The cells' own diffusion gives 34.0%
of the lane and 33.0% of the block. Activ and GatPoly fill go only where no
cell lies, which is the halo of each SRAM, the gaps between the lane's rows
and its edges, and the top's channels and edges. No device layer is drawn
over any cell.

17.2 Shapes
-----------

The kit's fill rules that shape the fill are listed below.

============  ===================================================  ==========
Rule          Item                                                 Value
============  ===================================================  ==========
AFil.a1, a    Activ fill width                                     1 to 5 um
AFil.b        Activ fill to Activ fill                             0.42 um
AFil.c1       Activ fill to Activ                                  0.42 um
AFil.c        Activ fill to Cont and GatPoly                       1.1 um
AFil.d        Activ fill to NWell and nBuLay                       1.0 um
AFil.e        Activ fill to TRANS                                  1.0 um
AFil.i        Activ fill to PWell:block                            1.5 um
MnFil.a1      Metal1 to Metal5 fill width, minimum                 1.0 um
MnFil.a2      Metal1 to Metal5 fill width, maximum                 5.0 um
MnFil.b       Metal fill to metal fill                             0.42 um
MnFil.c       Metal fill to drawn metal of its layer               0.42 um
MnFil.d       Metal fill to TRANS                                  1.0 um
GFil.b, a     GatPoly fill width                                   0.7 to 5 um
GFil.c        GatPoly fill to GatPoly fill                         0.8 um
GFil.d        GatPoly fill to Activ, GatPoly, Cont, pSD,           1.1 um
              nSD:block and SalBlock
GFil.e        GatPoly fill to NWell and nBuLay                     1.1 um
GFil.f        GatPoly fill to TRANS                                1.1 um
GFil.j        GatPoly fill end cap over Activ fill                 0.18 um
============  ===================================================  ==========

On each layer the free area is the outline less the keep-offs of section
17.3, less the drawn shapes grown by their clearance, less each SRAM's
outline on Metal1 to Metal4. The free area is cut on a grid of 5 um squares
with 0.42 um between them, and every part that cannot hold a 1 um square is
dropped. Each piece is therefore 1 um to 5 um wide and 0.42 um from its
neighbours, and fills narrow gaps between wires that a grid of whole squares
would miss. Where a neck or a staircase of a piece breaks the width or space
rule, measured as the kit's deck measures it, the piece is cut around the
fault on the 5 nm drawing grid, and dropped if still at fault after two cuts.
Activ fill is cut the same way.

GatPoly fill is each Activ fill piece set in by 0.2 um, less 1.1 um around
the drawn shapes of GFil.d, GFil.e and GFil.f, and every part narrower than
0.7 um is dropped. GatPoly pieces in neighbouring Activ pieces then lie
0.82 um apart, and no Activ fill edge runs under GatPoly fill, so that the
end cap of GFil.j never arises. The stage checks its GatPoly fill against
these rules and stops on any fault.

17.3 Keep-offs
--------------

The chip's router may run wires at minimum spacing just outside the block's
outline and lands on the pins that sit on it, and the block's own checks do
not see those wires. Fill therefore keeps inside every outline by the kit's
fill-to-drawn spacing, wider around each pin. The same holds inside the
lane's outline, for the top's wires that reach a lane pin and for the top's
own fill.

==========================================  ===============  ================
Keep-off                                    Metal1 to 5      Activ
==========================================  ===============  ================
inside the block's and the lane's outline   0.42 um          1.1 um
around each pin of either level             2.0 um           1.1 um
top fill around a lane's outline            0.42 um          1.5 um
==========================================  ===============  ================

The top draws no fill inside a lane's outline on Metal1 to TopMetal1, the
layers that the lane owns. TopMetal1 and TopMetal2 are not filled, and their
keep-offs of 3 um inside the outline and 5 um around a pin stand in the fill
settings for a later change.

17.4 Timing clearance
---------------------

Fill is floating metal beside signal wires, and its clearance from a wire
follows the sign-off extractor's rules. Along the wire's own layer their
coupling tables reach 2.16 um on Metal1, 2.52 um on Metal2 to Metal5 and
19.68 um on TopMetal1. Toward the layers above and below the rules hold no
diagonal coupling, so that a shape there counts only where it overlaps or
touches the wire's footprint. A clearance past the tables on the own layer
and 1.0 um beyond the footprint on every other layer therefore keep a wire's
extraction nearly free of fill. Test lines extracted by the same extractor
show what remains: with fill on both sides within 3.4 um on the own layer
and fill on a neighbouring layer, the extractor still adds a small fringe
term, and in those lines 3.5 um on the own layer with 2.6 um on the next
layers removed it. These wider clearances serve where the density allows
them.

The nets kept off are those of the paths within a window of the worst slack
in every mode, each mode and check timed in a session of its own. Each level
is timed as sign-off times it, from its final netlist, the kit's Liberty and
an extraction of its routed DEF by the sign-off extractor with its rules,
scaled to the corner. The top is timed flat with its four lanes, since its
port budgets count from a register clock pin that may lie in a lane, and
only the top's own nets are taken. A net is taken when the worst path
through its driver lies within the window. The windows are listed below.

=======  ============  ========  ==================
Check    Corner        Window    Modes
=======  ============  ========  ==================
setup    slow          0.3 ns    func, shift, mbist
hold     fast          0.05 ns   func, shift, mbist
=======  ============  ========  ==================

On the release 1.2 lane filled by this stage, the endpoints outside the
setup window (func, up to 3 ns above the worst) lost at most 0.30 ns to
grounded fill and kept at least 0.23 ns above the worst, so that the window
holds every path that fill can make the worst. Hold is judged without fill
(section 17.5), and the hold nets are kept off only to spare the paths with
least hold margin the coupling through floating fill. At the top a net on hold
paths alone therefore keeps the lane's clearance, past the extractor's reach
on its own layer and 1.0 um off its footprint elsewhere. With the wider
clearance of a setup net, the 131 hold nets of release 3.0's top left the
800 um window at the die's centre 29.67% of Metal5 against the target of
30% (run 033).

The clearances are listed below. On other layers the clearance is measured
from the wire's footprint.

=========================================  ==========  ===========================
Wire                                       Own layer   Other layers
=========================================  ==========  ===========================
any signal or supply wire                  0.42 um     none
lane net within a window                   2.6 um      1.0 um
lane setup net within 0.1 ns of the worst  2.6 um      2.6 um on the next layers,
                                                       1.0 um further
top setup net within a window              3.5 um      2.6 um on the next layers,
                                                       1.0 um further
top net on hold paths alone, in a window   2.6 um      1.0 um
lane clock wire on Metal1 to Metal5        2.6 um      1.0 um
top clock wire on Metal1 to Metal5         2.6 um      2.6 um on the next layers,
                                                       1.0 um two layers away,
                                                       0.5 um further
clock wire on TopMetal1                    20 um       20 um on Metal5, 3.0 um on
                                                       Metal4, 1.0 um further
=========================================  ==========  ===========================

The lane's Metal2 and Metal3 leave room for the wider clearances on its
closest nets only, and its clock wires keep 1.0 um on the next layers.

17.5 Timing with fill
---------------------

The extractor reads no fill, so the sign-off runs time the block without it.
A copy of each level's DEF with the metal fill made one grounded net is
extracted by the same extractor with the same rules and cut resistances, and
scaled to each corner as sign-off scales its own. Grounded fill bounds
floating fill from above on every wire beside it.

The lane alone and the flat block are each timed twice from the sign-off
netlists, in every mode at the slow and fast corners: with the grounded
copies, and with the sign-off parasitics without fill. Each run lists the
early and late clock arrival at every clock pin of a register, SRAM or clock
gate, and every path within 0.1 ns of its worst setup and hold slack with
its launch and capture pins. The launch or capture of a port is the register
clock pin that its budget counts from in that run.

Each path is bounded by the clock moves at its own two pins. Setup takes the
slack with fill, less any amount by which the capture clock arrives earlier
without fill or the launch clock later. Hold takes the slack without fill,
less any amount by which the capture clock arrives later with fill or the
launch clock earlier. The bound of a check is the lowest over its paths, and
the largest move at any clock pin is reported beside it. A run whose path
lists span less than twice that move fails, since a path outside them could
then bound lower. The limits are listed below.

======================================  ====================================
Bound                                   Limit
======================================  ====================================
setup and hold, every mode and corner   0 ns or more
setup at the slow corner, every mode    at most 30 ps under the setup slack
                                        without fill, at both levels
======================================  ====================================

What the bounds leave out is the coupling of a floating fill piece between
two signal wires, which can carry one wire's switching to the other. The
timing views of the hand-off are written the same way: setup views from the
grounded copy, hold views from the parasitics without fill.

17.6 Markers and boundary
-------------------------

Neither GDS draws a ``prBoundary`` shape. The kit's density deck reads that
layer through the whole hierarchy, so that a chip without its own would be
judged over the block alone, while at the block it would change the density
area by only 0.03%. The block's top cell draws the kit's no-fill marker
(datatype 23) over its outline on Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, so that the chip's fill keeps out. GatPoly has no marker. A
GatPoly no-fill shape may cover at most 400 um by 400 um (GFil.i), and the
block draws its own GatPoly fill wherever the cells leave room (section
17.2).

The chip's poly fill may still enter the outline wherever the kit's GatPoly
fill rules allow it. GFil.c keeps it 0.8 um from the block's GatPoly fill,
and GFil.d to GFil.f keep it 1.1 um from the diffusion, poly, contacts,
implants, wells and TRANS of the cells and SRAMs. Where it overlaps the
block's Activ fill, it must give that fill the end cap of GFil.j. A fill
tool that keeps GatPoly fill off Activ no-fill shapes, as the kit's filler
does, draws none inside the outline.

17.7 Database and tools
-----------------------

The router's own fill command keeps one spacing for every shape on a layer
and draws only routing layers, so it cannot keep the clearances of section
17.4 or draw Activ and GatPoly fill. The fill is drawn by a script in the open layout
tool, which finds the free area of each layer by query. The metal fill is
also written into a copy of each level's DEF as its fill, which is the
database that the fill's sign-off reads. Against the routed database the
fill's sign-off keeps ports, netlist, clock tree, logic, placement, base
layers, pins, pin order, outline, and the wires and vias of every via layer,
TopMetal1 and TopMetal2. Metal1 to Metal5 hold the fill and are not compared,
and the decks hold the GDS's wires and vias on them to the database. The
sign-off counts the fill as one rerouted net, so its goals allow one, and add
no cell. Activ and GatPoly fill lie in the GDS alone.
