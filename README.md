# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer under one 8 x 8 patch of a 48 x 48
matrix-array echo probe, in IHP SG13G2 at 115.2 MHz. It takes 64 elements from four
ADC tiles on source-synchronous lanes, retimes each lane into the core clock through
an elastic buffer, delays every element with eighth-sample interpolation, forms two
beams per tile, compresses each beam with a length-8 Golay pair, and adds firing A's
stored partials (eight 512 x 64 SRAM banks) to firing B's as they stream out on an
eight-channel uplink. The partition `mbf_tile` (one tile's buffer, delay lines,
interpolators, adders and correlators) is hardened once and placed four times.

<img src="runs/pictures/mbf_cluster_route_signoff-23.png" alt="mbf_cluster after routing, before fill (run signoff-23, the base of release 1.6)" width="480">

The RTL was frozen at commit f927469. Release 1.2 changed it for power only, at
commit c27356b, each change citing the lines of the power breakdown (run power-1)
that called for it. Release 1.3 changes its function by a patch to that RTL
(`eco/rtl.patch`), made on the routed top as a metal-only ECO, so `rtl/` still builds
the base. Later RTL changes need a reason from a report, a review finding or a
failing test.

## Status

Release 1.6 is commit b189706, run signoff-23: `make signoff` and then `make handoff`
from a clean checkout of that commit. It is one layout, built at 7.8125 ns, for two
speed grades (Design plan, Speed grades): 115.2 MHz (8.680 ns), for tiles that sample
at 14.4 MSPS, and 128 MHz (7.8125 ns), for tiles that sample at 16.0 MSPS, both at eight
core cycles a sample, with the interface budgets kept in ns.

