================================================
Run 036: the bench at four multipliers, sign-off
================================================

The sign-off runs the bench with the lanes at ``MULTIPLIERS`` 8, where the
correlators' half-word logic is constant. A mutant of the operand index that
acts only at 4 therefore passed every test in CI. Commits 03ea816 to 9937b67
add the top's twelve sign-off bench runs with every lane at 4
(``tb/README.rst``, section 10) to CI and to the own checks of ``make
signoff``. No RTL and no layout script changed.

1. Bench at four multipliers
============================

The bad input is the mutant below, in a copy of rtl/.

::

    rtl/lane/evp_correlator.sv, operand index
    old: value_index = (MULTIPLIERS == 8) ? lane : lane + 4 * int'(half_read);
    new: value_index = (MULTIPLIERS == 8) ? lane : lane - 4 * int'(half_read);

The results of ``make bench-multipliers`` and its bad input in this run are
listed below, from X and from the simulator's random start 1.

===========================  ==========================  ===============================================
Target                       Result                      First failure
===========================  ==========================  ===============================================
``bench-multipliers``        24 of 24 runs pass, 54 s
``bench-multipliers-fault``  18 of 24 runs fail, as      ``exact_sweep``, first event: offsets and
                             they must                   residual ``x`` from X, class 1 for 0 from the
                                                         random start
===========================  ==========================  ===============================================

The six runs of ``mbist_fault`` score no candidate and pass on the bad input
too. In ``workload`` the lanes at 4 take 293 cycles per candidate, the
specification's figure (section 12).

2. Clean build
==============

``make signoff`` ran at eight threads in a clean checkout of commit 9937b67
with an empty ``build/``, from 00:29:36 UTC, and ended at 03:32:59 UTC with
exit 0. Its first 27 minutes shared the machine with a CI run, so it took 183
minutes against run 035's 95. The layouts equal those of run 035 byte for
byte.

============================== ==========================================================
File                           SHA-256, first 20 digits
============================== ==========================================================
evp_top/final/evp_top.def      ef17f8dd8927dd7252f8
evp_top/final/evp_top.v        ec3ffa7ea3840d6e1785
evp_lane/final/evp_lane.def    0a86f81a38046cce0776
evp_top_fill/evp_top.gds       99755bb16ac7c2c2684c
============================== ==========================================================

The verdicts are listed below (``reports/036/signoff_verdicts.txt``).

==================  ===================================  ==========
Configuration       Verdict                              Report at
==================  ===================================  ==========
evp_lane            SIGNOFF PASS, 30 passed              01:38
evp_lane_fill       SIGNOFF PASS, 31 passed              01:38
evp_top             SIGNOFF PASS, 31 passed              02:02
evp_top_fill        SIGNOFF PASS, 32 passed              02:11
==================  ===================================  ==========

The figures equal run 035's: setup +0.756 ns (lane) and +0.746 ns (top) at
the slow corner, hold +0.029 ns and +0.030 ns at the fast corner, 91.2 mW
for the block at the workload, and mutants caught 96.7% (lane) and 93.3%
(top). The sign-off's bench runs at 8, with the bench of this commit.

Every own check of the three groups passed and every bad input failed as it
must (``reports/036/own_checks.txt``), the post-freeze mutants with 134 of
134 caught among them.

``make fill-handoff`` then ran on this build from 03:32:59 to 04:25:40 UTC
and ended with exit 0. Every check of the hand-off set passed, and every
mode and corner of both constraint sets read the flat timing with a
difference of 0.000 ns, as at run 035.

3. Not run
==========

CI ran in a fresh clone with an empty HOME on commit 9937b67, beside this
run's first stages (15 passed, 0 failed, 1,649 s), and alone on commit
49b164b (15 passed, 0 failed, 1,415 s). The two new steps took 47 s and 25 s
of the second run. That run is over the 20 minutes that CI aims at, since
the sign-off's two function steps took 662 s and 539 s of it, with their
mutant draws taking 661 s and 538 s. At run 035 the whole CI took 756 s on
commit d6fb400, on another machine; the slower draws were not traced. The ECO of release 2.1
was not run. The README's picture was not drawn again, as the layouts are
unchanged.
