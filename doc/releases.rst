Releases
========

A release of ``mbf_cluster`` is the routed partition ``mbf_tile``, the routed top and
the views that ``make handoff`` gathers from them (Integration notes, Views). It is
named by its commit, and it is rebuilt from that commit with ``make signoff`` and then
``make handoff``, from a clean checkout and an empty build folder. The run that did so
is named beside it.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Contents
   * - 1.9
     - 73981a8
     - signoff-33
     - the alignment repairs after release 1.8 and the ECO's reads past a hold gate's stub, from
       one ``make signoff`` and ``make handoff`` on a clean checkout. Sign-off passes at both
       grades and every own check at 115.2 MHz; at 128 MHz ``fill_bound`` misses by 0.819 ns.
   * - 1.8
     - 7028e2b
     - signoff-27
     - the alignment repair (four defects), laid out anew with the strobe-phase ECO on its top.
       Sign-off passes at 115.2 MHz; at 128 MHz the ECO's top misses setup by 0.022 ns.
       Not one ``make signoff`` from a clean checkout.
   * - 1.7
     - 45b74c8
     - signoff-24
     - the ECO's tapped nets and the partitions' schedule pins driven for the ECO's load,
       spares chosen by connectivity, the banks' power counted in full. Sign-off passes at
       both grades; the power goals are missed at both, and ``fill_bound`` at 128 MHz.
   * - 1.6
     - b189706
     - signoff-23
     - one layout at two speed grades. Signed off at 115.2 MHz. At 128 MHz sign-off
       passes but the own check ``fill_bound`` misses, so that grade is not signed off.
   * - 1.5
     - 942ca15
     - signoff-22
     - the top's supply grid for the chip's feed at the strap ends (bands open to the
       edge, 5.0 um straps, sign-off's ``ir`` fed at the strap ends and at the
       partition's crossings) and the current-density check
   * - 1.4
     - 50f2d3f
     - signoff-21
     - fill at both levels and on the ECO's top, the density rules in sign-off and the
       fill's timing bound
   * - 1.3
     - 47a0c1d
     - signoff-17
     - spare cells at both levels, and the strobe-phase check as a metal-only ECO on the
       top
   * - 1.2
     - 8c3c26a
     - signoff-12
     - power recovery, and antennas closed in the flow
   * - 1.1
     - 82ba643
     - signoff-8
     - release 1.0 with an antenna ECO on its routed top (``make eco`` at that commit)
   * - 1.0
     - 595298c
     - signoff-6
     - the first release, run from the flow inputs of 44a784d

Release 1.2's and 1.0's commits build their tops from the flow alone. Release 1.1's
checkout rebuilds release 1.0's routed top byte for byte and then applies its antenna
ECO. For releases 1.3 to 1.6, ``make signoff`` and ``make handoff`` take the ECO's
top, and with ``WITH_ECO=0`` they take the base's top, which is the ECO's start.

The RTL was frozen at commit f927469. Release 1.2 changed it for power only, at commit
c27356b, and each change cites the lines of the power breakdown (run power-1) that
called for it. Release 1.3 changes its function by a patch to that RTL
(``eco/rtl.patch``), laid onto the routed top as a metal-only ECO, so ``rtl/`` still
builds the base. A later RTL change needs a reason from a report, a review finding or
a failing test.

The alignment repair after release 1.7
--------------------------------------

The RTL changes after release 1.7 for four alignment defects, each seen at the ports of
``mbf_cluster`` on legal inputs: tiles that never rejoined after an allowed drift or a lane
reset during a start, a beat-0 head lost to the double discard, a head hidden in a lane
reset's clear cycle, and a line strobed at t = 2 of a start after a core reset that took the
frame spanning the beat's load as sample 0. A review of the repaired rules (R95 to R102)
showed that a seven-cycle join window broke the latency limit and let a read take the next
frame's word after a whole-frame lane stop, and that a held head could start the schedule.
The rules now accept a lane spread of three cycles, with the join window J - 6 to J - 1,
fresh heads only for a start, and a first join at t = 11 or 12 set by the heads of t = 1 to 3
(Interface specification, Elastic buffer and alignment). Each defect has a bench run that
fails on the frozen RTL and passes on the repaired one (``spread_restart``,
``double_discard``, ``reset_head`` and ``first_strobe``, chained after existing runs, since
sign-off's bench takes twelve). ``eco/rtl.patch`` applies to the repaired RTL, so the ECO's
top is still laid out on the base as before.

The repaired RTL is laid out in run signoff-25 and released as 1.8 (below).

The partition's clock tree now moves a clock gate whose registers end later than the latest
ungated register up past its driving buffers (run clock-gates-1). The ECO's router answers
spacing markers as well as shorts, routes whole a net with no wire to tap, and frees the held
nets on a marker's layer within 1 um of it. The ECO's choice of spares counts a tapped net's
wire four times (run eco-2).

The alignment repair after release 1.8
--------------------------------------

Two defects of the repaired rules stayed after release 1.8. A lane absent from a start made by
lanes whose fresh heads fell in one cycle, and exactly three cycles later than they, never
joined, since the six cycles J - 6 to J - 1 cannot hold the seven places that such a lane can
take within the lane spread, and J - 7 would miss the latency limit. A tile now joins *one
beat behind* when its beat-0 word becomes visible in J itself: it takes that word in J + 1 and
from then on reads and writes each word into the delay lines a cycle after the others, which
the select stage, two cycles after the write, does not see. Waiting tiles write their zeros a
cycle late as well, so that every element pair is written once a frame. And after a lane stop
of a whole frame a running tile could take the next frame's word, written into the lost
word's slot just before the read, one sample ahead with every test passing, in the band of a
lane's phase where a word stays over eight cycles in storage. A running tile now takes only a
word that was visible when it read it, so it drops out there (Interface specification,
Elastic buffer and alignment; Design plan, Alignment and latency).

The bench's restart cases that expected the late lane to stay out now expect it to run, a new
case has lanes 0 to 2 invalid for 40 words and lane 3 for 120, three cycles after them, and
``tests/stop_band.sh`` runs the partition's RTL with the write pointer's path in that band. On
release 1.8's RTL the bench's run ``rejoin`` fails at the first of those cases (tile 3 not
running from line 33 on, stopped at 21 misses), and ``tests/stop_band.sh``'s case in the band
fails with 10 misses, the tile a sample ahead.

That visibility test broke an allowed walk. A tile running on the join cycles reads each word
in a fixed cycle, and when its lane walked from J - 1 into J within the lane spread, a word
written more than a cycle before its read was not yet visible then, so the tile dropped out
and joined one beat behind, with zeros for the rest of the frame (status 0x8f100011). A
running tile now takes a word that is visible in the cycle in which it is the head, the cycle
after its read, which a word visible when read also is, and the read register's visibility
flag is gone. In the stop band the next frame's word becomes visible two cycles after that,
so the tile still drops out there. The bench's run ``rejoin`` chains a new run,
``join_walk``: lanes 0 to 2 at 0.30 to 0.32 cycles and lane 3 at 2.40 restart after a stop of
40 and 120 words, tile 3 joins on the join cycles, and lane 3 then walks 0.85 of a period late
over 20,000 edges. Before the change it fails (tile 3 dropped out at line 12, 21 misses), and
after it every run passes, ``tests/stop_band.sh`` included, whose copy without the visibility
test still fails.

The flow changes with them. The base top's repair kept the ECO's 0.15 pF on each tapped net as
a load set on the net, which stood in for the net's own wire, so ``line_role``'s 0.34 pF read
0.15 pF and its driver kept a 1.10 ns slew; it now keeps 0.15 pF free under the driver's
capacitance limit. In the partition a gate of one size that drives one long wire on a path
short of the margin gets a buffer before the global route's repair, as the storage read's word
mux needed. The partition's clock tree stage runs its repair in a session of its own after
the gated branches' buffers are skipped, since on the new netlist the stale session stopped
on signal 11, and it skips a branch buffer only while the net that takes the gate stays within
fanout 8. The partition feeds, which no layout had held since the escaped pin name found no pin
and global placement took out the rest, are now in the top's placement (runs signoff-28 and
signoff-29). The elastic buffer makes the double discard's beat-0 test on every slot ahead of
the slot mux, and its skip chooses last among the read pointer's, Gray copy's and lap bit's
values, with the same function (a formal equivalence check on the module), for the storage
read's 4.0 ns bound, which the partitions of signoff-28 and signoff-29 missed on the extraction
raised for the fill.

The ECO's mapping reads a register past a hold gate that is its output's only load, since in
run signoff-31 the tap on such a stub delayed ``align_beat[2]`` at the partition pins by
0.83 ns, and flat timing at 128 MHz missed by 0.000 ns and the fill bound by 0.389 ns. A router
marker against a supply net never routes the supply again (run signoff-32). The present RTL
is laid out in run signoff-32 and released as 1.9 from run signoff-33 (below).

Release 1.9
-----------

Release 1.9 is commit 73981a8, run signoff-33: ``make signoff`` and then ``make handoff`` on a
clean checkout of that commit in an empty build folder. It carries the alignment repair after
release 1.8 (above) and is the layout of run signoff-32, whose flow inputs it keeps; the
partition's and the ECO's top's DEFs came out byte for byte the same.

Sign-off
~~~~~~~~

Sign-off gives ``SIGNOFF PASS`` at all five configurations: the partition at 115.2 and
128 MHz (28 checks each, setup +0.052 ns, hold +0.058 ns), the base's top (30, setup
+1.149 ns) and the ECO's top at both grades (31 each, setup +1.130 ns and +0.262 ns, hold
+0.148 ns). Every own check passes at 115.2 MHz, ``fill_bound`` included (+0.047 ns), and
``make handoff`` passes. At 128 MHz every own check passes but ``fill_bound``: flat setup
on sign-off's extraction passes (+0.035 ns), and with the fill's bound it misses by 0.819 ns
(TNS -152.687 ns over 545 endpoints), worse than release 1.7's 0.329 ns. 510 of those
endpoints are the registered partition reset's recovery into the partitions' delay lines and
tap select: the top's reset bypass gate, an ``sg13g2_o21ai_1``, drives 0.111 pF at a 1.70 ns
slew, and each partition spreads the reset through a chain of up to ten ``sg13g2_buf_1``.
34 are the core reset synchronizer's recovery and 6 the select stage into ``sum_a``. With the
banks counted in full the cluster takes 80.133 mW at 115.2 MHz and 89.028 mW at 128 MHz,
within the 83.0 and 92.2 mW goals. The 115.2 MHz grade is signed off in full; the 128 MHz
grade is not, for ``fill_bound`` alone, which stands in ``tb/pending`` as
``fill_bound_128mhz``.

