# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer cluster under one 8 x 8 patch of a
48 x 48 matrix-array echo probe, in IHP SG13G2. It retimes 64 elements from four ADC
tiles into the core clock, delays and interpolates each, forms two beams per tile,
compresses them with a length-8 Golay pair and adds firing A's partials, held in eight
512 x 64 SRAM banks, to firing B's on an eight-channel uplink. The partition `mbf_tile`
(one tile's share) is placed four times along the south edge, with the banks and the
top logic north of it. One layout serves two speed grades, 115.2 MHz and 128 MHz.

<img src="runs/pictures/mbf_cluster_route_signoff-33.png" alt="mbf_cluster after routing, before fill (run signoff-33, release 1.9)" width="480">

## Status

The latest release is 1.9, commit 73981a8, run signoff-33: `make signoff` and then
`make handoff` on a clean checkout of that commit in an empty build folder (Releases,
Release 1.9). It carries the alignment repairs (Releases, The alignment repair after release
1.7 and after release 1.8), with the strobe-phase ECO on its top. Since the release the bench's
`core_reset` run also asserts the core reset next to a firing-setup packet (run mutants-5), and
the flow builds a buffer tree for each asynchronous reset, buffers each partition's reset bypass
gate and gives heavily loaded registers the next drive strength (Design plan, Where the slack
comes from); the RTL and constraints are the release's.

HEAD's flow is laid out in run signoff-34 (commit 2156681, `make signoff` and `make handoff` on a
clean checkout), which is not a release: the ECO's top fails sign-off's `electrical` check at both
grades, one pin 15.5 fF over its 600 fF limit where the ECO's wire joins a tapped net. In that
run the partitions and the base top pass sign-off, every own check passes at 115.2 MHz, and at
128 MHz `fill_bound` misses by 0.046 ns at one endpoint (release 1.9: 0.819 ns), with the reset
recoveries at +3.41 ns.

| Grade | Sign-off | Own checks | Signed off |
|---|---|---|---|
| 115.2 MHz | `SIGNOFF PASS`, partition and both tops | all pass | yes |
| 128 MHz | `SIGNOFF PASS`, partition and the ECO's top | all pass but `fill_bound`, which misses by 0.819 ns at the reset recoveries and the select stage | no, fill bound missed |

Sign-off's power check counts each bank read and write at about 1/32 of its Liberty energy, so
the own check `bank_power` counts the banks in full. With it the cluster meets its power goals
at both grades. The miss stands in `tb/pending` with its figures. Earlier releases, closed
items and before-and-after tables are in Releases (`doc/releases.rst`).

## Targets and results

Release 1.9. From run signoff-33 by `scripts/run_figures.py build LOG mbf_cluster_eco`, with
the `make signoff` log as LOG. Top figures are the ECO's top's, global-route overflow the
base's top's. The power goals are the plan's. Setup and hold include 5% OCV and 0.3 /
0.05 ns uncertainty. Bank figures are estimates.

