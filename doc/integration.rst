=============================
Farnham-EVP Integration Notes
=============================

1 Block
=======

``evp_top`` is delivered as a hard macro in IHP SG13G2. It contains the top's
own logic, the two event SRAMs and four placed copies of the hardened lane
``evp_lane`` (``u_lane0`` to ``u_lane3``), ten SRAM macros in all. The core
clock ``clk_core`` runs at 117.5 MHz (8.51 ns) and the register clock
``clk_reg`` at 25 MHz (40 ns). Candidates enter on the west edge, events leave
on the east edge, and the clocks, resets, register port, test pins and supply
taps are on the south edge. The function, ports and registers are given in the
Farnham-EVP Specification and the Farnham-EVP Interface Specification.

This issue of the notes covers release 3.0 (section 9). Its top is laid out
from its RTL, which holds the sticky flag ``ERROR.UNMAPPED`` and the core
reset taken at a clock edge, around four placements of the lane of release
2.0. Both levels carry spare cells, every layer lies inside the outlines, and
the fill keeps the timing margin. Every figure below names the run it comes
from, run 035 for the layout of release 3.0. A figure of an earlier run
belongs to the unchanged lane or has not been measured again on release 3.0.

1.1 Outline and orientation
---------------------------

The outline is 1,910.40 x 2,222.64 um (4,246,131 um^2), with its origin at the
lower left corner (run 035). The block is placed at R0, as built, with the
supply taps facing the chip's core ring on the south side. Every side and
position in this document is given for that orientation.

Every shape of every layer of both GDS, the lane's and the top's, lies within
its level's outline. The top's rows stop one site (0.48 um) short of the west
and east edges, so the cells' NWell and pSD, which reach 0.24 um past a row's
end, stay 0.24 um inside the outline, and the lane's rows start 1.92 um inside
its own. ``make check-outline-layers`` measures the bounding box of every
layer of both levels, routed and filled, against the outline (run 023).

1.2 Pins
--------

Every signal pin sits on the outline and is reached from outside it. The pins
are grouped by interface as listed below. Positions are pin centers in um,
along the edge named (run 035). The position of each single pin is in the
abstract.

======================== ======================================== ====== ========================== ===========================
Interface                Ports                                    Edge   Layers                     Position
======================== ======================================== ====== ========================== ===========================
candidate stream         ``cand_valid``, ``cand_last``,           west   Metal3 (62), Metal5 (5)    y = 988.26 to 1,247.82
                         ``cand_data[63:0]``, ``cand_ready``
event stream             ``evt_ready``, ``evt_valid``,            east   Metal3 (32), Metal5 (34)   y = 988.26 to 1,175.58
                         ``evt_data[63:0]``
clocks                   ``clk_core``, ``clk_reg``                south  Metal2                     x = 14.88, 19.68
resets, register port    ``rst_core_n``, ``rst_reg_n``,           south  Metal2 (54), Metal4 (31)   x = 32.16 to 159.84
                         ``reg_req``, ``reg_write``,
                         ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
                         ``reg_ack``, ``reg_rdata[31:0]``
test                     ``test_mode``, ``scan_en``,              south  Metal2 (26), Metal4 (19)   x = 910.56 to 1,029.60
                         ``scan_in[19:0]``, ``scan_out[19:0]``,
                         ``mbist_start``, ``mbist_done``,
                         ``mbist_fail``
supply                   ``VDD``, ``VSS``, five taps each         south  TopMetal2                  section 6.1
======================== ======================================== ====== ========================== ===========================

The west and east pins are 0.72 um deep and 0.20 um wide, and they lie along
the arm, which spans y = 967.68 to 1,307.88 um. The south signal pins are
0.20 um wide and 0.72 um deep, except the two clock pins, which are 0.30 um
wide and 1.00 um deep. The clock pins stand at the foot of the west channel,
where the block's clock trunk starts, and the test pins at the foot of the
channel between the south lanes, whose center is at x = 970.08 um. On the
south edge a Metal2 pin may lie under a Metal4 pin at the same x (for example
``mbist_start`` and ``scan_in[0]`` at x = 910.56 um), so the chip reaches
each on its own layer.

1.3 Layers
----------

The block uses every metal layer from Metal1 to TopMetal2. Its own signals are
routed on Metal1 to TopMetal2 and its clocks on Metal2 to TopMetal2 (run 015).
Its supply straps run north and south over the whole height on TopMetal2,
25 um apart, above the TopMetal1 straps of the lanes and channels. The
abstract therefore carries an obstruction over the whole outline on each of
Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 and TopMetal2.

The chip may route nothing over the block on any layer. Its own straps and
ring stop at the outline, and its supply reaches the block only through the
taps of section 6.1.

2 Clocking
==========

2.1 Clocks
----------

``clk_core`` comes from the chip's clock divider, which is fed from a pad, and
enters at the southwest corner. The block's constraints declare it with a
``create_clock`` on the ``clk_core`` port, at 8.51 ns in func and mbist and at
40 ns in shift. At the chip level the clock at that port is the divider's
output, a generated clock of the pad clock, propagated through the chip's
tree. The chip's constraints define it there, and the block's own clock
definition stands for that generated clock at the boundary.

``clk_reg`` comes from the register host, also at the southwest corner, at
40 ns in every mode. It is asynchronous to ``clk_core``. Every crossing
between the two is synchronized or held stable by a handshake, and the block's
constraints bound each crossing path to 8.5 ns with no hold check in either
direction. The chip's constraints should keep these bounds rather than declare
the clocks exclusive, because a clock group would make the crossing paths
false and leave them unbounded.

Either clock may be stopped while no reset, template transfer or BIST run is
in progress.

Inside the block the ``clk_reg`` pin's net runs up the west channel to the
root of the block's ``clk_reg`` tree. A timing model of the block holds the
pin as a lumped capacitance, so the top's models read setup at the
``clk_reg`` inputs and hold at the ``clk_reg`` outputs up to 14 ps better
than the netlists at the slow corner (run 035), within the 20 ps that the
models may read better. The chip's timing of those ports through the models
should keep that margin, or read the netlists and parasitics of the set
(section 8).

