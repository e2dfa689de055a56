Release 1.4 (signoff-21)
========================

Run signoff-21 is ``make signoff`` and then ``make handoff`` from a clean checkout of
commit 50f2d3f and an empty build folder, started at 04:43. The flow ran on eight threads
and the ECO's router on its fixed twelve. ``make signoff`` took 113 min 39 s and exited
0, and ``make handoff`` took 3 min 2 s and exited 0. It is release 1.4:
release 1.3's design with fill at both levels and on the ECO's top, the kit's density
rules in all three sign-off configurations, the fill's timing bound among the own
checks, and the hand-off of the ECO's top with the partition.

All three sign-off runs passed in the one invocation, with the density rules::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   figures: ... cell_area_um2=2.2478e+05 wire_length_um=1.5228e+06 power_mw=79.879 period_ns=8.68 setup_slack_ns=0.81925 hold_slack_ns=0.14958
   PASS four_state, scan_shift, utilization, latency, clock_report, gray_report, flat_timing, antenna_strict, fill_abstract
   PASS fill_bound: every setup, hold, clock and Gray limit is met with the fill's rise
   PASS handoff (build/handoff/mbf_tile: 12 files, build/handoff/mbf_cluster: 18 files)

The hand-off's GDS of the top is the ECO's (same SHA-256 as
``build/eco/mbf_cluster/final.gds``).

The partition's and the base top's final DEFs are byte for byte those of signoff-20
(commit a3a53ba), and the ECO's DEF is that of the trial on signoff-20's base at this
commit. The ``record`` rows that the run wrote into ``runs/signoff.csv`` are committed
with this record.

.. image:: pictures/mbf_cluster_fill_signoff-21.png
   :width: 600
   :alt: Metal2 (blue) and Metal4 (red) of the ECO's top at x 1975 to 2055 um, y 995 to
         1045 um, around spare group 0 in the central strip; fill in the lighter shades

The picture shows the central strip around spare group 0, where the ECO's new wires
run. Metal2 fill stands in the gaps between the vertical wires and Metal4 fill between
the horizontal ones. Around the ECO's new wires the fill was taken out and put back
with its spacing kept.

Sign-off times
--------------

=================  =========  =================  =======
Configuration      DRC        of it, density     LVS
=================  =========  =================  =======
mbf_tile           569 s      142 s              220 s
mbf_cluster        1,142 s    528 s              350 s
mbf_cluster_eco    1,226 s    532 s              492 s
=================  =========  =================  =======

