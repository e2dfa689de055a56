Release build from a clean checkout (signoff-2)
===============================================

One ``make signoff`` in a fresh clone of commit f4bd7a0, started at 04:28 and
ended at 05:47: both levels from synthesis to GDS, the full sign-off run of
each, and the project's own checks. Nothing was pulled into the clone during
the run. The command ended with ``Error 1`` because the top's sign-off failed.

==========================  =====================================================
Step                        Result
==========================  =====================================================
partition flow              GDS at 04:35, views one corner a session
partition sign-off          ``SIGNOFF PASS``, 26 passed (04:42)
top flow                    route 05:02 (-0.163 ns on the corner extraction),
                            three repair rounds, GDS 05:13
top sign-off                ``SIGNOFF FAIL``, 27 passed; failed slack (a stale
                            pending row only) and electrical (05:36)
own checks                  all seven pass (05:47)
==========================  =====================================================

Partition
---------

From ``build/signoff/mbf_tile/report.json``::

   SIGNOFF PASS mbf_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   setup_slack_func_slow_1p08V_125C_ns   0.05453
   hold_slack_func_fast_1p32V_m40C_ns    0.085377
   hold_slack_shift_fast_1p32V_m40C_ns   0.055833
   port_skew_ns                          0.168
   ir_drop_pct                           0.077
   lines_percent 100.0, branches_percent 100.0, mutants_percent 96.7 (control 90.0)

The partition's views are now written from its corner extractions, and the
figures are within 1 ps of signoff-1. Three mutants survive, each a register
that loses its reset (``u_config.load_pending``, ``u_subaperture.frame_done``,
``u_subaperture.sums_valid``). All three clear on the first core edge inside
any reset of the specified length, since the top holds their inputs at the
values that clear them, so no bench run within the specification shows them.

Top
---

The repair after routing ran three rounds on the corner extraction::

   round 0: misses slew 17 capacitance 3 setup -0.163 hold 0.076
   round 1: misses slew 6 capacitance 2 setup 0.452 hold 0.136
   round 2: misses slew 15 capacitance 1 setup 0.080 hold 0.124
   round 3: misses slew 5 capacitance 1 setup 0.067 hold 0.136

From ``build/signoff/mbf_cluster/report.json``::

   SIGNOFF FAIL mbf_cluster (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, faults, record
   setup_slack_func_slow_1p08V_125C_ns   0.067286
   hold_slack_func_fast_1p32V_m40C_ns    0.135735
   hold_slack_shift_fast_1p32V_m40C_ns   0.135721
   port_skew_ns                          0.227
   ir_drop_pct                           0.120
   clock_skew_ns                         0.420
   lines_percent 100.0, branches_percent 100.0, mutants_percent 90.0 (control 85.0)

   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row mbf_cluster:slack:setup/func/slow_1p08V_125C: remove the row
   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst load_slew7558/A 2.615 ns (at most 2.507), u_pair_combiner.u_bank4.data_q[24]$_DFF_P_/D 2.603 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pair_combiner.u_bank0.u_sram/A_DOUT[47] 82.1 fF (at most 64)
         (the same five slew pins in shift at the slow corner, the same capacitance pin at every corner in both modes)
   PASS  drc          3 of 3 items passed, 1144 s
   PASS  lvs          11 of 11 items passed

Setup is met, so the slack check fails only on the pending row that signoff-1
left. The slew misses are on ``beam_data[88]``, which ``u_tile2`` drives 400 um
to the bank 4 and bank 6 capture registers, and the capacitance miss is the bank
0 read data bit 47, whose capture register stands 200 um from the bank's pin and
whose route is 80 fF. Three repair rounds did not clear them. Six mutants
survive: 15, 27 and 93 are registers that lose their reset, 18 holds a clock
gate's scan enable at 1, so that the gate passes every clock edge, 94 inverts
``last_done`` after an accepted line in the line control, and 95 is the
partition's read-pointer load of ``u_tile2``, which the ``test_mode`` run checks
in tile 3 only.

Own checks
----------

From the same invocation (``make checks``), on both levels' sign-off netlists
and extractions::

   PASS four_state (RTL and netlist: 604 cycles, no control output unknown)
   PASS scan_shift (partition 2 chains of 1,431; top 8 chains of 1,636 or 1,637;
        random, all-zero and all-one blocks intact)
   PASS utilization (partition 51.5%, top 50.8%, target 52% +-3)
   PASS latency (at most 5.979 core cycles, limit 10)
   PASS clock_report (CORE_CLK 11,346 pins 2.767 to 3.341 ns, skew 0.575 ns;
        LCLKn 1.267 to 1.301 ns, skew 0.034 ns)
   PASS gray_report (latest bit 3.367 ns, widest spread 0.336 ns, slow corner)
   PASS flat_timing (func slow setup +0.067 ns, hold +0.284 ns; func fast hold
        +0.067 ns; shift fast hold +0.035 ns)

Flat timing now reads the constraints with the trees marked built, as each
level's own run does (commit 4cf6434); signoff-1's flat misses came from port
delays set against an ideal clock.

Pictures: ``runs/pictures/mbf_cluster_route.png`` and
``runs/pictures/mbf_tile_route.png`` (routing on Metal2 to Metal5 shown).