The block was timed with a setup uncertainty of 0.26 ns, a hold uncertainty
of 50 ps and derates of 5% late and 5% early on cells and nets, in every mode.

2.2 Insertion delay and skew
----------------------------

The flat timing of run 035 times the top with its four lanes as netlists, on
the sign-off parasitics of both levels. It takes the arrival of the rising
edge at each of the 9,640 ``clk_core`` flip-flops (1,624 of the top's own and
2,004 in each lane), midway between early and late, measured from the
``clk_core`` pin. The SRAM clock pins are not counted. The figures are listed
below.

============ ============ ============ ============ ============
Corner       Minimum      Mean         Maximum      Skew
============ ============ ============ ============ ============
slow         2.340 ns     2.448 ns     2.564 ns     0.224 ns
fast         0.981 ns     1.030 ns     1.100 ns     0.119 ns
============ ============ ============ ============ ============

The limits are 5.1 ns of insertion delay and 0.7 ns of skew. At the slow
corner the top's own flip-flops are reached from 2.390 to 2.564 ns and the
lanes' from 2.340 to 2.548 ns. The typical corner was not run in the flat
timing.

The candidate finder and the event formatter of the chip exchange data with
the top's own registers only. The chip's tree must therefore reach the
``clk_core`` pin earlier than the registers of those two units by the mean
arrival at the block's registers, which is listed with the port budgets in
section 2.4. Any offset that is left counts against the chip's side of the
port budgets.

2.3 SRAM clock advance
----------------------

Inside the block every SRAM clock pin is driven through its own buffers ahead
of the flip-flops of its level, so that the SRAM inputs meet their hold time
without delay cells. At the slow corner the flat timing of run 035 reads each
lane SRAM 0.861 to 0.865 ns ahead of the mean arrival at its lane's
flip-flops, and the event SRAMs 0.871 ns ahead of the top's, against the
range of 0.7 to 1.0 ns of the Farnham-EVP Specification, section 14.3. At the
fast corner the advance is 0.353 to 0.362 ns. The advance is fixed in the
layout, and the chip has nothing to set for it.

2.4 Port budgets
----------------

Every port budget counts from the mean arrival of its clock at the block's
registers, those of the lanes included where the lanes are timed as netlists.
The top's own sign-off, whose lanes are timing models, counts from its own. An input delay is the time that the chip may take from that edge
to the block's pin, and an output delay is the time that the chip needs from
the pin to its capturing edge. Every minimum delay is 0. The budgets are
listed below by mode.

============================================ ============ ======================= =======================
Ports                                        Clock        func, mbist             shift
============================================ ============ ======================= =======================
``cand_valid``, ``cand_last``, ``cand_data`` ``clk_core`` input 3.4 ns            bounded
``cand_ready``                               ``clk_core`` output 3.8 ns           bounded
``evt_ready``                                ``clk_core`` input 3.4 ns            bounded
``evt_valid``, ``evt_data``                  ``clk_core`` output 3.8 ns           bounded
``reg_req``, ``reg_write``, ``reg_addr``,    ``clk_reg``  input 20 ns             bounded
``reg_wdata``
``reg_ack``, ``reg_rdata``                   ``clk_reg``  output 20 ns            bounded
``scan_in[18:0]``, ``scan_out[18:0]``        ``clk_core`` bounded                 input and output 20 ns
``scan_in[19]``, ``scan_out[19]``            ``clk_reg``  bounded                 input and output 20 ns
``rst_core_n``, ``rst_reg_n``,               none         bounded                 bounded
``mbist_start``
``mbist_done``, ``mbist_fail``               none         bounded                 bounded
``test_mode``, ``scan_en``                   none         constant 0              constant 1
============================================ ============ ======================= =======================

A bounded path runs inside the block from the pin to its first flip-flop, or
from its last flip-flop to the pin, in at most 8.5 ns regardless of clock
latency, and has no hold check. The reset pins are asserted asynchronously and
released through the synchronizers of section 3, ``mbist_start`` is
synchronized, and ``mbist_done`` and ``mbist_fail`` are quasi-static. The
block was timed with each input driven by ``sg13g2_buf_4`` (the clocks by
``sg13g2_buf_8``) and each output loaded with 10 fF.

The mean arrivals from which the budgets count are listed below, over every
register of the block that the clock reaches, with the sign-off parasitics
and the lanes as netlists, at each corner alone (the release 2.0 layout of
run 028). The hand-off set holds the constraints of each mode at each
corner twice, for the setup views and for the hold views (section 8.2), and
each file names one register per clock as the reference, the one whose
arrival lies nearest the mean at that corner on the parasitics of its views,
as the flat timing takes it. The sign-off runs read a mode's constraints with the three corners loaded
and take the register nearest the mean at every corner.

============ ============ ============ ============
Clock        Slow         Typical      Fast
============ ============ ============ ============
``clk_core`` 2.462 ns     1.549 ns     1.036 ns
``clk_reg``  0.769 ns     0.489 ns     0.326 ns
============ ============ ============ ============

The candidate bus's registers in the input stage sit behind the stage's clock
gates and are reached late. At the fast corner the sign-off of run 035 finds
the top's latest port register among them
(``u_input_stage.g_slice[1].beat_q[10]`` at 1.071 ns against the top's mean
of 1.040 ns), and the worst hold path of the block is a candidate input
against its budget: ``cand_data[39]`` holds +0.020 ns at the fast corner
(section 2.5). The chip's side of a candidate input must hold its minimum
budget of 0 ns after the mean arrival.

2.5 Timing results
------------------

The worst slack of the flat timing of run 035, with the lanes as netlists, is
listed below for each mode and corner, without fill and with the fill taken
as grounded metal. The bounds of the filled block take the clock arrival
moves between the two runs at each path's own launch and capture pins off
both checks: setup with fill and hold without fill (Farnham-EVP
Specification, section 17.5). The largest move, listed beside them, is that
of any clock pin of the block. Without fill the worst setup path at the slow
corner lies in the top, from the input stage's beat index to the
preprocessor's pair sums (``u_input_stage.beat_index_q[1]`` to
``u_preprocessor.pair_q[3][16]``). With fill it lies inside a lane, from the
patch buffer's sum to the correlator's energy register. At the fast corner in
func and mbist the worst setup path runs from the core reset synchronizer to
``evt_valid``.

