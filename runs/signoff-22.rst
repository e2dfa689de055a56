Release 1.5 (signoff-22)
========================

Run signoff-22 is ``make signoff`` and then ``make handoff`` from a clean checkout of
commit 942ca15 and an empty build folder, started at 08:47. The flow ran on eight threads
and the ECO's router on its fixed twelve. ``make signoff`` took 113 min 18 s and exited
0, and ``make handoff`` took 3 min 48 s and exited 0. It is release 1.5: release 1.4's
design with the top's supply grid made for the feed that the chip can give it. The top's
TopMetal2 straps are 5.0 um wide instead of 2.2 um, the bands from their ends to the
die's edge are open in the fill and the abstract, the partition's TopMetal2 fill lanes
follow the straps, and sign-off's ``ir`` check is fed at the strap ends at the top and
at the crossings of the top's TopMetal1 stripes over the partition's Metal5 straps
(Design plan, Power grid).

All three sign-off runs passed in the one invocation, with the density rules and the
fed ``ir`` check::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 321 s
           note: static, with ideal supplies: VSS at the 34 points of power.sources; VDD at the 32 points of power.sources
   PASS four_state, scan_shift, utilization, latency, clock_report, gray_report, flat_timing, antenna_strict, fill_abstract
   PASS fill_bound: every setup, hold, clock and Gray limit is met with the fill's rise
     mbf_cluster.sources.toml: 66 points, as the grid of build/eco/mbf_cluster/final.odb gives them
   PASS current_density: runs judged 2, layer figures 42, the highest at 57.1% of its limit (mbf_tile VSS Via3 vias)
   PASS handoff (build/handoff/mbf_tile: 12 files, build/handoff/mbf_cluster: 18 files)

The hand-off's GDS of the top is the ECO's (same SHA-256 as
``build/eco/mbf_cluster/final.gds``). The ECO took the same 22 spares in the same two
rounds as in signoff-21, changed the same 46 nets, and took out and put back the same
fill (448 and 193 shapes); its final DEF is that of the trial of this commit's grid on
signoff-21's build. The ``record`` rows that the run wrote into ``runs/signoff.csv``
are committed with this record.

Sign-off's ``frozen`` figure ``nets_rerouted`` reads 47 here as in signoff-21, against
the ECO's 46 changed nets. Comparing signoff-21's ``frozen/start.def`` and
``frozen/final.def`` net by net found exactly the 46 nets of ``changed_nets.txt`` and
no other, the supply nets identical, and the fill changed by 412 shapes out and 157 in
on Metal2 to Metal4, the ECO's 448 and 193 less 36 put back unchanged. Sign-off's
``frozen`` check keeps the fill in its wire table under one entry named ``fill``
(``checks/frozen.py``, read, not changed), which makes the 47th. No net is named
``fill``.

``current_density`` at this commit printed, for each net, that sign-off fed it over its
block pins, where the run fed it at its sources. Its figures are those of the solver's
current files either way; the line now names the feed from sign-off's note (commit
2927a20).

.. image:: pictures/mbf_cluster_supply_entries_signoff-22.png
   :width: 400
   :alt: TopMetal2 (blue) and TopMetal1 (red) of the ECO's top at x 0 to 90 um, y 20 to
         160 um, the west edge; fill in the lighter shades

The picture shows the top's west edge. The 5.0 um TopMetal2 straps (dark blue) end at
x = 12.00 um, and along each of them a band out to the die's edge holds no TopMetal2
fill (light blue), while TopMetal1 fill (light red) stands under it. The chip's
TopMetal2 feed enters there.

Feed and drop
-------------

Beside the run, sign-off's ``ir`` check ran on this build with ``-D feed=`` for the
recorded cases, each with its own ``--out``: the ECO's top from the west ends only and
over its whole straps, and the partition over its pins. Release 1.4's figures with the
feeds are those of run supply-feed-1.

