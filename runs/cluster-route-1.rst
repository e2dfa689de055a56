Top floorplan, first routing and sign-off trials (cluster-route-1)
=================================================================

``mbf_cluster`` from its floorplan to a routed layout and two trial sign-off
runs, on the partition views of the routed partition at commit 0e616e5 (before
the lane reset change of review R15). The trials used ``signoff run --only``
with every layout and timing check, DRC in the second only, and left out the
bench, coverage, mutants and gatesim groups.

Global routing
--------------

cluster-cts-1 stopped in global routing at 77,573 overflow. The cut counts of
the placed database showed the cause: the placer filled every row of the top,
including the north strip, the south channel and the channels beside the
partitions, so that 696 nets crossed the first bank row and 680 the second,
where only the bank gaps carry vertical tracks (about 500 per bank row once the
supply stacks and the router's reserve are taken off). The partition's LEF also
blocked Metal5 over the whole partition.

The floorplan now keeps the top's logic in the central strip. Soft placement
blockages, which take buffers from repair and the clock tree but no logic,
cover the channels beside and above the partitions, the bank gaps, the north
strip outside the span of its ports, and new lane buffer rows under the
partitions outside their lane pins. The central strip is grown until the rows
left for logic hold the planned area at 52%, which made it 102 um tall. The
partition's LEF blocks Metal1 to Metal4 whole and Metal5 only at its supply
straps.

==========================================  ============  ============
Figure                                      cluster-cts-1  this run
==========================================  ============  ============
nets across the first / second bank row     696 / 680     199 / 84
global route overflow                       77,573        0
global route usage                          65%           25.5%
global route time                           not ended     28 s
detailed route violations                   not routed    0 (7.8 min)
==========================================  ============  ============

Clock tree
----------

The bank clock pins are now delayed by buffers until they lead their
wrappers' registers by at most 0.25 ns (``BANK_ADVANCE``): five buffers per
bank, leaving advances of 0.22 to 0.23 ns, and 1,110 hold buffers on the bank
inputs. The project's clock report on the first routed top, with the partition
as routed at 22:24 (flow extraction)::

   PASS CORE_CLK 11346 pins, latency 2.698 to 3.275 ns, skew 0.577 ns (limits 4.6, 0.7)
   PASS LCLK0      438 pins, latency 1.167 to 1.181 ns, skew 0.015 ns (limits 2.7, 0.5)

and the Gray-bus report passed on all eight buses (latest bit 3.447 ns, widest
spread 0.656 ns, slow corner).

Trial sign-off
--------------

The first trial failed on setup, hold, electrical, equivalence and levels::

   setup/func/slow_1p08V_125C: -1.86 ns, u_pair_combiner.select[0] to u_pair_combiner.sum_a[9]
   hold/func/fast_1p32V_m40C: -0.067747 ns, u_bank1.data_q[4] to u_bank1.u_sram/A_DIN[4]
   equiv macros: 8 of 2488 macro inputs differ: u_tile3/scan_in[0], ...

The setup path ran through a ``sg13g2_buf_1`` driving 649 fF with a 4.1 ns
slew. The flow repaired slew and capacitance only before the tree, and the
tree's legalization moved cells up to 411 um afterwards. The partitions' scan
inputs are tied low in the synthesized netlist and driven by the top's chains
in the layout.

Fixes for the second trial: repair of slew and capacitance after global
routing, a hold margin of 0.15 ns at the top, and the partitions' scan inputs
compared at their functional value in ``[[inserted]]``. The second trial passed
hold at every corner, equivalence and RTL comparison, and failed on::

   setup/func/slow_1p08V_125C: -0.93644 ns, u_line_control.line_role to u_bank5.u_input_gate.u_cell/GATE
   slew/func/slow_1p08V_125C: 60 pins over; worst _2856_/B1 5.664 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 25 pins over; worst place4387/X 822 fF (at most 600)

The 5.6 ns slews sit on the core reset's test-mode bypass, which the flow's
repair left alone because ``test_mode`` was held at 0 and its gates passed a
constant. On the nets of the failing paths, the placement estimate read 1.5 to
4.7 times below the extraction (``line_role`` 288 fF estimated, 462 fF
extracted; ``net4386`` 155 fF and 734 fF).

Its LVS and partition-edge faults came from a partition GDS that had been
rebuilt at another size after the top was placed (its LEF differed in size and
obstructions), and say nothing of this floorplan.

What followed
-------------

* An ECO stage after detailed routing repairs slew, capacitance, setup and
  hold once more on the extracted wires, and routes only the changed nets
  again.
* ``test_mode`` is left free in the top's repair, like ``scan_en``, and the
  bound on ``rst_core_n`` ends at its synchronizer, so that the bypass is
  buffered and no false bound drives repair.
* The repair allowance of the floorplan is 7%, since placement showed 47.8%
  utilization at 14%.
