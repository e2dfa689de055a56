Release build from a clean checkout (signoff-1)
===============================================

``make signoff`` in a fresh clone of commit 4f18d97, with the fixes below pulled
into the same checkout as they were made. Stages are stamped by content, so each
later invocation rebuilt only what a fix touched.

============  ==========================================================================
Invocation    What happened
============  ==========================================================================
4f18d97       Both levels synthesized and the partition routed. ``gds-tile`` and
              ``views-tile`` ran as two stage makes on one level under ``-j2`` and
              raced on a hash file, so the partition's GDS and sign-off did not run.
              The top's global route ended with 21 overflows in the central strip
              (GRT-0116), with the partition one row taller than before.
c0d3d90       The partition's GDS built after its views. Partition sign-off ran:
              ``SIGNOFF PASS``. The top's repair allowance went from 7% to 9% and the
              clock tree's non-default rules were taken off; global route then ended
              with 1 overflow.
2dfb356       Smaller Metal3 and Metal5 reductions at the top: global route 0
              overflow at 25.9% usage, detailed route 0 violations, extracted-wire
              repair from -5.245 ns to an estimated -0.001 ns, 958 nets routed again.
============  ==========================================================================

Partition
---------

From ``build/signoff/mbf_tile/report.json``, the same figures as tile-signoff-2::

   SIGNOFF PASS mbf_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   setup_slack_func_slow_1p08V_125C_ns   0.055455
   hold_slack_func_fast_1p32V_m40C_ns    0.082889
   hold_slack_shift_fast_1p32V_m40C_ns   0.05677
   port_skew_ns                          0.169
   ir_drop_pct                           0.077
   lines_percent 100.0, branches_percent 99.0, mutants_percent 90.0

``record`` wrote the partition's 15 figures to ``runs/signoff.csv``; they equal
the committed rows. Five mutants survive the bench (lane clock mux select stuck
at 0; ``u_fifo.load`` stuck at 1 in the read-pointer Gray logic; lost resets of
``load_pending``, ``frame_done`` and ``sums_valid``). The check passes at 90%, and
these survivors still need better tests.

Top
---

Not signed off in this build. The extracted-wire repair stage's detailed routing
stood still for about half an hour at one point (the main thread busy, the
workers idle), as the first routing of the top had too, and work stopped before
the stage, the top's GDS, its sign-off run and the project's own checks on this
build finished. The top's figures in the README come from cluster-route-1.

Not run: the top's full sign-off, ``make checks`` on this build, and the DRC
density check, which sign-off does not make.
