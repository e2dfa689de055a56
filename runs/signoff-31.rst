The ECO's choice of spares by driver: the ECO's top signed off at 128 MHz, the partition's 115.2 MHz sign-off lost to memory (signoff-31)
=========================================================================================================================================

Run signoff-31 is ``make signoff`` from an empty build folder on eight threads (the ECO's router
on six). The partition and the base top ran at commit bcbf1fa; that ``make`` was stopped in the
base top's last stage and ``make signoff`` started on the same build at de4c791, which changes
only ``eco/`` files and the plan, so the partition's and the top's stages stood by their content
hashes up to that stage. While the ECO routed, the checkout moved to ffd8d24, which changes only
``tb/pending`` (the row ``mbf_cluster_eco_128:slack`` removed), before sign-off read it. It took
133 minutes. ``make handoff`` did not run.

The ECO's mapping (``eco/map_spares.py``): taps only on buffers' copies, never behind a hold
delay cell, and within the fanout limit of 8; the patch's own nets weighed three times a tapped
net's wire; registers placed with their gates. Global routing of the changed nets adds antenna
hops (``repair_antennas -jumper_only``: 6 violations by its estimate, 9 jumpers on 5 nets, 1 left
by the estimate). The ECO took 22 spares and changed 52 nets (39 routed whole) in two rounds; the
finish step found no antenna violation, and the flow's timing at 7.8125 ns gave setup +0.095 ns
(at ``u_tile0/align_beat[2]``, a tapped net) and hold +0.150 ns. The base top's and the ECO's
``final.def`` are byte for byte those of run signoff-30's build with the same mapping.

::

   SIGNOFF FAIL mbf_tile (not signed off): 27 passed; failed: coverage; ...
   SIGNOFF PASS mbf_tile_128: 28 passed; ...
   SIGNOFF FAIL mbf_cluster (not signed off): 29 passed; failed: levels; ...
   SIGNOFF FAIL mbf_cluster_eco (not signed off): 30 passed; failed: levels; ...
   SIGNOFF PASS mbf_cluster_eco_128: 31 passed; not applicable: rebuilt, faults, record

The partition's 115.2 MHz ``coverage`` item stopped with ``c++: fatal error: Killed signal
terminated program cc1plus``: the machine ran short of memory while a sign-off of the same ECO
top on a scratch folder ran beside it. That is no verdict on the design, but the run is a
failure, and both tops' ``levels`` check fails on it. The same partition passed all 29 items in
the first ``make`` of this build. The partition's sign-off at 115.2 MHz and the two tops' were
not run again in this session.

Own checks on the ECO's top: ``four_state``, ``scan_shift``, ``utilization``, ``latency``
(6.979 cycles), ``clock_report``, ``gray_report``, ``antenna_strict``, ``fill_abstract``,
``supply_entries``, ``current_density`` (highest 64.0%) and ``bank_power`` (79.433 mW at
115.2 MHz, 88.250 mW at 128 MHz) pass. ``flat_timing`` passes at 115.2 MHz (setup +0.099 ns,
hold +0.048 ns) and fails at 128 MHz by 0.000 ns (setup WNS -0.000 ns in the func mode, slow
corner). ``fill_bound`` passes at 115.2 MHz (the partition setup +0.099 ns, the flat top +0.102
ns) and fails at 128 MHz: the flat top's setup is -0.389 ns, TNS -13.113 ns, against -0.329 ns
in release 1.7 and -0.865 ns in release 1.8. Its paths were not read in this session.

Sign-off's bank power on the ECO's top at 128 MHz is still 0.264 mW for the eight banks (the
``tool:`` row).

Pictures: ``runs/pictures/mbf_cluster_route_signoff-31.png`` (the base top after routing) and
``runs/pictures/mbf_cluster_eco_nets_signoff-31.png`` (the ECO's nets). Wire of the changed
nets, before and after, in um: Metal2 1032.6 / 1522.0, Metal3 1869.9 / 4673.8, Metal4 356.0 /
2131.8, Metal5 3380.6 / 5897.1, all layers 6639.1 / 14224.7.
