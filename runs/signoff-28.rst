Layout of the alignment repair after release 1.8, stopped after the partition (signoff-28)
===========================================================================================

Run signoff-28 is ``make signoff`` from an empty build folder at commit bc683c2 (flow inputs of
e84c0b6), on eight threads: the RTL in which a lane three cycles after a one-cycle start joins one
beat behind and a running tile takes only visible words, the ECO's tap headroom as a capacitance
limit, and the partition's buffer at the driver of one long wire (Releases, The alignment repair
after release 1.8). It was stopped in the top's detailed routing, once the partition's sign-off had
failed.

A first start at 3bd67f6 stopped in the partition's clock tree stage:

::

   Signal 11 received
    2# sta::dbNetwork::net(sta::Term const*) const
    4# rsz::RepairDesign::repairDriver(...)

``repair_design`` ran after the loop that skips the gated branches' buffers had destroyed
buffers and nets in the same session. The same steps on the database written after the loop
and read anew ran to the end, so the stage now runs its repair in a session of its own
(``flow/scripts/tile_cts_repair.tcl``, e84c0b6).

Partition
---------

The global route's repair put a buffer at the driver of ten single long wires and ended at
+0.072 ns against its 0.5 ns margin. The repair rounds after routing read, on the extraction
raised for the fill, setup -0.033, -0.158, -0.068 and -0.067 ns and stopped for want of
progress. An STA session of this session on ``final.v`` with that extraction, without the 5%
derate, gives the storage read's bound -0.031 ns at ``u_fifo.read_word[2]``: from the lap bit of
``u_fifo.storage[7][24]`` through the word mux, the double discard's beat-0 test and its select
tree of four buffers (0.58 ns) into every bit's 2:1 mux. On the flow's extraction the bound has
+0.19 ns. The fill's own check did not run.

::

   SIGNOFF FAIL mbf_tile (not signed off): 27 passed; failed: electrical; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL mbf_tile_128 (not signed off): 27 passed; failed: electrical; not applicable: frozen, macros, rebuilt, levels, faults, record
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0__f_CORE_CLK/X 9 (at most 8)

Sign-off's figures: setup +0.090 ns, hold +0.054 ns, 12,732 synthesized cells, 316,239 um2 of
cells, 17.131 mW at 115.2 MHz and 19.032 mW at 128 MHz. The clock tree stage skips a gated
branch's buffers while its registers end later than the latest ungated register, and three
gates skipped onto ``clknet_1_0__leaf_CORE_CLK`` gave its buffer nine loads. The loop now stops
before a skip that would take a buffer over eight (b2296fd). The partition's route is in
``runs/pictures/mbf_tile_route_signoff-28.png``.

Top
---

The base top's repair read the ECO's headroom on 20 tapped nets (``ECO tap headroom of
0.15 pF on 20 nets``). Its global placement log repeated the warnings ``pin
'u_tile0/align_beat\[0\]' not found`` and ``insertBufferBeforeLoads: no loads specified`` for
the twelve ``align_beat`` pins, and its database held no ``partition_feed_*`` instance. The
same holds for the saved databases of signoff-25's build, which release 1.8 (signoff-27) took:
the partition feeds that the design plan describes were not in that layout. Earlier builds were
not looked at. The escaped pin name found no pin, and the
repair of timing-driven global placement took out the other twelve buffers. The feeds are now
inserted by the pin's plain name, with a dont_touch branch net, held at their pins through both
global placements (b2296fd); on a copy of this run's ``pdn.odb`` all 24 stand within 3.06 um of
their pins after global placement, with the same WNS and TNS. The run was stopped in the top's
detailed routing, and run signoff-29 started from an empty build folder with both changes.
