Release 1.8: the repaired alignment RTL with its ECO (signoff-27)
=================================================================

Run signoff-27 makes release 1.8 from the build of run signoff-25, which laid out the RTL with
the alignment repair. Its partition and base top are signoff-25's. At commit 7028e2b their flow
inputs (RTL, constraints, flow scripts and settings) are those of signoff-25, so their stages
stand by their content hashes. The ECO then ran again from its first round with the weighted
choice of spares (run eco-2), and sign-off, the own checks and ``make handoff`` followed on
that build. It is therefore not one ``make signoff`` from a clean checkout: run signoff-26
tried that with a change to the repair rounds, which was stopped and taken back. The flow ran
on eight threads, the ECO's router on its fixed twelve.

ECO
---

The patch took 22 spares. The readers of ``u_align_schedule.sched_seen`` are now
``spare_0_nor3_1_0`` and ``spare_1_o21ai_1_0``, about 870 um from the register against
1,150 um in eco-2, and its net's extracted wire is 0.229 pF at the slow corner.

=====  ==========================================================================  ==========
Round  Markers left                                                                Held nets
                                                                                   freed
=====  ==========================================================================  ==========
1      5: the tie nets ``spare_2_low_3`` and ``spare_2_low_4``;                     4
       ``eco_pair_spare_0_o21ai_1_0_y`` against ``next_index[6]`` and
       ``net7431``; two shorts at ``spare_1_o21ai_1_0``'s output against
       ``net7435``
2      1: ``next_index[6]``, routed again, against ``index_3[6]``                   1
3      0                                                                           0
=====  ==========================================================================  ==========

::

   PASS: only the 54 changed nets differ, and none of the 751 clock nets

The rounds took about 36, 13 and 24 minutes. The changed nets went from 13.6 to 20.2 mm of
wire. Their picture is ``runs/pictures/mbf_cluster_eco_nets_signoff-27.png``.

Sign-off
--------

::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile_128: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF OPEN mbf_cluster_eco_128 (not signed off): 30 passed; open: slack; not applicable: rebuilt, faults, record

   fail setup/func/slow_1p08V_125C: -0.02192 ns (at least 0), u_line_control.line_role$_DFFE_PN0P_/Q to u_pair_combiner.u_bank1.u_input_gate.u_cell/GATE; 1 of 4119 endpoints miss

The partition runs are those of this session's build, run again to write their records. At
128 MHz the ECO's top misses setup by 0.022 ns on the base's path from ``line_role``, which
drives 347 fF at a 1.10 ns slew, to bank 1's input gate. The row
``mbf_cluster_eco_128:slack`` in ``tb/pending`` holds it, so that run is OPEN, not signed off.

Own checks
----------

``make checks`` ran in three parts on the ECO's top (``four_state``, ``utilization``,
``scan_shift``, ``fill_abstract``; ``antenna_strict``; the rest), and gave::

   PASS four_state, utilization, scan_shift, fill_abstract, supply_entries, antenna_strict
   PASS latency: at most 6.979 core cycles from lane pin to delay line, limit 10
   PASS CORE_CLK 11451 pins, latency 2.521 to 3.059 ns, skew 0.538 ns (limits 4.6, 0.7)
   PASS clock_report, gray_report
   PASS flat_timing, 115.2 MHz (8.680 ns)
   FAIL func  slow setup WNS -0.119 TNS -0.814, hold WNS 0.246 TNS 0.000 ns, 128 MHz (7.8125 ns)
   FAIL func  slow setup WNS -0.052 TNS -0.208, hold WNS 0.214 TNS 0.000 ns, 115.2 MHz (8.680 ns)
   FAIL fill_bound timing, 115.2 MHz (8.680 ns)
   FAIL func  slow setup WNS -0.865 TNS -187.090, hold WNS 0.214 TNS 0.000 ns, 128 MHz (7.8125 ns)
   PASS current_density: runs judged 4, layer figures 84, the highest at 60.9% of its limit (mbf_tile_128 VSS Via3 vias)
   PASS bank_power, 115.2 MHz (8.680 ns): the cluster takes 78.997 mW with the banks' own estimate, within the goal of 83.0 mW
   PASS bank_power, 128 MHz (7.8125 ns): the cluster takes 87.766 mW with the banks' own estimate, within the goal of 92.2 mW

The CORE_CLK line above is with the fill's rise; on sign-off's extraction the skew is 0.485 ns.
Flat setup at 128 MHz misses at ``u_tile2``'s delay lines, where the registered partition
reset's recovery arrives through the reset bypass's ``sg13g2_o21ai_1`` (as in signoff-25, where
it was ``u_tile1``), and by 0.02 ns at bank 1's input gate, the path that sign-off's slack check
finds. With the fill's rise the worst at 115.2 MHz is the storage read in each partition,
unchanged from signoff-25, and at 128 MHz bank 1's input gate enable. The banks counted in full
bring the cluster within both power goals. ``make handoff`` then gave ``PASS handoff``.

Before and after
----------------

=========================================  ============================  ============================
Figure                                     release 1.7 (signoff-24)      release 1.8 (signoff-27)
=========================================  ============================  ============================
partition setup / hold, sign-off           0.000 / +0.065 ns             +0.084 / +0.062 ns
partition power, 115.2 / 128 MHz           17.829 / 19.808 mW            16.702 / 18.556 mW
ECO top setup, 115.2 / 128 MHz             +1.149 / +0.282 ns            +0.846 / -0.022 ns
ECO top hold                               +0.109 ns                     +0.133 ns
ECO top power, 115.2 / 128 MHz             81.503 / 90.550 mW            76.958 / 85.501 mW
ECO top IR drop, 115.2 / 128 MHz           0.353 / 0.392%                0.332 / 0.369%
ECO top mutants, all / control             100.0 / 95%                   96.7 / 95%
lane pin to delay line, drift run          5.979 cycles                  6.979 cycles
=========================================  ============================  ============================

Not run
-------

One ``make signoff`` from a clean checkout of the release commit. The power breakdown and the
crosstalk analysis.
