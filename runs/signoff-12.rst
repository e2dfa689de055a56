Release 1.2 (signoff-12)
========================

Run signoff-12 is ``make signoff`` and then ``make handoff`` from a clean
checkout of commit 8c3c26a, eight threads, started at 10:12. It is release
1.2. Both levels gave ``SIGNOFF PASS`` in one invocation with the power goals
in their configurations, and every own check passed::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
      power_mw 16.955 (at most 18.5)
      power_mw 77.636 (at most 83)

The partition is the one of signoff-11: every figure of its sign-off report
equals that run's, apart from a simulation time. The top's global routing took
14 minutes, of which about 10 in the incremental routing after repair, with the
trunk rule lifted and no GRT-0273 warning. A trial of the same stage that
routed every net afresh after the repair, in place of the incremental
routing, took 3 min 20 s in all; it is not in the flow. The top's first
repair round after detailed routing took about 20 minutes, most of it one
router thread in the central strip (route-stall-1), and three rounds ended
clean::

   round 0: misses slew 41 capacitance 9 setup -2.372 hold 0.135 branch 3
   round 1: misses slew 7 capacitance 3 setup 0.061 hold 0.142 branch 0
   round 3: clean slew 0 capacitance 0 setup 0.070 hold 0.152 branch 0

The round 0 setup miss was the ``scan_out[2]`` port, mended by one buffer.

Power
-----

From sign-off's reports and ``make power-breakdown`` on both runs:

.. list-table:: power by group, mW
   :header-rows: 1

   * - Group
     - mbf_tile, signoff-8
     - mbf_tile, signoff-12
     - mbf_cluster, signoff-8
     - mbf_cluster, signoff-12
   * - clock
     - 10.004
     - 4.728
     - 5.492
     - 5.359
   * - sequential
     - 11.165
     - 8.557
     - 3.316
     - 2.875
   * - combinational
     - 3.933
     - 3.670
     - 1.319
     - 1.342
   * - macro (partitions and banks)
     - 0
     - 0
     - 100.646
     - 68.060
   * - leakage (within the above)
     - 0.0048
     - 0.0043
     - 0.0068
     - 0.0068
   * - total
     - 25.102
     - 16.955
     - 110.773
     - 77.636

.. list-table:: power by unit, mW
   :header-rows: 1

   * - Unit
     - signoff-8
     - signoff-12
   * - partition: clock tree
     - 10.016
     - 4.747
   * - partition: elastic buffer
     - 3.049
     - 2.936
   * - partition: tap select
     - 2.384
     - 2.418
   * - partition: interpolators
     - 2.014
     - 1.984
   * - partition: delay lines
     - 1.662
     - 1.658
   * - partition: delay table
     - 1.228
     - 1.215
   * - partition: subaperture adders
     - 1.018
     - 0.925
   * - partition: correlators
     - 2.622
     - 0.737
   * - partition: tile configuration
     - 0.821
     - 0.046
   * - partition: beat pipeline, aligner, lockups
     - 0.288
     - 0.290
   * - top: clock tree
     - 5.508
     - 5.409
   * - top: pair combiner
     - 2.571
     - 2.586
   * - top: banks
     - 0.323
     - 0.314
   * - top: downlink
     - 0.785
     - 0.303
   * - top: uplink
     - 0.554
     - 0.611
   * - top: line control
     - 0.543
     - 0.508
   * - top: resets
     - 0.031
     - 0.031
   * - top: four partitions and their input buffers
     - 100.458
     - 67.874

The cluster takes 77.636 mW, 29.9% below release 1.1's 110.773 mW, or 64.7 mA
per rail at 1.20 V against 92.3 mA.

Before and after
----------------

.. list-table:: release 1.1 (signoff-8) against release 1.2 (signoff-12)
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-12
   * - placed cells, fill excluded, partition / top
     - 15,864 / 10,224
     - 14,977 / 10,263
   * - cell area, partition / top (um2)
     - 328,145 / 220,742
     - 310,908 / 221,555
   * - registers behind a clock gate, partition / top
     - 1,152 of 2,864 / 1,096 of 1,642
     - 1,861 of 2,864 / 1,182 of 1,642
   * - clock gates, partition / top
     - 8 / 16
     - 18 / 19
   * - partition setup, slow, func / shift (ns)
     - +0.052 / +7.395
     - 0.000 / +7.135
   * - partition hold, fast (ns)
     - +0.081 func, +0.051 shift
     - +0.067 both modes
   * - top setup, slow, func / shift (ns)
     - +0.055 / +16.512
     - +0.070 / +17.392
   * - top hold, fast (ns)
     - +0.149
     - +0.152
   * - flat setup / hold (ns)
     - +0.045 / +0.009
     - +0.057 / +0.067
   * - flat CORE_CLK insertion / skew (ns)
     - 2.666 to 3.209 / 0.544
     - 2.580 to 3.118 / 0.538
   * - flat LCLKn insertion / skew (ns)
     - 1.219 to 1.248 / 0.028
     - 1.130 to 1.180 / 0.050
   * - latest Gray bit / widest spread (ns)
     - 3.402 / 0.343
     - 3.130 / 0.332
   * - static IR drop, partition / top
     - 0.077% / 0.115%
     - 0.057% / 0.078%
   * - utilization after placement, partition / top
     - 51.5% / 50.6%
     - 50.1% / 50.4%
   * - stricter antenna deck, partition / top
     - no marker / bank 0 ``A_DIN`` at 218.2 standing (ECO's top)
     - no marker / no marker

The partition's setup of 0.000 ns is the lockup latch ``scan_lockup0``,
which borrows its full window. Its worst flip-flop check is the read
pointer's 0.8 ns bound into its first synchronizer at +0.057 ns, and the
recovery into the lane side's reset synchronizer holds +0.064 ns (+0.052 ns in
release 1.1, where it was the worst). The clock gates counted at the top are the banks' 16 and the downlink's
three. Registers behind a gate are those whose clock net is not the free
tree's, as ``make power-breakdown`` counts them.

Mutants caught: partition 96.7% of all and 90% of control (29 of 30 and 18 of
20), top 100% and 90%; the three partition survivors and two top survivors
are those argued in mutants-3. Line and branch coverage is 100% at both
levels, the new enables included.

``make handoff`` gathered 12 files for the partition and 18 for the top from
the flow's views and passed in 4 min 0 s, the LEFs with antenna data on every
signal pin and the GDS with every cell defined once::

   build/handoff/mbf_tile: 12 files
   build/handoff/mbf_cluster: 18 files
   PASS handoff

``make signoff`` took 121 min 30 s. The stricter antenna deck found no
marker at either level::

   0 marker polygons, 0 over the allowed ratio of 220
   PASS antenna_strict

With the partition's antenna data, the top's global routing found 57
antenna violations before repair and mended them all with jumpers and 24
diodes, beside the 654 diodes at the partition edges, and the repair rounds
after detailed routing found 8 and then 1 more and added 12 and 8 diodes. Not run: crosstalk analysis and
the kit's density deck, as in earlier releases.

Layout
------

.. image:: pictures/mbf_cluster_route_signoff-12.png
   :width: 600

.. image:: pictures/mbf_tile_route_signoff-12.png
   :width: 400
