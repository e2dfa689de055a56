Release 1.7 (signoff-24)
========================

Run signoff-24 is ``make signoff`` and then ``make handoff`` from a clean checkout of commit
45b74c8 and an empty build folder, started at 23:26. The flow ran on eight threads and the ECO's
router on its fixed twelve. ``make signoff`` took 176 min 53 s and exited 2 (the own checks ``fill_bound`` at 128 MHz and ``bank_power`` at both grades failed), and
``make handoff`` took 5 min 12 s and exited 0.

Against release 1.6 the top's repair reads 0.15 pF more on every copy of the nine registers that
the ECO taps, each partition input of the alignment schedule and firing setup gets a buffer at
its pin before global placement (24 partition feeds), the ECO chooses its spares by connectivity
and routes again a held net that its wiring shorts, and the own check ``bank_power`` counts the
banks' reads and writes at their Liberty energies (Design plan, Speed grades; runs slews-1 and
slews-2). The partition's inputs are unchanged, and its layout is release 1.6's.

The sign-off runs and the own checks gave::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile_128: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco_128: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   PASS four_state, scan_shift, utilization, latency, clock_report, gray_report, antenna_strict,
        fill_abstract, supply_sources, current_density
   PASS flat_timing, 115.2 MHz (8.680 ns) and 128 MHz (7.8125 ns)
   PASS fill_bound timing, 115.2 MHz (8.680 ns)
   FAIL func  slow setup WNS -0.329 TNS -3.369, hold WNS 0.214 TNS 0.000 ns, 128 MHz (7.8125 ns)
   FAIL fill_bound timing, 128 MHz (7.8125 ns)
   FAIL bank_power, 115.2 MHz (8.680 ns): the cluster takes 83.542 mW with the banks' own estimate,
        0.542 mW over the goal of 83.0 mW
   FAIL bank_power, 128 MHz (7.8125 ns): the cluster takes 92.815 mW with the banks' own estimate,
        0.615 mW over the goal of 92.2 mW

Sign-off passes at all five configurations. Neither grade is signed off in full: the cluster
misses its power goal at both once ``bank_power`` counts the banks, and at 128 MHz the fill's
bound misses as well. The ECO took 22 spares and changed 46 nets, with no cell added, moved or
resized; its mapping estimated 4,051 um of wire by connectivity against 5,302 um with the
nearest spares, and its router left no short.

.. image:: pictures/mbf_cluster_route_signoff-24.png
   :width: 480
   :alt: mbf_cluster after routing, before fill (run signoff-24, release 1.7)

The top after routing, before fill, as the flow's picture stage draws it.

The miss at 128 MHz
-------------------

``scripts/failing_paths.tcl`` and ``scripts/failing_paths.py`` on the extraction raised for the
fill give 24 endpoints, all with the capture clock before the launch clock:

=====================================  ========  ========  =====  ====================
Unit                                   WNS ns    TNS ns    Ends   Launch to capture
=====================================  ========  ========  =====  ====================
select and add stages (``sum_a``)      -0.329    -1.088    8      -0.354 ns
reset recovery into ``u_tile0``        -0.213    -2.281    16     -0.568 ns
=====================================  ========  ========  =====  ====================

The select path starts at ``u_pair_combiner.select[15]`` and runs through three
``sg13g2_buf_1`` over 0.06 to 0.28 pF (slews up to 1.74 ns), 7.06 ns of data path in nine
cells. The recovery path leaves ``partition_reset[0].u_register`` through the reset bypass's
``sg13g2_o21ai_1``, which drives 0.10 pF at a 1.55 ns slew (1.23 ns), and then the partition's
own reset buffers. Neither net is one that the ECO taps, and the ECO's nets, which set release
1.6's 56 misses, now pass.

The nets that the ECO taps, on this build: drivers, capacitance on the base's and the ECO's
sign-off extraction and with the fill's rise, and slew likewise (``scripts/net_slews.tcl``):