====== ============ ============ ============ ============ ========== ============ ============
Mode   Corner       Setup        Setup,       Hold         Largest    Setup        Hold
                    without fill with fill    without fill move       bound        bound
====== ============ ============ ============ ============ ========== ============ ============
func   slow         +0.746 ns    +0.731 ns    +0.183 ns    11.5 ps    +0.725 ns    +0.178 ns
func   fast         +3.466 ns    +3.301 ns    +0.020 ns    4.0 ps     +3.299 ns    +0.018 ns
mbist  slow         +0.746 ns    +0.731 ns    +0.183 ns    11.5 ps    +0.725 ns    +0.178 ns
mbist  fast         +3.466 ns    +3.301 ns    +0.020 ns    4.0 ps     +3.299 ns    +0.018 ns
shift  slow         +3.026 ns    +3.037 ns    +0.183 ns    11.5 ps    +3.025 ns    +0.178 ns
shift  fast         +6.386 ns    +6.376 ns    +0.061 ns    4.0 ps     +6.376 ns    +0.058 ns
====== ============ ============ ============ ============ ========== ============ ============

With fill the insertion delay at the slow corner is 2.570 ns against 2.564 ns,
the skew 0.222 ns against 0.224 ns and the SRAM clock advance 0.862 to
0.872 ns against 0.861 to 0.871 ns. The typical corner is timed flat only in
the hand-off set's check (section 8). Timing is closed at the slow corner,
and hold also at the fast corner.

3 Resets
========

3.1 Reset lengths and release
-----------------------------

``rst_core_n`` and ``rst_reg_n`` are active low and asserted asynchronously.
``rst_reg_n`` clears the ``clk_reg`` logic at once. The ``clk_core`` logic
takes ``rst_core_n`` through a two-flop synchronizer at a clock edge, so that
no SRAM input moves between edges: it runs on until the third rising
``clk_core`` edge after the pin falls (the fourth when it falls close to an
edge), the reset edge, and is cleared just after it. Both clocks must run
during a reset. The minimum lengths are listed below.

============== ======================= ==================
Reset          Minimum length          At nominal period
============== ======================= ==================
``rst_core_n`` 16 ``clk_core`` cycles  136 ns
``rst_reg_n``  8 ``clk_reg`` cycles    320 ns
============== ======================= ==================

At power-up both resets must be asserted together with both clocks running,
and each must be held for at least its minimum length. Either may be released
first. The ``clk_core`` logic, the top and all four lanes together, leaves
reset at the third rising ``clk_core`` edge after ``rst_core_n`` rises. The
``clk_reg`` logic leaves reset at the second rising ``clk_reg`` edge after
``rst_reg_n`` rises. No reset clears the SRAM contents.

3.2 Ports during a reset
------------------------

No port accepts a transfer while the logic behind it is in reset.
``cand_ready`` and ``evt_valid`` are 0 while ``rst_core_n`` is low and while
the ``clk_core`` logic is in reset, and ``reg_ack`` is 0 while the ``clk_reg``
logic is in reset. The
first beat after a ``clk_core`` reset is timed in the Farnham-EVP Interface
Specification, section 2. A register request raised in the first cycle after
``rst_reg_n`` rises is taken at the third ``clk_reg`` edge.

3.3 Reset of one domain alone
-----------------------------

A ``clk_core`` reset alone loses every candidate in flight and every buffered
event. The input stage counts beats from 0 again, the framing count returns to
0, and the BIST state and ``mbist_done`` and ``mbist_fail`` clear. A template
write that the register side still holds, because it had not yet captured the
acknowledge, is taken again after the reset and writes the same word once
more. The acknowledge rises only at the edge at which the lanes write the
word, so a write whose acknowledge the register side had captured is already
in the SRAMs and is not taken again, and an applied ``reg_ack`` always means
the word is written. The SRAM
contents and ``CONTROL.LOAD`` are unchanged. The reset also ends the quiet
window of a BIST run (section 4.2), and a write of 0 to ``LOAD`` takes effect
again from the third ``clk_reg`` edge after the reset edge (the fourth if the
reset edge comes close to a ``clk_reg`` edge).

A ``clk_reg`` reset alone sets ``CONTROL.LOAD`` to 1, so the dispatcher stops
taking candidates, and clears ``ERROR``. Candidates already dispatched finish
and their events leave normally. An open register request is not acknowledged
and the host must repeat it. A template write that the core side had already
taken completes, and the host's retry writes the same word again. Inside the
quiet window of a BIST run, ``LOAD`` stays locked after the reset.

The outcome of either reset in each phase of a template transfer is given in
the Farnham-EVP Interface Specification, section 6.

4 Host and tester procedures
============================

4.1 Template loading
--------------------

``CONTROL.LOAD`` is 1 after power-up, after a ``clk_reg`` reset and after a
BIST run starts, and while the core side sees it at 1 the dispatcher hands no
candidate to a lane. A template write is applied only if the core side sees
``LOAD`` = 1, the block is idle and the quiet flag of a BIST run is clear. The
flag is set at a run's first edge and cleared by the next ``clk_core`` reset
(section 4.2). Otherwise the write is dropped and ``ERROR.TW_DROPPED`` is set.
An applied write reaches all four lanes in the same cycle.

The host loads the templates as follows:

1. Write ``CONTROL.LOAD`` = 1 (address 0x8000).
2. Read ``STATUS`` (0x8001) until ``LOAD_ACTIVE`` = 1 and ``IDLE`` = 1.
3. Write the 2,048 template halves (0x0000 to 0x07FF).
4. Read ``ERROR`` (0x8002). If ``TW_DROPPED`` is 1, clear it by writing 1 and
   repeat from step 2.
