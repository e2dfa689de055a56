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

After the extracted-wire repair (958 nets routed again) the flow read +0.084 ns
setup and +0.139 ns hold on its nominal extraction. Its detailed routing stood
still for about half an hour once, with the main thread busy and the workers idle,
as the top's first routing had too, and then finished clean. ``make gds-cluster``
ended at 02:27. Work had to stop within the session, so the top's sign-off ran
every layout and timing check but left out bench, coverage, mutants, gatesim and
drc (about 45 minutes of DRC alone at the top)::

   signoff run signoff/mbf_cluster.toml --only lock,design,size,equiv,rtl,structure,
     crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,
     slack,clocks,electrical,sdc,constrained,exceptions,levels,goals

   SIGNOFF FAIL mbf_cluster (not signed off): 21 passed; failed: slack, electrical, goals
   setup/func/slow_1p08V_125C: -0.56596 ns, u_line_control.line_role to
     u_pair_combiner.u_bank1.u_input_gate.u_cell/GATE; 4 of 4094 endpoints miss, by 0.8628 ns in all
   slew/func/slow_1p08V_125C: 125 pins over; worst partition_antenna_586/A 7.278 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 21 pins over; worst wire6935/X 1145 fF (at most 300)
   hold_slack_ns 0.13685, ir_drop_pct 0.132, port_skew_ns 0.208

``goals`` failed only because the bench, which measures its figure, was left out.
LVS, equivalence, RTL comparison, crossings, clocks and ``levels`` (the partition's
passing run on the same GDS) pass.

The failing setup paths are the bank access enables: one signal from line control
runs across the 3.3 mm central strip to eight clock gates, whose clock arrives
about 1 ns ahead of the registers behind them. The slew and capacitance misses sit
on long nets that end in the antenna diodes beside partition inputs and on the
configuration bus. Next: register the access enable at each bank, and repair the
diode-loaded nets after the diodes are placed.

Own checks
----------

``make checks`` on this build, with the drift run of the partition's sign-off
bench, which is the same bench as the top's (``DRIFT_LOG``)::

   PASS four_state
   PASS scan_shift
   PASS utilization
   PASS latency: at most 5.979 core cycles from lane pin to delay line, limit 10
   PASS CORE_CLK 11346 pins, latency 2.816 to 3.482 ns, skew 0.666 ns (limits 4.6, 0.7)
   PASS LCLK0      438 pins, latency 1.262 to 1.296 ns, skew 0.034 ns (limits 2.7, 0.5)
   PASS gray_report (latest bit 3.756 ns, widest spread 0.373 ns, slow)
   FAIL func  slow setup WNS -1.334 TNS -18.302, hold WNS -2.191 TNS -32.157 ns
   FAIL func  fast setup WNS 0.508 TNS 0.000, hold WNS -1.011 TNS -12.655 ns
   FAIL shift slow setup WNS 16.507 TNS 0.000, hold WNS -1.875 TNS -1544.757 ns
   FAIL flat_timing

Flat timing reads the partition's sign-off extraction and the top's nominal flow
extraction. Its worst hold is a bank wrapper register's scan input, which both
levels' own runs meet; the cause is not yet found.

Not run on this build: the top's bench, coverage, mutants, gatesim and DRC
groups, and the DRC density check, which sign-off does not make.