Layout
~~~~~~

The partition has 12,502 synthesized cells and takes 17.024 mW at 115.2 MHz and 18.914 mW at
128 MHz on the sustained workload. The top keeps its outline, pins and supply grid, and holds
the 24 partition feeds. The ECO took 22 spares and changed 52 nets in two rounds, with no
antenna violation. CORE_CLK's flat skew is 0.567 ns on sign-off's extraction and 0.669 ns
with the fill's rise. The storage crossing's read register has 2.637 ns to resolve at
115.2 MHz and 1.770 ns at 128 MHz (``make storage-resolution``).

Figures
~~~~~~~

The targets table of run signoff-33 is in the README, and the before-and-after table
against release 1.8 in the run record signoff-33.

Closed
~~~~~~

* Release 1.8's ``fill_bound`` miss at 115.2 MHz at the storage read (now +0.047 ns), its
  128 MHz setup miss of the ECO's top at ``line_role`` (now +0.262 ns), and its 128 MHz flat
  setup miss at the partition reset's recovery (now +0.035 ns).
* The release is one ``make signoff`` and ``make handoff`` from a clean checkout.
* The layout holds the partition feeds.
* The alignment defects of release 1.8's RTL that the README listed: the lane three cycles
  after a start made in one cycle, the read a sample ahead after a whole-frame lane stop,
  and the walk from J - 1 into J.

