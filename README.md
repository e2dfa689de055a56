# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer under one 8 x 8 patch of a 48 x 48
matrix-array echo probe, in IHP SG13G2 at 115.2 MHz. It takes 64 elements from four
ADC tiles on source-synchronous lanes, retimes each lane into the core clock through
an elastic buffer, delays every element with eighth-sample interpolation, forms two
beams per tile, compresses each beam with a length-8 Golay pair, and adds firing A's
stored partials (eight 512 x 64 SRAM banks) to firing B's as they stream out on an
eight-channel uplink. The partition `mbf_tile` (one tile's buffer, delay lines,
interpolators, adders and correlators) is hardened once and placed four times.

<img src="runs/pictures/mbf_cluster_route_signoff-12.png" alt="mbf_cluster after routing (run signoff-12)" width="480">

The RTL was frozen at commit f927469. Release 1.2 changed it for power only, at
commit c27356b, each change citing the lines of the power breakdown (run power-1)
that called for it. Later RTL changes need a reason from a report, a review finding
or a failing test.

## Status

Release 1.3 is in progress and not signed off. Its base adds spare cells at both
levels, eight groups a level of 27 cells (scan flip-flops with reset, gates, a
buffer, a delay cell, an antenna diode) with their tie cells, counted apart in every
figure. That base passed sign-off at both levels with every own check in run
signoff-15 (commit de8ebee, `make signoff` from a clean checkout): 79.816 mW for the
cluster and 17.413 mW a partition against the goals of 83.0 and 18.5 mW, 15,044 and
10,262 placed cells with 272 spare and tie cells at each level.

Its one change of function, a strobe-phase check on paired lines (Interface
specification, Lines and the pair combiner: a B line pairs only when its strobe lies
a whole number of frames after the A strobe and no schedule start set the grid again
between them), is specified, planned and reviewed (findings R31 to R38), and its RTL,
bench and model patches, mapping and routing scripts are in `eco/`. It is a
metal-only ECO on the base's routed top. On signoff-15's top (run eco-1, trial F) it
took 22 spares and routed 48 nets with every other net and every clock net unchanged,
and its own sign-off configuration passed 31 checks (frozen: no cell added, moved or
resized; equivalence with the patched RTL, bench, gate simulation, timing +0.634 /
+0.142 ns, DRC and LVS clean); run again with `--record`, which writes its row in
`runs/signoff.csv`, it gave `SIGNOFF PASS mbf_cluster_eco` (31 checks), by hand and
outside `make signoff`. The own checks on its top passed but
`scan_shift`, which could not edit the spare flip-flops that the ECO had left
`dont_touch`; on a copy with that flag cleared it passed, and the script is fixed but
not run again. The release run has not run, so release 1.3 is not signed off, and
`make signoff` and `make handoff` take the base's top until `WITH_ECO=1` is given.
Keeping Metal2 clear over the spare outputs through the base's routing kept the top's
detailed routing from converging (run signoff-16), so the base routes as in
signoff-15.

Release 1.2 is commit 8c3c26a, signed off by run signoff-12: `make signoff` and then
`make handoff` from a clean checkout of that commit. It lowers the cluster's power on
the bench's sustained workload, at the typical corner, from 110.8 mW to 77.636 mW
without a change of function, ports, outline or fixed latency:

- the partition's clock tree takes `sg13g2_buf_4` leaves, `sg13g2_buf_8` inner levels
  and repeaters every 200 um, where the tree builder had chosen `sg13g2_buf_16` for
  every level (power-2, power-3); the top keeps release 1.1's tree, which sets the
  flat insertion and the Gray pointers' launch (signoff-9);
- clock gates through `mbf_clock_gate` on the correlators, the tile configuration,
  the subaperture outputs and the downlink's packet registers, grouped by enable,
  each also open in reset (power-3);
- antennas are closed in the flow: both levels' abstracts carry the antenna data of
  every signal pin, and the top's flow reads the partition's before its antenna
  repair. Release 1.1's antenna ECO applied to release 1.0's database alone and has
  left the tree.

Both levels gave `SIGNOFF PASS` in one invocation (28 and 30 checks passed, DRC and
LVS clean) with the power goals in their configurations, all eight own checks passed,
and `make handoff` gathered every view of both levels and passed (12 and 18 files).
`tb/pending` holds only the row of the locked list, and no item is open under it.

| Power target | Release 1.1 (signoff-8) | Release 1.2 (signoff-12) |
|---|---|---|
| `power_mw` of `mbf_cluster`, at most 83.0 mW (25% below 110.773) | 110.773 mW | 77.636 mW |
| `power_mw` of `mbf_tile`, at most 18.5 mW (the plan's share) | 25.102 mW | 16.955 mW |

Both goals stand in the levels' own sign-off configurations (`signoff/mbf_cluster.toml`,
`signoff/mbf_tile.toml`), and every locked limit and own check of release 1.1 still
applies.

