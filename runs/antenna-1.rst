Antenna check with a stricter deck (antenna-1)
==============================================

Sign-off's antenna check and the kit's antenna deck both passed the top of
signoff-6. Neither sees the gates behind a partition's inputs as the top's
router leaves them: the partition's abstract carries no antenna areas, and the
kit's deck credits a gate with a driver that only a higher metal joins. The
flow's global routing therefore puts a diode beside each partition input.

``scripts/antenna_strict.sh`` (``make antenna-strict``) runs a copy of the kit's
deck that credits only diodes of more than 0.16 um2, on the hand-off GDS of each
level, which holds the partition's and the banks' layouts. Ratios up to 220
against the rule's 200 are listed as standing, as the sign-off tool's closing
notes for ihp-sg13g2 allow, and higher ones fail. KLayout took 6 min 25 s on the
top and under 2 minutes on the partition.

On signoff-6 (commit 44a784d)::

   over: ratio 253.1 at (2957.82,734.08;2957.82,734.63;2957.95,734.63;2957.95,734.08) (Ant.b_Metal4 ...)
   over: ratio 252.7 at (2977.02,734.08;2977.02,734.63;2977.15,734.63;2977.15,734.08) (Ant.b_Metal4 ...)
   stands: ratio 218.2 at (433.785,936.87;433.785,937.43;433.915,937.43;433.915,936.87) (Ant.b_Metal3 ...)
   6 marker polygons, 4 over the allowed ratio of 220
   FAIL antenna_strict

The partition's own GDS passed with no marker.

The two failing gates lie in ``u_tile3`` just inside its north edge, behind the
inputs ``cfg_data[0]`` and ``align_sched``. In the final database those nets
run from ``hold7511`` (``sg13g2_buf_16``) and ``hold7497`` (``sg13g2_buf_2``),
buffers that hold repair placed during the repair rounds after routing. The
buffer splits the net, so the diode of global routing stays on the driver's
side and the new net to the partition input has none, while the checker of the
repair rounds sees no gate behind the input. The standing gate lies at bank 0's
``A_DIN`` pins, behind a hold delay cell. The bank's LEF carries no antenna
areas either.

Trial fix (signoff-7)
---------------------

A trial commit, not on main, made each repair round give every partition input
whose net had no diode a diode of its own beside the pin. A trial round on
signoff-6's final database added 15 diodes. ``make signoff`` and ``make handoff``
then ran from a clean checkout of that commit at 8 threads (signoff-7, 105 min).
Both levels gave ``SIGNOFF PASS`` (28 and 30 passed, top setup +0.057 ns, hold
+0.149 ns), but three own checks failed, and so did the hand-off::

   round 1: 15 diodes at partition inputs
   round1: misses slew 12 capacitance 3 setup -1.031 hold 0.113 branch 0
   round2: misses slew 0 capacitance 0 setup -0.291 hold 0.121 branch 0
   round3: clean slew 0 capacitance 0 setup 0.057 hold 0.149 branch 0
   FAIL CORE_CLK 11346 pins, latency 2.603 to 3.419 ns, skew 0.816 ns (limits 4.6, 0.7)
        earliest u_tile2/u_correlator.filter[0].lead_difference[2]$_DFF_PN0_/CLK, latest u_tile3/u_delay_lines.pair[6].line[7]$_DFF_PN0_/CLK
   FAIL func  slow setup WNS -1.021 TNS -4.539, hold WNS 0.215 TNS 0.000 ns
   FAIL shift fast setup WNS 18.707 TNS 0.000, hold WNS -0.009 TNS -0.020 ns

The stricter deck passed signoff-7's top with no marker at all::

   0 marker polygons, 0 over the allowed ratio of 220
   PASS antenna_strict

One of the 15 diodes went on ``delaynet_8_CORE_CLK``, the core clock net into
``u_tile3``. Its wire was removed and routed again through the full central
strip, so ``u_tile3``'s registers arrive up to 0.21 ns later than in signoff-6.
Each level's sign-off reads the partition through its Liberty view, so only the
flat checks across both levels show it. The rerouting in round 1 also stood for
17 min 35 s in one router thread, the symptom of route-stall-1.

The trial was not taken into the flow, and the release stays on signoff-6. A
second attempt must not reroute a clock net for its diode (or must leave clock
nets to a separate fix) and should be judged on one repair round before a full
run; it was not made.
The two failing gates of signoff-6 therefore stay open, as does the bank
input that stands at 218.2.