Open items
~~~~~~~~~~

Release 1.7's open items below stand, apart from the power goals, which releases 1.8 and 1.9
meet, and with the 128 MHz fill bound now as follows:

* The 128 MHz grade misses ``fill_bound`` by 0.819 ns at the reset recoveries and the
  select stage. A designed reset distribution (a drive for the bypass gate's net at the
  top and a buffer tree in the partition in place of the repair's chain) and a stronger
  select register are the next step, and change the layout of both levels.

Every ECO script and patch in the tree serves this layout's ECO; none is left from an
earlier layout.

Release 1.8
-----------

Release 1.8 is commit 7028e2b, run signoff-27. It carries the alignment repair. Its partition
and base top are run signoff-25's layout, whose flow inputs the release commit keeps, and its
ECO's top was routed again on that build with the weighted choice of spares. It is not one
``make signoff`` from a clean checkout: run signoff-26 tried that with a change to the repair
rounds and was stopped, and the change was taken back.

Sign-off
~~~~~~~~

Sign-off gives ``SIGNOFF PASS`` for the partition at both grades (28 checks each), the base's
top (30) and the ECO's top at 115.2 MHz (31). At 128 MHz the ECO's top misses setup by
0.022 ns from ``line_role``, which the ECO taps, into bank 1's input gate, so that run is
OPEN on its ``tb/pending`` row and the grade is not signed off. In run eco-2 the ECO's wire had
loaded ``sched_seen``'s output to 348.9 fF against its 300 fF limit, since
``u_align_schedule`` now lies east of every spare group. The choice of spares now counts a
tapped net's wire four times, and that net's wire fell to 0.229 pF.

Of the own checks, every one passes at 115.2 MHz but ``fill_bound``: flat setup with the fill's
bound misses by 0.052 ns at ``u_fifo.read_word[0]`` in each partition, on the storage read's
4.0 ns bound, where the word mux's ``sg13g2_o21ai_1`` drives 0.052 pF. The partition's repair
rounds could not buffer that net (RSZ-0074, run signoff-26). At 128 MHz flat setup on
sign-off's extraction misses by 0.119 ns at the registered partition reset's recovery into
``u_tile2``, and with the fill's bound by 0.865 ns. With the banks counted in full the
cluster takes 78.997 mW at 115.2 MHz and 87.766 mW at 128 MHz, within the 83.0 and 92.2 mW
goals that release 1.7 missed. Neither grade is signed off in full, 115.2 MHz for the fill's
bound alone. The misses stand in ``tb/pending`` as ``fill_bound_repaired``,
``flat_timing_128mhz`` and ``mbf_cluster_eco_128:slack``.

Layout
~~~~~~

The partition went from 12,731 to 12,631 synthesized cells, and its placement and clock tree
are new (run clock-gates-1). Its power on the sustained workload is 16.702 mW at 115.2 MHz and
18.556 mW at 128 MHz, against 17.829 and 19.808 mW. The top keeps its outline, pins and supply
grid. The ECO took 22 spares and changed 54 nets, and CORE_CLK's flat skew is 0.485 ns.

Release 1.7
-----------

Release 1.7 is commit 45b74c8, run signoff-24. It keeps release 1.6's partition and its
two grades on one layout. At the top, the base's repair reads 0.15 pF more on each copy of
the outputs of the nine registers that the ECO taps, 24 ``sg13g2_buf_4`` feed the
partitions' schedule and firing pins, and the ECO chooses its spares by connectivity
(Design plan, Speed grades and Strobe-phase change; runs slews-1 and slews-2).

Sign-off
~~~~~~~~

Sign-off gives ``SIGNOFF PASS`` at all five configurations: the partition at 115.2 and
128 MHz (28 checks each), the base's top (30) and the ECO's top at both grades (31 each).
At 115.2 MHz every own check passes but ``bank_power``. At 128 MHz ``fill_bound`` fails as
well: flat setup with the fill's bound misses by 0.329 ns (TNS -3.369 ns) over 24
endpoints, 8 in the select stage into ``sum_a`` and 16 in the registered partition reset's
recovery into ``u_tile0``'s configuration registers. The nets that the ECO taps, which set
release 1.6's miss, no longer miss. Flat setup on sign-off's extraction passes at both
grades (+0.085 ns).

The own check ``bank_power`` counts each bank read and write at its typical Liberty
energy in place of sign-off's bank figure, which weights the bank clock's energies by the
product of the enables' duties (Integration notes, Power). With it the cluster takes
83.542 mW against its 83.0 mW goal at 115.2 MHz and 92.815 mW against 92.2 mW at 128 MHz,
so neither grade is signed off in full. The misses stand in ``tb/pending`` as
``fill_bound_128mhz``, ``bank_power_115mhz`` and ``bank_power_128mhz``, with a ``tool:``
row on sign-off's ``power`` check.

Layout
~~~~~~

The partition is rebuilt from release 1.6's inputs and is the same layout (17.829 mW,
Metal2 density 35.07%). A slew target for every net of the top was tried and not taken,
since its repeaters filled the central strip and global routing did not settle (run
slews-2), so the top's nets over 1 ns stay open. CORE_CLK's skew is 0.582 ns on sign-off's
extraction and 0.662 ns with the fill's rise. The first run of this change, from commit
dc0a17f, was stopped at its ECO, whose nearest spares broke the slew limit on this base
(run slews-2).

