The repaired RTL of the walk into J laid out anew: both partitions and the base top signed off, the ECO at a second commit (signoff-32)
=======================================================================================================================================

Run signoff-32 is ``make signoff`` from an empty build folder on eight threads, at commit
d696d24, which carries the running tile's visibility test in the head cycle and the ECO's reads
past a hold gate's stub. A first start at 647f728 stopped at the top's floorplan on a Tcl error
in ``net_copies`` (a missing bracket), and the ECO's sources on the bench patch's backup file;
its two partition sign-offs had passed. Its build was removed and the run started again from
an empty folder at d696d24.

::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile_128: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

   at 6e48c2b, on the same build:
   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco_128: 31 passed; not applicable: rebuilt, faults, record

The partition: 12,502 synthesized cells, setup +0.052 ns and hold +0.058 ns at sign-off at both
grades, 17.024 mW at 115.2 MHz and 18.914 mW at 128 MHz on the sustained workload. The base
top at 115.2 MHz: setup +1.149 ns, hold +0.150 ns, 78.060 mW.

The ECO stopped in its second round: the router left a Metal2 short between VSS and a taken
spare flip-flop's scan net, ``eco/pin_shorts.py`` listed VSS to be routed again, and the
mapping refused it (``VSS, to be routed again, is no signal net of the base``). Both ECO
sign-offs then failed on the missing layout, and so did the own checks. ``make signoff`` was
stopped there. Commit 6e48c2b reads the DEF's special nets and never lists a supply; it
changes ``eco/pin_shorts.py`` alone, so the partition's and the top's stages stood by their
content hashes, and ``make eco`` and the ECO's two sign-offs ran on the same build at that
commit.

The ECO at 6e48c2b read ``beat[2]`` from ``net8865`` past the hold gate in front of its trunk,
where run signoff-31 had read the register's output stub. It took 22 spares and changed 52 nets
(39 routed whole) in two rounds; in the first the router left three markers, one of them the
VSS short above, whose spare was left out of the second round. The finish step found no antenna
violation and the flow's timing at 7.8125 ns gave setup +0.262 ns (run signoff-31: +0.095 ns)
and hold +0.148 ns. Wire of the changed nets, before and after, in um: Metal2 1328.3 / 1806.1,
Metal3 2968.4 / 6024.6, Metal4 1436.1 / 2275.6, Metal5 4854.9 / 6456.3, all layers 10587.7 /
16562.6.

A trial of the same mapping on run signoff-31's build (before the fix of the supply marker,
which that build did not meet) read ``beat[2]`` from a partition feed net and gave flow setup
+0.327 ns; flat setup of its ECO top with signoff-31's partition, on the ECO's own extraction
at 128 MHz, had its worst CORE_CLK endpoint at +0.327 ns where signoff-31's ECO top had
-0.000 ns at ``u_tile0``'s clock-gate enable.

Pictures: ``runs/pictures/mbf_tile_route_signoff-32.png`` (the partition after routing),
``runs/pictures/mbf_cluster_route_signoff-32.png`` (the base top after routing), and ``runs/pictures/mbf_cluster_eco_nets_signoff-32.png`` (the ECO's nets).

The ECO's top at 115.2 MHz: setup +1.130 ns, hold +0.148 ns, 78.094 mW; at 128 MHz: setup
+0.262 ns, 86.763 mW. Mutants and coverage of the ECO's top passed; the survivors that sign-off
names include 0 (``u_tile3.u_fifo.read_lap`` never reset), 9, 27, 94 and 95.

The own checks (``make -k checks``) were started on this build at 6e48c2b after the ECO's
sign-offs; ``four_state``, ``scan_shift``, ``utilization``, ``latency`` (6.979 cycles), ``clock_report``, ``gray_report``, ``flat_timing`` (setup +0.052 ns at 115.2 MHz and +0.035 ns at 128 MHz, hold +0.053 ns), ``antenna_strict`` and ``fill_abstract`` passed; ``fill_bound``, ``supply_sources``, ``current_density`` and ``bank_power`` had not finished when the session's work was landed and were stopped with it, so they have no result. ``make handoff`` did not run. The run is not one ``make signoff`` at one
commit, so it is no release.
