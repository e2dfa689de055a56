Routing the strobe-phase ECO among held wires (eco-1)
=====================================================

Run eco-1 tried the strobe-phase ECO (Design plan, Strobe-phase change) on a
routed top with spares, built from commit de8ebee's flow on six threads with
the partition views of signoff-13. Its placement, tree and repair rounds equal
those of signoff-15, whose top came out of the same inputs (the same repair
round lines: setup +0.699, +0.613, +0.616 ns). The patch was mapped onto the
spares by ``eco/map_spares.py`` (22 spares: 4 flip-flops, 18 gates, 43 to 48
nets with changed pins), and ``eco/route.py`` routed the changed nets in a
scratch design in which every other net is held as special wiring. The
routed database of the detailed routing stage stood in for the final one, so
the numbers below are routing trials, not an ECO result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - New wire
     - Markers left
     - Time
   * - A: every changed net routed whole
     - 43
     - 10.1 mm
     - 6 after 64 iterations
     - 30 min
   * - B: nets that only gain pins keep their wire as fixed shapes of the
       same net; spares chosen with a cost for pin access
     - 35 (13 more left open)
     - 2.9 mm
     - 3 after 64 iterations
     - 12 min
   * - C: each such net joined through a segment of its wire, made the pin
       of a stub net
     - 47
     - 9.2 mm
     - 35 after 6 iterations (16 between a net and its own stub)
     - 6 min
   * - D: as C, with local nets (pins within 150 um) routed whole and each
       long net joined in the new pins' strip
     - 47
     - not read
     - 12 after 20 iterations (8 between a net and its own stub)
     - 10 min

Trial A routed ``align_beat[0]`` and ``align_sched`` again to the partitions,
10 mm in all, and left shorts where it had to::

   violation type: Short
     srcs: net:eco_pair_spare_0_o21ai_1_0_y net:u_pair_combiner.u_bank6.data_q\[28\]
     bbox = (2004.8600, 1022.1350) - (2005.0600, 1022.4250) on Layer Metal2
   violation type: Metal Spacing
     srcs: net:align_beat\[0\] net:align_beat\[1\]
     bbox = (2635.3000, 966.0650) - (2635.4800, 966.1000) on Layer Metal2

In trial B the router took each net that has special wiring as fixed and
routed none of its new pins, so 13 connections stayed open, and the output
pin of ``spare_1_o21ai_1_1`` still met a held net (``net853``) on Metal2. In
trial C the stubs reached their taps through the same crowded rows, and the
outputs of ``spare_0_inv_1_0`` and ``spare_1_o21ai_1_1`` met six held nets.

Cause: the spares' output pins are open in the base, so the base's router ran
other nets' Metal2 over them, and in the central strip no other wire may move.
Inputs do not have this problem, since each had its tie connection, whose
wire the ECO removes. The long register nets that the patch reads
(``align_beat``, ``align_sched``) run through the bank gaps to the partitions
and cannot be routed again among held neighbours.

Trial D left four real markers: two at the output of ``spare_1_o21ai_1_1``
under ``net853``, one between two tie nets of group 1 (``spare_1_low_3``,
routed again, and ``spare_1_low_4``, held), and one where the stub of
``net8018`` reached its tap beside ``u_pair_combiner.partial_b[73]``. Its
antenna check then failed on ``net8863``, which the ECO did not touch, since
the stand-in start had not had the final stage's antenna repair.

