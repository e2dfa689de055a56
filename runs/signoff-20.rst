Release 1.4 candidate (signoff-20)
==================================

``make signoff`` from a clean checkout of commit a3a53ba and an empty build folder, on
eight threads for the flow and twelve for the ECO's router: signoff-19's candidate with
the fixes of its two misses (the ECO mapping's pin-access cost, the top's quiet nets into
the partitions' pins). It took 94 min 50 s and ended with exit status 2. The partition and
the base's top were signed off; the ECO's top was not, so this run is not release 1.4 and
``make handoff`` was not taken as one.

Sign-off
--------

=================  ============================  =========  =================  =======
Configuration      Verdict                       DRC        of it, density     LVS
=================  ============================  =========  =================  =======
mbf_tile           PASS, 28 checks               286 s      139 s              214 s
mbf_cluster        PASS, 30 checks               1,133 s    519 s              434 s
mbf_cluster_eco    FAIL: electrical (30 passed)  1,153 s    516 s              456 s
=================  ============================  =========  =================  =======

The ECO's top failed the slow corner's slew limit in both modes::

   fail slew/func/slow_1p08V_125C: 5 pins over; worst spare_0_nand2_1_0/B 2.695 ns (at most 2.507), spare_5_xnor2_1_1/Y 2.68 ns (at most 2.507)

Its ``routing`` and ``lvs`` passed, so the short of signoff-19 was gone, and so did
``frozen``, equivalence, bench, gate simulation, density and DRC. Its setup slack fell
to +0.034 ns at the slow corner (the base's top: +0.819 ns).

Cause
-----

The mapping of signoff-19's fix (commit 5b6d421) counted every spare pin with at most one
free Metal2 track as 1000 um of distance. A small cell's input pin spans one track of its
own, so 208 of the top's spares counted so, alike, and the order fell back to distance
among far groups: the patch's second ``xnor2`` went to ``spare_5_xnor2_1_1`` at
(1810.1, 1256.9) um and an ``o21ai`` to ``spare_2_o21ai_1_0`` at (1598.2, 1018.7) um,
384 and 358 um from the changed register. The ``xnor2_1`` drives its net back to group 0
and broke the slew limit there. The own checks' ``flat_timing`` passed (+0.034 ns), and
``fill_bound`` failed flat by -1.006 ns at ``u_line_control.line_unpaired``, on the same
net.

A second mapping, which counted 1000 um only where another net's Metal2 covers part of a
pin and at most one track is left (commit 332ff3f), was run on this run's base after the
run: 62 spares counted so, the same two far spares were taken, and sign-off's
``electrical`` failed again (2.600 ns at ``spare_0_nand2_1_0/B``). A pin's cover by
another net's wire does not tell which pins the router will short: in signoff-19 the
router shorted ``spare_0_o21ai_1_0``'s output, whose two tracks had one covered, and
routed ``spare_1_xnor2_1_1``'s, which had the same, without a marker.

The ECO now takes its pin-access cost as in release 1.3 and runs mapping and routing in
rounds (``eco/pin_shorts.py``, at most three). Where the router leaves a short inside the
outline of a spare that the mapping took, the next round routes the base's held net in it
again, whole, with the ECO's nets; where that net was already routed again, or both nets
are the ECO's, the spare is left out. On signoff-19's marker report the script names
``u_pair_combiner.u_bank6.data_q[28]`` for routing again and, given it once more, leaves
``spare_0_o21ai_1_0`` out; on this run's second mapping, whose router left only the known
false marker, it names nothing. Leaving the spare out at once was tried first (commit
01c867c) on this run's base: round 2 took ``spare_2_o21ai_1_0``, 358 um away, had no short,
and sign-off's ``electrical`` failed on the net to it (2.615 ns at its ``B1``), so the held
net is now routed again first (commit 50f2d3f).

With the held net routed again (run on this run's base after the run, at commit 50f2d3f),
round 1 took signoff-19's spares and its router left the short at ``spare_0_o21ai_1_0``;
round 2 routed ``u_pair_combiner.u_bank6.data_q[28]`` again with the ECO's 45 nets, took
the same 22 spares (groups 0, 1 and 3, none further than 251 um from the changed
register) and ended with only the known false marker. The ECO took 28 min. On it,
sign-off's ``electrical``, ``slack`` (top setup +0.819 ns, hold +0.150 ns), ``frozen``,
``routing`` and ``lvs`` passed. The other checks were left to the release run.

Density
-------

By the kit's deck (every global and window rule passed at all three):

=========  =========  =========  ==========
Layer      Partition  Top        ECO's top
=========  =========  =========  ==========
Activ      36.09%     35.72%     35.72%
GatPoly    22.62%     21.02%     21.02%
Metal1     39.02%     39.36%     39.36%
Metal2     35.33%     37.99%     37.99%
Metal3     38.15%     40.81%     40.82%
Metal4     40.53%     41.50%     41.47%
Metal5     41.99%     42.24%     42.26%
TopMetal1  27.63%     40.96%     40.96%
TopMetal2  29.31%     36.61%     36.61%
=========  =========  =========  ==========

The partition's figures equal signoff-19's; the top's Metal1 to TopMetal1 are 0.1 to 0.6
points lower, since its fill now keeps the nets into the partitions' ``align_*``,
``fire_*`` and ``cfg_*`` pins quiet.

Own checks
----------

On the ECO's top and the partition, ``four_state``, ``scan_shift``, ``utilization``,
``latency`` (5.979 cycles), ``clock_report``, ``gray_report``, ``flat_timing``,
``antenna_strict`` and ``fill_abstract`` passed. ``fill_bound``'s layer rises, other nets /
quiet nets, in windows of 100 um:

=========  =====================  =====================
Layer      Partition              Top
=========  =====================  =====================
Metal2     16.8% / 6.2%           23.4% / 21.1%
Metal3     18.4% / 7.5%           24.3% / 8.8%
Metal4     29.2% / 7.8%           7.5% / 3.8%
Metal5     --                     9.8% / 2.4%
=========  =====================  =====================

With them, the partition alone passed in both modes and corners (func slow setup +0.000 ns,
the lockup latch, fast hold +0.054 ns), and so did the clock limits (CORE_CLK 2.632 to
3.210 ns, skew 0.578 ns; LCLKn 1.136 to 1.200 ns, skew 0.063 ns) and the Gray buses (latest
bit 3.156 ns, spread 0.416 ns at the slow corner). Flat timing failed only at the slow
corner in ``func``, by the ECO's net above (-1.006 ns); fast-corner hold held +0.048 ns.