Figures
~~~~~~~

The targets table of run signoff-24 is in the README, and the before-and-after table
against release 1.6 in the run record signoff-24.

Closed
~~~~~~

* R72: the banks' power is counted by the own check ``bank_power``, and its miss is listed.
* The ECO's tapped nets (``strobe``, ``align_beat[1]``, ``align_beat[2]``, ``line_role``)
  no longer miss the fill's bound at 128 MHz.
* The ECO's spares no longer break the slew limit where the nearest spares' pins are
  covered, and a short that its router leaves away from the spares is routed again.
* The README is short, and the release history is in this document.

Open items
~~~~~~~~~~

Release 1.6's open items below stand, apart from R72, with these changes:

* The 128 MHz grade misses ``fill_bound`` by 0.329 ns at the select stage, whose select
  register reaches the adders through ``sg13g2_buf_1`` chains over 0.22 to 0.28 pF at
  slews up to 1.74 ns, and at the partition reset's recovery, through the reset bypass's
  ``sg13g2_o21ai_1`` over 0.10 pF at 1.55 ns. Both capture 0.35 to 0.57 ns before they
  launch. A designed drive for those nets, as for the ECO's taps, is the next step.
* The cluster misses its power goal at both grades with the banks counted in full.
* Sign-off's power check undercounts the banks (``tool:`` row in ``tb/pending``).
* 450 of the ECO's top's nets have slews over 1 ns on sign-off's extraction, and 658 with
  the fill's rise, up to 2.66 ns (``scripts/net_slews.tcl`` on signoff-24's build). Of the
  nets that the ECO taps only ``u_align_schedule.sched_seen`` stays over 1 ns with the
  fill's rise (1.233 ns). The tap load acts where the repair sizes for timing, and on slew
  only where it takes a net past the kit's limit.

Release 1.6
-----------

Release 1.6 is commit b189706, run signoff-23. It is one layout, built at 7.8125 ns,
for two speed grades (Design plan, Speed grades). The 115.2 MHz grade (8.680 ns) serves
tiles that sample at 14.4 MSPS, and the 128 MHz grade (7.8125 ns) serves tiles that
sample at 16.0 MSPS. Both run eight core cycles a sample, and the interface budgets
are kept in ns.

Sign-off
~~~~~~~~

