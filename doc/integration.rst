Integration notes
=================

The cluster is delivered as one hard block, ``mbf_cluster``, with the four
``mbf_tile`` partitions and the eight banks inside it. The chip places 36 copies.
These notes cover what the chip needs from the block and what it must provide.

Views
-----

``make`` builds every view from the committed sources. The hand-off views are
written under ``build/flow/<level>/``:

===============================  ================================================
View                             Source
===============================  ================================================
GDS                              ``final.gds``, streamed from the routed database
LEF                              written from the routed database
Liberty, slow / typical / fast   written one corner per OpenROAD session
Netlist                          ``final.v``
SPEF                             extracted per corner from the routed database
SDC                              ``constraints/<level>/func.sdc`` and ``shift.sdc``
===============================  ================================================

The partition's Liberty views are written from an SDC without a driving cell on
the clock ports, so that the top reads its clock-to-output without the driver's
delay.

Clocks
------

``CORE_CLK`` and the four lane clocks enter on their own ports. The block's core
tree is designed to 2.8 to 3.4 ns of insertion from the ``CORE_CLK`` pin at the slow
corner, within the 4.6 ns limit against which the tiles and the serializer are
balanced, so the chip's tree to the pin must allow for that figure. Each ``LCLKn`` arrives with its lane's data, from the tile, and is timed
against the pin: its data is valid 1.0 to 3.9 ns after the edge at the pin.

In scan test ``TEST_CLK`` (25 MHz) is applied at the ``CORE_CLK`` pin with
``test_mode`` and ``scan_en`` high. The lane clocks are then not used.

Pins
----

The lane groups sit on the south edge in tile order from west to east, each under
its partition. All other ports are on the north edge about its centre: the core
clock and reset, the downlink, the uplink and the test ports. The uplink
registers sit in the north strip next to their pins. The serializer takes 4.7 ns
of the cycle as output delay, so the block's outputs settle within 3.68 ns of the
mean clock arrival at those registers.

Power
-----

The top carries power on TopMetal1 and TopMetal2, which are the block's supply
pins. Static IR drop is shared between the levels as 2.0% inside a partition and
1.0% in the top, so the chip's grid must keep its own drop to the block's pins
within what the chip's budget leaves.

Resets and test
---------------

All resets are active low and asynchronous, with synchronous release inside the
block. Their minimum lengths are in the interface specification. In test mode the
reset synchronizers are bypassed and every asynchronous reset pin follows a reset
port, so the tester must hold the reset ports inactive while shifting. The eight
scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.