5. Write ``CONTROL.LOAD`` = 0.

The Farnham-EVP Specification, section 8.2, gives the restart after a
``clk_reg`` reset during the load.

A template write is acknowledged within 12 ``clk_reg`` cycles while the
``clk_core`` logic is out of reset, and the port takes at most one request
every two cycles. The address and data layout of the halves is given in the
Farnham-EVP Specification, section 3.5, and the register fields in the
Farnham-EVP Interface Specification, section 5.

4.2 Memory BIST
---------------

The BIST runs March C- over all ten SRAMs in parallel, with a solid and a
checkerboard background, in mbist mode (``test_mode`` = 0, ``scan_en`` = 0)
with ``clk_core`` at 8.51 ns. The tester runs it as follows:

1. Bring the block out of reset with ``mbist_start`` low. The pin must be low
   at a ``clk_core`` edge after the reset before a rising edge can start a
   run. The ``clk_core`` logic first samples it at the fourth rising edge after
   ``rst_core_n`` rises.
2. Raise ``mbist_start`` within the minimum high and low times of the
   Farnham-EVP Interface Specification, section 7.1. It may stay high through
   the run.
3. Wait for ``mbist_done`` = 1. It rises at ``clk_core`` edge 10,267 or one
   edge later, about 87.4 us, where edge 1 is the first edge at which the
   synchronizer takes the pin high.
4. Read ``mbist_fail`` while ``mbist_done`` is 1. It is 1 if any SRAM
   mismatched. Both are also readable as ``STATUS.MBIST_DONE`` and
   ``STATUS.MBIST_FAIL``.
5. Assert ``rst_core_n`` for at least 16 ``clk_core`` cycles. This clears
   ``mbist_done`` and ``mbist_fail``, ends the quiet window and lifts the lock
   on ``CONTROL.LOAD``.
6. Reload every template by the sequence of section 4.1. The run has set
   ``CONTROL.LOAD``, so the dispatcher stays stopped until the host clears it
   at the end of the reload.

A run overwrites every template and every buffered event, so from its start
until the core reset of step 5 the block holds both streams quiet.
``cand_ready`` is 0 from the cycle before the run's first edge, so the input
stage takes no beat, and ``FRAMING`` counts none. ``evt_valid`` rises at no
edge of the window. An event already offered before the start stays offered
with unchanged data until it is taken, and the chip's event formatter may take
it as a valid event, because it was formed before the run. ``CONTROL.LOAD`` is
locked at 1, so a write of 0 is acknowledged and has no effect. A template
write that the core side takes at the run's first edge is applied and
reaches the SRAMs before the BIST takes them, and the run then overwrites it.
Every template write taken from the next edge until the core reset is
dropped and flagged. The reload of step 6 therefore works only
after the reset. The edges of the window and the bounds of the lock are
given in the Farnham-EVP Specification, section 10.2, and the outcome for a
start at each edge of a beat or an event handshake in the Farnham-EVP
Interface Specification, section 7.1.

A ``clk_core`` reset during a run ends it just after the reset edge, leaves the
SRAM contents undefined and clears both outputs, and the templates must then be reloaded. A
``clk_reg`` reset during a run does not affect it. A pin held high through a
reset starts no run. The check of the final netlists of run 035 runs the BIST
in 10,267 cycles, and all ten SRAMs pass.

5 Test
======

5.1 Modes
---------

The block has three timed modes, each with its own constraints. The test pins
in each mode are listed below.

======== ============= =========== ============= ============= ============================
Mode     ``test_mode`` ``scan_en`` ``clk_core``  ``clk_reg``   Use
======== ============= =========== ============= ============= ============================
func     0             0           8.51 ns       40 ns         normal operation
mbist    0             0           8.51 ns       40 ns         memory BIST (section 4.2)
shift    1             1           40 ns         40 ns         scan shift
======== ============= =========== ============= ============= ============================

``test_mode`` is static in every mode, and ``scan_en`` is static in func and
mbist. While ``test_mode`` is 1 the outputs of both reset synchronizers and of
the five reset copies in ``clk_core`` are held inactive, so the shifting chains
are never reset. The synchronizers' own flip-flops still take the reset pins,
so ``rst_core_n`` and ``rst_reg_n`` must be held high while the chains shift,
as the scan simulation does. In func and mbist, ``scan_out`` carries no defined
value.

5.2 Scan chains
---------------

Every flip-flop but the spares is on a chain, and no chain mixes clocks.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 pass
through the lanes, four to a lane, so that chain i is chain i mod 4 of lane
i div 4 (``u_lane0`` to ``u_lane3``), and chains 16 to 19 hold the top's own
flip-flops. The chains are listed below with their lengths and with the
flip-flops next to their input and output pins, as traced in the final
netlists of run 035. No chain inverts, and the 62 spare flip-flops of each
level are on none (section 9). The scan simulation of run 035 shifts every
chain with exactly these lengths.