Other jobs ran beside the sign-off runs (a CI trial of the same commit during the ECO,
and the density window report during the ECO's DRC), so these times are high. In
signoff-20, on the same partition, DRC took 286 s of which the density deck 139 s.
Release 1.3's run (signoff-17), without the density rules, took 319, 1,085 and 1,110 s
of DRC and 159, 368 and 477 s of LVS on the three.

Before and after
----------------

.. list-table:: release 1.3 (signoff-17) against release 1.4 (signoff-21)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - density rules in sign-off
     - not run (8 global rules failed at each level without fill, density-1)
     - pass at all three configurations
   * - placed cells, partition / top (sign-off ``placed_cells``)
     - 15,331 / 11,279
     - 15,331 / 11,216
   * - cell area, partition / top
     - 315,653 / 225,254 um2
     - 315,653 / 224,775 um2
   * - power, partition / cluster (typical, sustained workload)
     - 17.413 / 79.080 mW (ECO's top, B line unpaired), 79.816 mW (base's top)
     - 17.413 / 79.879 mW (ECO's top, B line paired), 79.821 mW (base's top)
   * - partition setup / hold
     - 0.000 (lockup latch) / +0.064 ns
     - 0.000 (lockup latch) / +0.064 ns
   * - top setup / hold, slow / worst corner
     - +0.634 / +0.142 ns (ECO's top)
     - +0.819 / +0.150 ns (ECO's top), +0.819 / +0.151 ns (base's top)
   * - flat setup (func, slow) / hold (worst), sign-off's extraction
     - +0.054 / +0.061 ns
     - +0.054 / +0.062 ns
   * - flat setup / hold with the fill's rise (``fill_bound``)
     - not run
     - +0.046 / +0.048 ns
   * - flat CORE_CLK insertion / skew
     - 2.506 to 3.057 / 0.551 ns
     - 2.522 to 3.069 / 0.547 ns
   * - flat LCLKn insertion / skew
     - 1.122 to 1.177 / 0.055 ns
     - 1.122 to 1.177 / 0.055 ns
   * - latest Gray bit / widest spread, slow
     - 3.023 / 0.332 ns
     - 3.039 / 0.333 ns
   * - static IR drop, partition / top
     - 0.057% / 0.080%
     - 0.057% / 0.080%
   * - stricter antenna deck, partition / top
     - no marker / one gate at 215.7, standing under 220
     - no marker / no marker

The top's cells differ from release 1.3's because its setup repair now aims at 0.8 ns
(fill-2); the partition's layout is release 1.3's, with fill added. The ECO's power is
0.06 mW over the base's: the bench's sustained workload now strobes B in phase with A,
so the line is paired under the new rule, as it is on the base.

Density
-------

The kit's deck gives each layer's global figure, against 35 to 60% for the metals, Activ
35 to 55%, TopMetal 25 to 70% and GatPoly at least 15%; ``scripts/density_report.py``
gives the least and most covered 800 x 800 um window (step 400 um), here on the GDS that
each deck read. The partition is smaller than one window. Release 1.3's global figures,
without fill, are those of density-1 and stand in the brackets after a semicolon or alone.

=========  ===================  ===================================  ===================================
Layer      Partition (1.3)      Base top (least / most window; 1.3)  ECO's top (least / most window)
=========  ===================  ===================================  ===================================
Activ      36.09% (34.90)       35.72% (35.30 / 35.88; 32.85)        35.72% (35.30 / 35.88)
GatPoly    22.62% (22.62)       21.02% (20.31 / 21.98; 21.02)        21.02% (20.31 / 21.98)
Metal1     39.02% (27.75)       39.36% (38.60 / 39.75; 28.77)        39.36% (38.60 / 39.75)
Metal2     35.33% (9.28)        37.99% (35.50 / 40.20; 16.91)        37.98% (35.50 / 40.20)
Metal3     38.15% (12.97)       40.81% (39.31 / 43.67; 21.61)        40.82% (39.31 / 43.67)
Metal4     40.53% (9.57)        41.50% (39.86 / 44.89; 19.18)        41.48% (39.87 / 44.89)
Metal5     41.99% (8.53)        42.24% (41.56 / 43.11; 13.28)        42.25% (41.58 / 43.16)
TopMetal1  27.63% (0)           40.96% (38.11 / 42.94; 10.48)        40.96% (38.11 / 42.94)
TopMetal2  29.31% (0)           36.61% (35.92 / 37.62; 5.62)         36.61% (35.92 / 37.62)
=========  ===================  ===================================  ===================================

Every window rule passed as well. The partition's Metal2 has the least margin, 0.33
points, and its TopMetal1 2.63 points, since its fill leaves the top's TopMetal1 stripes
and its own Metal5 straps open.

Fill by layer, from each level's fill report; the top's figures are its own fill,
without the partitions':

=========  ========================  ========================
Layer      Partition, shapes / um2   Top, shapes / um2
=========  ========================  ========================
Activ      779 / 6,886               9,813 / 95,840
Metal1     10,249 / 65,063           18,544 / 194,127
Metal2     36,818 / 150,411          34,592 / 302,419
Metal3     23,864 / 145,353          19,086 / 241,666
Metal4     12,288 / 178,735          20,135 / 242,510
Metal5     9,507 / 193,161           28,819 / 471,166
TopMetal1  2,700 / 159,531           10,789 / 669,407
TopMetal2  2,769 / 169,219           10,765 / 652,201
=========  ========================  ========================

The ECO
-------

The ECO took 28 min in two rounds. In round 1 its router left the short of signoff-19
at ``spare_0_o21ai_1_0``'s output, under the base's wire of
``u_pair_combiner.u_bank6.data_q[28]``::

   short on Metal2 at (2004.860, 1021.715) - (2005.060, 1022.005) between eco_pair_spare_0_o21ai_1_0_y and u_pair_combiner.u_bank6.data_q[28], at spare_0_o21ai_1_0: u_pair_combiner.u_bank6.data_q[28] routed again in the next round
   0 shorts, 0 held nets routed again and 0 spares left out in the next round

Round 2 routed that net again whole with the ECO's 45 nets and ended with only the known
false marker between ``spare_1_low_3`` and ``spare_1_low_4`` (eco-m2-marker). The ECO
took 22 spares of groups 0, 1 and 3, as signoff-19's had, and changed 46 nets; sign-off
counted 47 nets routed again. ``eco/wire_changes.py``::

   PASS: only the 46 changed nets differ, and none of the 766 clock nets

Around its new metal the ECO took out 1, 203, 2 and 242 fill shapes on Metal1 to Metal4
(448 in all, whole pieces) and put 193 back (Metal1 1, Metal2 77, Metal4 115). Its new
Metal3 and Metal5 run in the central strip, whose wiring leaves almost no room for fill.
Sign-off's ``frozen`` passed all seven items with 0 changes, ``base_layers`` included,
with no except, and the goals ``cells_added``, ``cells_moved`` and ``cells_resized`` read 0.

Own checks and the fill's bound
-------------------------------

Every own check passed on the ECO's top and the partition. ``latency`` read 5.979
cycles, ``antenna_strict`` found no marker at either level, and ``fill_abstract`` found
every fill shape inside an obstruction of its level's abstract (98,195 metal shapes in
the partition, 142,475 at the ECO's top).

``fill_bound`` extracted each level with its fill grounded and took each layer's largest
rise over windows of 100 um, for quiet nets and the others apart:

=========  =====================  =====================
Layer      Partition              ECO's top
=========  =====================  =====================
Metal2     16.8% / 6.2%           23.4% / 21.1%
Metal3     18.4% / 7.5%           24.3% / 8.8%
Metal4     29.2% / 7.8%           7.5% / 3.4%
Metal5     --                     9.8% / 2.4%
=========  =====================  =====================

Each net was raised by its layers' rises, or its own where higher (mean factor 1.191 in
the partition and 1.225 at the top), on late paths, with sign-off's extraction on early
ones:

=====================================  ===================  ===========================
Session                                Sign-off extraction  With the fill's rise
=====================================  ===================  ===========================
flat, func, slow setup                 +0.054 ns            +0.046 ns
flat, func, fast hold                  +0.062 ns            +0.048 ns
flat, shift, slow / fast setup         +17.343 / +18.795    +17.019 / +18.683 ns
partition alone, func, slow setup      +0.000 ns (latch)    +0.000 ns (latch)
partition alone, func, fast hold       +0.064 ns            +0.054 ns
CORE_CLK insertion / skew (slow)       2.522 to 3.069 ns,   2.588 to 3.166 ns,
                                       0.547 ns             0.578 ns (4.6, 0.7)
LCLKn insertion / skew (slow)          1.122 to 1.177 ns,   1.136 to 1.200 ns,
                                       0.055 ns             0.063 ns (2.7, 0.5)
Gray, latest bit / spread (slow)       3.039 / 0.333 ns     3.112 / 0.406 ns (4.0, 1.0)
=====================================  ===================  ===========================

The flat miss of signoff-19 (-0.041 ns from ``align_beat[0]`` to a partition's FIFO read)
is gone: the top's nets into the partitions' schedule, firing and configuration pins are
quiet, and flat setup with the rise now ends at +0.046 ns.

Not run or not settled
----------------------

- The fill's bound is far above most nets' own rise (fill-2); no chip-level fill over
  the block was modelled beyond the abstracts' obstructions.
- The ECO's scratch routing holds the clock trunks at the LEF's spacing (R45), and the
  corridors that its rerouted nets leave are not filled again.
- Crosstalk analysis was not run.
