==============================================
Run 035: release 3.0, clean build and hand-off
==============================================

``make signoff`` ran at eight threads in a clean checkout of commit d6fb400
with an empty ``build/``, from 14:02:36 UTC. It built both levels from their
RTL, filled them, ran the four sign-off runs two at a time and the own checks
in three groups side by side, and ended at 15:37:42 UTC, after 95 minutes,
with exit 0. ``make fill-handoff`` then ran in the same checkout on that
build from 15:37:42 to 16:02:42 UTC and ended with exit 0. Commit d6fb400
differs from run 034's ba50c8c in the mutant list and bench checks of
8196ce4, in documents, and in the hand-off set's constraints (section 4).

1. Start
========

The layouts equal those of run 034 byte for byte, so every figure of the
fill, the flat timing and the grid equals run 034's, and the bodies of those
reports equal the excerpts in ``reports/034/`` but for the file dates that
they print.

============================== ==========================================================
File                           SHA-256, first 20 digits
============================== ==========================================================
evp_top/final/evp_top.def      ef17f8dd8927dd7252f8
evp_top/final/evp_top.v        ec3ffa7ea3840d6e1785
evp_lane/final/evp_lane.def    0a86f81a38046cce0776 (release 2.0's)
evp_top_fill/evp_top.gds       99755bb16ac7c2c2684c
============================== ==========================================================

2. Sign-off
===========

The verdicts are listed below.

.. table:: Verdicts of the clean build

   ==================  ===================================  ==========
   Configuration       Verdict                              Report at
   ==================  ===================================  ==========
   evp_lane            SIGNOFF PASS, 30 passed              14:40
   evp_lane_fill       SIGNOFF PASS, 31 passed              14:40
   evp_top             SIGNOFF PASS, 31 passed              14:50
   evp_top_fill        SIGNOFF PASS, 32 passed              14:53
   ==================  ===================================  ==========

The ``record`` check of each run found its figures within 2% of
``runs/signoff.csv``. The main figures are those of run 034: setup +0.756 ns
(lane) and +0.746 ns (top) at the slow corner, hold +0.029 ns and +0.030 ns
at the fast corner, 91.2 mW for the block at the workload, and mutants caught
96.7% (lane) and 93.3% (top).

3. Own checks
=============

Every own check of the three groups passed and every bad input failed as it
must (``reports/035/own_checks.txt``). Among them were the post-freeze
mutants, 134 of 134 caught, with the bad input's one survivor found, and the
two lane comparisons that run 034 left unrun: the lane flow's extraction
equals the sign-off's at every corner, and the lane's views read every port
within the tolerance. No stage of either level ran again inside the groups.

4. Hand-off
===========

At run 034 the setup set failed its check in shift mode at the slow corner.

::

    run                       setup     flat     diff     hold     flat     diff   warn  setup  verdict
    shift/slow_1p08V_125C     3.025    3.037   -0.012    0.185    0.185   +0.000      0      0  fail

The path is ``reg_addr[11]`` into ``u_reg_port.unmapped_error_q``, under the
8.5 ns bound of the idle register inputs in shift mode, whose input delay
counts from the ``clk_reg`` reference register. The set held one constraint
file per mode and corner, resolved without fill, and its reference register
was ``u_template_bus.hold_data_q[5]``. The flat timing with fill resolves the
same constraints on the grounded-fill parasitics, and takes
``u_reg_port.rdata_q[30]``. A timing session of each, read at the slow corner
in shift mode, gave the following arrivals.

============================================== =============== ============ =================
Figure                                          Without fill    With fill    In the path
============================================== =============== ============ =================
mean ``clk_reg`` arrival, midway early/late     0.7350 ns       0.7352 ns
``hold_data_q[5]``, midway early/late           0.7377 ns       0.7378 ns    0.788 ns, late
``rdata_q[30]``, late                                                        0.776 ns, late
============================================== =============== ============ =================

The fill moves ``hold_data_q[5]``'s arrival by less than 0.1 ps. Both
registers lie within 3 ps of the mean at their midpoint, so the pick between
them follows small changes, and with fill the other one is picked. But
``hold_data_q[5]`` sits behind the holding registers' clock gate, five
stages from the pin against three, so its late arrival under the 5% derates
lies 12 ps after ``rdata_q[30]``'s. Every ``clk_reg`` input budget of the set
moved with it. The cause is the resolution on other parasitics than the
check's, not the fill's clock move.

Commit d6fb400 gives each kind of view its own constraints: the setup set's
are resolved on the grounded-fill parasitics of each corner, as the flat
timing with fill resolves them, and the hold set's without fill, as before.
The set now holds 59 files, with ``evp_top_MODE_CORNER_setup.sdc`` and
``evp_top_MODE_CORNER_hold.sdc`` in place of one file. The check and its
10 ps are unchanged. On this build every run of both sets reads the flat
timing's worst setup and hold exactly (``reports/035/handoff_checks.txt``).
The setup set's worst setup at the slow corner is listed below in ns.

=====  ===============  ===============
Mode   Run 034          Run 035
=====  ===============  ===============
func   0.731 (0.000)    0.731 (0.000)
shift  3.025 (-0.012)   3.037 (0.000)
mbist  0.731 (0.000)    0.731 (0.000)
=====  ===============  ===============

The differences to the flat timing with fill are in parentheses. At run 034
the fast and typical corners of the setup set read up to 3 ps off; at run
035 none does. The top's models read the ports at most 15 ps better than the
netlists (setup models, ``scan_out[0]`` hold in shift at the slow corner) and
14 ps (hold models), within the 20 ps allowed, and every bad input of the
checks failed as it must.

The same fix was first run on run 034's build at commit d6fb400 (14:02 to
14:40 UTC), with the same tables.

5. Not run
==========

CI ran on commit d6fb400 in a fresh clone with an empty HOME: 13 passed, 0
failed, in 756 s. The ECO of release 2.1 was not run; it stays at commit
6be55e9. ``make picture-fill`` ran on this build and drew the README's
picture, pixel for pixel equal to run 034's.