===== ============ ====== ======================================================= =======================================================
Chain Clock        Length First flip-flop (from ``scan_in``)                      Last flip-flop (to ``scan_out``)
===== ============ ====== ======================================================= =======================================================
0     ``clk_core`` 501    ``u_lane0/u_patch_buffer.next_pixels[18]$_DFF_PN0_``    ``u_lane0/u_patch_buffer.pixels[19]$_DFF_PN0_``
1     ``clk_core`` 501    ``u_lane0/u_patch_buffer.pixels[33]$_DFF_PN0_``         ``u_lane0/u_patch_buffer.next_pixels[3]$_DFF_PN0_``
2     ``clk_core`` 501    ``u_lane0/u_patch_buffer.pixels[1]$_DFF_PN0_``          ``u_lane0/u_interpolator.numerator_x[32]$_DFF_PN0_``
3     ``clk_core`` 501    ``u_lane0/u_interpolator.numerator_y[35]$_DFF_PN0_``    ``u_lane0/u_interpolator.divisor[38]$_DFF_PN0_``
4     ``clk_core`` 501    ``u_lane1/u_patch_buffer.next_pixels[18]$_DFF_PN0_``    ``u_lane1/u_patch_buffer.pixels[19]$_DFF_PN0_``
5     ``clk_core`` 501    ``u_lane1/u_patch_buffer.pixels[33]$_DFF_PN0_``         ``u_lane1/u_patch_buffer.next_pixels[3]$_DFF_PN0_``
6     ``clk_core`` 501    ``u_lane1/u_patch_buffer.pixels[1]$_DFF_PN0_``          ``u_lane1/u_interpolator.numerator_x[32]$_DFF_PN0_``
7     ``clk_core`` 501    ``u_lane1/u_interpolator.numerator_y[35]$_DFF_PN0_``    ``u_lane1/u_interpolator.divisor[38]$_DFF_PN0_``
8     ``clk_core`` 501    ``u_lane2/u_patch_buffer.next_pixels[18]$_DFF_PN0_``    ``u_lane2/u_patch_buffer.pixels[19]$_DFF_PN0_``
9     ``clk_core`` 501    ``u_lane2/u_patch_buffer.pixels[33]$_DFF_PN0_``         ``u_lane2/u_patch_buffer.next_pixels[3]$_DFF_PN0_``
10    ``clk_core`` 501    ``u_lane2/u_patch_buffer.pixels[1]$_DFF_PN0_``          ``u_lane2/u_interpolator.numerator_x[32]$_DFF_PN0_``
11    ``clk_core`` 501    ``u_lane2/u_interpolator.numerator_y[35]$_DFF_PN0_``    ``u_lane2/u_interpolator.divisor[38]$_DFF_PN0_``
12    ``clk_core`` 501    ``u_lane3/u_patch_buffer.next_pixels[18]$_DFF_PN0_``    ``u_lane3/u_patch_buffer.pixels[19]$_DFF_PN0_``
13    ``clk_core`` 501    ``u_lane3/u_patch_buffer.pixels[33]$_DFF_PN0_``         ``u_lane3/u_patch_buffer.next_pixels[3]$_DFF_PN0_``
14    ``clk_core`` 501    ``u_lane3/u_patch_buffer.pixels[1]$_DFF_PN0_``          ``u_lane3/u_interpolator.numerator_x[32]$_DFF_PN0_``
15    ``clk_core`` 501    ``u_lane3/u_interpolator.numerator_y[35]$_DFF_PN0_``    ``u_lane3/u_interpolator.divisor[38]$_DFF_PN0_``
16    ``clk_core`` 541    ``u_dispatcher.pixels_q[80]$_DFF_PP0_``                 ``u_input_stage.g_slice[2].beat_q[40]$_DFF_PP0_``
17    ``clk_core`` 541    ``u_tag_fifo.g_entry[3].entry_q[25]$_DFF_PP0_``         ``u_tag_fifo.g_entry[7].entry_q[28]$_DFF_PP0_``
18    ``clk_core`` 542    ``u_mbist.background_q$_DFFE_PP0P_``                    ``u_tag_fifo.g_entry[4].entry_q[19]$_DFF_PP0_``
19    ``clk_reg``  119    ``u_reg_port.u_framing_sync.stage1[1]$_DFF_P_``         ``u_template_bus.hold_data_q[0]$_DFF_P_``
===== ============ ====== ======================================================= =======================================================

The chains hold 9,759 flip-flops, 2,004 in each lane and 1,743 in the top. A
full load takes 542 shift cycles, 21.68 us at 40 ns. The pin position of every
``scan_in`` and ``scan_out`` bit is in the abstract, within the test group of
section 1.2.

5.3 Clock gates
---------------

Every clock gate is an ``sg13g2_slgcp_1`` whose test enable ``SCE`` is driven
by ``scan_en``. There are 29 in the top and 30 in each lane, 149 in all (final
netlists of run 035). In shift every gate is held open. In func and mbist each
gate follows its functional enable, and so it would in a capture cycle with
``scan_en`` at 0.

5.4 What was run
----------------

Func, mbist and shift are timed, in the sign-off run of each level at the
slow, typical and fast corners and in the flat timing at the slow and fast
corners (run 035). The scan simulation shifts every chain on the final
netlists. Scan capture was not timed and has no constraint set, and no ATPG
patterns were generated, so no fault coverage exists.

6 Power
=======

6.1 Taps
--------

The supply enters only through five ``VDD`` and five ``VSS`` taps on
TopMetal2 at the south edge, each 29 um wide. The chip's core ring must join
every tap. The taps are listed below with the current that each carries at
1.25 times the workload's power, from the flat grid analysis of the filled
block in run 035. The hand-off carries it as ``evp_top_taps.csv``.

====== ====== ========== ========== ======= ========== ======= =========
Tap    Net    Layer      x0 (um)    y0      x1 (um)    y1      Current
====== ====== ========== ========== ======= ========== ======= =========
VDD_0  VDD    TopMetal2  127.98     0.00    156.98     12.00   19.53 mA
VDD_1  VDD    TopMetal2  527.98     0.00    556.98     12.00   23.39 mA
VDD_2  VDD    TopMetal2  927.98     0.00    956.98     12.00   15.58 mA
VDD_3  VDD    TopMetal2  1,283.18   0.00    1,312.18   12.00   22.06 mA
VDD_4  VDD    TopMetal2  1,683.18   0.00    1,712.18   12.00   24.99 mA
VSS_0  VSS    TopMetal2  202.98     0.00    231.98     9.90    23.35 mA
VSS_1  VSS    TopMetal2  602.98     0.00    631.98     9.90    22.71 mA
VSS_2  VSS    TopMetal2  1,008.18   0.00    1,037.18   9.90    16.94 mA
VSS_3  VSS    TopMetal2  1,358.18   0.00    1,387.18   9.90    21.93 mA
VSS_4  VSS    TopMetal2  1,758.18   0.00    1,787.18   9.90    20.61 mA
====== ====== ========== ========== ======= ========== ======= =========

The block draws 91.2 mW at the workload in the filled block's sign-off run of
run 035, which at 1.25 times and 1.08 V is 105.6 mA per rail. The grid was
designed for the estimate of 250 mW, which at 1.25 times is 290 mA per rail
and 58 mA per tap.

