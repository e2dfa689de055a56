Release 1.3 (signoff-17)
========================

Run signoff-17 is ``make signoff`` and then ``make handoff`` from a clean
checkout of commit 47a0c1d and an empty build folder, started at 18:57. The
flow ran on eight threads and the ECO's router on its fixed twelve.
``make signoff`` took 89 min 53 s and exited 0, and ``make handoff`` took
3 min 1 s and exited 0. It is release 1.3: the base with spare cells at both
levels (as in signoff-15), the strobe-phase ECO laid onto the base's routed
top, and the hand-off of the ECO's top with the partition.

All three sign-off runs passed in the one invocation, and the eight own
checks passed on the ECO's top::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   figures: ... cell_area_um2=2.2525e+05 wire_length_um=1.5201e+06 power_mw=79.08 period_ns=8.68 setup_slack_ns=0.63358 hold_slack_ns=0.14182
   PASS four_state, scan_shift, utilization, latency, clock_report, gray_report, flat_timing, antenna_strict
   PASS handoff (build/handoff/mbf_tile: 12 files, build/handoff/mbf_cluster: 18 files)

The hand-off's GDS of the top is the ECO's (same SHA-256 as
``build/eco/mbf_cluster/final.gds``). Both levels' final DEFs are byte for
byte those of signoff-15, and the ECO's DEF is byte for byte that of run
eco-1's trial F. The ``record`` rows that the run wrote into
``runs/signoff.csv`` are committed with this record.

.. image:: pictures/mbf_cluster_eco_nets_signoff-17.png
   :width: 100%
   :alt: the central strip of the ECO's top, with the nets that the ECO routed again or added

Before the run, the ECO was run again on a copy of signoff-15's build at
commit 7581c11, with the mapping that leaves the taken spare flip-flops free
of ``dont_touch``. Its DEF equalled trial F's, its sign-off configuration
passed (32 checks, ``record`` compared), every own check passed on its top,
``scan_shift`` included, which had failed in eco-1, and ``make handoff`` with
the ECO's top passed.

Before and after
----------------

.. list-table:: release 1.2 (signoff-12) against release 1.3 (signoff-17)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - placed cells, fill, antenna diodes and spares excluded, partition / top
     - 14,977 / 10,263
     - 15,044 / 10,262 (the ECO adds none)
   * - spare cells with their tie cells, partition / top
     - none
     - 272 / 272 (216 spares and 56 ties a level), 3,397 um2 a level; the
       ECO took 22 of the top's 216 spares
   * - cell area, partition / top (sign-off ``cell_area_um2``)
     - 310,908 / 221,555 um2
     - 315,653 / 225,254 um2
   * - utilization after placement, partition / top
     - 50.1% / 50.4%
     - 50.7% / 51.6%
   * - power, partition / cluster (typical, sustained workload)
     - 16.955 / 77.636 mW
     - 17.413 / 79.080 mW (ECO's top), 79.816 mW (base's top)
   * - partition setup / hold
     - 0.000 (lockup latch) / +0.067 ns
     - 0.000 (lockup latch) / +0.064 ns
   * - top setup / hold, slow / worst corner
     - +0.070 / +0.152 ns
     - +0.634 / +0.142 ns (ECO's top), +0.616 / +0.150 ns (base's top)
   * - flat setup (func, slow) / hold (worst)
     - +0.057 / +0.067 ns
     - +0.054 / +0.061 ns
   * - flat CORE_CLK insertion / skew
     - 2.580 to 3.118 / 0.538 ns
     - 2.506 to 3.057 / 0.551 ns
   * - flat LCLKn insertion / skew
     - 1.130 to 1.181 / 0.050 ns
     - 1.122 to 1.177 / 0.055 ns
   * - latest Gray bit / widest spread, slow
     - 3.130 / 0.332 ns
     - 3.023 / 0.332 ns
   * - static IR drop, partition / top
     - 0.057% / 0.078%
     - 0.057% / 0.080%
   * - stricter antenna deck, partition / top
     - no marker / no marker
     - no marker / two markers of one gate inside bank 1's outline at a ratio
       of 215.7, standing under 220
   * - scan registers, partition / top chains
     - 2,862 / 13,090
     - 2,878 / 13,170

