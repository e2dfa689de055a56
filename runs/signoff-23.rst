Release 1.6 (signoff-23)
========================

Run signoff-23 is ``make signoff`` and then ``make handoff`` from a clean checkout of commit
b189706 and an empty build folder, started at 17:39. The flow ran on eight threads and the
ECO's router on its fixed twelve. ``make signoff`` took 163 min 10 s and exited 2 (the own
check ``fill_bound`` failed at 128 MHz, below), and ``make handoff`` took 4 min 45 s and exited
0. For its first 65 minutes a trial of the same clock tree stage ran beside it on a second build
(run grade128-5 below), so its times are not a clean comparison.

It is release 1.6: one layout built at 7.8125 ns and signed off at both speed grades, 115.2 MHz
(8.680 ns) and 128 MHz (7.8125 ns), with each grade's constraints and port timing in the
hand-off (Design plan, Speed grades). Against release 1.5 the flow implements both levels at
7.8125 ns, the partition's repair rounds after routing read the capacitance raised by 1.25, the
partition's core-clock inputs keep 4.88 ns inside at both grades, each bank's capture flops
trail their bank by at least 0.1 ns, and each bank's clock pin hangs on a buffer of its own
beside its wrapper's clock gate instead of sharing one in front of it.

All five sign-off runs passed in the one invocation::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile_128: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco_128: 31 passed; not applicable: rebuilt, faults, record
           note: each mbf_tile counts with the 19.81 mW of its own run
   PASS four_state, scan_shift, utilization, latency, clock_report, gray_report, antenna_strict, fill_abstract, supply_sources
   PASS flat_timing, 115.2 MHz (8.680 ns)
   PASS flat_timing, 128 MHz (7.8125 ns)
   PASS fill_bound timing, 115.2 MHz (8.680 ns)
   FAIL func  slow setup WNS -0.496 TNS -11.591, hold WNS 0.214 TNS 0.000 ns, 128 MHz (7.8125 ns)
   FAIL fill_bound timing, 128 MHz (7.8125 ns)
   PASS CORE_CLK 11426 pins, latency 2.591 to 3.226 ns, skew 0.635 ns (limits 4.6, 0.7)
   FAIL fill_bound: timing at 128 MHz (7.8125 ns)
   PASS current_density: runs judged 4, layer figures 84, the highest at 66.6% of its limit (mbf_tile_128 VDD Via3 vias)
   PASS handoff

The 115.2 MHz grade passes every sign-off configuration and every own check on the new layout,
and is signed off. At 128 MHz both configurations give ``SIGNOFF PASS``, and every own check
passes but ``fill_bound``, whose flat timing with the fill's bound misses by 0.496 ns on the
ECO's top. The 128 MHz grade is therefore not signed off: its misses stand in ``tb/pending``.

The 128 MHz top counted each partition with the 19.81 mW of ``mbf_tile_128``'s run, since each
top configuration now names its grade's partition run as the macro's report; in grade128-1 the
search by GDS had taken the 115.2 MHz run's 17.41 mW.

.. image:: pictures/mbf_cluster_route_signoff-23.png
   :width: 480
   :alt: mbf_cluster after routing, before fill (run signoff-23, the base of release 1.6)

The top after routing, before fill, as the flow's picture stage draws it; outline, banks and
partitions are release 1.5's.

The miss at 128 MHz
-------------------

``fill_bound`` raises every net of the ECO's top by the larger of its layers' worst-window
rise and its own rise with the fill grounded, and times both levels flat. At 128 MHz 57
endpoints miss (WNS -0.496, TNS -11.591 ns), by unit:

=====================================================================  ========  =====
Start to end                                                           WNS ns    Ends
=====================================================================  ========  =====
``u_downlink.strobe`` into ``u_line_control.line_unpaired``            -0.496    1
``u_align_schedule.beat`` into ``u_tile0`` read word                   -0.333    26
``u_align_schedule.beat`` into ``u_tile1`` read word                   -0.285    26
``u_downlink.strobe`` into ``u_line_control.line_number``              -0.199    1
``u_pair_combiner.select`` into ``sum_a``                              -0.080    1
``u_align_schedule.beat`` into ``u_tile0`` read pointer                -0.029    1
``u_line_control.line_role`` into bank 1's input clock gate            -0.020    1
=====================================================================  ========  =====