The 115.2 MHz grade is signed off. Sign-off gives ``SIGNOFF PASS`` at the partition
(28 checks), the base's top (30) and the ECO's top (31), and every own check passes at
this grade, ``fill_bound`` included (flat setup +0.079 ns with the fill's rise).

The 128 MHz grade is not signed off. Sign-off gives ``SIGNOFF PASS`` at both of its
configurations, ``signoff/mbf_tile_128.toml`` (28 checks) and
``signoff/mbf_cluster_eco_128.toml`` (31), and every own check passes at it but
``fill_bound``. Flat timing with the fill's bound misses by 0.496 ns over 57 endpoints
on the ECO's top. Most of these start on nets that the ECO changed and routed again
(the downlink strobe, two alignment schedule bits and a line role). One is the select
stage into ``sum_a``, which the base's top of the same flow also misses, by 0.074 ns.
The misses stand in ``tb/pending`` under the key ``fill_bound_128mhz`` with their
figures and causes, after four attempts (grade128-2 to grade128-5, and signoff-23).

The 128 MHz limits (``signoff/mbf_tile_128.limits.toml`` and
``signoff/mbf_cluster_128.limits.toml``) are the specification's, copied unchanged.
The power goals are the design plan's, one pair for each grade, and those at 128 MHz
(20.5 and 92.2 mW) are the 115.2 MHz goals scaled by the clock. The base's top has no 128 MHz configuration, because it is not handed over.

The functional SDCs take the period from ``PERIOD``, which each configuration sets
through its ``period`` variable, and they stop when it is unset. The partition's core
inputs keep 4.88 ns inside at both grades, and its core reset keeps 1.3 ns for the
top. Each top configuration names its grade's partition run for the partition's
power, so the 128 MHz top counts the partitions at their 128 MHz figure (19.81 mW).

Layout
~~~~~~

Both levels are implemented at 7.8125 ns. The partition's repair rounds after routing
work on capacitance raised by 1.25, and the top's on the flow's own extraction. Each
bank's capture flops are placed at least 0.1 ns after the bank, and each bank's clock
pin is driven by a buffer of its own beside its wrapper's clock gate. This brought
CORE_CLK's skew with the fill's rise from 0.704 ns (grade128-3) to 0.635 ns.

The hand-off carries one GDS and one LEF for each level, each grade's SDCs
(``LEVEL_MODE.sdc`` and ``LEVEL_MODE_128.sdc``) and each grade's port timing.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (signoff-22)
     - Release 1.6 (signoff-23), 115.2 MHz
     - Release 1.6, 128 MHz
   * - sign-off
     - PASS at 115.2 MHz. At 128 MHz (grade128-1) the partition -0.391 ns and the
       ECO's top -0.048 ns.
     - PASS, all three configurations
     - PASS, both configurations
   * - ``power_mw``, cluster / partition
     - 79.879 / 17.413 mW
     - 81.599 / 17.829 mW
     - 90.657 / 19.808 mW
   * - top setup / hold
     - +0.819 / +0.150 ns
     - +1.081 / +0.148 ns
     - +0.214 / +0.148 ns
   * - flat setup / hold
     - +0.054 / +0.062 ns
     - +0.085 / +0.065 ns
     - +0.085 / +0.065 ns
   * - flat setup with the fill's rise (``fill_bound``)
     - +0.046 ns
     - +0.079 ns
     - -0.496 ns (miss)
   * - CORE_CLK skew, and with the fill's rise
     - 0.547 ns
     - 0.647 / 0.635 ns
     - same
   * - IR drop, partition / top
     - 0.062 / 0.345%
     - 0.066 / 0.354%
     - 0.074 / 0.393%

Run signoff-23 has a record of its own. The measurement of release 1.5's layout at
128 MHz and the attempts before this run have records of their own (grade128-1 to
grade128-4), and the trial of this run's flow, grade128-5, is part of signoff-23's
record.

The partition's setup of +0.000 ns in ``func`` at 115.2 MHz is the lockup latch
``scan_lockup0``, which borrows its full window. At 128 MHz the partition's worst
check has +0.085 ns. Setup and hold figures include 5% OCV derate and 0.3 ns / 0.05 ns
uncertainty, on wires extracted at the slow and fast corners as sign-off scales them.
The flat clock, Gray-bus and flat timing figures read both levels' sign-off netlists
and extractions. The banks' views are the kit's, so bank timing and power are
estimates (Integration notes, Estimates).

Closed
~~~~~~

* The 115.2 MHz grade on the layout built at 7.8125 ns. Every sign-off configuration
  and every own check pass at it, and its power goals are kept (81.599 mW against
  83.0 mW, and 17.829 mW a partition against 18.5 mW). Run signoff-23.
* The partition at 128 MHz gives ``SIGNOFF PASS`` at ``signoff/mbf_tile_128.toml``
  (+0.085 ns setup, 19.808 mW). On release 1.5's layout, with its 3.5 ns input budget,
  it had missed by 0.391 ns. Runs grade128-1 and signoff-23.
* CORE_CLK's skew with the fill's rise is 0.635 ns against the 0.7 ns target, after
  0.704 ns in grade128-3, with each bank's clock pin on a buffer of its own. Run
  signoff-23.
* The top's power at 128 MHz counts the partitions' 128 MHz run (19.81 mW), because
  each top configuration names its grade's partition run. The search by GDS had taken
  the 115.2 MHz run's figure. Review finding R70, runs grade128-1 and signoff-23.
* ``current_density`` judges both grades' runs of both levels (highest use 66.6% of a
  figure, the partition's Via3 at 128 MHz, signoff-23), and
  ``scripts/run_figures.py`` prints the targets table with a column for each grade
  from a full run.

Open items
~~~~~~~~~~

These items stand open after signoff-23. The README lists each in one line.

* The 128 MHz grade is not signed off. Sign-off passes at both of its configurations,
  but the own check ``fill_bound`` misses at 128 MHz on the ECO's top, with flat setup
  under the fill's bound of -0.496 ns and TNS of -11.591 ns over 57 endpoints
  (signoff-23). 56 of them start on nets that the ECO taps and routes again:
  ``strobe`` into line control (-0.496 ns), ``align_beat[1]`` and ``align_beat[2]``
  into the read words of ``u_tile0`` and ``u_tile1`` (-0.333 ns), and ``line_role``
  into a bank's clock gate (-0.020 ns). The alignment bits reach the partitions
  through one ``sg13g2_buf_2`` over 0.5 pF, and the ECO may not resize or add cells.
  The other endpoint is the select stage into ``sum_a`` (-0.080 ns), which the base's
  top misses alone (-0.074 ns, grade128-5). It has +0.715 ns on sign-off's
  extraction, and the bound raises its nets by 7 to 22% where their own rise with the
  fill grounded is 1.5 to 4.4%. The misses stand in ``tb/pending``. A delay buffer at
  each partition's clock pin (grade128-4) was taken out again, because the top's
  repair then left the alignment schedule's net weaker.
* The synchronizers' MTBF at 128 MHz is not given. The kit states no resolution time
  constant for its flops, and none was characterized here (R66).
* The banks' power in sign-off's figure (0.24 mW) is about a ninth of what their
  Liberty read and write energies give at two accesses a sample. The figure is
  sign-off's, and the project does not recount it (R72).
* Fed from one end only, the top drops 1.098%, over its 1.0% share, so the chip must
  feed every strap at both ends (Integration notes, Power). The chip's own drop from
  its supply up to the strap ends is not in the block's figures. The top's 0.5% design
  target leaves the other half of its share for it.
* The technology LEF states its via current figures per cut area, which for the small
  cuts gives far lower limits (Via1 0.0144 mA a cut) than a reading per cut (0.4 mA).
  ``current_density`` judges each via on the lower reading. No kit document that
  settles it was read.
* The partition's TopMetal2 density, 25.83%, is 0.83 points over the rule's 25%,
  because its fill leaves 5.0 um lanes for the top's straps (signoff-22).
* ``current_density`` as run in signoff-22 printed that sign-off fed each net over its
  block pins, where the run fed it at its sources. The figures are the solver's either
  way, and the line now names the feed from sign-off's note (commit 2927a20).
* The fill's bound raises each net by the worst 100 um window of each layer that it
  uses. This is far above most nets' own rise (the select stage's nets rise by 2 to 3%
  with the fill grounded and are raised by 17 to 24%), so it costs margin that real
  fill does not take. The top repairs setup to 0.8 ns for it (fill-2), and flat setup
  with the rise held only +0.046 ns in signoff-21. The SPEF handed over leaves fill
  out.
