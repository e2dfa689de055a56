Mutant survivors answered (mutants-3)
=====================================

``signoff run --only lock,design,bench,mutants,coverage -j 4`` on both levels, at
709a043 and again with the bench case below, and ``tests/survivor_runs.sh`` on the
same tree for the reset and lockstep figures. Each survivor of mutants-2 now has a
bench case or an argument, with the run that shows it.

A lane reset with the lane clock stopped
----------------------------------------

Top mutant 15 (``u_tile2.u_write_reset_sync.stage2`` never reset) shows only when a
lane is reset while its clock is stopped. The interface specification had every
clock run during a reset, so that case lay outside it. It now lets a lane clock
stop during a reset of its own lane (Interface specification, Resets, and review
finding R19). The RTL already met the new rule and is unchanged.

The ``stopped_lane`` run ends with the case, inside its last B line. Lane 2 is reset
with its clock running, and its clock stops after 44 words, so the write pointer
stands at 12. Once tile 2 has dropped out on the lap bit, the lane reset is pulsed
for exactly 4 core cycles, and the clock returns 16 cycles after the read side has
left its reset. The bench then expects zeros for tile 2 until the first whole frame
from the third ``LCLK2`` edge after the synchronized release, and checks every
channel and the status word as in the rest of the run. The run keeps its 9,605
cycles.

With stage2 never reset, the write side stays out of reset while the clock is
stopped. The read side, cleared, sees the twelve old words, joins at an old beat-0
word in the next join cycle and drops out again at slot 12. When the clock returns,
the write pointer restarts at 0 behind the read pointer, and tile 2 joins a frame
later than the RTL's. The patched copy fails on channels 4 and 5::

   lane 2 reset with its clock stopped after edge 9362, clock back from edge 9399
   MISS cycle 9444: line 11 sample 14 channel 4: sum -308, expected -366
   MISS cycle 9452: line 11 sample 15 channel 4: sum 388, expected 274
   MISS cycle 9453: line 11 sample 15 channel 5: sum -364, expected -392
   BENCH FAIL

The RTL passes with seeds 1 to 9, and the patched copy fails with each of them (18
to 21 misses). Sign-off now counts mutant 15 as caught by ``test=stopped_lane``. In
lockstep the patched copy's uplink differs from the RTL's in 24 cycles of the
``stopped_lane`` run and in no other run. The case first checks that tile 2 ran
before its clock stopped, and a copy of the bench that stops the clock after one
word fails that check.

Scores and times
----------------

=========================================  ============  ===============
Figure                                     709a043       with the case
=========================================  ============  ===============
mbf_tile, all                              96.7%         96.7%
mbf_tile, control                          90.0%         90.0%
mbf_cluster, all                           90.0%         93.3%
mbf_cluster, control                       90.0%         90.0%
bench, 12 runs, mbf_cluster (simulation)   8.4 s         8.0 s
bench, 12 runs, mbf_tile (simulation)      9.4 s         10.2 s
five checks, mbf_cluster                   11 min 52 s   8 min 54 s
five checks, mbf_tile                      5 min 0 s     4 min 35 s
=========================================  ============  ===============

Lines and branches stay at 100% at both levels. The make signoff of another tree ran
on the machine at the same time, so the times follow its load more than the bench.
An earlier run with the case, before its check that the tile ran, gave 10.7 s of
simulation at the top. Run back to back, three times each, the twelve runs of the two
bench builds took 6.7 to 7.7 s before and 7.1 to 8.7 s after.

Survivors
---------

Top 18, scan enable of ``u_pair_combiner.u_bank1.u_capture_gate`` stuck at 1
  The capture register then loads the bank's read data on every edge instead of on
  the edge after each read. The bank's output changes only on a read edge (the
  kit's model updates it only when ``A_REN`` is 1, and the design never reads and
  writes a bank in one cycle), so both registers hold the same value in every cycle
  after the first read, and the select reads a bank only after reading it. The mutant is equivalent
  with the kit's bank model, and no bench case can catch it. Lockstep run
  ``capture_scan_enable``: no uplink difference in any cycle of the twelve runs
  (146,583 cycles) or of 1,920 strobes around schedule starts (393,597 cycles).

Top 27, ``u_tile2.u_config.frame_c0`` never reset
  ``frame_c0`` takes ``active_c0`` at every beat 0. During a core reset the top holds
  ``align_beat`` at 0 and ``active_c0`` is reset, so the first core edge inside the
  reset loads 0, the reset value. The specification's minimum core reset is 4 core
  cycles, so the register is 0 at every release. A lane reset clears it in neither
  copy. Run ``tests/reset_clear.sh``: 0 at every release from eight random starts and
  from all ones, with all 17 checked registers at 1 at the first assertion of the
  all-ones start. Lockstep ``frame_c0_never_reset``: no difference.

Top 93, ``u_line_control.frame`` never reset
  ``frame`` is read only through ``sample`` and ``closing``, both of which need a
  phase other than idle. The reset enters idle, which only an accepted strobe leaves,
  at a core edge after the release, and ``frame`` is loaded at every edge. It is
  therefore loaded after the release before it is read, whatever the inputs. It is
  also 0 after the first core edge inside a reset, since the tiles' frame marks are 0
  then. Runs ``tests/reset_clear.sh`` and lockstep ``line_frame_never_reset``: 0 at
  every release, no uplink difference.

Top 94, ``last_done`` inverted after an accepted line
  Unchanged from mutants-2. The mutation lands on the register's whole next-state
  input, so it toggles on every cycle without a sample, and it is read only on frame
  cycles, of which mutants-2 found none an odd number of cycles after the one
  before. Lockstep ``last_done_inverted``: no difference, while
  ``last_done_inverted_on_sample``, the inversion on sample cycles alone, differs as
  it must.

Partition 25, 92 and 99: ``u_config.load_pending``, ``u_subaperture.frame_done`` and ``sums_valid`` never reset
  Each is loaded at every core edge with the value that its reset would force.
  ``load_pending`` clears at beat 0 when ``fire_load`` is 0, and during a core reset
  the top holds ``align_beat`` at 0 and ``fire_load`` at 0. ``frame_done`` is set
  when ``pair_beat`` is 7, and ``pair_beat`` is reset to 0. ``sums_valid`` takes
  ``frame_done``, which is reset in that copy. One core edge inside the reset is
  enough, and the specification's minimum is 4 core cycles of ``CORE_CLK``, so each
  holds its reset value at every release. Run ``tests/reset_clear.sh``: with every
  reset at its minimum length, each copy passed from eight random starts and from all
  ones (66 runs, 61 checks each), while the copy that keeps ``load_pending`` through
  the reset failed as it must.

All seven stay survivors in the sign-off count. The tool's proof, which is not told
the minimum reset lengths and cuts the banks out, reports partition 25 as different
in its 15th frame and left the other six undecided.

Not run
-------

Gate-level simulation of the new case (``gatesim``) and a full ``make signoff`` were
not run, nor ``make ci``. The case resets lane 2 alone with its clock stopped,
because only ``u_tile2`` carried the drawn mutant. The other lanes use the same
partition and were not given the case.