The flat, clock, Gray and antenna figures are the own checks' on the ECO's
top. The ECO's power is 0.74 mW under the base's because the bench's sustained
workload strobes its B line in phase 2 of its A strobe. Under the new rule
that line is unpaired, so its bank reads and pair adds drop out of the
activity. The base's figure pairs it.

The ECO
-------

The patch (``eco/pair_phase.v``) was mapped by Yosys onto the spare types
and laid onto the nearest free spares by ``eco/map_spares.py``:

.. list-table:: spares taken, by type and group
   :header-rows: 1

   * - Type
     - Taken
     - Groups
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - 0 (2), 1, 3
   * - ``sg13g2_o21ai_1``
     - 3
     - 0, 1, 2
   * - ``sg13g2_mux2_1``
     - 3
     - 0 (2), 1
   * - ``sg13g2_inv_1``
     - 3
     - 0
   * - ``sg13g2_nand2_1``
     - 2
     - 0
   * - ``sg13g2_nor3_1``
     - 2
     - 0, 1
   * - ``sg13g2_xnor2_1``
     - 2
     - 0, 3
   * - ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``
     - 1 each
     - 0, 0, 1

Group 0 gave 14 spares, group 1 five, group 3 two and group 2 one; groups 4
to 7 and the partition's 216 spares are untouched. 194 spares stay free at
the top (``reports/spares_left.tsv``, by group and type in the integration
notes).

Of the 48 nets that the change names, 30 were routed again and 18 are new.
``eco/wire_changes.py`` compared every net of the two DEFs::

   PASS: only the 48 changed nets differ, and none of the 766 clock nets

Their wire by layer (``eco/layer_lengths.py``, from the base's and the ECO's
DEFs) shows the change confined to Metal2 to Metal5 and Via1 to Via4, with
Metal1 only at via landings. No TopMetal or TopVia shape changed.

.. list-table:: wire of the 48 nets before and after
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Nets changed on it
   * - Metal2
     - 876.7 um
     - 1,300.4 um
     - 45
   * - Metal3
     - 1,846.2 um
     - 4,795.2 um
     - 47
   * - Metal4
     - 1,094.3 um
     - 3,290.6 um
     - 30
   * - Metal5
     - 6,113.9 um
     - 9,051.9 um
     - 21
   * - Via1 / Via2 / Via3 / Via4
     - 188 / 192 / 44 / 117
     - 205 / 377 / 261 / 373
     - 47 / 46 / 30 / 21
   * - all wire
     - 9,931.1 um
     - 18,438.1 um
     - 48

Metal1 holds only via landings of these nets, which changed on 19 of them. The ECO's
sign-off ``frozen`` check passed all seven items with 0 changes (ports,
pins, pin order, outline, clock tree, placement, base layers), and its goals
``cells_added``, ``cells_moved`` and ``cells_resized`` read 0. Equivalence
proved all 33 outputs, 1,646 registers and 2,488 macro inputs against the
synthesized patched netlist.

The top's timing views
----------------------

The top's SDC now leaves out the boundary's driving cell when a timing view
is written, as the partition's does, since the view writer counts it into
every arc. With the same layout, the fast view's rising arc from
``CORE_CLK`` to ``ul_valid`` reads 1.501 to 2.035 ns over its table, against
1.572 to 2.107 ns in signoff-15's build. The flow's own timing and sign-off
read the SDC with the driving cell, so no figure above moved.

Not run or not settled
----------------------

- The router's own check left one Metal2 spacing marker between the tie
  nets ``spare_1_low_3`` and ``spare_1_low_4`` at (2102.5, 1018.8) um.
  Sign-off's DRC, the kit's deck, passed there. Why the two differ was not
  examined here; run eco-m2-marker found the marker false (the router reads each
  held box 0.10 um longer at both ends; the drawn gap is 0.280 um).
- Mutant 93 of the line control survives in both tops' draws. It is the
  inversion of ``last_done``'s next state, which mutants-4 proves equivalent
  only under an argued, unproven frame spacing.
- The ECO's top was not simulated on a workload whose B line is paired
  under the new rule, so its power with pair activity is not known.
