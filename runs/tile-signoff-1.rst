Partition full sign-off (tile-signoff-1)
========================================

``signoff run signoff/mbf_tile.toml`` on the routed partition of tile-route-1
(DELAY_DEPTH 8, commit 623df09), pinned to 4 cores, about 18 minutes. Verdict
``SIGNOFF FAIL``; every failing item is in ``signoff/pending``.

Passed: lock, design, bench, coverage (lines 100%, branches 99.0%), mutants (86.7%
of 30, 85% of 20 in control logic), gatesim, size (16,991 synthesized cells),
equiv, rtl, structure, crossings (433), placement, grid, routing, antenna, power
(28.3 mW), ir (0.093%), drc (0 markers; density not checked), lvs, corners,
parasitics, sdc, constrained, exceptions.

Failed, from ``report.json``::

   setup_slack_func_slow_1p08V_125C_ns   0.008738
   hold_slack_func_fast_1p32V_m40C_ns    0.091357
   hold_slack_shift_slow_1p08V_125C_ns  -1.011934
   hold_slack_shift_fast_1p32V_m40C_ns  -0.482215
   port_skew_ns                          1.154
   clock_skew_ns                         1.665

Cause: in shift the lane clock mux takes TEST_CLK after the core tree's delay
chain, so the lane-side registers are clocked up to 1.2 ns after the core side. The
read pointer into its lane-side synchronizer then misses hold, the lane reset
synchronizer misses removal, and the lane-side port registers spread by 1.15 ns
against 0.8 ns. Hold is repaired only in func mode. Fix for the next run: feed the
mux's test input from ahead of the delay chain and repair hold with the shift
constraints too. 81 ports meet logic without a buffer, which the flow does not
insert yet. The functional mode meets setup and hold at every corner.

The record check has no row in ``runs/signoff.csv`` until a run passes.
