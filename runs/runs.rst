Runs
====

Each row is a run of the flow or of sign-off that decided something. Slack is at
the slow corner for setup and the fast corner for hold, with 5% OCV and 0.3 ns /
0.05 ns uncertainty. The records below the table give the tool's lines, the cause
and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - sizing
     - d03a02f
     - mbf_tile
     - placement, depths 6 to 8
     - see record
     - 
     - 
     - 
     - 
     - 14,335 to 18,256 cells
   * - place-1
     - d03a02f
     - mbf_tile
     - detailed placement, ideal clocks
     - 0.000
     - 0.000
     - not timed
     - 
     - 
     - 18,256 cells, 51.1%
   * - place-1
     - d03a02f
     - mbf_cluster
     - detailed placement, ideal clocks, trial partition views
     - +0.003
     - 0.000
     - not timed
     - 
     - 
     - 7,982 cells, 50.3%
   * - mutants-1
     - 765d90e
     - mbf_cluster
     - sign-off mutants
     - 
     - 
     - 
     - 
     - 
     - bench failed on the RTL as Yosys reads it
   * - tile-route-1
     - 623df09
     - mbf_tile
     - detailed route, extracted
     - +0.015
     - 0.000
     - +0.090
     - 0
     - 0 (router)
     - 19,323 cells, 57.6%

   * - tile-signoff-1
     - 623df09
     - mbf_tile
     - full sign-off, FAIL (shift mode, port buffers)
     - +0.009
     - 0.000
     - +0.091 func, -1.012 shift
     - 0
     - 0 (kit deck)
     - 19,184 cells, 57.5%
   * - cluster-cts-1
     - 54845f9
     - mbf_cluster
     - clock tree; global route stopped
     - -0.469
     - -0.61
     - not repaired
     - 77,573
     - 
     - 
   * - tile-route-2
     - 94c3b60
     - mbf_tile
     - detailed route, extracted, DELAY_DEPTH 6
     - +0.059
     - 0.000
     - +0.102
     - 0
     - 0 (router)
     - 15,609 cells, 58.8%
   * - cluster-route-1
     - 2e95843
     - mbf_cluster
     - detailed route, trial sign-off without bench groups
     - -0.936
     - -1.151
     - +0.142
     - 0
     - 6 (kit deck, at a mismatched partition)
     - die 4.29 mm2
   * - tile-signoff-2
     - 5590901
     - mbf_tile
     - full sign-off, PASS
     - +0.055
     - 0.000
     - +0.057 (shift fast)
     - 0
     - 0 (kit deck)
     - 15,866 cells, 58.7%
   * - signoff-1
     - 4f18d97 to 2dfb356
     - mbf_tile
     - make signoff from a clean checkout, partition PASS
     - +0.055
     - 0.000
     - +0.057 (shift fast)
     - 0
     - 0 (kit deck)
     - 15,866 cells, 58.7%
   * - signoff-1
     - 2dfb356
     - mbf_cluster
     - routed and repaired, sign-off without bench groups and DRC, FAIL
     - -0.566
     - -0.863
     - +0.137
     - 0
     - not run (LVS clean)
     - 10,702 cells, die 4.29 mm2, 50.1% after placement
   * - cluster-route-2
     - 012144a, f4bd7a0
     - mbf_cluster
     - detailed route, extracted at sign-off's corners, fitted wire estimates
     - -0.424
     - -0.710
     - +0.085
     - 0
     - 0 (router)
     - 27 slew and 11 capacitance pins over before repair
   * - signoff-2
     - f4bd7a0
     - mbf_tile
     - make signoff from a clean checkout, partition PASS
     - +0.055
     - 0.000
     - +0.056 (shift fast)
     - 0
     - 0 (kit deck)
     - 15,866 cells, 51.5% after placement
   * - signoff-2
     - f4bd7a0
     - mbf_cluster
     - same invocation, full sign-off, FAIL (5 slew pins, 1 capacitance pin)
     - +0.067
     - 0.000
     - +0.136
     - 0
     - 0 (kit deck), LVS clean
     - 11,002 cells, die 4.29 mm2, 50.8% after placement
   * - signoff-3
     - 87914b9
     - mbf_tile
     - make signoff from a clean checkout, partition PASS
     - +0.055
     - 0.000
     - +0.056 (shift fast)
     - 0
     - 0 (kit deck)
     - 15,866 cells, 51.5% after placement
   * - signoff-3
     - 87914b9, sign-off at 8fcf2c1
     - mbf_cluster
     - same invocation, then a second sign-off run with the pending list emptied, PASS
     - +0.068
     - 0.000
     - +0.125
     - 0
     - 0 (kit deck), LVS clean
     - 10,994 cells, die 4.29 mm2, 50.8% after placement
   * - signoff-4
     - 6cd8401
     - mbf_tile
     - make signoff from a clean checkout, partition PASS
     - +0.035
     - 0.000
     - +0.052
     - 0
     - 0 (kit deck)
     - 14,757 cells, 51.5% after placement
   * - signoff-4
     - 6cd8401
     - mbf_cluster
     - same invocation, top PASS; own check clock_report failed (CORE_CLK skew 0.768 ns)
     - +0.523
     - 0.000
     - +0.143
     - 0
     - 0 (kit deck), LVS clean
     - 7,644 cells, die 4.29 mm2, 50.7% after placement
   * - signoff-5
     - 44ac7fb, rerun at a2a60b9
     - mbf_tile
     - make signoff from a clean checkout, partition PASS
     - +0.052
     - 0.000
     - +0.051
     - 0
     - 0 (kit deck)
     - 15,865 placed cells (sign-off), 51.5% after placement
   * - signoff-5
     - 44ac7fb, rerun at a2a60b9
     - mbf_cluster
     - repair stopped on GRT-0703; make signoff rerun in the same checkout, top PASS, every own check passed
     - +0.055
     - 0.000
     - +0.149
     - 0
     - 0 (kit deck), LVS clean
     - 11,001 placed cells (sign-off), die 4.29 mm2, 50.6% after placement
   * - signoff-6
     - 44a784d
     - mbf_tile
     - make signoff from a clean checkout, partition PASS; release 1.0 run
     - +0.052
     - 0.000
     - +0.051
     - 0
     - 0 (kit deck)
     - 15,865 placed cells (sign-off), 51.5% after placement
   * - signoff-6
     - 44a784d
     - mbf_cluster
     - same invocation, top PASS, every own check passed; make handoff PASS
     - +0.055
     - 0.000
     - +0.149
     - 0
     - 0 (kit deck), LVS clean
     - 11,001 placed cells (sign-off), die 4.29 mm2, 50.6% after placement
   * - handoff-1
     - f938118
     - both
     - make handoff alone from a clean checkout, PASS; views as in signoff-6
     - repair +0.054
     - 
     - repair +0.149
     - 0
     - not run
     - as signoff-6
   * - signoff-7 (antenna-1)
     - trial commit, not on main
     - mbf_cluster
     - trial diodes at partition inputs: both levels PASS, own checks clock_report and flat_timing FAIL (flat skew 0.816 ns, flat setup -1.021 ns), not taken
     - +0.057
     - 0.000
     - +0.149
     - 0
     - 0 (kit deck), LVS clean
     - 
   * - antenna-2
     - 709fba1
     - mbf_cluster
     - antenna ECO on release 1.0's routed top, 2 nets and no clock net routed again, the ECO's sign-off passed every check but record
     - +0.055
     - 0.000
     - +0.149
     - 
     - clean at sign-off
     - 2 diodes added, no cell moved
   * - signoff-8
     - 82ba643
     - both levels and the ECO's top
     - release 1.1: make signoff and make handoff from a clean checkout, SIGNOFF PASS of the partition, release 1.0's top and the ECO's top, eight own checks PASS, hand-off PASS
     - +0.055
     - 0.000
     - +0.149
     - 0
     - clean (all three), LVS clean
     - 2 diodes added, no cell moved
   * - power-1
     - 82ba643
     - both levels
     - power breakdown of signoff-8
     - 
     - 
     - 
     - 
     - 
     - 25.10 mW per partition, 110.77 mW cluster (typical corner, workload)
   * - power-2
     - 84f31fb
     - mbf_tile
     - routed, sign-off power, slack and clocks
     - -0.015 (recovery)
     - -0.029
     - +0.056
     - 0
     - 0
     - 15,806 cells, 20.31 mW
   * - power-3 A
     - c27356b with storage gates
     - mbf_tile
     - routed, sign-off power, slack and clocks
     - -0.211 (recovery)
     - -0.421
     - +0.080
     - 0
     - 0
     - 14,457 cells, 15.79 mW, LCLK port skew 0.581 ns
   * - power-3 B
     - bdf39c3
     - mbf_tile
     - routed, sign-off power, slack and clocks
     - -0.078 (recovery)
     - -0.156
     - +0.061
     - 0
     - 0
     - 15,223 cells, 17.13 mW
   * - power-3 C3
     - ceb6620
     - mbf_tile
     - routed, sign-off power, slack and clocks
     - 0.000 (lockup latch); recovery +0.093
     - 0.000
     - +0.078
     - 0
     - 0
     - 14,836 cells, 16.92 mW
   * - signoff-9
     - 2dd3275
     - both levels
     - make signoff, clean checkout
     - -0.078 partition (recovery), +0.904 top
     - -0.156 partition
     - +0.061 partition, +0.151 top, flat +0.054
     - 0
     - 0
     - 76.99 mW; top clock slew 151.7 ps and a Gray bit at 4.021 ns fail
   * - signoff-10
     - 9195c50
     - both levels
     - make signoff, clean checkout
     - +0.093 partition (recovery), +0.813 top
     - 0.000
     - +0.078 partition, +0.150 top, flat +0.070
     - 0
     - 0
     - 77.31 mW; partition fanout 32 on three clock buffers fails
   * - signoff-11
     - d42de90
     - both levels
     - partition signed off; top stopped in global routing
     - +0.064 partition (recovery)
     - 0.000
     - +0.067 partition
     - 0 (first pass)
     - 
     - 16.96 mW partition; incremental routing ran 53 min on one thread
   * - signoff-12
     - 8c3c26a
     - both levels
     - make signoff and make handoff, clean checkout; release 1.2
     - 0.000 partition (lockup latch; read pointer bound +0.057), +0.070 top, flat +0.057
     - 0.000
     - +0.067 partition, +0.152 top, flat +0.067
     - 0
     - 0
     - 77.64 mW (16.96 mW a partition); 14,977 and 10,263 cells
   * - signoff-13
     - 25cb8ce
     - both levels
     - spares; partition signed off; top stopped in its first global routing
     - 0.000 partition (lockup latch)
     - 0.000
     - +0.064 partition
     - 1,741 after three iterations; not converged after 658
     - 
     - 17.41 mW partition; 272 spare and tie cells a level
   * - signoff-14
     - 6d67a64
     - mbf_tile
     - partition placed again around its spares; stopped in its third repair round
     - -0.084 partition (u_aligner.running)
     - 
     - +0.058 partition
     - 
     - 
     - RSZ-0074 in repair_timing
   * - signoff-15
     - de8ebee
     - both levels
     - make signoff, clean checkout; base of release 1.3 with spares
     - 0.000 partition (lockup latch), +0.616 top, flat +0.054
     - 0.000
     - +0.064 partition, +0.150 top, flat +0.062
     - 0
     - 0
     - 79.82 mW (17.41 mW a partition); 15,044 and 10,262 cells, 272 spare and tie cells a level
   * - signoff-16
     - f556aa9
     - both levels
     - Metal2 clear over spare outputs at the top; stopped in the top's detailed routing
     - 
     - 
     - +0.064 partition
     - 0
     - 538 after 5 iterations (signoff-15: 1)
     - partition signed off again
   * - eco-1
     - 29059d5
     - mbf_cluster
     - strobe-phase ECO on signoff-15's routed top, trials A to F; trial F signed off by hand
     - +0.634 top
     - 0.000
     - +0.142 top
     - 
     - 1 router marker, DRC clean
     - 22 spares, 48 nets; 79.08 mW
   * - signoff-17
     - 47a0c1d
     - both levels and the ECO
     - make signoff and make handoff, clean checkout; release 1.3
     - 0.000 partition (lockup latch), +0.634 ECO top, +0.616 base top, flat +0.054
     - 0.000
     - +0.064 partition, +0.142 ECO top, flat +0.061
     - 0
     - 0
     - 79.08 mW ECO top, 79.82 mW base top (17.41 mW a partition); 22 spares taken
   * - eco-m2-marker
     - 974cf2a
     - mbf_cluster
     - the ECO router's Metal2 marker of signoff-17 examined on that build
     - 
     - 
     - 
     - 
     - marker false, drawn gap 0.280 um
     - no script change
   * - eco-pair-workload
     - 9a34e42
     - mbf_cluster
     - ECO bench's workload B line strobed in phase with A; bench, gatesim, coverage, mutants, power, ir on signoff-17's ECO top
     - 
     - 
     - 
     - 
     - 
     - 79.871 mW ECO top (was 79.080)
   * - density-1
     - 974cf2a
     - both levels
     - the kit's density deck on release 1.3 without fill
     - 
     - 
     - 
     - 
     - 8 global rules at each level, 76 windows at the top
     - 
   * - fill-1
     - 256af9c
     - both levels
     - fill trials on release 1.3: the kit's setting, the project's script, DRC of the pieces, extraction with and without fill
     - 
     - 
     - 
     - 
     - fill rules clean once pieces are opened
     - 
   * - fill-2
     - 64f4f28
     - both levels
     - the fill's timing bound: per net, then by windows with quiet nets apart
     - -0.047 to +0.000 partition alone; flat -0.830 on signoff-18's top
     - 
     - +0.054 partition alone
     - 
     - 
     - 
   * - signoff-18
     - 586e458
     - both levels and the ECO
     - make signoff with fill, clean checkout; stopped twice in the flow before (abstract order, PDN-0006)
     - 0.000 partition (lockup latch), +0.556 base top, flat +0.054 (no fill)
     - 0.000
     - +0.064 partition, +0.149 base top, flat +0.061
     - 0
     - ECO top: M2Fil.a1 4, M4Fil.a1 6; fill_abstract on the top
     - 79.81 mW base top, 79.87 mW ECO top (paired workload)
   * - signoff-19
     - c2ec3c8
     - both levels and the ECO
     - make signoff with fill, clean checkout; release 1.4 candidate, ECO top not signed off
     - 0.000 partition (lockup latch), +0.819 top, flat +0.054; with the fill's rise flat -0.041
     - 0.000
     - +0.064 partition, +0.151 base top, flat +0.062
     - 0
     - ECO top: 1 Metal2 short (routing, lvs); density passes at every level
     - 79.82 mW base top, 79.88 mW ECO top (17.41 mW a partition)
   * - signoff-20
     - a3a53ba
     - both levels and the ECO
     - make signoff with fill, clean checkout; release 1.4 candidate, ECO top not signed off
     - 0.000 partition (lockup latch), +0.819 base top, +0.034 ECO top (far spares); flat with the fill's rise -1.006
     - 0.000
     - +0.064 partition, +0.151 base top, +0.149 ECO top
     - 0
     - ECO top: slow slew over on 5 pins (electrical); density, DRC, LVS pass at every level
     - 79.82 mW base top, 79.90 mW ECO top (17.41 mW a partition)
   * - signoff-21
     - 50f2d3f
     - both levels and the ECO
     - release 1.4: make signoff and make handoff from a clean checkout; SIGNOFF PASS at all three with density
     - 0.000 partition (lockup latch), +0.819 top, flat +0.054; with the fill's rise flat +0.046
     - 0.000
     - +0.064 partition, +0.150 ECO top, flat +0.062; with the fill's rise +0.048
     - 0
     - clean at every level, density rules included
     - 79.88 mW ECO top (paired workload), 79.82 mW base top (17.41 mW a partition)
   * - supply-entry-1
     - 4f5f5b6
     - mbf_cluster (base top)
     - fill, abstract and GDS again on signoff-20's build; TopMetal2 bands open from the supply straps to the edge
     - not run
     - 
     - not run
     - 
     - drc with density passes (TopMetal2 36.48%); fill_abstract and supply_entries pass
     - 
   * - supply-feed-1
     - 4dfa93f
     - both levels (ECO top, base top, partition)
     - sign-off's ir fed where the level above feeds: release 1.4's grid at the strap ends, west ends only, whole straps; 5.0 um straps by a database edit
     - not run
     - 
     - not run
     - 
     - ir only: top 0.573% both ends, 1.962% west only (fails 1.0%); 5.0 um straps 0.368%; partition 0.062% at the crossings; current_density passes
     - 
   * - signoff-22
     - 942ca15
     - both levels and the ECO
     - release 1.5: make signoff and make handoff from a clean checkout; SIGNOFF PASS at all three with density and ir fed at the strap ends and the crossings
     - 0.000 partition (lockup latch), +0.819 top, flat +0.054; with the fill's rise flat +0.046
     - 0.000
     - +0.064 partition, +0.150 ECO top, flat +0.062; with the fill's rise +0.048
     - 0
     - clean at every level, density rules included; IR top 0.345% from the strap ends, partition 0.062%
     - 79.88 mW ECO top, 79.82 mW base top (17.41 mW a partition)
   * - grade128-1
     - 942ca15 (constraints of e01a4f8)
     - both levels (release 1.5's layout)
     - sign-off timing and power at 7.8125 ns, flat timing and the fill's bound at 7.8125 ns, failing paths by unit and cause
     - -0.391 partition (port budget), -0.048 ECO top, flat -0.120; with the fill's rise flat -0.813
     - -8.399 partition, -0.088 top, flat -1.356; with the fill's rise -85.697
     - unchanged
     - 
     - not run
     - 19.35 mW a partition at 128 MHz
   * - grade128-2
     - 1382b40, 54e0626
     - both levels and the ECO
     - first closure at 7.8125 ns; candidate stopped in the top's repair rounds, the working build's top taken on after one round
     - partition +0.085 at 128 MHz (candidate); ECO top +0.183 at 128 MHz; flat +0.084 at both, +0.078 with the fill's rise
     - 0.000
     - +0.065 partition, +0.116 ECO top, flat +0.051
     - 0
     - not run; CORE_CLK skew 0.704 ns (target 0.7)
     - 17.83 / 19.81 mW a partition at 115.2 / 128 MHz
   * - grade128-3
     - 775d00c (main's b6f6d30, ea9eade)
     - both levels (no ECO)
     - second closure: the top's rounds on the flow's extraction, capture trail at leaf buffers, rounds end without progress; base top timed at 7.8125 ns, clock, flat and fill checks
     - base top +0.151 at 128 MHz; flat +0.085 at both; with the fill's rise +0.079 / +0.057
     - 0.000
     - +0.148 base top, flat +0.065; with the fill's rise +0.056
     - 0
     - not run; CORE_CLK skew 0.689 ns, 0.704 ns with the fill's rise (target 0.7)
     - 
   * - grade128-4
     - 775d00c with c743442's tree stage
     - the top from its tree (no ECO)
     - third attempt: a delay buffer in front of each partition's CORE_CLK pin; base top timed at 7.8125 ns, clock, flat and fill checks
     - base top +0.150 at 128 MHz; flat +0.085 at both; with the fill's rise +0.079 / -0.290 (alignment schedule into the read words)
     - 0.000
     - +0.143 base top, flat +0.065; with the fill's rise +0.056
     - 0
     - not run; CORE_CLK skew 0.588 ns, 0.630 ns with the fill's rise
     - 
   * - grade128-5
     - 775d00c with b189706's tree stage
     - the top from its tree (no ECO)
     - fourth attempt: each bank's clock pin on a buffer of its own beside its wrapper's clock gate; base top timed at 7.8125 ns, clock, flat and fill checks (record in signoff-23)
     - base top +0.214 at 128 MHz; flat +0.085 at both; with the fill's rise +0.079 / -0.074 (select stage, one endpoint)
     - 0.000
     - +0.148 base top, flat +0.065; with the fill's rise +0.056
     - 0
     - not run; CORE_CLK skew 0.647 ns, 0.632 ns with the fill's rise
     - 
   * - signoff-23
     - b189706
     - both levels and the ECO
     - release 1.6: make signoff and make handoff from a clean checkout; SIGNOFF PASS at all five configurations of both grades; every own check passes at 115.2 MHz, fill_bound fails at 128 MHz
     - 0.000 / +0.085 partition, +1.081 / +0.214 ECO top, flat +0.085 at both; with the fill's rise +0.079 / -0.496 (ECO's changed nets and the select stage)
     - 0.000
     - +0.065 partition, +0.148 ECO top, flat +0.065; with the fill's rise +0.056
     - 0
     - clean at every level, density rules included; IR top 0.354 / 0.393%, partition 0.066 / 0.074%
     - 81.60 / 90.66 mW ECO top, 81.57 mW base top (17.83 / 19.81 mW a partition), at 115.2 / 128 MHz
   * - slews-1
     - b189706 (signoff-23's build)
     - the top alone
     - slews at the slow corner on sign-off's extraction and with the fill's rise, the nets that the ECO taps
     - 
     - 
     - 
     - 
     - 450 nets over 1 ns, 603 with the fill's rise (worst 2.644 ns)
     - 
   * - slews-2
     - dc0a17f and trials
     - the top from its floorplan (trial E to the ECO)
     - slew targets, ECO tap load, partition feeds, endpoint margin; trial E routed with the ECO
     - E: +0.282 top at routing; ECO top +1.149 at 115.2 MHz (spares by connectivity); flat with the fill's rise at 128 MHz -0.329 (select stage, reset recovery)
     - E: -3.369 with the fill's rise at 128 MHz
     - E: +0.142 top at routing, +0.109 ECO top
     - E: 0 (19 rounds); slew targets did not settle
     - E with the nearest spares: 2 slew pins over (electrical), 1 Metal2 short
     - utilization 51.9% (E) to 57.5% (A)
   * - signoff-24
     - 45b74c8
     - both levels and the ECO
     - release 1.7: make signoff and make handoff from a clean checkout; SIGNOFF PASS at all five configurations; fill_bound fails at 128 MHz, bank_power at both grades
     - 0.000 / +0.085 partition, +1.149 / +0.282 ECO top, flat +0.085 at both; with the fill's rise +0.079 / -0.329 (select stage, partition reset recovery)
     - 0.000; with the fill's rise at 128 MHz -3.369
     - +0.065 partition, +0.109 ECO top, flat +0.064; with the fill's rise +0.056
     - 0
     - clean at every level, density rules included; IR top 0.353 / 0.392%, partition 0.066 / 0.074%
     - 81.50 / 90.55 mW ECO top (17.83 / 19.81 mW a partition); 83.54 / 92.82 mW with the banks in full, at 115.2 / 128 MHz
   * - clock-gates-1
     - 0ad68e7, c6dd379
     - the partition, repaired alignment RTL
     - sign-off of the routed partition: port skew 0.3236 ns against 0.3 with the tree builder's delay buffers ahead of the correlators' gates; gates moved up the tree
     - +0.084 partition after the fix
     - 0.000
     - +0.062 partition
     - 0
     - clean
     - CORE_CLK skew in the partition 0.553 to 0.212 ns
   * - signoff-25
     - 0ad68e7 to 5b71203 (flow inputs unchanged from c6dd379)
     - both levels; the ECO stopped in its second routing round
     - repaired alignment laid out: SIGNOFF PASS for the partition at both grades and the base's top at 115.2 MHz; own checks on the base's top: flat timing fails at 128 MHz (partition reset recovery); the ECO's top not reached
     - +0.084 partition, +0.907 base top; flat +0.084 / -0.093 at 115.2 / 128 MHz
     - flat at 128 MHz -0.412
     - +0.062 partition, +0.131 base top, flat +0.059
     - 0
     - clean at both levels; IR partition 0.061%, base top 0.332%
     - 16.70 / 18.56 mW a partition at 115.2 / 128 MHz, 76.92 mW base top at 115.2 MHz
   * - eco-2
     - e42b4d9 (on signoff-25's build)
     - the ECO's top of the repaired layout
     - ECO routed in four rounds with held nets freed within 1 um on a marker's layer; SIGNOFF FAIL at both grades: sched_seen's output 348.9 fF over its 300 fF limit, and at 128 MHz setup at line_role into bank 1's input gate
     - +0.847 / -0.021 ECO top at 115.2 / 128 MHz
     - -0.021 at 128 MHz
     - +0.133 ECO top
     - 0
     - clean; IR 0.332 / 0.369%
     - 76.96 / 85.51 mW ECO top at 115.2 / 128 MHz
   * - signoff-26
     - 5d44f5f to cbbafa0
     - partition; the top stopped in its repair rounds
     - clean make signoff with the partition's rounds keeping each net that stops rebuffering (RSZ-0074): no buffer came of it and the storage read lost 0.048 ns, so the change was taken back; the top's first round left 100 markers and was stopped
     - +0.161 storage read on the flow's extraction (signoff-25: +0.209)
     - 
     - +0.062 partition
     - 0
     - partition clean
     - 
   * - signoff-27
     - 7028e2b (on signoff-25's build)
     - both levels and the ECO; release 1.8
     - ECO routed again with the weighted spares in three rounds; SIGNOFF PASS for the partition at both grades and both tops at 115.2 MHz, OPEN for the ECO's top at 128 MHz (setup); fill_bound fails at both grades, flat timing at 128 MHz; bank_power passes at both
     - +0.084 partition, +0.846 / -0.022 ECO top; flat +0.084 / -0.119; with the fill's rise -0.052 / -0.865
     - flat at 128 MHz -0.814; with the fill's rise -0.208 / -187.090
     - +0.062 partition, +0.133 ECO top, flat +0.059; with the fill's rise +0.048
     - 0
     - clean at every level; IR top 0.332 / 0.369%, partition 0.061 / 0.067%
     - 76.96 / 85.50 mW ECO top (16.70 / 18.56 mW a partition); 79.00 / 87.77 mW with the banks in full, at 115.2 / 128 MHz
   * - signoff-28
     - bc683c2 (flow inputs of e84c0b6)
     - partition; the top stopped in detailed routing
     - make signoff of the repaired alignment RTL from an empty build: the partition's sign-off fails electrical at both grades (a clock buffer at fanout 9 after the gated branches' skips); the partition feeds were found missing; stopped
     - +0.090 partition; storage read -0.031 on the raised extraction (own STA, no derate)
     - 
     - +0.054 partition
     - 
     - partition clean but for the fanout
     - 17.13 / 19.03 mW a partition at 115.2 / 128 MHz
   * - signoff-29
     - b2296fd
     - partition; the top stopped at its clock tree
     - make signoff with the fanout guard and the partition feeds: 24 feeds in the top's placement; the partition's repair rounds left the storage read worse than the routed database (+0.027, then -0.090, -0.022, -0.060 on the raised extraction); stopped for the storage read's restructuring
     - -0.060 partition on the raised extraction, last round
     - 
     - +0.052 partition, last round
     - 
     - 
     - 
   * - signoff-30
     - a102b66, then b7da3b3 on the same build
     - partition and base top; the ECO stopped in its finish
     - make signoff with the storage read restructured: SIGNOFF PASS for the partition at both grades, and its fill's bound passes alone at both; SIGNOFF PASS for the base top at 115.2 MHz; the ECO stopped on two antenna breaks among its changed nets, so no ECO top, own checks or hand-off
     - +0.102 partition; +1.194 base top at 115.2 MHz; partition with the fill's rise +0.099
     - 
     - +0.063 partition, +0.150 base top
     - 
     - clean at both levels (base top)
     - 16.82 / 18.69 mW a partition at 115.2 / 128 MHz; 77.34 mW base top at 115.2 MHz
   * - signoff-31
     - bcbf1fa, then de4c791 and ffd8d24 on the same build
     - partition, base top, ECO's top
     - make signoff with the ECO's spares chosen by driver: SIGNOFF PASS for the partition and the ECO's top at 128 MHz; the partition's 115.2 MHz coverage stopped when the compiler was killed for memory, so both tops fail levels at 115.2 MHz; own checks pass at 115.2 MHz; at 128 MHz flat_timing fails by 0.000 ns and fill_bound by 0.389 ns; no hand-off
     - +0.102 partition; ECO top +0.095 at 128 MHz; flat +0.099 / -0.000; with the fill's rise +0.099 / -0.389
     - with the fill's rise at 128 MHz -13.113
     - +0.063 partition, +0.150 ECO top, flat +0.048
     - 0
     - ECO top at 128 MHz clean; antenna: none in the ECO's finish
     - bank_power 79.43 / 88.25 mW at 115.2 / 128 MHz; 85.99 mW ECO top at 128 MHz

   * - signoff-32
     - d696d24; the ECO and its sign-offs at 6e48c2b on the same build
     - partition, base top, ECO's top
     - make signoff from an empty build with the running tile's visibility test in the head cycle and the ECO reading past a hold gate's stub: SIGNOFF PASS for the partition at both grades and the base top; the ECO stopped on a supply marker, fixed at 6e48c2b, and the ECO's top then gave SIGNOFF PASS at both grades; own checks pass as far as they ran (flat_timing +0.052 / +0.035 ns); fill_bound, supply_sources, current_density and bank_power stopped unfinished; no hand-off
     - +0.052 partition; +1.149 base top; ECO top +1.130 / +0.262 at 115.2 / 128 MHz
     - 
     - +0.058 partition, +0.150 base top, +0.148 ECO top
     - 0
     - clean at both levels (sign-off's drc and lvs)
     - 17.02 / 18.91 mW a partition, 78.09 / 86.76 mW ECO top at 115.2 / 128 MHz

   * - signoff-33
     - 73981a8
     - partition, base top, ECO's top
     - release 1.9: make signoff and make handoff from a clean checkout and an empty build; the same layout as signoff-32: SIGNOFF PASS at all five configurations; every own check passes at 115.2 MHz; at 128 MHz fill_bound fails (-0.819 ns, TNS -152.687 ns, the partition reset's recovery through the top's reset bypass gate and the partition's buf_1 chain), flat_timing passes (+0.035 ns); bank_power passes (80.13 / 89.03 mW); hand-off passes
     - +0.052 partition; +1.149 base top; ECO top +1.130 / +0.262 at 115.2 / 128 MHz
     - 
     - +0.058 partition, +0.150 base top, +0.148 ECO top
     - 0
     - clean at both levels (sign-off's drc and lvs)
     - 17.02 / 18.91 mW a partition, 78.09 / 86.76 mW ECO top at 115.2 / 128 MHz

   * - mutants-5
     - e5af2ae
     - both tops, RTL
     - bench core_reset with a core reset in cycles k + 1 to k + 3 of a setup packet: the downlink's setup_request without its reset now fails it (21 misses), the RTL passes; bench, coverage and mutants pass at both tops (90% / 90%)
     - 
     - 
     - 
     - 
     - 
     - 

   * - signoff-34
     - 2156681
     - partition, base top, ECO's top
     - make signoff and make handoff from a clean checkout and an empty build, with the reset buffer trees, the partitions' reset drive buffers and the register drive (flow of c557881); not a release: the ECO's top fails electrical at both grades (place6909/X 615.5 fF against 600 fF, the ECO's Metal5 join on net6908); the partitions and the base top pass; every own check passes but fill_bound at 128 MHz (-0.046 ns, 1 endpoint, bank 3's input clock gate enable; the reset recoveries +3.41 ns); flat_timing +0.070 ns at both grades; bank_power passes (80.25 / 89.16 mW); hand-off passes
     - +0.070 partition; +1.145 base top; ECO top +1.145 / +0.277 at 115.2 / 128 MHz
     - 
     - +0.070 partition, +0.150 base top, +0.142 ECO top
     - 0
     - clean at both levels (sign-off's drc and lvs)
     - 17.02 / 18.90 mW a partition, 78.21 / 86.89 mW ECO top at 115.2 / 128 MHz

Releases
--------

Releases are named by their commit and the run that signs them off.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Contents
   * - 1.0
     - 595298c
     - signoff-6
     - both levels from the flow, signed off with flow inputs of 44a784d
   * - 1.1
     - 82ba643
     - signoff-8
     - release 1.0 with the antenna ECO on its top (antenna-2)
   * - 1.2
     - 8c3c26a
     - signoff-12
     - power recovery (power-1 to power-3), antennas closed in the flow
   * - 1.3
     - 47a0c1d
     - signoff-17
     - spare cells at both levels (signoff-15), the strobe-phase check as a
       metal-only ECO on the routed top (eco-1, mutants-4)
   * - 1.4
     - 50f2d3f
     - signoff-21
     - fill at both levels and on the ECO's top, the kit's density rules in
       sign-off, the fill's timing bound (density-1, fill-1, fill-2)
   * - 1.5
     - 942ca15
     - signoff-22
     - the top's supply grid for the chip's feed at the strap ends: bands open
       to the edge, 5.0 um straps, sign-off's ``ir`` fed where each level is
       fed, the current-density check (supply-entry-1, supply-feed-1)
   * - 1.6
     - b189706
     - signoff-23
     - one layout built at 7.8125 ns for two speed grades: signed off at
       115.2 MHz; at 128 MHz sign-off passes but the own check ``fill_bound``
       misses, so the 128 MHz grade is not signed off (grade128-1 to grade128-5)
   * - 1.7
     - 45b74c8
     - signoff-24
     - the ECO's tapped nets and the partitions' schedule pins driven for the ECO's
       load, the ECO's spares by connectivity, the banks' power counted in full:
       sign-off passes at both grades; the power goals are missed at both, and
       ``fill_bound`` at 128 MHz (slews-1, slews-2)
   * - 1.8
     - 7028e2b
     - signoff-27
     - the alignment repair laid out anew, with the strobe-phase ECO on its top; sign-off passes
       at 115.2 MHz, the ECO's top misses setup by 0.022 ns at 128 MHz; fill_bound fails at both
       grades; not one make signoff from a clean checkout
   * - 1.9
     - 73981a8
     - signoff-33
     - the alignment repairs after release 1.8 and the ECO reading past a hold gate's stub, from one
       make signoff and make handoff on a clean checkout; sign-off passes at both grades and every
       own check at 115.2 MHz; at 128 MHz fill_bound misses by 0.819 ns (signoff-28 to signoff-32)

Records
-------

* `sizing <sizing.rst>`_
* `place-1 <place-1.rst>`_
* `mutants-1 <mutants-1.rst>`_
* `tile-route-1 <tile-route-1.rst>`_
* `tile-signoff-1 <tile-signoff-1.rst>`_
* `cluster-cts-1 <cluster-cts-1.rst>`_
* `tile-route-2 <tile-route-2.rst>`_
* `cluster-route-1 <cluster-route-1.rst>`_
* `tile-signoff-2 <tile-signoff-2.rst>`_
* `signoff-1 <signoff-1.rst>`_
* `cluster-route-2 <cluster-route-2.rst>`_
* `signoff-2 <signoff-2.rst>`_
* `mutants-2 <mutants-2.rst>`_
* `signoff-3 <signoff-3.rst>`_
* `read-path-1 <read-path-1.rst>`_
* `clock-trunk-1 <clock-trunk-1.rst>`_
* `mutants-3 <mutants-3.rst>`_
* `route-stall-1 <route-stall-1.rst>`_
* `signoff-4 <signoff-4.rst>`_
* `read-path-2 <read-path-2.rst>`_
* `signoff-5 <signoff-5.rst>`_
* `signoff-6 <signoff-6.rst>`_
* `read-path-3 <read-path-3.rst>`_
* `handoff-1 <handoff-1.rst>`_
* `antenna-1 <antenna-1.rst>`_
* `antenna-2 <antenna-2.rst>`_
* `signoff-8 <signoff-8.rst>`_
* `power-1 <power-1.rst>`_
* `power-2 <power-2.rst>`_
* `power-3 <power-3.rst>`_
* `signoff-9 <signoff-9.rst>`_
* `signoff-10 <signoff-10.rst>`_
* `signoff-11 <signoff-11.rst>`_
* `signoff-12 <signoff-12.rst>`_
* `signoff-13 <signoff-13.rst>`_
* `signoff-14 <signoff-14.rst>`_
* `signoff-15 <signoff-15.rst>`_
* `eco-1 <eco-1.rst>`_
* `signoff-16 <signoff-16.rst>`_
* `mutants-4 <mutants-4.rst>`_
* `signoff-17 <signoff-17.rst>`_
* `eco-m2-marker <eco-m2-marker.rst>`_
* `eco-pair-workload <eco-pair-workload.rst>`_
* `density-1 <density-1.rst>`_
* `fill-1 <fill-1.rst>`_
* `fill-2 <fill-2.rst>`_
* `signoff-18 <signoff-18.rst>`_
* `signoff-19 <signoff-19.rst>`_
* `signoff-20 <signoff-20.rst>`_
* `signoff-21 <signoff-21.rst>`_
* `supply-entry-1 <supply-entry-1.rst>`_
* `supply-feed-1 <supply-feed-1.rst>`_
* `signoff-22 <signoff-22.rst>`_
* `grade128-1 <grade128-1.rst>`_
* `grade128-2 <grade128-2.rst>`_
* `grade128-3 <grade128-3.rst>`_
* `grade128-4 <grade128-4.rst>`_
* `signoff-23 <signoff-23.rst>`_ (with grade128-5)
* `slews-1 <slews-1.rst>`_
* `slews-2 <slews-2.rst>`_
* `signoff-24 <signoff-24.rst>`_
* `clock-gates-1 <clock-gates-1.rst>`_
* `signoff-25 <signoff-25.rst>`_
* `eco-2 <eco-2.rst>`_
* `signoff-26 <signoff-26.rst>`_
* `signoff-27 <signoff-27.rst>`_
* `signoff-28 <signoff-28.rst>`_
* `signoff-29 <signoff-29.rst>`_
* `signoff-30 <signoff-30.rst>`_
* `signoff-31 <signoff-31.rst>`_
* `signoff-32 <signoff-32.rst>`_
* `signoff-33 <signoff-33.rst>`_
* `mutants-5 <mutants-5.rst>`_
* `signoff-34 <signoff-34.rst>`_