6.2 Drop budget and the ring
----------------------------

The static drop limit is 2% of 1.08 V per rail at 1.25 times the power,
21.6 mV, and it belongs to the block as a whole. The specification splits it
into 0.75% for the lane and 1.25% for the top. The flat analysis of run 035,
at 1.25 times the workload's power, gives the drops below.

======= ================= ================= ================= ============
Net     Block, worst      Top's own cells   Worst lane        Limit
======= ================= ================= ================= ============
VDD     4.00 mV (0.37%)   2.86 mV           4.00 mV           21.6 mV
VSS     4.51 mV (0.42%)   3.46 mV           4.51 mV           21.6 mV
======= ================= ================= ================= ============

The analysis holds all five taps of a net at one ideal potential, and every
node of both nets reaches a tap. The 2% of the block therefore counts from
the taps. The chip's ring must join the five taps of each net, hold them at
one potential and carry the tap currents of section 6.1. The drop of the ring
up to the taps, and any difference between the taps of one net, falls in the
chip's own budget and adds to the figures above.

The filled block's sign-off run of run 035 reads 0.603% at the workload power
on VSS (6.51 mV) and 0.545% on VDD (5.89 mV), within the top's share of 1.0%
at the workload. About 4.7 mV of that reading comes from the sign-off
solver's mesh, which feeds each TopMetal2 strap from its north end only, and
not from the grid (run 009, and the Farnham-EVP Specification, section 15.8).
The sum of the two levels' sign-off readings at 1.25 times the workload,
8.05 mV on VDD and 8.68 mV on VSS, lies above the flat figures and within the
limit.

6.3 Current density
-------------------

The current density limit is 70% of each layer's DCCURRENTDENSITY in the
kit's technology LEF, with the cut limits read per um^2 of cut. The worst
density on each layer and via at 1.25 times the workload's power, from the
flat analysis of run 035, is listed below. The last column gives the share of
the 70% limit.

=========== ===== ================= ================= ====== ========================
Layer       Net   Worst density     70% limit         Share  Where
=========== ===== ================= ================= ====== ========================
Metal1      VDD   0.1766 mA/um      0.7000 mA/um      25.2%  ``u_lane2``
Via1        VDD   0.0064 mA/cut     0.0101 mA/cut     63.5%  ``u_lane2``
Via2        VDD   0.0064 mA/cut     0.0101 mA/cut     63.5%  ``u_lane2``
Via3        VDD   0.0064 mA/cut     0.0101 mA/cut     63.5%  ``u_lane2``
Metal4      VSS   0.0239 mA/um      1.4000 mA/um      1.7%   ``u_lane3``, SRAM pin
Via4        VDD   0.0064 mA/cut     0.0101 mA/cut     63.5%  ``u_lane2``
Metal5      VDD   0.0912 mA/um      1.4000 mA/um      6.5%   ``u_lane3``
TopVia1     VDD   0.0229 mA/cut     0.1729 mA/cut     13.3%  ``u_lane3``
TopMetal1   VSS   0.6451 mA/um      10.5000 mA/um     6.1%   top, south band
TopVia2     VSS   0.3387 mA/cut     5.6700 mA/cut     6.0%   top, south band
TopMetal2   VSS   1.6746 mA/um      11.2000 mA/um     15.0%  top, VSS tap
=========== ===== ================= ================= ====== ========================

No segment or via array is over its limit. The highest share, 63.5% on Via1
to Via4, lies in the via stacks from the Metal1 rails of a lane.

6.4 Decoupling
--------------

The block contains no decoupling cells. The final layouts of run 035 hold
none of the kit's ``sg13g2_decap_4`` and ``sg13g2_decap_8``, which the flow
does not use. The gaps in the rows hold filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``), 28,314 in the top and 22,112 in each lane. Only static
drop was analysed, so the block's dynamic drop and any need for decoupling
on the chip side near the taps are not known.

7 Fill and layer density
========================

The block is delivered filled, and the chip must draw no fill inside its
outline. Both levels are filled by the stage of the Farnham-EVP Specification,
section 17: the lane once in its own cell, so that the four placements are
equal, and the top in its own cell around the lanes. The fill lies on the
kit's filler datatype (22) of Activ, GatPoly and Metal1 to Metal5, and
TopMetal1 and TopMetal2 are not filled. Every fill piece is floating.

The densities of the block with its fill are listed below against the kit's
rules and the plan's targets. They come from the fill stage of run 035. The
windows are squares of 800 um, 400 um apart, clipped at the outline.

=========== ================ =============== ================ =================== ==============================
Layer       Global min, max  Window min, max Target, global   Block, global       Block, windows
=========== ================ =============== ================ =================== ==============================
Activ       35%, 55%         25%, 65%        37% to 50%       38.29%              34.71% to 41.66%
GatPoly     15%              none            18% minimum      25.02%              22.01% to 27.37%
Metal1      35%, 60%         25%, 75%        40% to 55%       43.73%              37.84% to 47.63%
Metal2      35%, 60%         25%, 75%        36.5% to 55%     37.41%              27.93% to 41.45%
Metal3      35%, 60%         25%, 75%        37% to 55%       38.24%              28.22% to 43.03%
Metal4      35%, 60%         25%, 75%        40% to 55%       42.61%              33.60% to 47.97%
Metal5      35%, 60%         25%, 75%        45% to 56%       50.84%              29.81% to 67.53%
TopMetal1   25%, 70%         none            28% to 65%       31.67% (no fill)    28.54% to 37.37%
TopMetal2   25%, 70%         none            28% to 65%       59.51% (no fill)    59.10% to 59.88%
=========== ================ =============== ================ =================== ==============================

The sign-off of the filled block runs the kit's density deck on the whole
block, and the deck passes in run 035. The lane alone reaches 35.98% on
Metal2 and 37.49% on Metal3, against its targets of 35.5%, because its SRAMs
own Metal1 to Metal4 over a third of its area. Fill is kept off the nets of
the paths near the worst slack, which lowers the block's figures. Metal2
reads 37.41%, above its target of 36.5%, which lies 1.5 points inside the
rule, and the lowest Metal5 window reads 29.81% against the rule's 25%.