Earlier releases are rebuilt from their commits, each with `make signoff` and then
`make handoff` from a clean checkout:

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.2 | 8c3c26a | signoff-12 | power recovery, antennas closed in the flow |
| 1.1 | 82ba643 | signoff-8 | release 1.0 with an antenna ECO on its routed top (`make eco` at that commit) |
| 1.0 | 595298c | signoff-6 | first release, run from the flow inputs of 44a784d |

Release 1.1's checkout rebuilds release 1.0's routed top byte for byte and then
applies its ECO, so `git checkout 82ba643`, a clean build folder, `make signoff` and
`make handoff` give release 1.1's views. Releases are named by their commit.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking and derived budgets.
- `doc/interface.rst`: the interface specification (ports, packets, words, arithmetic,
  resets, fixed latencies). The reference model in `model/` follows it.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs and the records of each run that decided something.

## Targets and results

Every figure comes from run signoff-12 (commit 8c3c26a), printed from its build by
`scripts/run_figures.py`.

| Target | Limit | Measured |
|---|---|---|
| throughput, core cycles per sample | 8 | 8.000 (bench `test=workload`) |
| lane pin to delay-line entry | 10 cycles | 5.979 cycles, maximum over lanes and words (bench `test=drift`; latency check 5.979) |
| drift run: no overflow, underflow or misaligned sample | pass | pass |
| power on the sustained workload, typical corner, top / partition | 83.0 / 18.5 mW (own goals) | 77.636 / 16.955 mW (sign-off `power_mw`) |
| die area, partition / top | 580,000 / 4,300,000 um2 | 577,353 / 4,289,579 um2 |
| partition setup, slow corner | 0 ns | +0.000 ns (func), +7.135 ns (shift) |
| partition hold, fast / slow corner | 0 ns | +0.067 ns / +0.281 ns (func), +0.067 ns / +0.281 ns (shift) |
| partition port skew, func / shift | 0.3 / 0.8 ns | 0.154 / 0.352 ns |
| top setup, slow corner | 0 ns | +0.070 ns (func), +17.392 ns (shift) |
| top hold, every corner and mode | 0 ns | +0.152 ns |
| top electrical limits | none over | none over |
| CORE_CLK insertion, flat across the levels | 4.6 ns | 2.580 to 3.118 ns |
| CORE_CLK skew, all registers and bank pins | 0.7 ns | 0.538 ns |
| LCLKn insertion / skew, flat | 2.7 / 0.5 ns | 1.130 to 1.181 ns / 0.050 ns |
| Gray pointer bits, arrival / spread from the source | 4.0 / 1.0 ns | 3.130 / 0.332 ns (slow) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.057%, top 0.078% |
| flat timing across the levels | 0 ns | setup +0.057 ns (func, slow), hold +0.067 ns (worst of both modes and corners) |
| utilization after placement | 52% +-3 | partition 50.1%, top 50.4% |
| global route overflow, top | 0 | 0 |
| antenna ratio, stricter deck on the GDS, partition / top | 200 (220 with its reason) | pass, 0 over 220 / pass, 0 over 220 |
| DRC and LVS | clean | clean at both levels |
| scan shift, every chain, final netlists | pass | pass (partition 2 chains, 2,862 registers; top 8 chains, 13,090 registers) |
| four-state reset simulation | no unknown control output | pass |
| mutants caught, all / control | 85% / 70% | partition 96.7% / 90%, top 100.0% / 90% |
| line and branch coverage | 90% | 100% / 100% at the top, 100% / 100% in the partition |

The partition's setup of +0.000 ns in `func` is the lockup latch `scan_lockup0`,
which borrows its full window. Its worst flip-flop check is the read pointer's
0.8 ns bound into its first synchronizer at +0.057 ns, and the recovery into the
lane side's reset synchronizer holds +0.064 ns. Setup and hold figures include 5% OCV
derate and 0.3 ns / 0.05 ns uncertainty, on
wires extracted at the slow and fast corners as sign-off scales them. The flat clock,
Gray-bus and flat timing figures read both levels' sign-off netlists and extractions.
The banks' views are the kit's, so bank timing and power are estimates.

## Closed and open

Closed in release 1.2, each with its run:

- the cluster's power on the sustained workload, 77.636 mW against the 83.0 mW
  goal and 110.8 mW in release 1.1, with each partition at 16.955 mW against its
  18.5 mW (signoff-12). The breakdown that ordered the work is power-1, the tree trial
  power-2 and the gate trials power-3;
- antennas closed in the flow: the top's repair reads the partition's annotated
  abstract, no ECO is needed, and the stricter deck finds no gate over 200 at either level, where release 1.1's top
  had bank 0's `A_DIN` at 218.2 standing (signoff-12);