Every start but the select stage drives a net that the ECO changed (``strobe``,
``align_beat[1]``, ``align_beat[2]``, ``line_role``): the ECO taps them for its new logic and
routes them again, and the schedule bit then reaches the four partitions through one
``sg13g2_buf_2`` over 0.505 pF::

   u_align_schedule.beat[1]$_DFF_PN0_/Q   0.320 pF  slew 1.024   3.971   (net align_beat[1])
   place6917/X (sg13g2_buf_2)             0.505 pF  slew 1.593   5.248
   u_tile0/input3221/X (sg13g2_buf_16)                           6.128

The base's top of the same flow (run grade128-5) misses at one endpoint only, the select stage's
-0.074 ns. That path has +0.715 ns on sign-off's extraction; the bound raises its nets by
factors of 1.07 to 1.22, where their own rise with the fill grounded is 1.5 to 4.4%. The ECO
cannot resize or add cells (its goals are none added, moved or resized), so its nets keep the
base's drivers.

Before and after
----------------

Release 1.5's figures at 128 MHz are those of run grade128-1, which timed signoff-22's layout at
7.8125 ns with release 1.5's constraints (the partition's core inputs still at 3.5 ns).

.. list-table:: release 1.5 (signoff-22, grade128-1) against release 1.6 (signoff-23)
   :header-rows: 1

   * - Figure
     - Release 1.5, 115.2 MHz
     - Release 1.5, 128 MHz
     - Release 1.6, 115.2 MHz
     - Release 1.6, 128 MHz
   * - partition setup / hold (fast), sign-off
     - 0.000 (lockup latch) / +0.064 ns
     - -0.391 ns, 31 ends / +0.064 ns
     - 0.000 (lockup latch) / +0.065 ns
     - +0.085 / +0.065 ns
   * - ECO's top setup / hold, sign-off
     - +0.819 / +0.150 ns
     - -0.048 ns, 2 ends / +0.150 ns
     - +1.081 / +0.148 ns
     - +0.214 / +0.148 ns
   * - base's top setup / hold, sign-off
     - +0.819 / +0.151 ns
     - not run
     - +1.081 / +0.148 ns
     - not run (no configuration)
   * - flat setup / hold, sign-off's extraction
     - +0.054 / +0.062 ns
     - -0.120 ns, 22 ends
     - +0.085 / +0.065 ns
     - +0.085 / +0.065 ns
   * - flat setup / hold with the fill's rise
     - +0.046 / +0.048 ns
     - -0.813 ns, 313 ends
     - +0.079 / +0.056 ns
     - -0.496 ns, 57 ends / +0.056 ns
   * - partition setup with the fill's rise
     - not recorded
     - not recorded
     - 0.000 ns (lockup latch)
     - +0.079 ns
   * - port setup, slow: lanes / downlink / uplink
     - not recorded
     - not recorded
     - +1.754 / +2.819 / +2.261 ns
     - +0.887 / +1.952 / +1.393 ns
   * - port hold, fast: lanes / downlink / uplink
     - not recorded
     - not recorded
     - +0.707 / +0.374 / +0.262 ns
     - +0.707 / +0.374 / +0.262 ns
   * - flat CORE_CLK insertion / skew
     - 2.522 to 3.069 / 0.547 ns
     - same
     - 2.526 to 3.173 / 0.647 ns
     - same
   * - CORE_CLK skew with the fill's rise
     - not recorded
     - 0.704 ns on grade128-3's layout
     - 0.635 ns
     - same
   * - flat LCLKn insertion / skew
     - 1.122 to 1.177 / 0.055 ns
     - same
     - 1.163 to 1.227 / 0.055 ns
     - same
   * - latest Gray bit / widest spread, slow
     - 3.039 / 0.333 ns
     - same
     - 3.071 / 0.426 ns
     - same
   * - power, partition / cluster (typical, sustained workload)
     - 17.413 / 79.879 mW
     - 19.346 mW / 88.75 mW (worked out by hand)
     - 17.829 / 81.599 mW
     - 19.808 / 90.657 mW
   * - power goals, partition / cluster
     - 18.5 / 83.0 mW
     - 20.5 / 92.2 mW
     - 18.5 / 83.0 mW
     - 20.5 / 92.2 mW
   * - IR drop, partition / top (as fed)
     - 0.062 / 0.345%
     - not run
     - 0.066 / 0.354%
     - 0.074 / 0.393%
   * - current density, highest use of a figure, partition / top
     - 57.1% / not recorded apart
     - not run
     - 60.0% / 52.8%
     - 66.6% / 58.7%
   * - utilization after placement, partition / top
     - 50.7 / 51.6%
     - same
     - 50.9 / 51.7%
     - same
   * - placed cells, partition / top; cells of all levels
     - not recorded
     - same
     - 15,410 / 11,294; 50,755
     - same
   * - global route overflow, top
     - 0
     - same
     - 0
     - same
   * - DRC / LVS
     - clean at every level
     - same
     - clean at every level
     - clean at every level
   * - ECO: spares taken / nets changed / nets rerouted (sign-off)
     - 22 / 46 / 47
     - same
     - 22 / 47 / 48
     - same
   * - repair rounds after routing, partition / top
     - not recorded
     - same
     - 1 / 2
     - same
   * - route stage, partition / top
     - 6 min 6 s / 15 min 22 s
     - same
     - 5 min 13 s / 20 min 16 s
     - same
   * - DRC / LVS time, partition
     - 564 / 189 s
     - not run
     - 609 / 420 s
     - 568 / 329 s
   * - DRC / LVS time, ECO's top
     - 1,233 / 499 s
     - not run
     - 1,515 / 656 s
     - 1,530 / 665 s
   * - ``make signoff`` / ``make handoff``
     - 113 min 18 s / 3 min 48 s
     - not run
     - 163 min 10 s / 4 min 45 s, both grades in one run
     - same run

