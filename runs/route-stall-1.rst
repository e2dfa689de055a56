Top detailed routing standing still (route-stall-1)
===================================================

The top's detailed routing had stood still for 6 to 45 minutes at a time with one
thread busy (cluster-route-2, signoff-3). To see where, detailed routing now writes
its markers after every iteration, its guide coverage and the global router's guides
(709a043). Three builds were read:

- the signoff-3 flow inputs (87914b9) rebuilt at 8 threads with only the marker
  reports added, which gave the same routed top as signoff-3 (-0.163 ns after routing,
  the same repair rounds);
- 709a043 and the builds after it, which add the clock trunk rule.

Where it stands still
---------------------

In the rebuild of 87914b9 the second repair round routed 32 nets again. Its third
iteration, a 'guides tiles' iteration, started with 84 markers, reached 35 at 70% in
seconds and then ran in one thread until the iteration ended with no marker, 34
minutes later (18 minutes of processor time, since the rebuild ran at low priority
beside other builds). The log::

   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 70% with 35 violations.
       Completing 80% with 35 violations.
       Completing 90% with 35 violations.
       Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 00:18:14, elapsed time = 00:34:00, memory = 2199.20 (MB), peak = 4174.39 (MB)

A backtrace of the busy thread, taken while it stood still::

   #0  drt::FlexGridGraph::search(...)
   #1  drt::FlexDRWorker::routeNet(drt::drNet*, ...)
   #2  drt::FlexDRWorker::route_queue_main(...)
   #4  drt::FlexDRWorker::main(drt::frDesign*)
   #7  drt::FlexDR::processWorkersBatch(...)
   #8  drt::FlexDR::guideTilesFlow(...)
   #9  drt::FlexDR::searchRepair(...)

So one worker of the guides-tiles flow repeats maze searches for nets that it cannot
fit. Every one of the 84 markers that the iteration started from lies in the central
strip between the bank rows and its edges (y 870 to 1041 um, x 405 to 3213 um): 75
shorts on Metal2 to Metal5 and 9 spacing markers. Eleven lie around (780, 1000) and
six around (1300, 1000). The nets named most often are buffer nets of the repairs
(``net7622`` in 9 markers) and the bank data and capture buses
(``u_pair_combiner.u_bank3.data_q[16]``, ``u_pair_combiner.captured[167]``).

The routing of 709a043 shows the same place from the other side. Its global routing
uses 42.5% of Metal3 and 31.4% of Metal5 over the block but only 9.0% of Metal4. In
the 13 gcell rows of the central strip (y 957 to 1044 um) the guides fill 265 to 378
of the 465 gcells of each row on Metal3 and 194 to 235 on Metal5 with 13 or more
guides, while the rows across the banks and partitions stay well below that. The
nets that global routing cannot place there go round the banks and partitions: after
the placement repair 89 nets carry guides at least twice their pin box and 300 um
longer, 101 mm in all, some down to the south channel at y 14 um (``_0954_``, five
pins at y 990 to 1002 um, 5.3 mm of guides against 1.45 mm of pins). The first
detailed routing of 709a043 did not stand still (9 min 44 s in all, the
stubborn-tiles iteration 30 s on six markers: Metal2 shorts to the supplies at
(1900.7, 994.0) and (1969.0, 1005.3) beside the rail via stacks and one Metal5 short
at (1745.6, 948.7)), nor did the repair rounds of 964612b (1 min 43 s and 1 min 44 s
of detailed routing).

Cause and what was done
-----------------------

The cause is in the floorplan. The top's east-west nets can use only Metal3 and
Metal5 in the central strip, the strip is about 100 um tall, and the via stacks from
the Metal1 rails to TopMetal1 take tracks from both layers at every stripe. When a
repair round asks for a few more nets there, the guides-tiles worker that holds them
searches for minutes. The fix is a taller central strip or fewer east-west nets
through it. The locked outline goal leaves about 3 um of height for it, which does
not change the picture, so no floorplan change was made in this build, and the stall
stays as a known weakness.

What the builds did change bears on the same strip. The incremental router of the
repair rounds dropped a trunk's rule and stopped on a heap underflow (GRT-0273,
GRT-0183) in it, so the rounds now lift the rule while global routing runs
(964612b). A full global route after the placement repair instead of the incremental
one was tried on the placement of 709a043: the estimate went from
-3.512 ns to -0.595 ns, but after detailed routing (at 4 threads) the top stood at
-0.391 ns against -0.224 ns, so it was not kept.

Not run: a crosstalk or coupling analysis of the strip, and a floorplan with a
taller strip.