- the top's GDS from the flow defines every cell once, as the hand-off's GDS check
  requires (signoff-12);
- flat hold at the fast corner, the worst of both modes, now +0.067 ns against 9 ps
  in release 1.1 (signoff-12).

Closed before, and still holding in signoff-12: the outline goals of the lock; the bank
read path's extra stage and `UPLINK_LATENCY` of 26 (read-path-1 to read-path-3);
double spacing on the clock trunks (clock-trunk-1); the stopped-lane reset case and
the argued survivors (mutants-3); antenna data on every signal pin of both LEF views
(antenna-2).

Open:

- release 1.3's strobe-phase ECO (eco-1, trial F) lacks a passing `scan_shift` on its
  own database, and the release run (`make signoff` and
  `make handoff` with `WITH_ECO=1` from one commit) has not run;
- under the new pairing rule the sustained workload's B strobe falls in phase 2, so
  the ECO bench's workload B line is unpaired and the ECO's power figure would leave
  out bank reads and pair adds; the base's figure (signoff-15) pairs it. The
  workload's stimulus was left as it is;
- sign-off's bench takes twelve runs, all used by the base, so the ECO bench's new
  checks (strobe phases, schedule stop and restart, drift with pairs, strobes around a
  schedule start, ignored strobes) run after the stimulus of existing runs. Its
  start-window rounds cover one lane spread (L = 1), and mutant 93 in line control
  (`last_done` on an accepted strobe) survives;

- the elastic buffer's 416 storage flops still load on a free lane clock. Gated by
  word they saved about 1.3 mW a partition but broke the partition's LCLK skew
  (0.739 ns) and lane port skew (0.581 ns) in trial A of power-3, and the lane
  clock tree was not rebuilt to take them;
- cells on paths with slack were not sized down after closure. The goal was met
  without it, combinational cells take 3.67 mW of a partition's 16.96 mW, and the
  partition's worst margins are 0.057 to 0.067 ns, so it was not tried;
- the partition's recovery check into the lane side's reset synchronizer counts the
  mean clock arrival through the input delay's reference, and holds +0.064 ns in
  signoff-12 (power-3, review finding R29);
- the top's central strip between the bank rows is saturated on Metal3 and Metal5,
  so repaired nets can detour by up to 4 mm and detailed routing can stand still in
  one router thread, and the locked outline leaves no room to make the strip taller
  (route-stall-1). In release 1.2's runs the top's incremental global routing after
  repair took 14 to over 53 minutes and one repair round 20 minutes (signoff-11,
  signoff-12);
- the clock-trunk rule costs 0.139 ns at global route, against the aim of no loss
  (clock-trunk-1), and the partition keeps the tree builder's own rules on the nets
  below its clock gates (32 in signoff-6; not counted again);
- seven mutants survive (three partition, four top), each argued equivalent and
  shown by a run but not proved (mutants-3); the same three partition survivors
  recur in signoff-12;
- not run: crosstalk analysis and the kit's DRC density deck (the integration notes
  list these and the rest).

## Building and testing

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. The kit is IHP SG13G2 in
`$PDK_ROOT`.

    make ci          # the test command: bench, mutants and coverage, the partition's placement,
                     # the top's placement on early partition views, early sign-off of both
                     # levels and the floorplan check
    make bench       # sign-off's lock, design and bench checks of the top
    make             # both levels from synthesis to GDS, with their views
    make signoff     # both levels built, the full sign-off runs of the partition and the
                     # top, and the own checks
    make handoff     # GDS, LEF, Liberty, netlist, SPEF, SDC and clock reports of both
                     # levels into build/handoff, from the checkout's build; fails if a
                     # clock or Gray report misses its limit or a LEF signal pin lacks
                     # antenna data
    make checks      # the project's eight own checks (four-state reset, scan shift,
                     # utilization, latency, clocks, Gray buses, flat timing, stricter
                     # antenna deck), on both levels' final layouts
    make power-breakdown  # power by group and unit, registers clocked without loading and
                          # toggles for discarded results, from both sign-off runs
    make read-path   # the bank read path's stages on the routed top, and one merged cycle's slack
    make antenna-strict  # another name for the antenna_strict check: the kit's antenna deck
                         # with diode credit only for diodes over 0.16 um2, on both levels' GDS
    make eco-src     # release 1.3's patched RTL, bench and model in build/eco/src
    make eco         # the strobe-phase ECO on the base's routed top, in build/eco
    make signoff WITH_ECO=1  # the base, the ECO and its sign-off, own checks on its top
    scripts/run_figures.py build LOG   # the targets table above, from a finished make signoff
                                       # and the log of that invocation

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from `signoff run` on
`signoff/mbf_tile.toml` and `signoff/mbf_cluster.toml` signs the design off. Open
items stand in `tb/pending`, the one list that sign-off reads.
