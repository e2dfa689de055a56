# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer cluster under one 8 x 8 patch of a
48 x 48 matrix-array echo probe, in IHP SG13G2. It retimes 64 elements from four ADC
tiles into the core clock, delays and interpolates each, forms two beams per tile,
compresses them with a length-8 Golay pair and adds firing A's partials, held in eight
512 x 64 SRAM banks, to firing B's on an eight-channel uplink. The partition `mbf_tile`
(one tile's share) is placed four times along the south edge, with the banks and the
top logic north of it. One layout serves two speed grades, 115.2 MHz and 128 MHz.

<img src="runs/pictures/mbf_cluster_route_signoff-25.png" alt="mbf_cluster after routing, before fill (run signoff-25, release 1.8)" width="480">

## Status

The latest release is 1.8, commit 7028e2b, run signoff-27. It carries the alignment repair
(Releases, The alignment repair after release 1.7). Its partition and base top are the
layout of run signoff-25, and its ECO's top was routed again on that build, so it is not one
`make signoff` from a clean checkout (Releases, Release 1.8).

The RTL at this commit also carries the alignment repair after release 1.8 (Releases, The
alignment repair after release 1.8): a lane three cycles after a start made in one cycle joins
one beat behind, a running tile takes a word visible in the cycle in which it is the head (so a
lane may walk from J - 1 into J), and the storage read is restructured with the same function.
It is not a release. Run signoff-32 (runs, signoff-32) built it from an empty build at d696d24:
`SIGNOFF PASS` for the partition at both grades (setup +0.052 ns) and for the base top at
115.2 MHz. Its ECO stopped on a router marker against VSS; with that fixed at 6e48c2b the ECO
and its sign-offs ran again on the same build and give `SIGNOFF PASS` for the ECO's top at
115.2 MHz and at 128 MHz (setup +0.262 ns). The own checks that finished pass, `flat_timing` at 128 MHz included (+0.035 ns); `fill_bound`, `supply_sources`, `current_density` and `bank_power` did not finish. `make handoff` did not run, and the run
is not one `make signoff` at one commit.

| Grade | Sign-off | Own checks | Signed off |
|---|---|---|---|
| 115.2 MHz | `SIGNOFF PASS`, partition and both tops | `fill_bound` misses by 0.052 ns at the storage read | no, fill bound missed |
| 128 MHz | `SIGNOFF PASS` for the partition, `SIGNOFF OPEN` for the ECO's top (setup -0.022 ns) | `flat_timing` misses by 0.119 ns, `fill_bound` by 0.865 ns | no |

The table is release 1.8's. Sign-off's power check counts each bank read and write at about
1/32 of its Liberty energy, so the own check `bank_power` counts the banks in full. With it the
cluster meets its power goals at both grades. The misses stand in `tb/pending` with their figures.
Earlier releases, closed items and before-and-after tables are in Releases
(`doc/releases.rst`).

## Targets and results

Release 1.8. From run signoff-27 by `scripts/run_figures.py build LOG mbf_cluster_eco`, with
the own checks' logs as LOG. Top figures are the ECO's top's, global-route overflow the
base's top's. The power goals are the plan's. Setup and hold include 5% OCV and 0.3 /
0.05 ns uncertainty. Bank figures are estimates.

| Target | Limit | 115.2 MHz | 128 MHz |
|---|---|---|---|
| throughput, core cycles per sample | 8 | 8.000 (bench `test=workload`) | 8.000 (bench `test=workload`) |
| lane pin to delay-line entry | 10 cycles | 6.979 cycles (bench `test=drift`); latency check 6.979 | 6.980 cycles (bench `test=drift`) |
| drift run: no overflow, underflow or misaligned sample | pass | pass | pass |
| power on the sustained workload, typical corner, top / partition | 83.0 / 18.5 mW at 115.2 MHz, 92.2 / 20.5 mW at 128 MHz (own goals) | 76.958 / 16.702 mW | 85.501 / 18.556 mW |
| power with the banks at their Liberty energies, cluster (own check `bank_power`) | 83.0 mW at 115.2 MHz, 92.2 mW at 128 MHz (own goals) | pass: 78.997 mW | pass: 87.766 mW |
| die area, partition / top | 580,000 / 4,300,000 um2 | 577,353 / 4,289,579 um2 | 577,353 / 4,289,579 um2 |
| partition setup, slow corner | 0 ns | +0.084 ns (func), +7.321 ns (shift) | +0.084 ns (func), +7.321 ns (shift) |
| partition hold, fast / slow corner | 0 ns | +0.062 ns / +0.246 ns (func), +0.062 ns / +0.246 ns (shift) | +0.062 ns / +0.246 ns (func), +0.062 ns / +0.246 ns (shift) |
| partition port skew, func / shift | 0.3 / 0.8 ns | 0.119 / 0.368 ns | 0.119 / 0.368 ns |
| top setup, slow corner | 0 ns | +0.846 ns (func), +17.631 ns (shift) | -0.022 ns (func), +17.631 ns (shift) |
| top hold, every corner and mode | 0 ns | +0.133 ns | +0.133 ns |
| top electrical limits | none over | none over | none over |
| CORE_CLK insertion, flat across the levels | 4.6 ns | 2.470 to 2.956 ns | 2.470 to 2.956 ns |
| CORE_CLK skew, all registers and bank pins | 0.7 ns | 0.485 ns | 0.485 ns |
| LCLKn insertion / skew, flat | 2.7 / 0.5 ns | 1.112 to 1.155 ns / 0.042 ns | 1.112 to 1.155 ns / 0.042 ns |
| Gray pointer bits, arrival / spread from the source | 4.0 / 1.0 ns | 3.093 / 0.506 ns (slow) | 3.093 / 0.506 ns (slow) |
| static IR drop, each level fed where the level above feeds it | 2.0% partition, 1.0% top | partition 0.061% (fed at its sources, 140 points on VDD and 140 on VSS), top 0.332% (fed at its sources, 32 points on VDD and 34 on VSS) | partition 0.067% (fed at its sources, 140 points on VDD and 140 on VSS), top 0.369% (fed at its sources, 32 points on VDD and 34 on VSS) |
| DC current density of the supply grids (own check `current_density`) | the kit's LEF figures | pass, highest mbf_tile 54.8% (VSS Via3), mbf_cluster_eco 44.3% (VDD Via4) | pass, highest mbf_tile_128 60.9% (VSS Via3), mbf_cluster_eco_128 49.2% (VDD Via4) |
| flat timing across the levels | 0 ns | setup +0.084 ns (func, slow), hold +0.059 ns (worst of both modes and corners) | setup -0.119 ns (func, slow), hold +0.059 ns (worst of both modes and corners) |
| flat timing with the fill's rise (own check `fill_bound`) | 0 ns | fail: setup -0.052 ns (func, slow), hold +0.048 ns (worst of both modes and corners) | fail: setup -0.865 ns (func, slow), hold +0.048 ns (worst of both modes and corners) |
| metal, Activ and GatPoly density, global and every 800 um window | the kit's rules | pass at both levels; least margin partition Metal2 35.22% (+0.22), top Activ 35.66% (+0.66) | pass at both levels; least margin partition Metal2 35.22% (+0.22), top Activ 35.66% (+0.66) |
| utilization after placement | 52% +-3 | partition 50.6%, top 52.2% | partition 50.6%, top 52.2% |
| global route overflow, top | 0 | 0 | 0 |
| antenna ratio, stricter deck on the GDS, partition / top | 200 (220 with its reason) | pass, 0 over 220 / pass, 0 over 220 | pass, 0 over 220 / pass, 0 over 220 |
| DRC and LVS | clean | clean at both levels | clean at both levels |
| scan shift, every chain, final netlists | pass | pass (partition 2 chains, 2,884 registers; top 8 chains, 13,195 registers) | pass (partition 2 chains, 2,884 registers; top 8 chains, 13,195 registers) |
| four-state reset simulation | no unknown control output | pass | pass |
| mutants caught, all / control | 85% / 70% | partition 96.7% / 90%, top 96.7% / 95% | partition 96.7% / 90%, top 96.7% / 95% |
| line and branch coverage | 90% | 100% / 100% at the top, 100% / 100% in the partition | 100% / 100% at the top, 100% / 100% in the partition |

## Open items

Each is given in full in Releases.

- The final RTL's layout (signoff-32): both partitions and all three tops give `SIGNOFF PASS`, but the ECO ran at a second commit on the same build, `fill_bound`, `supply_sources`, `current_density` and `bank_power` not finished, and no hand-off, so there is no release 1.9 yet.

- Release 1.8, 115.2 MHz: `fill_bound` -0.052 ns at the storage read's 4.0 ns bound in each partition, whose word mux drives 0.052 pF from an `sg13g2_o21ai_1` (the repaired RTL's partition passes it alone, signoff-30).
- Release 1.8, 128 MHz: the ECO's top misses setup by 0.022 ns from `line_role` into bank 1's input gate; flat timing misses by 0.119 ns at the partition reset's recovery into `u_tile2`; `fill_bound` by 0.865 ns.
- Release 1.8 is not one `make signoff` from a clean checkout; the clean run signoff-26 was stopped.
- Release 1.8's layout holds no partition feeds, although the plan had them (signoff-28).
- Sign-off's power check undercounts the banks' reads and writes (`tool:` row).
- 450 top nets over 1 ns of slew in release 1.7; a slew target did not route (slews-1, slews-2).
- Release 1.8's RTL: a start made by lanes in one cycle cannot take an absent lane exactly three cycles later, and after a whole-frame lane stop a lane six cycles before the join can be read a sample ahead in a narrow band of its phase; the RTL at this commit repairs both.
- The storage crossing is qualified only within the lane spread; after a lane stop its read register has 2.339 ns (115.2 MHz) and 1.471 ns (128 MHz) to resolve (release 1.8's partition).
- No synchronizer MTBF at either grade, since the kit gives no time constant (R66).
- Mutant 9 (an interpolator register of tile 2 left out of the core reset) survives at the top; one bench attempt did not catch it.
- The chip must feed every strap at both ends (one end: 1.098%).
- `current_density` reads the LEF's via figures per cut area, the lower reading.
- Partition density near the rules: Metal2 35.07%, TopMetal2 25.83%, TopMetal1 27.63%.
- The fill bound raises nets far above their own rise, and the SPEF leaves fill out.
- ECO routing keeps single spacing at the trunks, its corridors not refilled (R45).
- Metal5 fill over the banks couples to wiring that their views lack (R50).
- The ECO bench's new checks reuse existing stimulus; the `last_done` mutant (94 in the current draw, 93 in mutants-4) survives.
- `make power-breakdown` stops at the spare cells.
- 416 elastic-buffer flops load on a free lane clock (power-3).
- No downsizing on paths with slack after closure.
- The central strip is saturated on Metal3 and Metal5 (route-stall-1).
- Crosstalk analysis not run.

## Documents

- Design plan, `doc/plan.rst`
- Interface specification, `doc/interface.rst`, which the model in `model/` follows
- Design review, `doc/design_review.rst`
- Integration notes, `doc/integration.rst`
- Releases, `doc/releases.rst`
- Runs, `runs/runs.rst`

## Building and testing

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, make and Python 3, with IHP SG13G2 in `$PDK_ROOT`. Only `SIGNOFF PASS` from
`signoff run` on `signoff/mbf_tile.toml`, `mbf_cluster.toml` and `mbf_cluster_eco.toml`
(115.2 MHz) and `mbf_tile_128.toml` and `mbf_cluster_eco_128.toml` (128 MHz) is signed
off. Open items stand in `tb/pending`, the one list that sign-off reads.

    make ci          # the test command, as .ci/run calls it: lane-stop band test, bench of
                     # both tops and the partition, mutants and coverage of the ECO's top,
                     # placement, early sign-off at both grades, floorplan check
    make             # both levels to GDS with their views, built at 7.8125 ns
    make signoff     # both levels, the ECO, sign-off at both grades, the own checks
    make handoff     # GDS, LEF, Liberty, netlist, SPEF, SDCs and reports of each grade
    make checks      # the thirteen own checks on the final layouts
    make signoff WITH_ECO=0  # the same with the base's top

Single checks and figures: `make bench`, `fill_bound`, `read-path`, `storage-resolution`, `power-breakdown`,
`antenna-strict`, `supply-sources`, `eco`, `eco-src`, `eco-picture` and `eco-survivor`.
`scripts/failing_paths.py` sorts flat setup paths by unit and cause, and
`tests/current_density.sh` tests the current-density check after `make signoff`.
`tests/stop_band.sh` runs the partition's RTL with its synchronizers' inputs delayed by the write
pointer's path, in the band of a lane's phase where a word stays over eight cycles in storage, and
stops the lane for one frame; a copy of the RTL without the visibility test must fail it.
