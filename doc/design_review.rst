Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked from the requirements and the plan alone. Each finding below was shown
with a failing case, and the plan was changed for each. The last column names
the test or run in this project that covers the finding. Findings R17 to R20
come from a review of the signoff-3 build. Findings R12 to R16
come from a second review of the plan's alignment, reset and strobe rules. Each
was run against the design as it then stood, and the fix column says where the
design already differed from the plan. R21 and R22 are faults seen in release
1.0's build (signoff-6) after its release, not findings of a review. Findings
R23 to R27 come from a review of the plan's power section, given the
requirements and the plan alone. R28 to R30 are faults seen in runs of the
power changes. Findings R31 to R38 come from a review of the plan's spare cells
and strobe-phase change for release 1.3, given the requirements and the plan
alone. The ECO's routing, sign-off and own checks, which the last column
names for R32 to R37, ran first on the base's routed top in run eco-1 and then
in release 1.3's run signoff-17, where the ECO's configuration gave ``SIGNOFF
PASS`` and every own check passed on its top. Findings R39 to R50 come from a review
of the plan's fill section for release 1.4, given the requirements and the plan
alone. Their checks ran in runs signoff-18 to signoff-20, the release 1.4
candidates, and in release 1.4's run signoff-21, where sign-off passed at all three
configurations with the density rules and every own check passed, ``fill_bound`` (R41)
included. Findings R51 to R58 come from a review of the plan's floorplan, power grid
and fill sections for release 1.5, given the requirements and those sections alone,
which worked the chip's feed at the strap ends through them. The same review found
the width, space, slot and density rules, the TopVia2 array, the partitions' drift,
the via stacks, the ECO and the sum of the levels' drops sound. Findings R59 to R76 come
from a review of the plan's clocking, timing budget, speed grade, floorplan and power
sections for the 128 MHz grade of release 1.6, given the requirements and those
sections alone, with the measurements of run grade128-1 as the plan quoted them. The
same review found the lane capture at both corners, the downlink and uplink budgets,
the synchronizers' settling time, the scan lockup latch and the clock-gate enables that
the plan listed sound.
Findings R77 to R94 come from a review of the plan's Speed grades section for release
1.7, given the requirements and that section alone, after the measurement of run
slews-1. Their failing cases were worked by hand from the section's figures, and the
last column names the runs that judged them: the trials of run slews-2 and release
1.7's run signoff-24. Findings R95 to R102 come from a review of the repaired start
and join rules (the plan's Alignment and latency, the interface specification's
sections on the elastic buffer, the frame grid and resets, and the integration notes
on the lane clocks), given the requirements and those sections alone. Their failing
cases were worked by hand; the RTL and the documents were changed before
run signoff-25.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Top utilization far below 52%: a 3.35 x 1.45 mm outline less the
       partitions (2.40 mm2) and banks (1.20 mm2) leaves 1.26 mm2 for about
       0.21 mm2 of top cells, 16 to 28%.
     - high
     - Utilization is cell area over the area left for cells; strip heights
       and outline are set from the top's synthesized area.
     - Floorplan check in CI (``scripts/check_floorplan``): top and partition
       utilization at 52% +-3 points after placement.
   * - R2
     - Lane-to-delay-line latency over 10 cycles: the lead between tiles and
       the walk shared one cycle, so the earliest lane reached 10.9 to 12.
     - high
     - Lane pins write the storage directly; join one cycle after the latest
       lane; lead and walk counted separately (worst case 8, Design plan,
       Alignment and latency).
     - Bench run ``drift``: latency monitor over all lanes and words, maximum
       printed and held to 10.
   * - R3
     - An 8-word buffer is exactly full in the worst case, and a write side
       that sees a lagged read pointer would flag 10 to 11.
     - medium
     - 16 words, 5-bit Gray pointers; writes never gated by a full flag;
       overflow and underflow found at the read side by the lap bit.
     - Bench run ``drift``, lanes at extreme phases walking both ways: no
       dropout, every word checked.
   * - R4
     - Hold-and-wait start overflows healthy lanes while one lane is in
       reset, and a late release can lock tiles one sample apart.
     - high
     - Waiting aligners discard and hold only in the window before a join; a
       tile that leaves its reset joins alone at the running tiles' beat-0
       read.
     - Bench run ``lane_reset``: each lane reset alone in mid-traffic,
       released in each cycle of a frame, at late and early phase; the tile
       rejoins at the same sample index and the other channels are unchanged.
   * - R5
     - In shift the registered core reset, a scan flop, reaches the lane-side
       asynchronous clears through the bypassed synchronizer, so a 0 passing
       through it clears chains.
     - high
     - In ``test_mode`` the cross-domain reset terms are forced inactive.
     - Scan shift simulation through every chain with random, all-zero and
       all-one patterns on each level's final routed netlist (``make
       scan_shift`` in signoff-3, pass on all ten chains).
   * - R6
     - The Gray-pointer bound was measured without launch latency; a read
       pointer behind a 4.2 ns core tree arrives at 4.5 to 4.8 ns.
     - high
     - Bounds read from the clock source; core tree designed to 2.8 to 3.4
       ns with read-pointer registers within 3.2 ns; data paths bounded at
       0.8 ns (read) and 2.7 ns (write) in the constraints.
     - Constraints of both modes; Gray-bus report for all eight buses at the
       slow and fast corners on the routed design (signoff-3: latest bit
       3.381 ns, widest spread 0.337 ns).
   * - R7
     - A stopped lane is not detected: with an 8-word buffer each slot always
       holds the same beat, so the frame check passes and a stale frame
       repeats.
     - medium
     - Lap bit in every word, compared on every read; a mismatch drops the
       tile to zeros and sets its status.
     - Bench run ``stopped_lane``: one lane clock stopped and one lane held
       invalid mid-line; status set, zeros for that tile, others unchanged.
   * - R8
     - The lane clock budget contradicted its skew and the port-register
       rule: capture registers at 1.0 ns and others at 2.7 ns give 1.7 ns of
       skew.
     - medium
     - One balanced lane tree at 1.0 to 1.3 ns; lane-input hold closed with
       delay cells ahead of the fanout.
     - Clock report per LCLKn (signoff-3: 1.267 to 1.301 ns, skew 0.034 ns)
       and lane-input hold at both corners (signoff-3, hold met at every
       corner in both modes at both levels).
   * - R9
     - The combiner select has 32 inputs over 3.26 mm, not 16.
     - low
     - 32-input select with the bank part decoded a frame ahead, placed in the
       central strip, and registered ahead of the add (one more uplink cycle).
     - Slow-corner timing of the capture-to-uplink path after placement and
       after routing (cluster-cts-1: -0.469 ns, which set the extra stage;
       cluster-route-1 and signoff-1: the select into ``sum_a`` is the path
       that the top's repair works on; signoff-3: the top meets setup by
       0.068 ns and passes sign-off).
   * - R10
     - ``dl_strobe`` framed packets, so a controller that pulses it at the
       firing instant misframes bytes and no line starts.
     - medium
     - Packets framed in band (0xA5, command, length, check); ``dl_strobe``
       is the firing strobe, its role set by the last firing-setup packet.
     - Bench run ``downlink``: strobes between and during packets, malformed
       and cut-off packets, A/B sequences out of order.
   * - R11
     - The uplink word had no room for a type bit, so status words could not
       be told from data.
     - medium
     - 17-bit sum and a word-type bit.
     - Bench run ``saturation``: every uplink word, status words included,
       against the reference, with partials at both saturation limits.
   * - R12
     - The common start hangs with one lane in reset: waiting aligners hold
       beat 0 until three words are behind it, reads and writes both run at
       one word per cycle so that backlog never drains, and lanes one cycle
       apart then show a ready head in different cycles for ever.
     - high
     - Already in the design: the schedule starts from the first lane that
       shows a fresh beat 0 and sets its first join by the lanes that follow
       within three cycles, a waiting aligner holds only in the five cycles
       before a join and otherwise discards up to two words per cycle, and a
       lane that leaves its reset later joins alone.
     - Bench run ``late_lane``: lanes one cycle apart start the schedule while
       one or two others stay in reset 100 cycles longer, on the early and
       the late side of their phases; the late lanes join at the same sample
       index.
   * - R13
     - A late lane rejoins one sample behind: after a walk and a lane reset
       its beat-0 word is visible just after the running lanes' beat-0 read,
       the aligner holds it until the next one, and lap bit and frame bit
       both pass from then on, so status shows it aligned.
     - high
     - Already in the design: a waiting aligner holds beat 0 only in the
       five cycles before a join cycle, so a beat-0 word that arrives after
       the read is discarded and the tile stays out, with its status showing
       it. The join window is given in the interface specification.
     - Bench run ``rejoin``: lanes that walk one period late or two early
       after the start rejoin at the same sample index after lane resets in
       every beat, and again after walking to the late and the early end of
       the join window. Bench run ``spread_restart``: a lane beyond the
       window stays at zeros and shows not running.
   * - R14
     - After a short lane stop the read pointer stays ahead of the write
       pointer: a waiting aligner keeps reading, is about seven words ahead
       when the lane resumes, and the 5-bit difference of -7 looks like 25
       words buffered, so every head is stale and the lane never rejoins.
     - high
     - Already in the design: a waiting aligner reads only visible words,
       those 1 to 16 words behind the synchronized write pointer, so its read
       pointer is at most one slot ahead after a dropout and waits there.
     - Bench run ``short_stop``: every lane's clock stops, and its valid
       falls, for each length from 1 to 40 cycles while it runs; the tile
       drops out and rejoins at the same sample index each time.
   * - R15
     - A lane reset clears core-clock registers at any time: it is asserted
       asynchronously into the read side's reset synchronizer, so the read
       pointer and the aligner's outputs change between clock edges, and
       the top's schedule and status registers, which are not in that reset,
       sample them in their setup and hold window while the other lanes run.
     - high
     - The lane reset passes a two-flop synchronizer on ``CORE_CLK`` and
       clears the read side and the aligner only synchronously, two edges
       after it is sampled. The lane side is cleared from the synchronized
       reset, in the cycle in which the read side's clear already masks the
       storage and the write pointer. The minimum length is 4 core cycles.
     - Bench runs ``lane_reset`` and ``rejoin``: 82 lane resets released in
       every beat and asserted across the core cycle, 23 of them at exactly
       the minimum length; a tile's zeros start two edges after the
       first edge that samples its lane reset, never earlier.
   * - R16
     - The firing strobe has no defined phase against the sample frame: a
       cluster that reads beat 0 one cycle later than another starts its line
       one frame later from a common strobe, and an A and a B strobe not a
       multiple of 8 cycles apart shift the B samples by up to 7/8 of a
       sample against the A samples, so the sidelobes do not cancel.
     - medium
     - The interface specification fixes the frame grid, how the latest
       starting lane sets it, the eight strobe cycles of each frame, and that
       the strobes of a pair must be a multiple of 8 cycles apart; the uplink
       shows each cluster's grid. The reference model gives each frame's
       strobe cycles and the golden case strobes both firings in one phase.
       No RTL change.
     - Every bench run checks each line's sample 0 against its strobe and the
       grid, and each schedule start against its latest lane; run
       ``saturation`` strobes four pairs in one phase and checks that sample
       s of both lines is equally far from its strobe; run ``golden``.
   * - R17
     - The requirements register the select and the add in the cycle after
       the capture, but the extra stage was set on a tree with 1.3 ns of
       register skew and a Metal5 estimate under half the extracted value.
     - medium
     - Judged again on the signed-off top with the built tree and extracted
       wires. One merged cycle would miss setup by 3.2 to 3.8 ns in every
       build measured, so the stage and ``UPLINK_LATENCY`` of 26 stay (Design
       plan, Pair combiner and banks).
     - Runs read-path-1, read-path-2 and read-path-3 (``make read-path``). On
       the release build (read-path-3, on signoff-6) the select cycle has
       +0.081 ns, the add +1.624 ns, and one merged cycle -3.790 ns through
       ``sum_a[3]``.
   * - R18
     - After the top's tree its clock nets lost their non-default rule, and the
       partition's tree had none, so the ``CORE_CLK`` trunk crossed the 3.3 mm
       central strip at minimum spacing beside long signal nets, with no
       analysis of coupling onto it.
     - medium
     - The nets above each clock's leaves take a rule with double spacing after
       the tree at both levels: 140 ``CORE_CLK`` trunk nets and 2 for each lane
       clock at the top after its tree (149 in the final database of signoff-6,
       after the repair rounds), 82 nets in the partition (80 on ``CORE_CLK``'s tree
       and 16 on ``LCLK``'s, 14 of them the lane clock's tree after the
       test-mode mux, which both reach).
       The repair rounds after routing lift the rule while incremental global
       routing runs and restore it before detailed routing, since that router
       dropped it from a trunk in the full central strip and then stopped on
       GRT-0183. No coupling analysis was run.
     - Run clock-trunk-1: no overflow at either level, the top 0.139 ns worse
       at global route against the aim of no loss, 0.105 ns better after
       routing. Run signoff-6: the final databases keep the rule on all 149
       trunk nets of the top and all 82 of the partition. The partition also
       keeps the tree builder's own rules on 32 nets below its clock gates.
   * - R19
     - The specification had every clock run during a reset, so it did not
       say what a lane reset does while that lane's clock is stopped, and no
       bench run could tell a write-side reset synchronizer whose second
       stage is never reset (top mutant 15). With the clock stopped that
       stage keeps the write side out of reset, so the cleared read side
       sees the lane's old words, joins an old frame and then rejoins a
       frame late.
     - medium
     - A lane clock may now stop during a reset of its own lane, with no old
       word visible after the read side's release and the first word written
       on the third ``LCLKn`` edge after the synchronized release (Interface
       specification, Resets). The RTL already did so and is unchanged.
     - Bench run ``stopped_lane``: lane 2 is reset for exactly 4 core cycles
       with its clock stopped 12 words past a multiple of 32, and the clock
       returns 16 cycles after the read side's release. A copy of the RTL
       without that reset fails the run (mutants-3).
   * - R20
     - The top's detailed routing stood still for 6 to 45 minutes at a time in
       one thread, cause not found.
     - low
     - The router's markers and a backtrace place it in one worker of the
       guides-tiles flow, on markers in the central strip, whose Metal3 and
       Metal5 guides fill most gcells. The cause is the strip's height, which
       the locked outline leaves no room to change, so the stall stays open.
       The repair rounds no longer stop on GRT-0183 there (R18).
     - Run route-stall-1. In signoff-6 the longest detailed-routing
       iteration at the top took 4 min 32 s with one thread busy (4 min 37 s
       of processor time), a shorter form of the same stall, and the cause
       stands.
   * - R21
     - Hold buffers from the repair rounds after routing split two partition
       input nets (``u_tile3`` ``cfg_data[0]`` and ``align_sched``) from the
       diodes of global routing, while the partition's abstract carried no
       antenna data. Neither the top's check nor sign-off saw the gates behind
       the pins, and the stricter deck read 253 against the rule's 200.
     - high
     - Antenna data on every signal pin of both abstracts
       (``scripts/antenna_lef.py``). A scripted ECO on release 1.0's top
       (``eco/``) puts a diode beside each failing gate and routes only those
       two nets again. The stricter deck is an own check (``antenna_strict``).
     - Run antenna-2: ``check_antennas`` finds the two gates at 240.36 and
       239.90 and none after the ECO, the stricter deck passes the ECO's top
       with no gate over 200 but bank 0's ``A_DIN`` at 218.2, and no clock
       net is routed again. Run signoff-8: the ECO's top gives SIGNOFF PASS
       with the partition's antenna data, the stricter deck passes it, and the
       flat figures equal release 1.0's.
   * - R22
     - The top's GDS defined 53 kit cells twice, from the kit's cell layouts
       and from the partition's GDS, so those cells held their shapes twice.
     - low
     - ``scripts/stream_gds.py`` streams the ECO's top with every cell defined
       once, and ``scripts/handoff_gds.py`` fails on a cell whose shapes are
       held more than once.
     - Run antenna-2: the same geometry as release 1.0's top (flat XOR over
       all 38 layer and datatype pairs empty) with no cell doubled, and the
       hand-off check fails on release 1.0's top GDS. Run signoff-8: the
       hand-off's GDS check finds no cell doubled.
   * - R23
     - Power plan: where a clock gate taps the tree was not stated. As an
       ordinary sink, a 180-flop gate's registers would run 0.83 to 0.99 ns
       after the free ones (CORE_CLK skew 1.04 to 1.53 ns against 0.7 ns,
       LCLK skew 0.68 ns against 0.5 ns); with the free registers delayed
       instead, the read pointer's 3.2 ns launch budget fails.
     - high
     - The tree builder counts each gate's branch in the gate's latency, so
       the gate is tapped early by about its branch; pointer launch registers
       and first synchronizer stages stay on free leaves (Design plan, Power,
       Gating rules). The flat clock report covers gated registers too.
     - Run power-3: partition clock report with the new gates. Release run:
       flat ``clock_report`` and ``gray_report``.
   * - R24
     - Power plan: a scan chain hop between a free and a gated branch loses
       about 0.036 ns of shift hold at the fast corner to the derate on the
       two clock paths, against the 9 ps left in release 1.1.
     - medium
     - Repair at each level leaves ``scan_en`` free and repairs shift hold
       too. Chains are not restitched by gate.
     - Release run: sign-off ``slack`` in mode ``shift`` at both levels and
       the flat ``flat_timing`` shift check.
   * - R25
     - Power plan: the clock tree's savings were derived from a per-buffer
       figure that does not reproduce the measured tree power (641 buffers at
       full rate would take at least 11.1 mW against 5.06 mW measured).
     - medium
     - Savings restated from run power-1's units and from a measured trial of
       the smaller buffers on the partition.
     - Run power-2: partition tree 10.00 to 5.30 mW with the smaller buffers
       alone.
   * - R26
     - Power plan: 0.6 uW per gated flop against 1.4 uW measured on the delay
       lines, and a free-flop figure that did not add up to the group's
       11.17 mW.
     - low
     - Flop figures per unit from run power-1 (free 5.6 uW, gated 1.4 uW);
       the saving of the gates is judged by a trial.
     - Run power-3.
   * - R27
     - Power plan: the shadow fields' gate listed ``cfg_valid`` as their
       enable. Without each field's address match, a write to one field
       would load the others with its data.
     - low
     - A gate's enable is the union of its registers' load conditions; each
       field's address match stays in front of its register (Design plan,
       Power).
     - Bench runs ``downlink`` and ``workload`` (configuration of every field
       between lines).
   * - R28
     - Found by a bench run of the gated RTL: a register behind a new gate,
       started from a random value with no reset edge (the bench starts
       registers at random values), kept that value through reset, since its
       gate stayed shut and its reset was seen only at a clock edge. The
       shadow shift field then read 0 for 3, and every B line's sum came out
       eight times too large.
     - high
     - Each new gate also opens while its registers' reset is asserted.
     - Bench: all 19 runs pass on the gated RTL. Four-state reset
       simulation on the netlist.
   * - R29
     - Found in run power-3: the partition's bound of 4.0 ns on the core
       reset into the lane side's reset synchronizer also counts the mean
       clock arrival, through the input delay's reference register. The
       clock gates put that arrival at 1.699 ns (1.434 ns in release 1.1),
       and the recovery check failed at -0.078 ns; repair_timing does not
       repair it.
     - medium
     - The gates ahead of the synchronizer take the next drive and their
       reset input from the first buffer after the pin, each synchronizer
       stage has a driver of its own, and the partition's repeaters stand
       every 200 um, which brought the mean arrival to 1.529 ns. Flat, the
       bound runs from the launching register in the top with its latency
       left out, as ``flat_timing`` applies it.
     - Run power-3 (trial C3, +0.093 ns). Release run: sign-off ``slack`` of
       the partition and ``flat_timing``.
   * - R30
     - Found in run signoff-9: with ``sg13g2_buf_8`` in its trunk the top's
       registers' mean clock arrival rose from 2.973 to 3.680 ns, against the
       flat insertion limit and the Gray pointers' launch budget, and its
       ``sg13g2_buf_4`` leaves reached a clock slew of 151.7 ps at the typical
       corner against 150 ps.
     - medium
     - The top keeps release 1.1's tree (``sg13g2_buf_16`` trunk and
       leaves); only the partition's tree is trimmed.
     - Release run: sign-off ``clocks`` of the top and the flat
       ``clock_report`` and ``gray_report``.
   * - R31
     - A B strobe sampled in cycles t = 2 to 4 of a schedule start is accepted
       (the start no longer looks at line activity) and takes its samples on the
       grid that the start sets at R. A rule of no
       grid set between the strobes (S_A < R <= S_B) pairs it with an A line on
       the old grid, up to 7/8 of a sample apart, with bit 29 clear; the
       specification's own list of cases said the opposite.
     - high
     - Condition 3 counts a grid set after the A strobe and before the B line's
       sample 0. The RTL patch sets ``line_unpaired`` when ``grid_set`` comes
       while a B line is active, at least two frames before its first sample
       reaches line control. The specification lists strobes at R and in the
       cycles of a start between its decision and R, and that a strobe at
       t = 0 or 1 holds the start off. The ECO bench first found the RTL one
       cycle later than a draft that put R at t = 4 and the window at t = 1 to
       3; the specification follows the RTL.
     - ECO bench: A and B strobes in each cycle from t = 0 to 5 of a schedule
       start (``start_strobe``, one lane spread of L = 1), sums and status
       checked word by word; the rounds from t = 2 on fail on the unpatched
       RTL.
   * - R32
     - ``grid_set`` taken as ``sched`` and not ``sched_seen`` could differ from
       the cycle in which ``align_beat`` is loaded, and the plan did not say
       whether setting or clearing ``grid_kept`` wins when a strobe is accepted
       in that cycle. An A strobe on the old grid could then pair a B strobe p =
       -d out of phase.
     - high
     - The schedule loads the beat and sets ``sched`` in one branch, on one
       edge, so ``grid_set`` is 1 exactly in the cycle that begins at R (plan,
       Strobe-phase change). A strobe accepted in that cycle reads the new beat
       and sets ``grid_kept``; an A strobe accepted before R leaves
       ``grid_kept`` cleared at R.
     - ECO bench: A and B strobes accepted in each cycle around a start;
       equivalence of the ECO's layout with the synthesized patched RTL.
   * - R33
     - The routing plan named only new nets, the freed inputs and the data pin's
       net. A tie net that loses inputs keeps its old wire on the reconnected
       pins (a short), and a register net that gains loads leaves them open;
       either way the splice check that no other wiring changed cannot hold.
     - medium
     - Every net whose pins change is routed again whole and listed; the check
       fails on any other net whose wiring differs and on any clock net.
       Each register is read through the buffered copy whose wire comes nearest
       the changed register, so the long ``align_beat`` and ``align_sched`` nets
       gain only a short branch, joined at a segment of their wire.
     - ECO run: ``wire_changes`` report, sign-off ``lvs`` and ``drc`` of the
       ECO's top.
   * - R34
     - Yosys maps no asynchronous-reset register onto the spare scan flip-flop,
       and the mapped gates need 3 ``o21ai`` where two groups held 2.
     - low
     - The patch's registers stay generic and the mapping script lays them onto
       spare flip-flops, checking their clock and reset roots. The group mix
       holds 2 ``o21ai``, 2 ``a21oi``, 2 ``xnor2`` and 3 ``inv``; the script
       takes the spare nearest the changed register and fails when a type runs
       out.
     - ECO run: ``spares_used`` report; the mapping script seen failing with a
       type left out.
   * - R35
     - Equivalence has no map from the patched RTL's ``strobe_beat`` and
       ``grid_kept`` to spare flip-flops under ``spare_`` names, nor a rule for
       unused spares.
     - medium
     - The spares keep their names and the sign-off check matches registers by
       their logic; unused spares hold 0 and drive only scan chains, which the
       functional mode leaves out.
     - Sign-off ``equiv`` of the ECO's top and of the base at both levels.
   * - R36
     - Inserting spares changes the base's scripts, so release 1.3's base
       differs from release 1.2 in every layer, and the ECO's frozen check
       compares it only with the new base.
     - medium
     - Stated in the plan: the spares go in as a base change, the base is signed
       off on its own, and the ECO is metal-only against that base.
     - Base run of release 1.3 (sign-off at both levels) ahead of the ECO; the
       ECO's ``frozen`` check.
   * - R37
     - An ECO wire that breaks the antenna rule has no allowed fix, since no
       cell may be added and the spares held no diode.
     - low
     - Each group holds one ``sg13g2_antennanp``.
     - ECO run: sign-off ``antenna`` and the stricter antenna deck on the ECO's
       GDS.
   * - R38
     - The plan put the uplink's groups in the central strip, where its
       registers are not; the partition's spares serve no change of release 1.3.
     - low
     - The groups follow each unit's registers, so the uplink's stand in the
       north strip. The partition's spares are kept for a late change inside the
       partition, with the reason in the plan.
     - Base run: positions of the spare groups in its record.
   * - R39
     - The TopMetal lanes over the partition, read as 0.5 um wider than the
       stripes, put its fill 0.25 um from the top's stripes (TopMetal1 needs
       1.64 um); at an 825 um partition pitch the stripes would drift 0.99 um
       by the fourth partition.
     - high
     - A lane is the stripe group widened by 0.5 um a side for drift, and the
       fill keeps 4.9 um from it. The plan gives the pitch (824.64 um, 0.03 um of
       drift a partition), the stripe widths and directions. The top's fill stage
       asks 3 um from every stripe to a macro's fill.
     - The top's fill-stage check (seen failing on an abstract with one
       TopMetal1 obstruction widened by 3 um: 4 stripes flagged); sign-off
       ``drc`` of the top; the partition's density deck.
   * - R40
     - The cluster's Activ is 2.15 points under 35% (92,000 um2), and every row
       site holds a cell, so the plan had no room for the fill.
     - high
     - Activ fill outside every cell at both levels: the partition's core
       margin, the top's die margin and the space beside banks and partitions,
       1.1 um from a standard cell and 1.5 um from a macro.
     - Sign-off ``drc`` with the density rules at both levels (``AFil.g``);
       run fill-1 (35.30% at the top on an earlier setting).
   * - R41
     - One rise on every net is no bound: it slows a lane input as much as the
       LCLK leaf that captures it, so hold reads too good, and it moves every
       clock branch alike, so skew does not show.
     - high
     - The raised extraction is read as the late parasitics and sign-off's as
       the early ones, in every mode and corner, for flat timing, the clock
       report and the Gray report. The hand-off's SPEF leaves fill out, and the
       integration notes say so and give the rise.
     - Own check ``fill_bound`` (signoff-19: failed by 0.041 ns flat; signoff-21:
       passes, flat setup +0.046 ns and hold +0.048 ns with the rise).
   * - R42
     - The quiet-net keep-outs stop at a level's edge: the partition fills
       beside the top's wires to its pins, and the top knows nothing of the
       partition's side of a lane input.
     - medium
     - The partition's lane ports, LCLK and its CORE_CLK trunk are quiet inside
       it, its Metal4 and Metal5 fill stays 3 um inside the outline where the
       top's wires reach the pins, and the top's lane inputs are quiet from the
       ports to the partition's pins.
     - The fill stage's count of quiet nets by class; own check ``fill_bound``.
   * - R43
     - The plan gave no space between a level's fill and its outline, so fill
       of two levels, or of the cluster and the chip, can meet across it.
     - medium
     - Each level keeps its fill in from its outline by layer (partition: Activ
       1 um, Metal1 to Metal3 0.6 um, Metal4 to TopMetal2 3 um; top: 1 um), and
       the top computes its fill on the layout with the partition's fill in it.
       The integration notes give the chip's keep-out.
     - Sign-off ``drc`` of the top's GDS, which holds the partition's.
   * - R44
     - The abstracts need not show the fill, so the top could route over the
       partition's fill and the chip could fill over the cluster.
     - medium
     - The partition's abstract obstructs Metal1 to Metal4 whole and its fill
       regions on Metal5 and TopMetal; the cluster's obstructs every layer whole
       apart from its pins. The integration notes ask for no chip fill inside
       the cluster's outline.
     - ``scripts/fill_abstract.py`` (every fill shape of the partition's GDS on
       an obstructed layer lies inside an obstruction of that layer).
   * - R45
     - The ECO's refill named no space, missed the pads of stacked vias, left
       the added fill out of the frozen table and let the scratch router pass
       the clock trunks at the LEF's space.
     - medium
     - The ECO's new metal is found against the base's layout without fill,
       vias and pads included; fill within the table's space of it is taken out
       and the place it held filled again; the changed fill is listed under
       ``except``. The trunks' double spacing in the scratch routing stays
       open.
     - ECO sign-off: ``drc`` with density, ``routing`` (shorts with fill),
       ``frozen``.
   * - R46
     - No density target by layer: Metal5 fill over the open partition could
       pass the 60% maximum, and spaces "where the density allows" leave the
       budget open.
     - medium
     - Fixed spaces and pitches by layer, chosen to land near 40%, with the
       figures of run fill-1 in the plan.
     - Sign-off density rules at both levels, minimum and maximum.
   * - R47
     - The partition's TopMetal2 density depends on stripe widths that the plan
       did not give.
     - medium
     - Widths stated; 13 um of each 37.8 um pitch stays free of fill.
     - The partition's density deck (``TM2.c``).
   * - R48
     - The fill's GDS datatypes were asserted, not checked.
     - low
     - The stream maps the database's fill to the kit's fill datatype, which
       the density rules count and the fill rules check.
     - Sign-off ``drc``: run fill-1's failing fill rules read that datatype.
   * - R49
     - GatPoly passes only through the cells' own poly.
     - low
     - No GatPoly fill; the figure is recorded each release.
     - Sign-off density rule ``GFil.g``.
   * - R50
     - Metal5 fill over a bank couples to the bank's own wiring, which its
       timing view does not hold.
     - low
     - Fill keeps 1 um from other metal over the banks; the bank's timing stays
       an estimate from the kit's views, as before.
     - Not measurable with the kit's views; listed as a known weakness.
   * - R51
     - The straps are sized by I R / 8 with every strap taking an even share, which
       leaves 0.004 mV of the 5.04 mV allowed. The partitions draw 58.0 of the
       69.2 mA under the south 57% of the core; with no sharing the straps over
       them take 6.1 mA each and drop 7.4 mV.
     - medium
     - The estimate sizes the straps and sign-off's ``ir`` check fed at both strap
       ends judges them: 0.368% with 5.0 um straps on release 1.4's layout. The
       straps are not widened further, since the partition's TopMetal2 density
       (25.83% with 5.0 um lanes) has no room.
     - Run supply-feed-1; sign-off ``ir`` fed at the strap ends in every
       configuration (signoff-22).
   * - R52
     - TopMetal fill cut into 8 um pieces in one direction only would leave pieces
       of 8 x 22 to 8 x 54 um, over the kit's 10 um (TM1Fil.a1, TM2Fil.a1).
     - high
     - The plan states the cut in both directions that the fill already makes: no
       TopMetal fill shape is over 8 um on either side (the partition's filled
       DEF of the 5.0 um trial, largest 8.0 um).
     - Sign-off ``drc`` at both levels.
   * - R53
     - If each TopMetal fill kept clear of both layers' lanes, the partition's
       TopMetal1 would fall to 23.6%, under the kit's 25%.
     - medium
     - Each layer's fill leaves lanes only for the stripes on that layer. With
       5.0 um straps the partition holds TopMetal1 27.63% and TopMetal2 25.83%.
     - The partition's density rules (``TM1.c``, ``TM2.c``) in sign-off ``drc``.
   * - R54
     - The plan gave the wide-metal spacing TM2.bR as the reason for 5.0 um and
       the 4.9 um fill space as the kit's; TM2.bR holds drawn metal only, and the
       kit's fill space is 3 um.
     - low
     - Corrected; the width is held by the partition's TopMetal2 density.
     - None (text).
   * - R55
     - The plan did not say what the supply pin is. The abstract obstructs
       TopMetal2 but for the bands at the strap ends, so the chip can reach a strap
       only in its own layer through a band.
     - medium
     - The plan and the integration notes state that the pin is the whole strap,
       entered through the band at each end; the straps stay 12 um short of the
       edge so that the chip chooses its wire's width.
     - Own checks ``fill_abstract`` (each strap open to the edge) and
       ``supply_sources`` (each strap whole from end to end).
   * - R56
     - The technology LEF gives a cut layer's current figure per cut area, not per
       cut (Via1 0.4 mA/um2 is 0.0144 mA for its 0.19 um cut).
     - low
     - ``current_density`` judges each via on the lower of the two readings and
       prints both.
     - ``current_density``, seen to fail on a Via1 array at 0.5 mA a cut
       (``tests/current_density.sh``).
   * - R57
     - The partition's abstract grows its TopMetal fill by 0.42 um, not the kit's
       3 um TopMetal fill space.
     - low
     - None in the abstract: the top's fill stage fails where a supply stripe stands
       within 3 um of a macro's fill.
     - The top's fill stage; sign-off ``drc`` (``TM1Fil.c``, ``TM2Fil.c``).
   * - R58
     - Counts in the plan: the partition pitch is eleven stripe pitches less
       0.03 um, a stripe takes 1.36 mA, and release 1.4's straps drop 11.0 mV by
       the estimate at 66.6 mA.
     - low
     - Corrected. The count of 44 stripes a rail in the review is not taken: the
       top's database holds 45 a rail, x = 25.48 to 3,324.16 um for VDD.
     - None (text).
   * - R59
     - The read's 0.16 ns left out the 5% derate on the unshared clock paths from the
       common buffer to the bank and to its capture flops, about 0.1 ns, and in release
       1.5 the earliest capture flop of bank 4 led its bank by 0.31 ns.
     - high
     - The clock tree stage gives every capture flop that is clocked less than 0.1 ns
       after its bank delay buffers of its own (``CAPTURE_TRAIL``), and prints each
       bank's earliest capture flop.
     - Sign-off ``slack`` at 7.8125 ns on every bank-to-capture path; ``fill_bound`` at
       128 MHz; the top's clock tree log.
   * - R60
     - The platform's copy of the bank's Liberty limits ``A_DOUT`` to 6.4e-14 pF, which
       no cell meets.
     - low
     - Already handled: the flow reads a copy with 0.064 pF, the SDC sets 0.064 pF on the
       pins, and sign-off lists them under ``[[timing.macro_pin]]`` with the reason.
     - Sign-off ``electrical`` at both levels.
   * - R61
     - The add cycle keeps 6.68 ns for the 17-bit add and its wire, and the add mapped
       for 8.680 ns was a ripple of 24 cells taking 6.80 ns.
     - high
     - Synthesis maps to 7.8125 ns, and the top repairs 0.8 ns beyond the period.
     - Sign-off ``slack`` at 7.8125 ns on ``sum_a`` and ``sum_b`` to the uplink
       register; ``make read-path`` at both grades.
   * - R62
     - The select cycle's +0.08 ns at 8.680 ns (read-path-3) would leave it 0.79 ns short
       at 7.8125 ns, more than the tree can give.
     - high
     - The figure is from release 1.0. On release 1.5 at 7.8125 ns the select cycle had
       +0.24 ns on sign-off's extraction and -0.64 ns with the fill's rise (grade128-1),
       so its shortfall is the fill's, taken by the repair with the fill's rise.
     - ``fill_bound`` and sign-off ``slack`` at 128 MHz on ``select`` to ``sum_a``.
   * - R63
     - The repair's factor of 1.25 bounds an average net, not every net, the flow sees
       the fill only after routing, and the plan named no check that times the grade with
       the fill.
     - high
     - The factor steers the repair only. The own check ``fill_bound`` raises every net
       by the largest rise of its layers or its own, whichever is higher, and times both
       levels at both grades; the repair before routing keeps the levels' setup margins
       (0.5 ns in the partition, 0.8 ns at the top).
     - ``fill_bound`` at both grades.
   * - R64
     - The budgets count from the cluster's mean CORE_CLK arrival, which the hand-off did
       not state, and the uplink had no hold figure.
     - low
     - The integration notes give the mean arrival at each corner and the uplink's
       margins at both grades; the SDC sets the uplink's least output delay (0.0 ns).
     - Hand-off port timing reports at both grades; sign-off ``output_hold``.
   * - R65
     - The read pointer's 3.2 + 0.8 ns reach 4.0 ns only if 3.2 ns is a derated arrival.
     - medium
     - The Gray-bus report measures each bit from the clock's source with the derates,
       against 4.0 ns; release 1.5 at 7.8125 ns had 1.35 ns with the fill's rise.
     - ``gray_report``, and ``fill_bound``'s Gray report.
   * - R66
     - The plan gives the synchronizers' settling time at 128 MHz but no MTBF.
     - low
     - Not taken up: the kit gives no resolution time constant for its flops, and none was
       characterised here. Listed as open.
     - None; listed as open (Releases, Release 1.6).
   * - R67
     - A 25% rise on a chain of ``sg13g2_buf_1`` cells driving eight pins cannot double
       their slew, as the plan said.
     - medium
     - Corrected: the fill bound raises such nets by their own rise, up to 82% in the
       partition, where it is above their layers'. The repair rounds' 1.25 is not a bound
       for them, and ``fill_bound`` judges them.
     - ``fill_bound`` at 128 MHz on the tap-select paths.
   * - R68
     - The correlators were said to have no register within 1.0 ns, while the registered
       partition reset reaches them with +0.12 ns of recovery with the fill's rise.
     - medium
     - Corrected: the plan counts their recovery under reset recovery.
     - Sign-off ``slack`` (recovery) at both grades; ``fill_bound``.
   * - R69
     - The registered partition reset enters the correlators' clock-gate enables, whose
       gates are clocked up to 1.07 ns early: -0.31 ns with the fill's rise in release
       1.5 at 7.8125 ns.
     - medium
     - Repaired with the fill's rise in the rounds after routing, as the other enables.
     - Sign-off gating checks at 7.8125 ns; ``fill_bound`` at 128 MHz.
   * - R70
     - Sign-off finds a partition's power by its GDS hash, which both grades share, and
       counted the partitions at their 115.2 MHz figure in the top's 128 MHz power.
     - high
     - Each top configuration names its grade's partition run as the macro's report,
       so the 128 MHz top counts ``mbf_tile_128``'s power.
     - The top's power note at 7.8125 ns: in signoff-23 each partition counted with the
       19.81 mW of ``mbf_tile_128``'s run (90.657 mW in all), and at 115.2 MHz with the
       17.83 mW of ``mbf_tile``'s. The key was first seen to work on release 1.5's ECO top
       (``--only power,levels``).
   * - R71
     - The extra repair for 128 MHz has no power estimate, and the 115.2 MHz goals keep
       3.9% (cluster) and 6.3% (partition).
     - medium
     - The 115.2 MHz goals stand; the layout closed at 7.8125 ns is judged at both grades.
     - Sign-off ``power`` and the goals at both grades.
   * - R72
     - The banks' 0.24 mW is about a ninth of their Liberty read and write energies at two
       accesses a sample.
     - medium
     - Sign-off's power check weights the bank clock's energies by the product of the
       enables' duties and so counts each access at about 1/32 of its energy. The own
       check ``bank_power`` counts each read and write at its Liberty energy in place of
       sign-off's bank figure and holds the cluster to its goal at each grade. It fails
       at both: 83.64 mW against 83.0 mW and 92.92 mW against 92.2 mW (signoff-23).
     - ``bank_power`` at both grades; ``tests/bank_power.sh`` in CI, on made-up views
       that fail without a read energy, without a bank's A_REN activity, with a bank
       missing, a gated bank clock, overlapping enables or power over the goal, and pass
       under it.
   * - R73
     - At 76.8 mA the strap estimate drops 0.56%, over the top's 0.5% design target, and
       the one-end feed about 1.22%.
     - low
     - The grid is judged by sign-off's ``ir`` fed at both strap ends; the integration
       notes give the 128 MHz current and the one-end figure.
     - Sign-off ``ir`` in the 128 MHz configurations.
   * - R74
     - The plan did not say how the ECO's spare nets keep their limits after the fill, or
       how the ECO's paths meet 7.8125 ns.
     - medium
     - The ECO adds no cell; its nets are held to the same slew and capacitance limits,
       and its top is signed off at 7.8125 ns.
     - ``signoff/mbf_cluster_eco_128.toml``: ``electrical`` and ``slack``.
   * - R75
     - If the partition's input delay followed the period in its minimum too, its hold
       at the inputs would depend on the grade.
     - medium
     - Holds: only the maximum follows the period; the least input delay is 0.1 ns at
       both grades.
     - Sign-off ``hold`` of the partition at both grades.
   * - R76
     - Hold is repaired in the rounds after routing on the slow corner's raised
       capacitance, which is no bound for hold.
     - medium
     - Hold repair in the rounds covers both corners, the fast one on plain capacitance;
       sign-off times hold on its own extraction, and ``fill_bound`` times early paths on
       it and late ones with the fill's rise.
     - Sign-off ``hold`` at fast and slow; ``fill_bound``.
   * - R77
     - The partition's ``align_sched`` paths took 4.4 ns of the 4.88 ns that its inputs
       keep, and the section did not say whether that figure included the fill's rise,
       which costs such paths 0.46 to 0.90 ns.
     - medium
     - The 4.4 ns is run grade128-1's figure for release 1.5's partition. The partition
       is timed with the fill's rise at both grades by ``fill_bound``, which judges its
       input paths against the same 4.88 ns. The partition is not rebuilt in release 1.7.
     - ``fill_bound``, partition at 128 MHz (signoff-24).
   * - R78
     - No figure was given for the top's side of the schedule bits (2.63 ns at 128 MHz)
       after the partition feeds, flat or with the fill's rise, with or without the ECO's
       load.
     - medium
     - The flat checks time every schedule and firing bit from its register through the
       trunk, the feed buffer and the partition's input to the read pointer and read word,
       flat and with the fill's rise, on the ECO's top, which carries the taps.
     - ``flat_timing`` and ``fill_bound`` at both grades on the ECO's top (signoff-24).
   * - R79
     - ``ECO_TAP_LOAD`` of 0.15 pF is only 0.007 pF above the largest tap, and the tap's
       own wire rises with the fill.
     - medium
     - Kept: the tap load sizes the base's drivers, and the fill's rise on the ECO's wire
       is judged with the rest of the net by ``fill_bound``. The added load of each tap on
       the new base is measured again on the release's build with
       ``scripts/net_slews.tcl``.
     - ``fill_bound`` at 128 MHz on the ECO's top (signoff-24).
   * - R80
     - The read pointer's Gray path keeps only +0.05 ns with the fill's rise, which a
       rebuild of the partition could lose.
     - medium
     - The partition is not rebuilt in release 1.7, so the pointer does not move. The Gray
       report judges each bit against its bounds with the fill's rise.
     - ``gray_report`` and ``fill_bound``'s Gray report (signoff-24).
   * - R81
     - Nothing showed that the path into ``u_line_control.line_unpaired`` closes with the
       ECO: it went from +3.14 ns to -0.50 ns with the fill's rise, and the endpoint margin
       that would keep time for the ECO was not taken.
     - high
     - ``strobe`` is a register output (``u_downlink.strobe``) and takes the tap load with
       the other eight. How much of the 3.64 ns the stronger drivers recover is judged on
       the release's ECO; the spares' own wire is not recovered. Spares of drive 2 and 4
       beside line control were not added.
     - ``fill_bound`` at 128 MHz on the ECO's top, endpoint
       ``u_line_control.line_unpaired`` (signoff-24).
   * - R82
     - ``line_role`` reaches the eight banks' input clock gates without a designed
       distribution, and the gates' enables lose up to 1.07 ns.
     - medium
     - ``line_role`` is one of the tapped registers, so its copies carry the tap load; a
       designed trunk with buffers beside the gates was not added. Its worst endpoint
       missed by 0.020 ns with the fill's rise in release 1.6.
     - ``fill_bound`` at 128 MHz, the input gates' enables (signoff-24).
   * - R83
     - The select stage loses 0.88 ns to the fill, more than the top's 0.8 ns margin, and
       the capture trail takes time from it; bank read and select cannot both close by
       moving the capture clock.
     - high
     - Not taken up in release 1.7: the select logic and the bank advance are unchanged.
       The select stage into ``sum_a`` missed by 0.074 ns on the base's top with the fill's
       rise in release 1.6 and is judged again.
     - ``fill_bound`` at 128 MHz (signoff-24); open if it misses.
   * - R84
     - The requirements describe bank select and add reaching the uplink in the cycle after
       capture, while the plan has two stages.
     - low
     - Both stages lie within ``UPLINK_LATENCY`` of 26 cycles, which the bench checks; the
       interface specification gives the latency, not the stages.
     - The bench's uplink latency check at 26 cycles.
   * - R85
     - The feeds and stronger drivers make the schedule and firing nets faster, and no
       minimum-delay budget was given at the partition pins.
     - medium
     - The partition's least input delay stays 0.1 ns at both grades, and flat hold is
       timed across the levels at both corners in both modes.
     - ``flat_timing`` hold and sign-off ``hold`` (signoff-24).
   * - R86
     - ``CAPTURE_TRAIL`` raises the hold needs into the capture flops, scan shift included.
     - medium
     - The trail has stood since release 1.6, where sign-off's hold passed in both modes at
       both corners (+0.148 ns at the top) and the shift simulation passed.
     - Sign-off ``hold`` in both modes, ``scan_shift`` (signoff-23, signoff-24).
   * - R87
     - The section does not say whether ``ECO_TAP_LOAD`` acts on hold repair, where it
       would make the base's nets read slower than they are.
     - low
     - It acts in every repair of the base's top, hold included. The base's own sign-off
       times hold without it, so a short path that it hides fails there.
     - Sign-off ``hold`` of the base's top at the fast corner (signoff-24).
   * - R88
     - No skew was recorded for the adopted tree with the fill's rise, and the margin of
       0.065 ns is smaller than moves the plan reports.
     - medium
     - The tree is release 1.6's; ``clock_report`` gives insertion and skew flat on sign-
       off's extraction and with the fill's rise on each release, naming the earliest and
       latest sinks.
     - ``clock_report`` and ``fill_bound``'s clock report (signoff-23: 0.647 / 0.635 ns;
       signoff-24).
   * - R89
     - With the banks counted at their Liberty energies release 1.6 misses both power
       goals, and the new buffers add power.
     - high
     - Listed: ``bank_power`` judges the cluster with the banks in full at both grades and
       fails. No power was recovered in release 1.7. Each bank's clock pin runs ungated, as
       the integration notes say.
     - ``bank_power`` at both grades; open in ``tb/pending``.
   * - R90
     - The base's top changes under the ECO, which must not add, move or resize cells.
     - high
     - The ECO is made on each build's own base: ``[frozen]`` compares the ECO's top with
       the base's routed and filled top of the same build, not with an earlier release, and
       the patch and its scripts are unchanged.
     - Sign-off ``frozen`` and the goals ``cells_added``, ``cells_moved``,
       ``cells_resized`` (signoff-24).
   * - R91
     - The spares' slews are held to the kit's limit only on sign-off's extraction, and
       with the fill's rise the top reached 2.64 ns.
     - medium
     - Not taken up: ``fill_bound`` times paths and checks no slew. The slews with the
       fill's rise are measured with ``scripts/net_slews.tcl`` and recorded.
     - Run slews-1 (release 1.6); open.
   * - R92
     - The section does not say whether the ECO uses spare registers and whether they are
       in the scan chains.
     - medium
     - The patch takes two spare scan registers, which the base already stitches into its
       chains, and the shift simulation runs on the ECO's netlist.
     - ``scan_shift`` on the ECO's top (signoff-24).
   * - R93
     - A rebuilt partition could lose the 0.07 points of Metal2 density margin.
     - high
     - The partition is not rebuilt in release 1.7, so its layout and density stay; the
       margin stays listed as open.
     - Sign-off ``drc`` density rules on the partition (signoff-24).
   * - R94
     - No synchronizer MTBF is given at either grade.
     - low
     - As R66: the kit gives no resolution time constant. Listed as open.
     - None; open.
   * - R95
     - The hold window was given as six cycles and the join window as J - 7 to J - 1,
       which needs a step from visible word to head that the text did not state, and
       the running and joining tiles' reads were given two ways. A lane three cycles
       early never joins under the stated rule.
     - high
     - The head is defined as the word in the read register, which takes a visible
       word at the end of its cycle. The join window is J - 6 to J - 1 and the hold
       window the five cycles before a join (R97).
     - Bench runs ``spread_restart`` and ``rejoin``, lanes at both bounds.
   * - R96
     - A start taken while a tile held a beat-0 head, or read one behind a backlog,
       took that cycle as t = 0, so the grid lay cycles away from the lane's phase and
       a lane three cycles away joined a sample off with every test passing.
     - high
     - Only a fresh head, read in the cycle in which it became visible, starts the
       schedule or counts in t = 1 to 3, and no start is taken again until the
       schedule stops.
     - Bench run ``spread_restart``: a start while a tile holds a beat-0 head, with
       lanes three cycles apart; the RTL without fresh heads fails it.
   * - R97
     - With words visible seven cycles before the join, a lane stop of a whole frame
       let the read take the next frame's word cleanly, a sample ahead with every test
       passing.
     - high
     - The join window ends at J - 6, so no word stays over 8 cycles plus the write
       pointer's path beyond the storage flops in storage. In that band of a lane's
       phase the read can still meet the write after such a stop, and a running tile
       takes only a word that was visible when it read it or in the cycle after, in
       which it is the head, so it drops out there.
     - ``tests/stop_band.sh``: the band with the write pointer's path at 3.8 ns; the
       RTL without the visibility test fails it.
   * - R98
     - The spread was stated at the pins while the windows act on the synchronizers, so
       lanes within the stated spread but with different write-pointer paths fell
       outside the window.
     - medium
     - The lane spread is counted where the write pointers become visible, and the
       integration notes say that the lanes' path differences count against it at the
       pins.
     - Bench run ``spread_restart`` with lanes at the bound.
   * - R99
     - The latency count left out the write pointer's path from the pin, up to 4.0 ns,
       and a word visible seven cycles before the join took 10.46 cycles.
     - medium
     - The count includes the path: at most 9 cycles plus the path, under 10, with the
       join window ending at J - 6.
     - The bench's latency of every word (``bench_max_lane_latency_cycles``),
       signoff-25.
   * - R100
     - The occupancy count did not add up and the level warning's margin was stated as
       two words.
     - low
     - Recounted: at most ten, eleven with a late synchronizer; only a dropout at the
       early bound with a double discard read one low can reach the warning of 12.
     - Bench runs ``spread_restart`` and ``drift``: no level warning within the spread.
   * - R101
     - The text did not say what lap bit a slot holds after the write side's reset.
     - low
     - Stated: every stored lap bit is set to 1, as the RTL does.
     - Bench runs ``lane_reset`` and ``stopped_lane``.
   * - R102
     - A released lane side can miss the third LCLK edge when one falls close to the
       core edge that releases it.
     - low
     - Stated: the first word written is the one on the third or the fourth edge.
     - Bench run ``lane_reset``, which takes both outcomes near that edge.
