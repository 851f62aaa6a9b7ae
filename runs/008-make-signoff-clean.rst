===========================================
Run 008: make signoff from a clean checkout
===========================================

``make signoff`` was run once as one command in a fresh clone of commit
c0d2d60, with an empty build folder, and ``make handoff`` after it. The first
synthesized every level, took the lane and then the top to GDS, ran both
sign-off runs (the lane first) and the project's own checks with their bad
inputs. It ended with status 0 after 27 minutes 8 seconds. ``make handoff``
wrote the top's views, the tap map and the reports to ``build/handoff`` in
11 seconds.

.. code-block:: text

   SIGNOFF PASS evp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evp_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS scan
   PASS reset-x
   PASS mbist
   Result: PASS          (flat timing, six mode and corner runs)
   make signoff rc=0
   make handoff rc=0

Both sign-off runs compared their figures with ``runs/signoff.csv``, written by
the runs of record 007 from the working build, and the ``record`` check passed
at each level. Every figure of both reports is equal to those of run 007, and
so are the flat timing report and the tap map, so the flow repeats exactly at
its fixed thread count of 8. The whole log excerpt is in
``runs/reports/make_signoff.txt``.

Nothing failed. The run did not cover scan capture, dynamic drop or density
rules other than the lane's TopMetal1, as listed in the README.
