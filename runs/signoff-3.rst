Release build with the driver buffers (signoff-3)
=================================================

``make signoff`` in a fresh clone of commit 87914b9, started at 06:08 and ended at
07:33, and a second sign-off run of the top in the same checkout at 8fcf2c1. The
flow changes from signoff-2 are in the repair after routing: from its second
round, each net still over a slew or capacitance limit on the extracted wires
gets a buffer at its driver before ``repair_design``, and hold delay cells on
paths that miss setup come out before setup repair (none did in this run).

==========================  =====================================================
Step                        Result
==========================  =====================================================
partition flow              GDS at 06:15, identical figures to signoff-2
partition sign-off          ``SIGNOFF PASS``, 26 passed (06:24)
top flow                    rounds 0 and 1 as in signoff-2; round 2 clean; GDS
                            at 07:04
top sign-off in the make    ``SIGNOFF FAIL``, 28 passed; electrical failed only
                            on the two pending rows of signoff-2, under which
                            nothing failed any more
own checks                  all seven pass (07:33)
second top sign-off         ``SIGNOFF PASS``, 29 passed (07:30)
==========================  =====================================================

The pending list was emptied (8fcf2c1) and pulled into the clone at 07:12, after
the top's sign-off in the make had read it. The same pull brought the widened
``test_mode`` bench run (a11f368) and record files; no flow input changed. The
second run, ``signoff run signoff/mbf_cluster.toml --record --out
build/signoff/mbf_cluster-final``, read the same layout with the empty list.

The repair rounds of the top::

   round 0: misses slew 17 capacitance 3 setup -0.163 hold 0.076
   round 1: misses slew 6 capacitance 2 setup 0.452 hold 0.136
   round 2: clean slew 0 capacitance 0 setup 0.068 hold 0.125
   ECO rounds: 2, clean

Round 2 put ``sg13g2_buf_8`` at the drivers of four nets, ``beam_data[88]`` (a
partition output), ``_0785_``, ``u_pair_combiner.u_bank1.data_q[25]`` and
``u_pair_combiner.captured[47]``, and routed 32 nets again. Its detailed routing
stood still for about ten minutes in a 'guides tiles' iteration and then ended
clean.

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

Top
---

From ``build/signoff/mbf_cluster-final/report.json``::

   SIGNOFF PASS mbf_cluster: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   setup_slack_func_slow_1p08V_125C_ns   0.067692
   setup_slack_shift_slow_1p08V_125C_ns  17.848
   hold_slack_func_fast_1p32V_m40C_ns    0.12458
   hold_slack_shift_fast_1p32V_m40C_ns   0.12458
   port_skew_ns                          0.226
   clock_skew_ns                         0.418
   ir_drop_pct                           0.120
   lines_percent 100.0, branches_percent 100.0, mutants_percent 90.0 (control 90.0)
   PASS  drc          3 of 3 items passed, 1009 s
   PASS  lvs          11 of 11 items passed

``record`` wrote both levels' figures to ``runs/signoff.csv``. Five mutants
survive at the top (15, 18, 27, 93 and 94, see mutants-2). The top's DRC and LVS
read the partition and the banks as black boxes, each passing in its own run or
being the kit's.

Own checks
----------

From the make, on both levels' sign-off netlists and extractions::

   PASS four_state (RTL and netlist: 604 cycles, no control output unknown)
   PASS scan_shift (partition 2 chains of 1,431; top 8 chains of 1,636 or 1,637)
   PASS utilization (partition 51.5%, top 50.8%, target 52% +-3)
   PASS latency (at most 5.979 core cycles, limit 10)
   PASS clock_report (CORE_CLK 11,346 pins 2.782 to 3.353 ns, skew 0.571 ns;
        LCLKn 1.267 to 1.301 ns, skew 0.034 ns)
   PASS gray_report (latest bit 3.381 ns, widest spread 0.337 ns, slow corner)
   PASS flat_timing (func slow setup +0.067 ns, hold +0.284 ns; func fast hold
        +0.067 ns; shift fast hold +0.035 ns)

Pictures: ``runs/pictures/mbf_cluster_route.png`` and
``runs/pictures/mbf_tile_route.png``.