Trial E ran the same scripts (commit cce499b, with the base's clearance off)
on the routed top that signoff-15 signed off, as the ECO will start from it:
``make -f eco/layout.mk`` with that build's ``final.odb`` and ``final.def`` as
its start, seven threads, 16 minutes. It took 22 spares (13 in group 0, 5 in
group 1, one ``o21ai`` of group 2, one flip-flop and one ``xnor2`` of group 3),
changed 48 nets, routed 8.8 mm of new wire, and left one marker, between the
tie net ``spare_1_low_3``, routed again, and ``spare_1_low_4``, which kept the
base's wiring and was held. Run eco-m2-marker later showed the marker false::

   violation type: Metal Spacing
     srcs: net:spare_1_low_3 net:spare_1_low_4
     bbox = (2102.5000, 1018.8200) - (2102.6800, 1019.0200) on Layer Metal2
   PASS: only the 48 changed nets differ, and none of the 766 clock nets

No net broke the antenna rule. Part of the ECO's sign-off configuration was
run on that top, with the patched RTL synthesized (``make eco-synth``) and
without its GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (ports, pins, pin order, outline, clock tree, placement, base layers)
     - pass, 0 changes each; cells added, moved, removed and resized 0; 48 nets routed again
   * - equiv, rtl
     - pass: the spare flip-flops match ``strobe_beat`` and ``grid_kept``
   * - slack
     - pass, setup +0.625 ns, hold +0.143 ns
   * - structure, clocks, routing, antenna
     - pass
   * - electrical
     - fail: slew 2.541 ns at ``spare_2_o21ai_1_0/B1`` and 2.539 ns at
       ``spare_1_nor3_1_0/B`` (at most 2.507 ns); 624.5 fF on
       ``u_align_schedule.beat[0]`` (at most 600 fF)
   * - bench, coverage, mutants, power, IR, DRC, LVS and the rest
     - not run

.. image:: pictures/mbf_cluster_eco_pair_eco-1.png
   :width: 100%
   :alt: trial E: the nets that the ECO routed again and the spares that it took

The two slews are new nets that single-drive cells carry between groups 0 to
3, up to 450 um apart, and the capacitance is the stub that joins
``align_beat[0]`` from the alignment schedule to the spares by line control.

Trial F read each register through the copy whose wire comes nearest the
changed register, in place of the one whose pins span least: the beat bits
and ``sched`` through the repeaters that carry them west in the channel above
the partitions. Same start, twelve threads, 12 minutes, 22 spares (14 in group
0), 48 nets, 9.2 mm of new wire, and the same single marker between the two
tie nets of group 1. The same part of sign-off then passed in full: frozen
(0 cells added, moved, removed or resized, 48 nets routed again), equiv, rtl,
structure, slack (+0.634 / +0.142 ns), clocks, electrical (19 of 19), routing
and antenna.

The ECO's full sign-off was then run on trial F's top, from a checkout of
commit c235cfa with commit 29059d5's ECO scripts and signoff-15's build, the
top's GDS streamed by ``eco/layout.mk``::

   PASS  bench        19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mbf_cluster_eco: run once with --record, and commit it
   figures: ... power_mw=79.08 ... setup_slack_ns=0.63358 hold_slack_ns=0.14182
   SIGNOFF FAIL mbf_cluster_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Every check of the ECO's configuration passed but ``record``, which needs the
configuration's row in ``runs/signoff.csv`` from a run with ``--record``. Run
again with ``--record`` on the same top and build, it wrote that row and
gave::

   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record

This is a pass of the ECO's configuration on one top, run by hand outside
``make signoff``, not the release run.
Sign-off's DRC, the kit's deck, found no violation where the router's own
check had marked a Metal2 spacing between the two tie nets of group 1; why the
two differ there was not examined. The ECO's
power of 79.08 mW is below the base's 79.816 mW because the workload's B
line is unpaired under the new rule (README, open items). Mutant 93 in line
control survives, as in the ECO bench's runs.

The own checks ran on the same top with ``make checks WITH_ECO=1``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on trial F's top
   * - four_state (patched RTL and its synthesized netlist)
     - pass, 604 cycles, no control output unknown
   * - scan_shift
     - fail: ``[ERROR ODB-0370] Attempt to disconnect term Q of dont_touch
       instance spare_3_sdfrbpq_1_1``. The mapping script had set
       ``dont_touch`` on the spare flip-flops it took, and the check's netlist
       writer cannot edit them. On a copy of the database with that flag
       cleared on the spare flip-flops alone, it passed (8 chains, blocks
       intact). The script now leaves taken flip-flops free; the ECO was not
       run again with it.
   * - utilization, latency
     - pass (latency 5.979 cycles)
   * - clock_report
     - pass, CORE_CLK 2.506 to 3.057 ns, skew 0.551 ns
   * - gray_report
     - pass, latest bit 3.023 ns, widest spread 0.332 ns
   * - flat_timing
     - pass, setup +0.054 ns (func, slow), hold +0.061 ns
   * - antenna_strict
     - pass: partition no marker, top two markers of the bank 1 gate at 215.7,
       as in signoff-15

Keeping Metal2 clear over every spare output through the base's routing, with
a margin of 0.3 um, was tried next and kept the top's detailed routing from
converging (run signoff-16), so it is off again. The ECO is not yet part of ``make signoff`` by default (``make signoff
WITH_ECO=1`` runs it). Still to do: the ECO run again with the taken flip-flops left free,
its hand-off views, and the release run, ``make signoff WITH_ECO=1`` and
``make handoff WITH_ECO=1`` from one clean checkout of one commit.