============================  =========  =====================  =====================
Net                           Driver     Capacitance pF         Slew ns
============================  =========  =====================  =====================
``strobe``                    sdfrbpq_1  0.097 / 0.102 / 0.127  0.619 / 0.650 / 0.806
``align_sched``               sdfrbpq_1  0.021 / 0.043 / 0.051  0.155 / 0.283 / 0.335
``line_active``               sdfrbpq_1  0.027 / 0.105 / 0.127  0.189 / 0.672 / 0.807
``line_role``                 sdfrbpq_2  0.027 / 0.031 / 0.035  0.126 / 0.140 / 0.151
``u_align_schedule``          sdfrbpq_1  0.064 / 0.162 / 0.197  0.412 / 1.019 / 1.233
``.sched_seen``
``setup_role``                sdfrbpq_1  0.070 / 0.080 / 0.098  0.450 / 0.512 / 0.619
``align_beat[0]``             sdfrbpq_2  0.021 / 0.077 / 0.088  0.109 / 0.272 / 0.304
``align_beat[1]``             sdfrbpq_2  0.019 / 0.077 / 0.089  0.101 / 0.271 / 0.304
``align_beat[2]``             sdfrbpq_2  0.027 / 0.029 / 0.035  0.127 / 0.132 / 0.153
============================  =========  =====================  =====================

Each register now drives a short net into the partition feeds or its own buffers, where release
1.6 had ``align_beat[2]`` at 0.46 pF and 1.48 ns. ``sched_seen`` stays at 1.23 ns with the fill's
rise: the tap load steers the repair's sizing for timing, and its slew only where the load takes
a net past the kit's limit. Over the whole top, 450 nets of the ECO's top are over 1 ns on
sign-off's extraction and 658 with the fill's rise (worst 2.664 ns), against 450 and 603 in
release 1.6.

Before and after
----------------

.. list-table:: release 1.6 (signoff-23) against release 1.7 (signoff-24)
   :header-rows: 1

   * - Figure
     - Release 1.6, 115.2 MHz
     - Release 1.6, 128 MHz
     - Release 1.7, 115.2 MHz
     - Release 1.7, 128 MHz
   * - partition setup / hold (fast), sign-off
     - 0.000 (lockup latch) / +0.065 ns
     - +0.085 / +0.065 ns
     - 0.000 (lockup latch) / +0.065 ns
     - +0.085 / +0.065 ns
   * - ECO's top setup / hold, sign-off
     - +1.081 / +0.148 ns
     - +0.214 / +0.148 ns
     - +1.149 / +0.109 ns
     - +0.282 / +0.109 ns
   * - flat setup / hold, sign-off's extraction
     - +0.085 / +0.065 ns
     - +0.085 / +0.065 ns
     - +0.085 / +0.064 ns
     - +0.085 / +0.064 ns
   * - flat setup with the fill's rise
     - +0.079 ns
     - -0.496 ns, 57 ends
     - +0.079 ns
     - -0.329 ns, 24 ends
   * - CORE_CLK skew, flat / with the fill's rise
     - 0.647 / 0.635 ns
     - same
     - 0.582 / 0.662 ns
     - same
   * - power, partition / cluster, sign-off
     - 17.829 / 81.599 mW
     - 19.808 / 90.657 mW
     - 17.829 / 81.503 mW
     - 19.808 / 90.550 mW
   * - cluster with the banks in full (``bank_power``), goal
     - 83.64 mW (worked out), 83.0
     - 92.92 mW (worked out), 92.2
     - 83.542 mW, 83.0
     - 92.815 mW, 92.2
   * - IR drop, partition / top
     - 0.066 / 0.354%
     - 0.074 / 0.393%
     - 0.066 / 0.353%
     - 0.074 / 0.392%
   * - current density, highest use, partition / top
     - 60.0% / 52.8%
     - 66.6% / 58.7%
     - 60.0% / 56.8%
     - 66.6% / 63.1%
   * - utilization after placement, partition / top
     - 50.9 / 51.7%
     - same
     - 50.9 / 52.0%
     - same
   * - top nets over 1 ns slew, sign-off / with the fill's rise
     - 450 / 603
     - same
     - 450 / 658
     - same
   * - least density margin, partition / top
     - Metal2 +0.07 / Activ +0.78
     - same
     - Metal2 +0.07 / Activ +0.80
     - same
   * - DRC / LVS
     - clean at every level
     - same
     - clean at every level
     - same
   * - ECO: spares taken / nets changed
     - 22 / 47
     - same
     - 22 / 46
     - same
   * - ``make signoff`` / ``make handoff``
     - 163 min 10 s / 4 min 45 s
     - same run
     - 176 min 53 s / 5 min 12 s
     - same run

Not run
-------

The density windows (``scripts/density_report.py``) and the power breakdown were not run on
this build. Sign-off's ``ir`` with the west-end feed was not run at either grade, and
``bank_power``'s estimate was not fed to ``ir``. No sixth attempt at the 128 MHz grade was made
in this run.