====================================  =================  =================
Level and feed                        Release 1.4        Release 1.5
====================================  =================  =================
top, both strap ends, VDD / VSS       0.573 / 0.563%     0.345 / 0.341%
top, west ends only, VDD / VSS        1.962 / 1.888%     1.098 / 1.063%
top, whole straps held ideal          0.080 / 0.079%     0.070 / 0.070%
partition, at the crossings           0.062 / 0.060%     0.062 / 0.060%
partition, at its pins                0.057 / 0.055%     0.057 / 0.055%
block, both levels as fed             0.635%             0.407%
====================================  =================  =================

Release 1.4's sign-off fed the top over its whole straps (0.080%). Each worst point of
the top is a partition's pins (``u_tile2`` both ends, ``u_tile3`` west only). The west
case misses the top's 1.0% and is recorded for the chip, which must feed both ends.

Current density
---------------

The worst of both rails, from ``current_density`` on sign-off's current files.
Release 1.4's are those of supply-feed-1, fed at the strap ends. Vias are given per cut
on the per-area reading of the LEF's figure.

=========  =====================  =====================  ==================  ============
Layer      Top, release 1.4       Top, release 1.5       Partition, both     Figure
=========  =====================  =====================  ==================  ============
Metal1     0.754 mA/um            0.402 mA/um            0.095 mA/um         1 mA/um
Via1-3     0.0142 mA              0.0081 mA              0.0083 mA           0.0144 mA
Metal4     0.103 mA/um            0.082 mA/um            0.039 mA/um         2 mA/um
Via4       0.0142 mA              0.0081 mA              0.0074 mA           0.0144 mA
Metal5     0.283 mA/um            0.236 mA/um            0.062 mA/um         2 mA/um
TopVia1    0.070 mA               0.058 mA                                   0.247 mA
TopMetal1  0.324 mA/um            0.251 mA/um                                15 mA/um
TopVia2    0.456 mA (2 cuts)      0.196 mA (4 cuts)                          8.1 mA
TopMetal2  1.032 mA/um            0.438 mA/um                                16 mA/um
=========  =====================  =====================  ==================  ============

The wider straps take the current at the ends at less than half the density, and the
top's Via1 to Via4 stacks beside the east feed fall from 98.5% to 56% of their figure,
since the Metal1 rails no longer carry as much current in from the edge.

Before and after
----------------

.. list-table:: release 1.4 (signoff-21) against release 1.5 (signoff-22)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - TopMetal2 straps, width / pitch / count
     - 2.2 / 75.6 um / 16 VDD, 17 VSS
     - 5.0 / 75.6 um / 16 VDD, 17 VSS
   * - TopMetal1 stripes, width / pitch
     - pairs of 4.0 um, 2.0 um apart / 74.97 um
     - unchanged
   * - strap ends to the die's edge
     - closed by TopMetal2 fill and the abstract
     - open bands, strap width and 3 um either side
   * - TopMetal2 density at the top: straps / own fill / own total / whole layout
     - 5.62% / 652,201 um2 / 20.83% / 36.61%
     - 12.78% / 578,769 um2 / 26.28% / 40.18%
   * - TopMetal1 density at the top: stripes / own fill / whole layout
     - 10.48% / 669,407 um2 / 40.96%
     - 10.48% / 669,407 um2 / 40.96%
   * - partition TopMetal2 density (its fill alone)
     - 29.31% (2,769 shapes)
     - 25.83% (2,485 shapes)
   * - power, partition / cluster (typical, sustained workload)
     - 17.413 / 79.879 mW (ECO's top), 79.821 mW (base's top)
     - 17.413 / 79.879 mW (ECO's top), 79.822 mW (base's top)
   * - partition setup / hold
     - 0.000 (lockup latch) / +0.064 ns
     - 0.000 (lockup latch) / +0.064 ns
   * - top setup / hold
     - +0.819 / +0.150 ns (ECO's top), +0.819 / +0.151 ns (base's top)
     - +0.819 / +0.150 ns (ECO's top), +0.819 / +0.151 ns (base's top)
   * - flat setup / hold, sign-off's extraction
     - +0.054 / +0.062 ns
     - +0.054 / +0.062 ns
   * - flat setup / hold with the fill's rise (``fill_bound``)
     - +0.046 / +0.048 ns
     - +0.046 / +0.048 ns
   * - flat CORE_CLK insertion / skew
     - 2.522 to 3.069 / 0.547 ns
     - 2.522 to 3.069 / 0.547 ns
   * - flat LCLKn insertion / skew
     - 1.122 to 1.177 / 0.055 ns
     - 1.122 to 1.177 / 0.055 ns
   * - latest Gray bit / widest spread, slow
     - 3.039 / 0.333 ns
     - 3.039 / 0.333 ns
   * - utilization after placement, partition / top
     - 50.7 / 51.6%
     - 50.7 / 51.6%
   * - global route overflow, top
     - 0
     - 0
   * - route stage / detailed router, partition
     - 6 min 2 s / 1 min 7 s
     - 6 min 6 s / 1 min 6 s
   * - route stage / detailed router, top
     - 14 min 45 s / 3 min 53 s
     - 15 min 22 s / 4 min 8 s
   * - DRC / LVS, partition
     - 569 / 220 s
     - 564 / 189 s
   * - DRC / LVS, base's top
     - 1,142 / 350 s
     - 1,115 / 395 s
   * - DRC / LVS, ECO's top
     - 1,226 / 492 s
     - 1,233 / 499 s

