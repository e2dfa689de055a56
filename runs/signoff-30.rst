Layout of the alignment repair after release 1.8: partition and base top signed off, the ECO stopped on antennas (signoff-30)
=============================================================================================================================

Run signoff-30 is ``make signoff`` from an empty build folder at commit a102b66, on eight
threads, with the storage read restructured, the fanout guard in the partition's clock tree and
the partition feeds kept (runs signoff-28 and signoff-29). Its top stopped in ``global_route.tcl``
on

::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net partition_feed_net_03042

since the antenna diodes at the partition edges go onto the feeds' branch nets. Those nets are now
released at the end of the top's clock tree stage (b7da3b3), and ``make signoff`` ran again on the
same build at b7da3b3: the partition's stages and the top's up to placement stood by their content
hashes, and the top ran again from its clock tree. It is therefore not one ``make signoff`` from an
empty build folder. The ECO then stopped in its last step (below), so the ECO's top, its sign-off,
the own checks on it and ``make handoff`` have nothing to run on; the run was stopped in the own
checks.

Partition
---------

The global route's repair buffered the drivers of single long wires and the repair rounds after
routing read, on the extraction raised for the fill, setup -0.082 ns after routing (eight branch
registers to mend) and then clean at +0.098 ns, hold +0.063 ns.

::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile_128: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Sign-off's figures: setup +0.102 ns and hold +0.063 ns at both grades, 12,640 synthesized cells,
314,110 um2 of cells, 703,400 um of wire, 16.820 mW at 115.2 MHz and 18.687 mW at 128 MHz. The
partition's part of the own check ``fill_bound`` was run by hand on this build (its steps from
``scripts/fill_bound.sh``, into a scratch folder; the flat part needs the ECO's top and did not
run): the fill's rise is a mean of 9.5% per net, and the partition alone passes at both grades,

::

   PASS func  slow setup WNS 0.099 TNS 0.000, hold WNS 0.156 TNS 0.000 ns, 8.680
   PASS func  fast setup WNS 0.384 TNS 0.000, hold WNS 0.054 TNS 0.000 ns, 8.680
   PASS func  slow setup WNS 0.099 TNS 0.000, hold WNS 0.156 TNS 0.000 ns, 7.8125

against -0.052 ns at the storage read on release 1.8's partition. Its route is in
``runs/pictures/mbf_tile_route_signoff-30.png``.

Top
---

The top's clock tree stage released the 24 feeds' branch nets. Its global route's repair ended at
-0.665 ns with the flow's estimates, one endpoint (signoff-25: -0.714), and its repair rounds after
routing read setup -0.903, -0.257 and then clean at +0.327 ns at 7.8125 ns, hold +0.150 ns
(release 1.8: clean at +0.141 ns). Sign-off of the base top at 115.2 MHz, which ``make signoff``
ran with ``--record`` after the ECO had stopped:

::

   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +1.194 ns, hold +0.150 ns, and the top takes 77.339 mW at 115.2 MHz. ``runs/signoff.csv``
holds this run's figures for the partition at both grades and for the base top; the rows of the
ECO's top at both grades are still release 1.8's, since its sign-off runs here found no ECO top.
The route is in ``runs/pictures/mbf_cluster_route_signoff-30.png``.

ECO
---

The ECO patched the base top's routed database in two rounds and then stopped in
``eco/finish.tcl``:

::

   worst slack max -1.040
   worst slack min 0.146
   Error: finish.tcl, 155 nets break the antenna rule: net7247 net8030

The finish step was run again on a copy of the ECO's folder, with make's environment; its DEF and
antenna report came out the same as the run's, and an STA session on its result reproduces the
flow's figures (-1.040 ns at 7.8125 ns, -0.173 ns at 8.680 ns, hold +0.146 ns).

* ``net7247`` (a base buffer tree of ``fanout7248``) changed no connection. It lay within 1 um of
  a Metal2 marker between two spare tie nets in round 1, so it was routed again whole, and its
  145 um of Metal5 in the middle became a 13.9 um hop at the driver: ``fanout7226/A`` reads a
  cumulative ratio of 200.28 on Metal3 and 202.33 on Metal4 against 200.
* ``net8030`` is the output of the base's hold gate ``hold8031`` on ``sched_seen``, which the
  mapping tapped for two spares 550 um west. ``spare_1_nor3_1_0/A`` hangs on a 293 um Metal3
  island, a ratio of 238.92 against 200.
* The worst setup path runs from ``u_line_control.active`` through the base's hold gate
  ``hold9042``, whose output the mapping tapped (1.2 ns), into ``spare_0_nor2_1_0``, which drives
  911 um of wire (0.254 pF, a 3.26 ns slew against the 2.507 ns limit that the finish step does not
  check), and a spare ``mux2`` in group 5 back to ``spare_0_sdfrbpq_1_1/D``. ``rebuffer9021/X``
  drives nine loads after the ``beat[2]`` tap. The mapping counts ``sg13g2_dlygate`` cells as
  buffers when it looks for the copy of a register's output nearest its spares, so it taps behind
  hold delays.

What the next ECO run needs: taps that do not count hold gates as copies (an STA estimate without
new wire moves the worst slack from -1.040 to -0.459 ns), spares for the ``accept`` and
``strobe_beat`` logic near the taps or a stronger driver for ``accept``, and an answer to the
antenna breaks that adds no cell beyond the spares: a held net that only lies near a marker kept on
its base wire, jumpers in the ECO's routing (``repair_antennas -jumper_only``, tried on a copy and
not routed to the end), or the spare groups' ``sg13g2_antennanp`` cells, 13 um and 19 um from the
two pins.