- The 115.2 MHz grade is signed off: `SIGNOFF PASS` at the partition (28 checks), the
  base's top (30) and the ECO's top (31), and every own check passes at it, `fill_bound`
  included (flat setup +0.079 ns with the fill's rise).
- The 128 MHz grade is not signed off. Sign-off gives `SIGNOFF PASS` at both of its
  configurations, `signoff/mbf_tile_128.toml` (28 checks) and
  `signoff/mbf_cluster_eco_128.toml` (31), and every own check passes at it but one:
  `fill_bound`, whose flat timing with the fill's bound misses by 0.496 ns over 57
  endpoints on the ECO's top. Most of them start on nets that the ECO changed and routed
  again (the downlink strobe, two alignment schedule bits, a line role); one is the select
  stage into `sum_a`, which the base's top of the same flow also misses, by 0.074 ns. The
  misses stand in `tb/pending` with their figures and causes, after four attempts
  (grade128-2 to grade128-5 and signoff-23).
- The 128 MHz limits (`signoff/mbf_tile_128.limits.toml`, `signoff/mbf_cluster_128.limits.toml`)
  are the specification's, copied unchanged. The power goals at 128 MHz are 20.5 and
  92.2 mW, the 115.2 MHz goals scaled by the clock. The base's top has no 128 MHz
  configuration, since it is not handed over.
- The functional SDCs take the period from `PERIOD`; the partition's core inputs keep
  4.88 ns inside at both grades, and its core reset keeps 1.3 ns for the top. Each top
  configuration names its grade's partition run for the partition's power, so the 128 MHz
  top counts the partitions at their 128 MHz figure (19.81 mW).
- The layout: both levels implemented at 7.8125 ns, the partition's repair rounds after
  routing on the capacitance raised by 1.25, the top's on the flow's own extraction, each
  bank's capture flops at least 0.1 ns after the bank, and each bank's clock pin on a
  buffer of its own beside its wrapper's clock gate, which brought CORE_CLK's skew with
  the fill's rise from 0.704 ns (grade128-3) to 0.635 ns.
- The hand-off carries one GDS and one LEF per level, each grade's SDCs
  (`LEVEL_MODE.sdc`, `LEVEL_MODE_128.sdc`) and each grade's port timing.

| Figure | Release 1.5 (signoff-22) | Release 1.6 (signoff-23), 115.2 MHz | Release 1.6, 128 MHz |
|---|---|---|---|
| sign-off | PASS at 115.2 MHz; at 128 MHz the partition -0.391 ns and the ECO's top -0.048 ns (grade128-1) | PASS, all three configurations | PASS, both configurations |
| `power_mw`, cluster / partition | 79.879 / 17.413 mW | 81.599 / 17.829 mW | 90.657 / 19.808 mW |
| top setup / hold | +0.819 / +0.150 ns | +1.081 / +0.148 ns | +0.214 / +0.148 ns |
| flat setup / hold | +0.054 / +0.062 ns | +0.085 / +0.065 ns | +0.085 / +0.065 ns |
| flat setup with the fill's rise (`fill_bound`) | +0.046 ns | +0.079 ns | -0.496 ns (miss) |
| CORE_CLK skew, and with the fill's rise | 0.547 ns | 0.647 / 0.635 ns | same |
| IR drop, partition / top | 0.062 / 0.345% | 0.066 / 0.354% | 0.074 / 0.393% |

The run's record is `runs/signoff-23.rst`. The measurement of release 1.5's layout at
128 MHz and the attempts before this one have records of their own (`runs/grade128-1.rst`
to `runs/grade128-4.rst`); the trial of this run's flow, grade128-5, is in signoff-23's.

Release 1.5 is commit 942ca15, signed off by run signoff-22: `make signoff` and then
`make handoff` from a clean checkout of that commit. It is release 1.4's design with the
top's supply grid made for the feed that the chip can give it (Design plan, Power grid):

- TopMetal2 is the kit's top layer, so the chip's grid reaches the top's horizontal
  TopMetal2 supply straps only at their west and east ends. The top's fill and its
  abstract now leave a band open along each strap from its end to the die's edge (the
  strap's width and 3 um on either side), and `fill_abstract` fails on a closed end;
- sign-off's `ir` check is fed where the level above feeds each level, in all three
  configurations: the top at both ends of every strap, the partition where the top's
  TopMetal1 stripes cross its Metal5 straps. The points are generated from the top's grid
  (`scripts/supply_sources.tcl`, `make supply-sources`) into `signoff/*.sources.toml`, and
  the own check `supply_sources` writes them again from the routed top and fails on a
  difference or a broken strap;
- fed at the strap ends, release 1.4's 2.2 um straps dropped 0.573% at the top, and
  1.962% from the west ends alone (run supply-feed-1), where its sign-off fed over the
  whole straps had shown 0.080%. The grid script now derives the strap width from the
  rail current at the power budget, the kit's sheet resistance and a two-end feed, to
  0.5% of the supply, half of the top's 1.0% share, so that the chip's own drop up to
  the strap ends has room. The straps are 5.0 um wide at the same 75.6 um pitch, and the
  partition's TopMetal2 fill lanes follow them;
- the own check `current_density` holds the DC current of both rails at both levels, from
  sign-off's `ir` current files, to the technology LEF's average figures per um of width
  and per via cut.

One `make signoff` gave `SIGNOFF PASS` at all three configurations, with the density
rules and the fed `ir` check: the partition (28 checks), the base's top (30) and the
ECO's top (31). The twelve own checks passed on the ECO's top and the partition, and
`make handoff` handed over the ECO's top with the partition. The run's record is
`runs/signoff-22.rst`; the feed measurements of release 1.4's grid are in
`runs/supply-feed-1.rst`. `tb/pending` holds only the row of the locked list, and no
item is open under it.

| Figure | Release 1.4 (signoff-21) | Release 1.5 (signoff-22) |
|---|---|---|
| TopMetal2 straps | 2.2 um at 75.6 um, ends closed by fill and abstract | 5.0 um at 75.6 um, ends open to the edge |
| IR drop, top, fed at both strap ends / west ends only | 0.573% / 1.962% (supply-feed-1) | 0.345% / 1.098% |
| IR drop, top, whole straps held ideal (release 1.4's sign-off feed) | 0.080% | 0.070% |
| IR drop, partition, fed at the crossings / at its pins | 0.062% / 0.057% | 0.062% / 0.057% |
| `power_mw`, cluster / partition | 79.879 / 17.413 mW | 79.879 / 17.413 mW |
| top setup / hold | +0.819 / +0.150 ns | +0.819 / +0.150 ns |
| flat setup / hold, and with the fill's rise | +0.054 / +0.062, +0.046 / +0.048 ns | +0.054 / +0.062, +0.046 / +0.048 ns |


Release 1.4 is commit 50f2d3f, signed off by run signoff-21: `make signoff` and then
`make handoff` from a clean checkout of that commit. It was release 1.3's design with
fill at both levels and on the ECO's top, and with the kit's density rules in sign-off
(`[decks] density = true` in all three configurations):

- a fill stage after routing at each level (`flow/scripts/fill.tcl`, `scripts/fill.py`)
  puts metal fill from Metal1 to TopMetal2 into the database as fill shapes, so that
  sign-off's routing check traces it, and Activ fill, which has no database layer, into
  the GDS alone. Each level fills what it owns: the partition its outline on Metal1 to
  Metal5 and TopMetal1 and TopMetal2 between the lanes of the top's stripes, the top the
  rest (Design plan, Fill). Fill keeps three times its space from the clock trunks, the
  Gray pointer bits, the lane inputs, the partition's reset inputs and the top's nets
  into the partitions' schedule, firing and configuration pins;
- the partition's abstract obstructs its fill regions and the top's covers the whole
  die, so that neither the level above nor the chip routes or fills over them (own check
  `fill_abstract`);
- the ECO on the filled top takes the base's metal fill out near its new wires and vias
  and puts it back around them. Activ fill stays the base's. Where its router leaves a
  short at a spare's pin, the next round routes the base's net there again;
- sign-off's extraction leaves fill out, so the own check `fill_bound` times both levels
  with every net's wire capacitance raised by the largest rise of its layers in any
  100 um window, extracted with the fill grounded (runs fill-1, fill-2). To leave room
  for it, the top now repairs setup to 0.8 ns;
- the ECO bench's sustained workload strobes its B line in phase with its A line, so
  that it is paired under release 1.3's rule and its bank reads and pair adds count in
  the ECO's power (run eco-pair-workload).

One `make signoff` gave `SIGNOFF PASS` at all three configurations with the density
rules: the partition (28 checks), the base's top (30) and the ECO's top (31, frozen,
equivalence with the patched RTL, bench and gate simulation included). The ten own
checks passed on the ECO's top and the partition, `fill_bound` included, and `make
handoff` handed over the ECO's top with the partition. The run's record is
`runs/signoff-21.rst`. The candidates before it, signoff-19 and signoff-20, failed on the
ECO's top (a short at a spare's pin, then far spares over the slew limit), and their
records give the causes and fixes. `tb/pending` holds only the row of the locked list,
and no item is open under it.

| Figure | Release 1.3 (signoff-17) | Release 1.4 (signoff-21) |
|---|---|---|
| density rules, partition / top | not run (eight global rules fail without fill, density-1) | pass / pass, least margins Metal2 35.33% (partition), Activ 35.72% (top) |
| `power_mw`, cluster, at most 83.0 mW | 79.080 mW (ECO's top, B line unpaired) | 79.879 mW (ECO's top, B line paired), 79.821 mW (base's top) |
| `power_mw`, partition, at most 18.5 mW | 17.413 mW | 17.413 mW |
| top setup / hold | +0.634 / +0.142 ns | +0.819 / +0.150 ns |
| flat setup / hold | +0.054 / +0.061 ns | +0.054 / +0.062 ns |
| flat setup / hold with the fill's rise (`fill_bound`) | not run | +0.046 / +0.048 ns |
| DRC / LVS time, partition / ECO's top | 319 / 1,110 s, 159 / 477 s | 569 / 1,226 s (density deck 142 / 532 s of it), 220 / 492 s |

The ECO's power now counts the paired line's bank reads and pair adds, as a paired
workload in the field would (run eco-pair-workload). Release 1.4's DRC times were taken
with other jobs beside the run; in signoff-20 the partition's DRC took 286 s.

Release 1.3 added spare cells at both levels (eight groups a level of 27 cells and seven
tie cells, placed beside the registers that a late change would touch; Design plan,
Spare cells) and one change of function as a metal-only ECO on the routed top: a B line
is paired only when its strobe was sampled a whole number of frames after the A strobe
and no schedule start set the frame grid again between them (Interface specification,
Lines and the pair combiner). The ECO's RTL, bench and model changes are patches in
`eco/` that `make` applies to copies, so main's RTL still builds the base. The ECO has
its own sign-off configuration (`signoff/mbf_cluster_eco.toml`) with the same locked
limits, a `[frozen]` table whose start is the base's routed top, and goals of no cell
added, moved or resized.

Each release is rebuilt from its commit, each with `make signoff` and then
`make handoff` from a clean checkout and an empty build folder:

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.6 | b189706 | signoff-23 | one layout at two speed grades: signed off at 115.2 MHz; at 128 MHz sign-off passes but the own check `fill_bound` misses (not signed off) |
| 1.5 | 942ca15 | signoff-22 | the top's supply grid for the chip's feed at the strap ends: bands open to the edge, 5.0 um straps, sign-off's `ir` fed at the strap ends and at the partition's crossings, the current-density check |
| 1.4 | 50f2d3f | signoff-21 | fill at both levels and on the ECO's top, density rules in sign-off, the fill's timing bound |
| 1.3 | 47a0c1d | signoff-17 | spare cells at both levels, the strobe-phase check as a metal-only ECO on the top |
| 1.2 | 8c3c26a | signoff-12 | power recovery, antennas closed in the flow |
| 1.1 | 82ba643 | signoff-8 | release 1.0 with an antenna ECO on its routed top (`make eco` at that commit) |
| 1.0 | 595298c | signoff-6 | first release, run from the flow inputs of 44a784d |

Release 1.2's and 1.0's commits build their tops from the flow alone. Release 1.1's
checkout rebuilds release 1.0's routed top byte for byte and then applies its antenna
ECO. Release 1.3's to 1.6's `make signoff` and `make handoff` take the ECO's top, and
with `WITH_ECO=0` they take the base's top, which is the ECO's start. Releases are named
by their commit.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking and derived budgets.
- `doc/interface.rst`: the interface specification (ports, packets, words, arithmetic,
  resets, fixed latencies). The reference model in `model/` follows it.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs and the records of each run that decided something.

## Targets and results

Every figure comes from run signoff-23 (commit b189706), printed from its build by
`scripts/run_figures.py build LOG mbf_cluster_eco`, a column for each grade. The top's figures are
those of the ECO's top, which is handed over; the global-route overflow is the base's top's, since
the ECO routes only its changed nets. A figure that holds no period is read once and shown in both
columns. The power goals are the plan's, one pair for each grade.

| Target | Limit | 115.2 MHz | 128 MHz |
|---|---|---|---|
| throughput, core cycles per sample | 8 | 8.000 (bench `test=workload`) | 8.000 (bench `test=workload`) |
| lane pin to delay-line entry | 10 cycles | 5.979 cycles (bench `test=drift`); latency check 5.979 | 5.980 cycles (bench `test=drift`) |
| drift run: no overflow, underflow or misaligned sample | pass | pass | pass |
| power on the sustained workload, typical corner, top / partition | 83.0 / 18.5 mW at 115.2 MHz, 92.2 / 20.5 mW at 128 MHz (own goals) | 81.599 / 17.829 mW | 90.657 / 19.808 mW |
| die area, partition / top | 580,000 / 4,300,000 um2 | 577,353 / 4,289,579 um2 | 577,353 / 4,289,579 um2 |
| partition setup, slow corner | 0 ns | +0.000 ns (func), +7.143 ns (shift) | +0.085 ns (func), +7.143 ns (shift) |
| partition hold, fast / slow corner | 0 ns | +0.065 ns / +0.232 ns (func), +0.065 ns / +0.232 ns (shift) | +0.065 ns / +0.232 ns (func), +0.065 ns / +0.232 ns (shift) |
| partition port skew, func / shift | 0.3 / 0.8 ns | 0.216 / 0.346 ns | 0.216 / 0.346 ns |
| top setup, slow corner | 0 ns | +1.081 ns (func), +17.401 ns (shift) | +0.214 ns (func), +17.401 ns (shift) |
| top hold, every corner and mode | 0 ns | +0.148 ns | +0.148 ns |
| top electrical limits | none over | none over | none over |
| CORE_CLK insertion, flat across the levels | 4.6 ns | 2.526 to 3.173 ns | 2.526 to 3.173 ns |
| CORE_CLK skew, all registers and bank pins | 0.7 ns | 0.647 ns | 0.647 ns |
| LCLKn insertion / skew, flat | 2.7 / 0.5 ns | 1.163 to 1.227 ns / 0.055 ns | 1.163 to 1.227 ns / 0.055 ns |
| Gray pointer bits, arrival / spread from the source | 4.0 / 1.0 ns | 3.071 / 0.426 ns (slow) | 3.071 / 0.426 ns (slow) |
| static IR drop, each level fed where the level above feeds it | 2.0% partition, 1.0% top | partition 0.066% (fed at its sources, 140 points on VDD and 140 on VSS), top 0.354% (fed at its sources, 32 points on VDD and 34 on VSS) | partition 0.074% (fed at its sources, 140 points on VDD and 140 on VSS), top 0.393% (fed at its sources, 32 points on VDD and 34 on VSS) |
| DC current density of the supply grids (own check `current_density`) | the kit's LEF figures | pass, highest mbf_tile 60.0% (VDD Via3), mbf_cluster_eco 52.8% (VDD Via4) | pass, highest mbf_tile_128 66.6% (VDD Via3), mbf_cluster_eco_128 58.7% (VDD Via4) |
| flat timing across the levels | 0 ns | setup +0.085 ns (func, slow), hold +0.065 ns (worst of both modes and corners) | setup +0.085 ns (func, slow), hold +0.065 ns (worst of both modes and corners) |
| flat timing with the fill's rise (own check `fill_bound`) | 0 ns | pass: setup +0.079 ns (func, slow), hold +0.056 ns (worst of both modes and corners) | fail: setup -0.496 ns (func, slow), hold +0.056 ns (worst of both modes and corners) |
| metal, Activ and GatPoly density, global and every 800 um window | the kit's rules | pass at both levels; least margin partition Metal2 35.07% (+0.07), top Activ 35.78% (+0.78) | pass at both levels; least margin partition Metal2 35.07% (+0.07), top Activ 35.78% (+0.78) |
| utilization after placement | 52% +-3 | partition 50.9%, top 51.7% | partition 50.9%, top 51.7% |
| global route overflow, top | 0 | 0 | 0 |
| antenna ratio, stricter deck on the GDS, partition / top | 200 (220 with its reason) | pass, 0 over 220 / pass, 0 over 220 | pass, 0 over 220 / pass, 0 over 220 |
| DRC and LVS | clean | clean at both levels | clean at both levels |
| scan shift, every chain, final netlists | pass | pass (partition 2 chains, 2,878 registers; top 8 chains, 13,170 registers) | pass (partition 2 chains, 2,878 registers; top 8 chains, 13,170 registers) |
| four-state reset simulation | no unknown control output | pass | pass |
| mutants caught, all / control | 85% / 70% | partition 96.7% / 90%, top 100.0% / 95% | partition 96.7% / 90%, top 100.0% / 95% |
| line and branch coverage | 90% | 100% / 100% at the top, 100% / 100% in the partition | 100% / 100% at the top, 100% / 100% in the partition |
<!-- mbf_tile: sign-off verdict PASS, version 1.6d -->
<!-- mbf_cluster_eco: sign-off verdict PASS, version 1.6d -->
<!-- mbf_tile_128: sign-off verdict PASS, version 1.6d -->
<!-- mbf_cluster_eco_128: sign-off verdict PASS, version 1.6d -->

The partition's setup of +0.000 ns in `func` at 115.2 MHz is the lockup latch
`scan_lockup0`, which borrows its full window; at 128 MHz its worst check has +0.085 ns.
Setup and hold figures include 5% OCV
derate and 0.3 ns / 0.05 ns uncertainty, on wires extracted at the slow and fast corners
as sign-off scales them. The flat clock, Gray-bus and flat timing figures read both
levels' sign-off netlists and extractions.
The banks' views are the kit's, so bank timing and power are estimates.

## Closed and open

Closed in release 1.6, each with its run:

- the 115.2 MHz grade on the layout built at 7.8125 ns: every sign-off configuration and
  every own check pass at it (signoff-23), with its power goals kept (81.599 mW against
  83.0, 17.829 mW a partition against 18.5);
- the partition at 128 MHz: `SIGNOFF PASS` at `signoff/mbf_tile_128.toml` (+0.085 ns
  setup, 19.808 mW), after -0.391 ns on release 1.5's layout with its 3.5 ns input budget
  (grade128-1, signoff-23);
- CORE_CLK's skew with the fill's rise: 0.635 ns against the 0.7 ns target, after 0.704 ns
  in grade128-3, with each bank's clock pin on a buffer of its own (signoff-23);
- the top's power at 128 MHz counts the partitions' 128 MHz run (19.81 mW), since each
  top configuration names its grade's partition run; the search by GDS had taken the
  115.2 MHz run's figure (R70; grade128-1, signoff-23);
- `current_density` judges both grades' runs of both levels (signoff-23: highest 66.6% of
  a figure, the partition's Via3 at 128 MHz), and `scripts/run_figures.py` prints the
  targets table with a column for each grade from a full run.

Closed in release 1.5, each with its run:

- the chip's supply connection: release 1.4's top fill and abstract closed the ends of
  the TopMetal2 supply straps, the only place where the chip's grid can reach them. The
  bands from each strap's end to the edge are open in the fill and the abstract
  (supply-entry-1, signoff-22; `fill_abstract` fails on a closed end);
- the IR drop counts from where each level is fed: sign-off's `ir` check takes the strap
  ends at the top and the stripe crossings in the partition (signoff-22: top 0.345%,
  partition 0.062%). Release 1.4's figures held every point of every strap ideal;
- the top's straps are sized for the feed at their ends to 0.5% at the power budget
  (Design plan, Power grid), 5.0 um wide instead of 2.2 um;
- the DC current density of both rails at both levels is held to the technology LEF's
  figures (`current_density`, signoff-22);
- sign-off's `nets_rerouted` of 47 on the ECO's top is the 46 nets that the ECO changed
  and one more entry for the fill, which sign-off's `frozen` check keeps in its wire
  table under the name `fill`: the ECO took 412 fill shapes out and put 157 new ones in
  on Metal2 to Metal4 (signoff-21's frozen DEFs compared net by net).

Closed in release 1.4, each with its run:

- the kit's density rules pass at both levels and on the ECO's top, inside sign-off
  (signoff-21); without fill, release 1.3 broke eight global rules at each level and 76
  windows at the top (density-1);
- fill stays inside each level's abstract obstructions (`fill_abstract`, signoff-21);
- the fill's timing, which sign-off's extraction leaves out, is bounded by `fill_bound`
  at both levels in both modes and corners, with the clock and Gray limits (signoff-21:
  flat setup +0.046 ns and hold +0.048 ns with the rise);
- the ECO bench's workload B line is paired, and the ECO's power counts its bank reads
  and pair adds (eco-pair-workload, signoff-21);
- the ECO router's Metal2 marker between `spare_1_low_3` and `spare_1_low_4` is false:
  the router reads each held box 0.10 um longer at both ends, and the drawn gap is
  0.280 um against 0.21 um (eco-m2-marker);
- the ECO router's short at a spare's pin under a held net (signoff-19) is mended in a
  second round that routes the held net again; leaving the spare out or weighting
  covered pins sent the mapping to far spares, whose nets broke the slew limit
  (signoff-20).

Closed before, and still holding in signoff-21: the spare cells and the strobe-phase
ECO (signoff-17); release 1.2's power goals; antennas closed in the flow; the outline
goals of the lock; the bank read path's extra stage and `UPLINK_LATENCY` of 26
(read-path-1 to read-path-3); double spacing on the clock trunks (clock-trunk-1); the
stopped-lane reset case and the argued survivors (mutants-3); antenna data on every
signal pin of both LEF views (antenna-2).

Open:

- the 128 MHz grade is not signed off. Sign-off passes at both of its configurations,
  but the own check `fill_bound` misses at 128 MHz on the ECO's top: flat setup with the
  fill's bound -0.496 ns, TNS -11.591 ns over 57 endpoints (signoff-23). 56 of them start
  on nets that the ECO taps and routes again (`strobe` into line control, -0.496 ns;
  `align_beat[1]` and `align_beat[2]` into the read words of `u_tile0` and `u_tile1`,
  -0.333 ns; `line_role` into a bank's clock gate, -0.020 ns), and the alignment bits
  reach the partitions through one `sg13g2_buf_2` over 0.5 pF. The ECO may not resize or
  add cells. The other is the select stage into `sum_a` (-0.080 ns), which the base's
  top misses alone (-0.074 ns, grade128-5): +0.715 ns on sign-off's extraction, and the
  bound raises its nets by 7 to 22% where their own rise with the fill grounded is 1.5 to
  4.4%. The misses stand in `tb/pending`. A delay buffer at each partition's clock pin
  (grade128-4) was taken out again, since the top's repair then left the alignment
  schedule's net weaker;
- the synchronizers' MTBF at 128 MHz is not given: the kit states no resolution time
  constant for its flops, and none was characterised here (R66);
- the banks' power in sign-off's figure (0.24 mW) is about a ninth of what their Liberty
  read and write energies give at two accesses a sample; the figure is sign-off's, and
  the project does not recount it (R72);
- fed from one end only, the top drops 1.098%, over its 1.0% share, so the chip
  must feed every strap at both ends (integration notes, Power). The chip's own drop
  from its supply up to the strap ends is not in the block's figures; the top's 0.5%
  design target leaves the other half of its share for it;
- the technology LEF states its via current figures as per cut area, which for the
  small cuts gives far lower limits (Via1 0.0144 mA a cut) than reading them per cut
  (0.4 mA). `current_density` judges each via on the lower reading; no kit document
  that settles it was read;
- the partition's TopMetal2 density, 25.83%, has 0.83 points over the rule's 25%, since
  its fill leaves 5.0 um lanes for the top's straps (signoff-22);
- `current_density` as run in signoff-22 printed that sign-off fed each net over its
  block pins, where the run fed it at its sources; the figures are the solver's either
  way, and the line now names the feed from sign-off's note (commit 2927a20);
- the fill's bound raises each net by the worst 100 um window of each layer that it
  uses. It is far above most nets' own rise (the select stage's nets rise by 2 to 3%
  with the fill grounded and are raised by 17 to 24%), so it costs margin that real
  fill does not take: the top repairs setup to 0.8 ns for it (fill-2), and flat setup
  with the rise holds only +0.046 ns (signoff-21). The SPEF handed over leaves fill out;
- the partition's Metal2 density, 35.07%, has 0.07 points of margin over the rule's
  35% (signoff-23; 35.33% in release 1.5), and its TopMetal1, 27.63%, 2.63 points over
  25%, since its fill leaves the top's stripes and its own Metal5 straps open (signoff-21,
  signoff-23);
- the ECO's scratch routing holds the clock trunks at the LEF's spacing, not their
  rule's double spacing (review finding R45), and the corridors that its rerouted nets
  leave are not filled again;
- Metal5 fill over the banks couples to the banks' own wiring, which their timing views
  do not hold (R50);
- sign-off's bench takes twelve runs, all used by the base, so the ECO bench's new
  checks run after the stimulus of existing runs. Its start-window rounds cover one
  lane spread (L = 1);
- mutant 93, `last_done` in line control with its next state inverted, survives in
  the draws of both tops, proven equivalent only under an argued assumption
  (mutants-4). The same three partition survivors as in mutants-3 recur;
- `make power-breakdown` stops at the spare cells on both tops (a loop through a spare
  flip-flop's scan net, and a tie cell that it cannot attribute); the ECO's power by
  unit was read from sign-off's `instances.tsv` instead (eco-pair-workload);
- the elastic buffer's 416 storage flops still load on a free lane clock (power-3);
- cells on paths with slack were not sized down after closure;
- the partition's recovery into the lane side's reset synchronizer holds +0.074 ns in
  sign-off (power-3, R29);
- the top's central strip between the bank rows is saturated on Metal3 and Metal5
  (route-stall-1);
- the clock-trunk rule costs 0.139 ns at global route (clock-trunk-1);
- not run: crosstalk analysis.

## Building and testing

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. The kit is IHP SG13G2 in
`$PDK_ROOT`.

    make ci          # the test command: bench, mutants and coverage, the partition's placement,
                     # the top's placement on early partition views, early sign-off of both
                     # levels at both grades and the floorplan check
    make bench       # sign-off's lock, design and bench checks of the top
    make             # both levels from synthesis to GDS, with their views, implemented at
                     # PERIOD (7.8125 ns, flow/common.mk)
    make signoff     # both levels built, the ECO on the routed top, the full sign-off runs
                     # of the partition, the base's top and the ECO's top at 115.2 MHz and of
                     # the partition and the ECO's top at 128 MHz, and the own checks
    make handoff     # GDS, LEF, Liberty, netlist, SPEF, each grade's SDCs (LEVEL_MODE.sdc at
                     # 115.2 MHz, LEVEL_MODE_128.sdc at 128 MHz), clock reports and each
                     # grade's port timing of the partition and the ECO's top into
                     # build/handoff, from the checkout's build; fails if a clock or Gray
                     # report misses its limit or a LEF signal pin lacks antenna data
    make checks      # the project's twelve own checks (four-state reset, scan shift,
                     # utilization, latency, clocks, Gray buses, flat timing, stricter
                     # antenna deck, fill inside the abstracts' obstructions and the top's
                     # supply straps open to the edge, the fill's timing bound, the ir
                     # check's feed points against the routed grid, DC current density),
                     # on the partition's and the ECO's top's final layouts; flat timing and
                     # the fill's bound at both grades (GRADES in scripts/checks.mk)
    make supply-sources  # the ir check's feed points, signoff/*.sources.toml, written from
                         # the top's grid (build/flow/mbf_cluster/pdn.odb)
    tests/current_density.sh  # current_density seen to fail on bad inputs, then passing on
                              # the build's own sign-off runs (after make signoff)
    make fill_bound  # both levels timed with the wire capacitance that the fill adds
    make power-breakdown  # power by group and unit, registers clocked without loading and
                          # toggles for discarded results, from both sign-off runs
    make read-path   # the bank read path's stages on the routed top, and one merged cycle's
                     # slack, at both grades
    make antenna-strict  # another name for the antenna_strict check: the kit's antenna deck
                         # with diode credit only for diodes over 0.16 um2, on both levels' GDS
    make eco-src     # release 1.3's patched RTL, bench and model in build/eco/src
    make eco         # the strobe-phase ECO on the base's routed top, in build/eco, with
                     # the spares left free at both levels
    make eco-picture # the ECO's nets on the layout and their wire by layer, for the run record
    make eco-survivor  # proofs and lockstep runs for surviving mutant 93 of the ECO's draw
    make signoff WITH_ECO=0  # as release 1.2: the base's top signed off, checked and handed over
    scripts/run_figures.py build LOG mbf_cluster_eco  # the targets table above, a column for
                                                      # each grade, from a finished make signoff
                                                      # and the log of that invocation
    scripts/failing_paths.py REPORT [REPORT_WITH_FILL]  # flat setup paths (from
                                                        # scripts/failing_paths.tcl) by unit and cause

Sign-off's `ir` check is fed as the chip and the top feed each level (Design plan, Power
grid): `signoff/mbf_cluster.sources.toml` and `signoff/mbf_tile.sources.toml` are
included through the configurations' `feed` variable, and `-D feed=FILE` measures
another feed, such as `signoff/mbf_cluster.sources-west.toml` (west ends only) or
`signoff/pins.sources.toml` (over the block pins), with its own `--out`.

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from `signoff run` on
`signoff/mbf_tile.toml`, `signoff/mbf_cluster.toml` and `signoff/mbf_cluster_eco.toml`
(115.2 MHz) and on `signoff/mbf_tile_128.toml` and `signoff/mbf_cluster_eco_128.toml`
(128 MHz) signs the design off. The functional SDCs take the period from `PERIOD`, which
each configuration sets through its `period` variable, and stop when it is unset. Open
items stand in `tb/pending`, the one list that sign-off reads.