DRC and LVS are clean at every level in both runs, with the density rules. The timing
figures did not move but for the top's shift-mode setup (+17.552 against +17.553 ns),
since the straps lie on TopMetal2, above every signal layer. The base's power moved by
0.001 mW. Both runs had other jobs
beside them (in this one, a trial of the same grid on a second build and a CI trial),
so the times are not a clean comparison.

Density
-------

Global figures from the kit's deck (release 1.4's in brackets where they differ):

=========  ==================  ==================  ==================
Layer      Partition           Base top            ECO's top
=========  ==================  ==================  ==================
Activ      36.09%              35.72%              35.72%
GatPoly    22.62%              21.02%              21.02%
Metal1     39.02%              39.36%              39.36%
Metal2     35.33%              37.99%              37.98%
Metal3     38.15%              40.81%              40.82%
Metal4     40.53%              41.50%              41.48%
Metal5     41.99%              42.24%              42.25%
TopMetal1  27.63%              40.96%              40.96%
TopMetal2  25.83% (29.31)      40.18% (36.61)      40.18% (36.61)
=========  ==================  ==================  ==================

Every window rule passed as well. The partition's TopMetal2 now has 0.83 points over the
rule's 25%, the least margin after its Metal2's 0.33 points: its fill leaves a 6.0 um
lane for each 5.0 um strap. The top's own Activ fill is 9,726 shapes and 95,553 um2
against 9,813 and 95,840 um2 in signoff-21. ``scripts/fill.py`` keeps Activ fill 1.1 um
from every instance in the top cell of the routed GDS, and the supply grid's vias are
instances there, so the Activ fill under the TopVia2 arrays, now 4.0 x 5.0 um instead
of 4.0 x 2.2 um, shrank. This was read from the script, not measured shape by shape.
The global Activ figure is 35.72% in both.

The new own checks fail on bad inputs
-------------------------------------

``supply_sources`` at this commit, run on release 1.4's ECO top (signoff-21's build),
whose 2.2 um straps put the end points 1.4 um further out, fails on both top files and
passes on the partition's, whose crossings did not move::

   FAIL supply_sources: signoff/mbf_cluster.sources.toml differs from the grid of /var/cache/mbf-r15d/eco/mbf_cluster/final.odb
   FAIL supply_sources: signoff/mbf_cluster.sources-west.toml differs from the grid of /var/cache/mbf-r15d/eco/mbf_cluster/final.odb
     mbf_tile.sources.toml: 280 points, as the grid of /var/cache/mbf-r15d/eco/mbf_cluster/final.odb gives them

Its generator failed on a broken strap (supply-feed-1). ``tests/current_density.sh``
on this build saw ``current_density`` fail on its six bad inputs (a wire and a via over
their figures, an unparsed line, a layer without a figure, a piece on no shape, a
missing voltage file) and pass on the build's own runs::

   current_density build: passes as it must
   current_density test: 8 passed, 0 failed

Not run
-------

The density windows (``scripts/density_report.py``) were not run on this build. The
partition's standalone ``ir`` over its pins and the top's west and whole-strap cases ran
beside the run, not in it.
