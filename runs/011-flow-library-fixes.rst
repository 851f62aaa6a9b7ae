============================
Run 011: flow library fixes
============================

Two defects of the flow library had been worked around in the top's own
scripts, and two scripts merged GDS files. Both are mended in the library, and
a rebuild shows that neither level's layout moved.

Clock library
=============

``clock_mean_register_arrival`` took the mean over every edge-triggered
register of the level, so the top's mean included its ``clk_reg`` registers.
The top's tree script corrected the advance that it asked for by the
difference against its own ``clk_core`` mean. The procedure, and with it
``clock_hang_macros`` and ``clock_macro_advances``, now takes the clock whose
registers count, and both levels pass ``clk_core``. The top asks for its
0.85 ns advance directly.

The buffers that hang each SRAM's clock pins back are named after the SRAM.
Dots, slashes and backslashes were replaced, but brackets were kept, which the
netlist and the parasitics would read as a bus bit, so the top renamed the
event SRAMs' buffers afterwards. The library now replaces brackets too, and
the rename loop is gone.

GDS merge
=========

The lane was streamed by the library's merge script and the top by a script of
its own, which also placed the lane's GDS. The library script now reads an
optional list of hardened blocks (``NAME=GDS``) and a pattern of cells that may
stay without layout, checks every cell of the result, not only the masters of
the level's instances, and reports cells that are placed nowhere. The top's
script and its generated technology file are removed.

With the lane's GDS left out of the block list, the top's merge fails as it
must:

.. code-block:: text

   merge_gds: 1 cells have no layout, such as evp_lane

Rebuild
=======

Copies of both levels' build folders (``build/lib``, the outputs of run 007
with their stage stamps) were rebuilt with ``make gds-lane lane-abstract
gds-top`` after the change. The lane reran from the clock tree, and the top,
whose stamps name the copied lane views by path, reran from synthesis. It took
3 minutes 41 seconds at 8 threads. Every file compared below is byte-equal to
the one of run 007.

============================================ ================= ================= ==========
File                                         Run 007           This run          Result
============================================ ================= ================= ==========
lane DEF, netlist, GDS                       final             final             equal
lane LEF and Liberty (slow, fast, typical)   views             views             equal
top DEF, netlist, GDS                        final             final             equal
top clock report after the tree              4_cts.clock.rpt   4_cts.clock.rpt   equal
============================================ ================= ================= ==========

The clock figures are therefore those of run 007: lane SRAM advance 0.850 and
0.847 ns after repair, event SRAM advance 0.946 ns, top mean register arrival
2.318 ns, insertion 2.381 ns and skew 0.127 ns at placement. No sign-off run was
made on this rebuild, since its outputs equal those already signed off.
