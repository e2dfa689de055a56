Spare cells at both levels (signoff-15)
=======================================

Run signoff-15 is ``make signoff`` from a clean checkout of commit de8ebee,
eight threads, 94 minutes, exit 0. It is release 1.2's design with spare
cells at both levels: eight groups a level of 27 cells (two scan flip-flops
with reset, gates, a buffer, a delay cell and an antenna diode) and seven tie
cells each, created after global placement by the registers of the logic
that a late change would touch. At the top the other cells were placed again
around the held groups (run signoff-13); the partition keeps its first
placement (run signoff-14).

Both levels passed, with every own check::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=2.2525e+05 ... power_mw=79.816 period_ns=8.68 setup_slack_ns=0.61607 hold_slack_ns=0.15015
   PASS four_state, scan_shift, utilization, latency, clock_report, gray_report, flat_timing, antenna_strict

.. image:: pictures/mbf_cluster_spares_signoff-15.png
   :width: 100%
   :alt: the top of signoff-15 with its spare groups highlighted

The top's groups stand by line control and the alignment schedule (x 1999 to
2107 um), by the pair combiner's select and add registers (1586 to 1705 um),
by the downlink (1006 to 1128 um), all in the central strip, and by the
uplink registers in the north strip (1715 to 1884 um). The partition's eight
groups stand in two columns (x 147 to 240 and 566 to 645 um) at heights from
83 to 669 um, from the elastic buffer to the correlators.

Before and after
----------------

.. list-table:: release 1.2 (signoff-12) against signoff-15
   :header-rows: 1

   * - Figure
     - signoff-12
     - signoff-15
   * - placed cells, fill, antenna diodes and spares excluded, partition / top
     - 14,977 / 10,263
     - 15,044 / 10,262
   * - spare cells with their tie cells, partition / top
     - none
     - 272 / 272 (216 spares, 56 ties), 3,397 um2 at each level
   * - cell area, partition / top (um2, sign-off ``cell_area_um2``)
     - 310,908 / 221,555
     - 315,650 / 225,254
   * - utilization after placement, partition / top
     - 50.1% / 50.4%
     - 50.7% / 51.6%
   * - power, partition / cluster (typical, workload)
     - 16.955 / 77.636 mW
     - 17.413 / 79.816 mW
   * - partition setup / hold (ns)
     - 0.000 (lockup latch) / +0.067
     - 0.000 (lockup latch) / +0.064
   * - top setup / hold (ns)
     - +0.070 / +0.152
     - +0.616 / +0.150
   * - flat setup / hold (ns)
     - +0.057 / +0.067
     - +0.054 / +0.062
   * - flat CORE_CLK insertion / skew (ns)
     - 2.580 to 3.118 / 0.538
     - 2.500 to 3.051 / 0.551
   * - flat LCLKn insertion / skew (ns)
     - 1.130 to 1.181 / 0.050
     - 1.122 to 1.177 / 0.055
   * - latest Gray bit / widest spread (ns)
     - 3.130 / 0.332
     - 3.019 / 0.331
   * - static IR drop, partition / top
     - 0.057% / 0.078%
     - 0.057% / 0.080%
   * - stricter antenna deck, partition / top
     - no marker / no marker
     - no marker / two markers of one gate in bank 1 at 215.7, standing
   * - scan registers, partition / top chains
     - 2,862 / 13,090
     - 2,878 / 13,170

The cluster's power rose by 2.18 mW to 79.816 mW, under the goal of 83.0 mW:
0.46 mW in each partition and 0.35 mW in the top's own cells. It was not
broken down further. The top's worst setup path moved from the add into the
uplink register (``sum_b`` to ``ul_data``, +0.070 ns in signoff-12) to the
select stage (``select[1]`` to ``sum_a[6]``, +0.616 ns) once the top's cells
were placed again around the held groups; the paths were not compared in
detail. The stricter deck's two markers lie at (1258.9, 935.3) um inside bank
1's outline, one gate at a ratio of 215.7, under the 220 that the stricter
deck lets stand with its reason; sign-off's antenna check passes it.

The placed cell counts come from the final databases, cells of type CORE
without fill, the flow's antenna diodes and the spares, counted by an
OpenROAD query over ``final.odb``. The spares line is the floorplan check's.

Not run: ``make handoff`` (release 1.3 hands over from the release run), the
ECO.