* The partition's Metal2 density, 35.07%, has 0.07 points of margin over the rule's
  35% (signoff-23, and 35.33% in release 1.5). Its TopMetal1 density, 27.63%, is 2.63
  points over 25%, because its fill leaves the top's stripes and its own Metal5 straps
  open (signoff-21, signoff-23).
* The ECO's scratch routing holds the clock trunks at the LEF's spacing, not at their
  rule's double spacing (R45), and the corridors that its rerouted nets leave are not
  filled again.
* Metal5 fill over the banks couples to the banks' own wiring, which their timing
  views do not hold (R50).
* Sign-off's bench takes twelve runs, and the base uses all of them, so the ECO
  bench's new checks run after the stimulus of existing runs. Its start-window rounds
  cover one lane spread (L = 1).
* Mutant 93, ``last_done`` in line control with its next state inverted, survives in
  the draws of both tops. It is proven equivalent only under an argued assumption
  (mutants-4). The same three partition survivors as in mutants-3 recur.
* ``make power-breakdown`` stops at the spare cells on both tops, at a loop through a
  spare flip-flop's scan net and at a tie cell that it cannot attribute. The ECO's
  power by unit was read from sign-off's ``instances.tsv`` instead
  (eco-pair-workload).
* The elastic buffer's 416 storage flops still load on a free lane clock (power-3).
* Cells on paths with slack were not sized down after closure.
* The partition's recovery into the lane side's reset synchronizer holds +0.074 ns in
  sign-off (power-3, R29).
* The top's central strip between the bank rows is saturated on Metal3 and Metal5
  (route-stall-1).
* The clock-trunk rule costs 0.139 ns at global route (clock-trunk-1).
* Crosstalk analysis was not run.

Release 1.5
-----------

Release 1.5 is commit 942ca15, signed off by run signoff-22. It is release 1.4's
design with the top's supply grid made for the feed that the chip can give it (Design
plan, Power grid).

* TopMetal2 is the kit's top layer, so the chip's grid reaches the top's horizontal
  TopMetal2 supply straps only at their west and east ends. The top's fill and its
  abstract leave a band open along each strap from its end to the die's edge (the
  strap's width and 3 um on either side), and ``fill_abstract`` fails on a closed end.