7.1 Keep-offs and markers
-------------------------

Fill keeps inside the block's outline by the kit's fill-to-drawn spacing, so
that the chip may route at minimum spacing along the outline. Around each pin
the keep-off is wider, for the wire that lands on it. The same keep-offs hold
inside each lane's outline.

============================================ =================== ============
Keep-off inside the outline                  Metal1 to Metal5    Activ
============================================ =================== ============
along the block's and each lane's outline    0.42 um             1.1 um
around each pin                              2.0 um              1.1 um
============================================ =================== ============

TopMetal1 and TopMetal2 hold no fill. The block's top cell draws the kit's
no-fill marker (datatype 23) over the whole outline on Activ, Metal1 to
Metal5, TopMetal1 and TopMetal2. GatPoly has no marker, because the block
draws its own GatPoly fill inside its Activ fill. The chip's poly fill may
enter the outline wherever the kit's GatPoly fill rules allow it: 0.8 um from
the block's GatPoly fill (GFil.c), 1.1 um from the diffusion, poly, contacts,
implants, wells and TRANS of the cells and SRAMs (GFil.d to GFil.f), and with
the end cap of GFil.j where it overlaps the block's Activ fill. The kit's own
filler keeps GatPoly fill off Activ no-fill shapes, so it draws none inside
the outline. Neither GDS draws a ``prBoundary`` shape, so the chip's density
deck judges the block within the chip's own boundary.

7.2 Timing with the fill
------------------------

The extractor reads no fill, so the sign-off runs time the block without it.
The fill's effect is bounded as the Farnham-EVP Specification, section 17.5,
states: setup with the fill taken as grounded metal, hold without fill, each
path less the clock arrival moves at its own launch and capture pins. The
lane is timed alone (``make fill-lane-timing``) and the block flat (``make
fill-clock-arrivals``), in every mode at the slow and fast corners. The
hand-off's setup views and constraints are written with grounded fill and
its hold views and constraints without fill (section 8.2).

The setup slack at the slow corner is listed below without fill, with the
fill taken as grounded metal and bounded path by path. All three columns come
from the fill timing of run 035, and func and mbist time the same paths.

======= ======= =========== ============ ============
Level   Mode    No fill     Fill         Bound
======= ======= =========== ============ ============
lane    func    +0.756 ns   +0.731 ns    +0.728 ns
lane    shift   +18.241 ns  +18.239 ns   +18.236 ns
block   func    +0.746 ns   +0.731 ns    +0.725 ns
block   shift   +3.026 ns   +3.037 ns    +3.025 ns
======= ======= =========== ============ ============

Grounded fill therefore costs the block 21 ps in func and 1 ps in shift, and
the lane 28 ps and 5 ps, within the specification's 30 ps. The largest clock
arrival move at the slow corner is 11.5 ps in the block and 7.3 ps in the
lane, both at the read data register of a lane's SRAM
(``u_sram0.read_data[40]``). Hold at the fast corner is bounded by +0.018 ns
in the block and +0.028 ns in the lane, against +0.020 ns and +0.030 ns
without fill. At the fast corner, where the specification sets no limit on
the cost, grounded fill takes 0.167 ns from the block's worst func path, from
the core reset synchronizer to ``evt_valid``, which keeps +3.299 ns.

8 Hand-off
==========

8.1 Corners
-----------

The views are given at three corners, listed below with the kit's Liberty
corners that they use.

======== ========= ============== ======================== ========================
Corner   Supply    Temperature    Standard cells           SRAMs
======== ========= ============== ======================== ========================
slow     1.08 V    125 C          ``slow_1p08V_125C``      ``slow_1p08V_125C``
typ      1.20 V    25 C           ``typ_1p20V_25C``        ``typ_1p20V_25C``
fast     1.32 V    -40 C          ``fast_1p32V_m40C``      ``fast_1p32V_m55C``
======== ========= ============== ======================== ========================

The SRAMs' fast view is characterized at -55 C.

8.2 Files
---------

``make fill-handoff`` writes the hand-off set of release 3.0 into one folder
(``build/handoff_fill``) with a manifest, from the fill stage and the sign-off
runs of the filled levels, and stops if a file that it names is missing.
``make handoff`` still writes the set of release 1.0 without fill. The files
of the set, the spare-cell map of each level among them, are listed below.
Each parasitics file, constraint file and timing view comes twice, as section
7.2 describes: ``no_fill`` parasitics and ``hold`` constraints and views
without fill, and ``grounded_fill`` parasitics and ``setup`` constraints and
views with the fill taken as grounded metal. The constraints of each kind
count the port budgets from the register nearest the mean clock arrival on
its own parasitics, as the flat timing with and without fill does.

=============================================================== ============================================ ================
File                                                            Content                                      Corner, mode
=============================================================== ============================================ ================
``evp_top.gds``                                                 layout of the whole block with its fill,     none
                                                                the filled lanes and the SRAM macros
``evp_top.lef``                                                 abstract of the block (section 1)            none
``evp_top.v``                                                   netlist of the top, with the lanes as        none
                                                                instances of ``evp_lane``
``evp_top_{slow,typ,fast}_{no_fill,grounded_fill}``             parasitics of the top (``.spef``)            one corner each
``evp_top_{func,shift,mbist}_{slow,typ,fast}_{setup,hold}.sdc`` constraints of each mode at each corner,     mode and corner
                                                                every value resolved, each read alone
``evp_top_{func,shift}_{slow,typ,fast}_{setup,hold}``           timing model of the block (``.lib``)         mode and corner
``evp_lane.gds``                                                layout of the lane with its fill             none
``evp_lane.lef``                                                abstract of the lane                         none
``evp_lane.v``                                                  netlist of the lane                          none
``evp_lane_{slow,typ,fast}_{no_fill,grounded_fill}``            parasitics of the lane (``.spef``)           one corner each
``evp_lane_{slow,typ,fast}_{setup,hold}``                       timing view of the lane (``.lib``), from     one corner each,
                                                                its functional constraints                   func