Port setup is at the slow corner and hold at the fast corner, from the hand-off's port timing
reports (``port_timing_GRADE_CORNER.rpt``). Hold does not depend on the period, so it is the
same at both grades. The top's setup at 115.2 MHz is +1.081 ns against +0.819 ns in release
1.5, since it is built at 7.8125 ns; the partition's stays at the lockup latch's 0.000 ns. The
partition's Metal2 density has 0.07 points of margin over the rule's 35% (35.07%), against 0.33
points in release 1.5; the top's least margin is Activ at 35.78%.

The ECO took 22 spares as before and changed 47 nets, one more than in signoff-22, since the
routed base differs. Sign-off's ``nets_rerouted`` of 48 counts the fill's entry as well, as in
release 1.5.

Attempts at the 128 MHz grade
-----------------------------

============  ============================================  ===========================================
Run           Change                                        Result
============  ============================================  ===========================================
grade128-2    flow at 7.8125 ns, margins, capture trail,    partition signed off at both grades; the
              repair rounds on raised capacitance           top's rounds did not settle
grade128-3    top's rounds on the flow's extraction,        every timing limit met with the fill's rise;
              capture trail at leaf buffers                 CORE_CLK skew 0.704 ns with it
grade128-4    delay buffer at each partition's clock pin    skew 0.630 ns; flat with the fill's rise
                                                            -0.290 ns (alignment schedule)
grade128-5,   each bank's clock pin on a buffer of its own  skew 0.632 / 0.635 ns; flat with the fill's
signoff-23    beside its wrapper's clock gate               rise -0.074 ns (base), -0.496 ns (ECO)
============  ============================================  ===========================================

Run grade128-5 is the trial of b189706's clock tree stage on grade128-3's build, beside this
run: the base's top timed at 7.8125 ns by sign-off's timing groups (+0.214 / +0.148 ns), and
``clock_report``, ``flat_timing`` and ``fill_bound`` on it with ``WITH_ECO=0``. Its top is
identical to this run's (same repair rounds, same sign-off slacks), and its ``fill_bound`` at
128 MHz missed at the one select-stage endpoint (-0.074 ns); CORE_CLK skew was 0.647 ns and
0.632 ns with the fill's rise.

Not run
-------

The density windows (``scripts/density_report.py``) and the power breakdown were not run on
this build. Sign-off's ``ir`` with the west-end feed was not run at either grade. The detailed
router's own time was not read from the logs; the route stage's time is the difference of its
database's and the global route's file times.