| Target | Limit | 115.2 MHz | 128 MHz |
|---|---|---|---|
| throughput, core cycles per sample | 8 | 8.000 (bench `test=workload`) | 8.000 (bench `test=workload`) |
| lane pin to delay-line entry | 10 cycles | 6.979 cycles (bench `test=drift`); latency check 6.979 | 6.980 cycles (bench `test=drift`) |
| drift run: no overflow, underflow or misaligned sample | pass | pass | pass |
| power on the sustained workload, typical corner, top / partition | 83.0 / 18.5 mW at 115.2 MHz, 92.2 / 20.5 mW at 128 MHz (own goals) | 78.094 / 17.024 mW | 86.763 / 18.914 mW |
| power with the banks at their Liberty energies, cluster (own check `bank_power`) | 83.0 mW at 115.2 MHz, 92.2 mW at 128 MHz (own goals) | pass: 80.133 mW | pass: 89.028 mW |
| die area, partition / top | 580,000 / 4,300,000 um2 | 577,353 / 4,289,579 um2 | 577,353 / 4,289,579 um2 |
| partition setup, slow corner | 0 ns | +0.052 ns (func), +7.292 ns (shift) | +0.052 ns (func), +7.292 ns (shift) |
| partition hold, fast / slow corner | 0 ns | +0.069 ns / +0.276 ns (func), +0.058 ns / +0.276 ns (shift) | +0.069 ns / +0.276 ns (func), +0.058 ns / +0.276 ns (shift) |
| partition port skew, func / shift | 0.3 / 0.8 ns | 0.098 / 0.323 ns | 0.098 / 0.323 ns |
| top setup, slow corner | 0 ns | +1.130 ns (func), +17.514 ns (shift) | +0.262 ns (func), +17.514 ns (shift) |
| top hold, every corner and mode | 0 ns | +0.148 ns | +0.148 ns |
| top electrical limits | none over | none over | none over |
| CORE_CLK insertion, flat across the levels | 4.6 ns | 2.346 to 2.913 ns | 2.346 to 2.913 ns |
| CORE_CLK skew, all registers and bank pins | 0.7 ns | 0.567 ns | 0.567 ns |
| LCLKn insertion / skew, flat | 2.7 / 0.5 ns | 1.127 to 1.213 ns / 0.085 ns | 1.127 to 1.213 ns / 0.085 ns |
| Gray pointer bits, arrival / spread from the source | 4.0 / 1.0 ns | 3.147 / 0.475 ns (slow) | 3.147 / 0.475 ns (slow) |
| static IR drop, each level fed where the level above feeds it | 2.0% partition, 1.0% top | partition 0.062% (fed at its sources, 140 points on VDD and 140 on VSS), top 0.338% (fed at its sources, 32 points on VDD and 34 on VSS) | partition 0.068% (fed at its sources, 140 points on VDD and 140 on VSS), top 0.375% (fed at its sources, 32 points on VDD and 34 on VSS) |
| DC current density of the supply grids (own check `current_density`) | the kit's LEF figures | pass, highest mbf_tile 50.7% (VDD Via3), mbf_cluster_eco 48.2% (VDD Via4) | pass, highest mbf_tile_128 56.3% (VDD Via3), mbf_cluster_eco_128 53.5% (VDD Via4) |
| flat timing across the levels | 0 ns | setup +0.052 ns (func, slow), hold +0.053 ns (worst of both modes and corners) | setup +0.035 ns (func, slow), hold +0.053 ns (worst of both modes and corners) |
| flat timing with the fill's rise (own check `fill_bound`) | 0 ns | pass: setup +0.047 ns (func, slow), hold +0.043 ns (worst of both modes and corners) | fail: setup -0.819 ns (func, slow), hold +0.043 ns (worst of both modes and corners) |
| metal, Activ and GatPoly density, global and every 800 um window | the kit's rules | pass at both levels; least margin partition Metal2 35.39% (+0.39), top Activ 35.70% (+0.70) | pass at both levels; least margin partition Metal2 35.39% (+0.39), top Activ 35.70% (+0.70) |
| utilization after placement | 52% +-3 | partition 50.3%, top 51.9% | partition 50.3%, top 51.9% |
| global route overflow, top | 0 | 0 | 0 |
| antenna ratio, stricter deck on the GDS, partition / top | 200 (220 with its reason) | pass, 0 over 220 / pass, 0 over 220 | pass, 0 over 220 / pass, 0 over 220 |
| DRC and LVS | clean | clean at both levels | clean at both levels |
| scan shift, every chain, final netlists | pass | pass (partition 2 chains, 2,885 registers; top 8 chains, 13,199 registers) | pass (partition 2 chains, 2,885 registers; top 8 chains, 13,199 registers) |
| four-state reset simulation | no unknown control output | pass | pass |
| mutants caught, all / control | 85% / 70% | partition 93.3% / 90%, top 90.0% / 90% | partition 93.3% / 90%, top 90.0% / 90% |
| line and branch coverage | 90% | 100% / 100% at the top, 100% / 100% in the partition | 100% / 100% at the top, 100% / 100% in the partition |

## Open items

Each is given in full in Releases.

- 128 MHz: `fill_bound` misses by 0.819 ns in release 1.9 (TNS -152.687 ns, 545 endpoints, the reset recoveries and the select stage; signoff-33). With HEAD's flow it misses by 0.046 ns at one endpoint, bank 3's input clock gate enable (signoff-34).
- HEAD's flow: the ECO's top fails sign-off's `electrical` check at both grades: `place6909/X` (`sg13g2_buf_2`) drives 615.5 fF against 600 fF, since the ECO joins three pins with Metal5 over a 1.17 mm span to `net6908`, a copy of `line_active`, beyond the flow's 0.15 pF tap headroom (signoff-34).
- Sign-off's power check undercounts the banks' reads and writes (`tool:` row).
- 450 top nets over 1 ns of slew in release 1.7; a slew target did not route (slews-1, slews-2).
- The storage crossing is qualified only within the lane spread; after a lane stop its read register has 2.637 ns (115.2 MHz) and 1.770 ns (128 MHz) to resolve (signoff-33).
- No synchronizer MTBF at either grade, since the kit gives no time constant (R66).
- Mutants that survive sign-off's draw in signoff-33: at the top 0 (`u_tile3.u_fifo.read_lap` never reset), 9 (an interpolator register of tile 2 left out of the core reset; one bench attempt did not catch it), 27 (a read-pointer bit stuck in `u_tile0.u_fifo.read_lap`'s logic), 94 (`u_line_control.frame` never reset) and 95 (`last_done`'s value inverted); in the partition 15 and 16 (the elastic buffer's Gray skip and beat-0 slot flag), 90 and 97 (`u_subaperture.frame_done` and `sums_valid` never reset). No better test has been written for them yet.
- The chip must feed every strap at both ends (one end: 1.098%).
- `current_density` reads the LEF's via figures per cut area, the lower reading.
- Partition density near the rules' minimums (signoff-33): Metal2 35.39% (35%), TopMetal2 25.83% and TopMetal1 27.63% (25%).
- The fill bound raises nets far above their own rise, and the SPEF leaves fill out.
- ECO routing keeps single spacing at the trunks, its corridors not refilled (R45).
- Metal5 fill over the banks couples to wiring that their views lack (R50).
- The ECO bench's new checks reuse existing stimulus.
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
`tests/bench_catch.sh MUTANT RUN` builds the bench on the RTL and on a copy with the fault
`tests/cases/mutants/MUTANT.patch`, and requires the run RUN to pass on the first and fail on the
second. `tests/survivor_runs.sh` runs it, with the lockstep and reset-clear cases of the mutants;
neither is part of `make ci`.