``evp_top_taps.csv``                                            tap map of section 6.1                       1.25 times the
                                                                                                             workload power
``evp_{top,lane}_spares.tsv``                                   spare cells of each level as routed, by      none
                                                                instance, cell, level, location and group
``reports/``                                                    sign-off reports of both filled levels,      none
                                                                the density reports of the fill, the flat
                                                                timing with and without fill and its
                                                                bounds, the flat grid analysis with its
                                                                drop map, the TopMetal2 spacing and
                                                                channel checks
``MANIFEST.txt``                                                every file with its kind, mode, corner,      none
                                                                size, checksum and source, and the commit
=============================================================== ============================================ ================

The views are written without the clock arrival move of section 7.2, so the
chip's timing of the block should keep 11.5 ps of margin at the slow corner
and 4.0 ps at the fast one on both checks. The typical corner's views have no
bound of their own.

Each timing model serves its own mode at its own corner, with the constraints
of that mode. The func model times normal operation, the shift model scan
shift, and the mbist model the memory BIST. The mbist constraints hold the
same values as the func constraints. Where an mbist model's arcs equal those
of the func model at its corner, it is left out of the set and listed in the
manifest as not delivered, and the func model then serves mbist as well. No
model covers scan capture. The arcs of the models count from the clock pins,
so the insertion delay of the block is inside them.

The lane views that the top's flow and sign-off read are not part of the set.
Each is written from the lane's own extraction of its corner, which the lane
flow makes from the final DEF with the sign-off rules and scaling, so that
they never depend on a sign-off run. ``make compare-models`` shows that this
extraction equals the sign-off parasitics of each corner net by net, in total
capacitance and resistance within 0.01% of the sign-off value (0.001 fF and
0.01 ohm on the smallest nets). It also times every port of the lane, in every
mode and at every corner, once through these views and once through the
lane's netlist and sign-off parasitics, and the top's models against the
netlists of the block. A model may read a slack at most 0.020 ns better and
0.050 ns worse than the netlists. ``make check-fill-handoff`` runs these
comparisons and compares the set's lane views in the same way, each kind on
its own parasitics; it runs every comparison and fails at the end if any of
them failed. ``make compare-models-fault`` must fail on the typical
extraction against the sign-off's slow parasitics and on the typical lane
view and top model against the netlists at the slow corner.

The chip's floorplan, routing and timing need the abstract, the constraints
and the models of the top, and its layout merge needs ``evp_top.gds``. The
lane's files serve a timing run of the block with its lanes as netlists, as
the flat timing of run 035 does. That run reads ``evp_top.v`` and
``evp_lane.v``, the top's parasitics for the top, and the
lane's parasitics once for each lane by its instance path (``read_spef -path
u_lane0`` to ``u_lane3``), with the constraints of the mode and the kit's cell
and SRAM Liberty of the corner.

8.3 Open items
--------------

The following were not checked or stay open at run 035.

* Clock arrivals move by up to 11.5 ps at the slow corner with grounded fill
  in the block and 7.3 ps in the lane. Each path's bound takes the moves at
  its own launch and capture pins off (section 7.2).
* A floating fill piece between two signal wires couples them, which neither
  bound covers, and the typical corner has no bound.
* Grounded fill costs the block's worst setup path 21 ps and the lane's
  28 ps, within the 30 ps that the plan allows.
* Only static drop was analysed. No dynamic drop figure exists.
* The top's own drop in its sign-off run holds about 4.7 mV from the sign-off
  solver's mesh (section 6.2).
* Scan capture was not timed, and no ATPG was run, so the block has no fault
  coverage figure.
* An event offered before a BIST start stays offered through the run until
  it is taken, as the stream rule requires. It was formed before the run, but
  the chip's event formatter should know that it may arrive during a BIST
  run (section 4.2).
* Five mutants of the RTL that no test at the block's ports can show are
  answered by proofs, and the sign-off still counts them as survivors. Two of
  them change the lane only after a BIST run that no core reset has followed,
  while both streams are held quiet (section 4.2).
* The lane's worst hold at the fast corner is +0.029 ns, and +0.028 ns with
  the lane's own clock arrival moves under fill. The block's flat hold at the
  fast corner is +0.020 ns, on a candidate input against its port budget
  (run 035).
* The testbench lifts ``test_mode`` for 1 ns inside the power-up reset,
  because the simulator applies an asynchronous reset only on a falling edge
  (run 007). A gate-level simulation of the chip that starts from a random
  state may need the same.

9 Release 3.0
=============

Release 3.0 lays the top out from its RTL, which holds release 2.1's
``ERROR.UNMAPPED`` (bit 1 of ``ERROR``, Farnham-EVP Interface Specification,
sections 5.1 and 5.5) and the core reset taken at a clock edge (Farnham-EVP
Specification, section 2.3). The lane is that of release 2.0. The top's
outline and pins are placed by the floorplan script of the earlier releases,
and the pin positions of section 1.2 are those of run 035. The host's
template loading of section 4.1 may also read bit 1 of ``ERROR`` after the
load, and clear it by writing 1 to bit 1.

``cand_ready``, ``evt_valid``, ``mbist_done`` and ``mbist_fail`` fall with
``rst_core_n``, as before. The ``clk_core`` logic behind them runs on to its
reset edge, two to three cycles later (section 3.1), and is cleared just after
it. In those cycles the input stage may take in the beat that the sender
holds, and the reset then discards it. Until the reset edge the block still
samples ``cand_valid`` while ``cand_ready`` reads 0, so the chip's candidate
source must not make ``cand_valid`` depend combinationally on ``cand_ready``
(Farnham-EVP Interface Specification, section 2).

Each level carries 837 spare cells in 31 groups, 62 of them flip-flops, as
the spare-cell maps of the hand-off set list them. No spare is used, and no
spare flip-flop is on a scan chain (section 5.2).