* Sign-off's ``ir`` check is fed where the level above feeds each level, in all three
  configurations. The top is fed at both ends of every strap, and the partition where
  the top's TopMetal1 stripes cross its Metal5 straps. The points are generated from
  the top's grid (``scripts/supply_sources.tcl``, ``make supply-sources``) into
  ``signoff/*.sources.toml``, and the own check ``supply_sources`` writes them again
  from the routed top and fails on a difference or a broken strap.
* Fed at the strap ends, release 1.4's 2.2 um straps dropped 0.573% at the top, and
  1.962% from the west ends alone (run supply-feed-1), where its sign-off, fed over the
  whole straps, had shown 0.080%. The grid script now derives the strap width from the
  rail current at the power budget, the kit's sheet resistance and a feed at both ends,
  to 0.5% of the supply. That is half of the top's 1.0% share, so that the chip's own
  drop up to the strap ends has room. The straps are 5.0 um wide at the same 75.6 um
  pitch, and the partition's TopMetal2 fill lanes follow them.
* The own check ``current_density`` holds the DC current of both rails at both levels,
  from sign-off's ``ir`` current files, to the technology LEF's average figures per um
  of width and per via cut.

One ``make signoff`` gave ``SIGNOFF PASS`` at all three configurations, with the
density rules and the fed ``ir`` check: the partition (28 checks), the base's top (30)
and the ECO's top (31). The twelve own checks passed on the ECO's top and the
partition, and ``make handoff`` handed over the ECO's top with the partition. Run
signoff-22 has its record, and the feed measurements of release 1.4's grid are in the
record of supply-feed-1. ``tb/pending`` held only the row of the locked list, and no
item was open under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-21)
     - Release 1.5 (signoff-22)
   * - TopMetal2 straps
     - 2.2 um at 75.6 um, ends closed by fill and abstract
     - 5.0 um at 75.6 um, ends open to the edge
   * - IR drop, top, fed at both strap ends / west ends only
     - 0.573% / 1.962% (supply-feed-1)
     - 0.345% / 1.098%
   * - IR drop, top, whole straps held ideal (release 1.4's sign-off feed)
     - 0.080%
     - 0.070%
   * - IR drop, partition, fed at the crossings / at its pins
     - 0.062% / 0.057%
     - 0.062% / 0.057%
   * - ``power_mw``, cluster / partition
     - 79.879 / 17.413 mW
     - 79.879 / 17.413 mW
   * - top setup / hold
     - +0.819 / +0.150 ns
     - +0.819 / +0.150 ns
   * - flat setup / hold, and with the fill's rise
     - +0.054 / +0.062 ns, +0.046 / +0.048 ns
     - +0.054 / +0.062 ns, +0.046 / +0.048 ns

Closed in release 1.5:

* The chip's supply connection. Release 1.4's top fill and abstract closed the ends of
  the TopMetal2 supply straps, the only place where the chip's grid can reach them.
  The bands from each strap's end to the edge are open in the fill and the abstract,
  and ``fill_abstract`` fails on a closed end (supply-entry-1, signoff-22).
* The IR drop counts from where each level is fed. Sign-off's ``ir`` check takes the
  strap ends at the top and the stripe crossings in the partition (signoff-22: top
  0.345%, partition 0.062%). Release 1.4's figures held every point of every strap
  ideal.
* The top's straps are sized for the feed at their ends to 0.5% at the power budget
  (Design plan, Power grid), 5.0 um wide instead of 2.2 um.
* The DC current density of both rails at both levels is held to the technology LEF's
  figures (``current_density``, signoff-22).
* Sign-off's ``nets_rerouted`` of 47 on the ECO's top is the 46 nets that the ECO
  changed and one more entry for the fill, which sign-off's ``frozen`` check keeps in
  its wire table under the name ``fill``. The ECO took 412 fill shapes out and put 157
  new ones in on Metal2 to Metal4 (signoff-21's frozen DEFs compared net by net).

Release 1.4
-----------

Release 1.4 is commit 50f2d3f, signed off by run signoff-21. It is release 1.3's design
with fill at both levels and on the ECO's top, and with the kit's density rules in
sign-off (``[decks] density = true`` in all three configurations).

* A fill stage after routing at each level (``flow/scripts/fill.tcl`` and
  ``scripts/fill.py``) puts metal fill from Metal1 to TopMetal2 into the database as
  fill shapes, so that sign-off's routing check traces it. Activ fill, which has no
  database layer, goes into the GDS alone. Each level fills what it owns (Design plan,
  Fill). The partition fills its outline on Metal1 to Metal5, and on TopMetal1 and
  TopMetal2 between the lanes of the top's stripes, and the top fills the rest. Fill
  keeps three times its space from the clock trunks, the Gray pointer bits, the lane
  inputs, the partition's reset inputs and the top's nets into the partitions'
  schedule, firing and configuration pins.
* The partition's abstract obstructs its fill regions and the top's covers the whole
  die, so that neither the level above nor the chip routes or fills over them (own
  check ``fill_abstract``).
* The ECO on the filled top takes the base's metal fill out near its new wires and
  vias and puts it back around them. Activ fill stays the base's. Where its router
  leaves a short at a spare's pin, the next round routes the base's net there again.
* Sign-off's extraction leaves fill out, so the own check ``fill_bound`` times both
  levels with every net's wire capacitance raised by the largest rise of its layers in
  any 100 um window, extracted with the fill grounded (runs fill-1 and fill-2). To
  leave room for it, the top repairs setup to 0.8 ns.
* The ECO bench's sustained workload strobes its B line in phase with its A line, so
  that it is paired under release 1.3's rule and its bank reads and pair adds count in
  the ECO's power (run eco-pair-workload).

One ``make signoff`` gave ``SIGNOFF PASS`` at all three configurations with the
density rules: the partition (28 checks), the base's top (30) and the ECO's top (31,
with the frozen check, equivalence with the patched RTL, the bench and the gate
simulation). The ten own checks passed on the ECO's top and the partition,
``fill_bound`` included, and ``make handoff`` handed over the ECO's top with the
partition. Run signoff-21 has its record. The candidates before it, signoff-19 and
signoff-20, failed on the ECO's top (a short at a spare's pin, then far spares over the
slew limit), and their records give the causes and fixes. ``tb/pending`` held only the
row of the locked list, and no item was open under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-17)
     - Release 1.4 (signoff-21)
   * - density rules, partition / top
     - not run (eight global rules fail without fill, density-1)
     - pass / pass, least margins Metal2 35.33% (partition) and Activ 35.72% (top)
   * - ``power_mw``, cluster, at most 83.0 mW
     - 79.080 mW (ECO's top, B line unpaired)
     - 79.879 mW (ECO's top, B line paired), 79.821 mW (base's top)
   * - ``power_mw``, partition, at most 18.5 mW
     - 17.413 mW
     - 17.413 mW
   * - top setup / hold
     - +0.634 / +0.142 ns
     - +0.819 / +0.150 ns
   * - flat setup / hold
     - +0.054 / +0.061 ns
     - +0.054 / +0.062 ns
   * - flat setup / hold with the fill's rise (``fill_bound``)
     - not run
     - +0.046 / +0.048 ns
   * - DRC / LVS time, partition / ECO's top
     - 319 / 1,110 s, 159 / 477 s
     - 569 / 1,226 s (density deck 142 / 532 s of it), 220 / 492 s

The ECO's power now counts the paired line's bank reads and pair adds, as a paired
workload in the field would (run eco-pair-workload). Release 1.4's DRC times were
taken with other jobs running beside the run. In signoff-20 the partition's DRC took
286 s.

Closed in release 1.4:

* The kit's density rules pass at both levels and on the ECO's top, inside sign-off
  (signoff-21). Without fill, release 1.3 broke eight global rules at each level and 76
  windows at the top (density-1).
* Fill stays inside each level's abstract obstructions (``fill_abstract``,
  signoff-21).
* The fill's timing, which sign-off's extraction leaves out, is bounded by
  ``fill_bound`` at both levels in both modes and corners, with the clock and Gray
  limits (signoff-21: flat setup +0.046 ns and hold +0.048 ns with the rise).
* The ECO bench's workload B line is paired, and the ECO's power counts its bank reads
  and pair adds (eco-pair-workload, signoff-21).
* The ECO router's Metal2 marker between ``spare_1_low_3`` and ``spare_1_low_4`` is
  false. The router reads each held box 0.10 um longer at both ends, and the drawn gap
  is 0.280 um against 0.21 um (eco-m2-marker).
* The ECO router's short at a spare's pin under a held net (signoff-19) is mended in a
  second round that routes the held net again. Leaving the spare out or weighting
  covered pins sent the mapping to far spares, whose nets broke the slew limit
  (signoff-20).

Closed before, and still holding in signoff-21: the spare cells and the strobe-phase
ECO (signoff-17), release 1.2's power goals, antennas closed in the flow, the outline
goals of the lock, the bank read path's extra stage and ``UPLINK_LATENCY`` of 26
(read-path-1 to read-path-3), double spacing on the clock trunks (clock-trunk-1), the
stopped-lane reset case and the argued survivors (mutants-3), and antenna data on
every signal pin of both LEF views (antenna-2).

Release 1.3
-----------

Release 1.3 is commit 47a0c1d, signed off by run signoff-17. It added spare cells at
both levels (Design plan, Spare cells), eight groups a level of 27 cells and seven tie
cells, placed beside the registers that a late change would touch. It also added one
change of function as a metal-only ECO on the routed top. A B line is paired only when
its strobe was sampled a whole number of frames after the A strobe and no schedule
start set the frame grid again between them (Interface specification, Lines and the
pair combiner). The ECO's RTL, bench and model changes are patches in ``eco/`` that
``make`` applies to copies, so main's RTL still builds the base. The ECO has its own
sign-off configuration (``signoff/mbf_cluster_eco.toml``) with the same locked limits,
a ``[frozen]`` table whose start is the base's routed top, and goals of no cell added,
moved or resized.

Releases 1.0 to 1.2
-------------------

Release 1.0 (commit 595298c, run signoff-6) is the first release, run from the flow
inputs of commit 44a784d. Release 1.1 (commit 82ba643, run signoff-8) is release 1.0
with an antenna ECO on its routed top. Release 1.2 (commit 8c3c26a, run signoff-12)
recovers power in the RTL and the partition's clock tree and closes antennas in the
flow, so no antenna ECO follows it.
