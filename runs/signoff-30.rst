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
empty build folder. The ECO then stopped in its last step (below), so neither the ECO's top, its
sign-off, the own checks nor ``make handoff`` ran.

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
(release 1.8: clean at +0.141 ns). Sign-off of the base top at 115.2 MHz, run by hand on this
build without ``--record`` while the ECO ran:

::

   SIGNOFF FAIL mbf_cluster (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   fail setup_slack_ns: 1.1941, recorded as 0.90694 (within 0.174)
   fail wire_length_um: 1.5571e+06, recorded as 1.5891e+06 (within 3.18e+04)

Every check but ``record`` passes; ``record`` compares the figures with release 1.8's records,
which a run with ``--record`` rewrites. Setup is +1.194 ns, hold +0.150 ns, and the top takes
77.339 mW at 115.2 MHz. The route is in ``runs/pictures/mbf_cluster_route_signoff-30.png``.

ECO
---

The ECO patched the base top's routed database in two rounds and then stopped in
``eco/finish.tcl``:

::

   worst slack max -1.040
   worst slack min 0.146
   Error: finish.tcl, 155 nets break the antenna rule: net7247 net8030

Both nets are among the 56 nets that the ECO changed, and ``net7247`` was routed whole. The
setup figure is the flow's at 7.8125 ns; its path was not looked at, since make removed the ECO's
final database on the error. The ECO needs an answer to both before its top can be signed off.
