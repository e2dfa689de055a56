Partition routed (tile-route-1)
===============================

``mbf_tile`` through clock tree, repair, global and detailed routing, fill,
extraction and GDS at commit 623df09, with the RTL of c5362c1. From
``build/flow/mbf_tile/reports/route.rpt``::

   die: 799.68 x 850.50 um, 680128 um2
   placed cells, fill excluded: 19323
   utilization: 57.6%
   slow  setup WNS   0.015 ns  TNS    0.000 ns
   slow  hold  WNS   0.220 ns  TNS    0.000 ns
   fast  setup WNS   0.286 ns  TNS    0.000 ns
   fast  hold  WNS   0.090 ns  TNS    0.000 ns
   Total           386627        123481           31.94%             0 /  0 /  0
   detailed route: 0 violations
   CORE_CLK  slow   2809 registers  insertion 1.382 to 1.595 ns, mean 1.547 ns  skew 0.214 ns
   LCLK      slow    439 registers  insertion 0.906 to 0.934 ns, mean 0.919 ns  skew 0.029 ns

The read-pointer bound of 0.8 ns (less the derate) is the tightest exception::

   u_fifo.u_rd_gray_sync.stage1[4]$_DFF_PN0_/D    0.437    0.372    0.065 (MET)

The worst setup path ends on a scan lockup latch (``scan_lockup0/D``, +0.015 ns);
the worst core register path has +0.51 ns.
Utilization rose from 51.1% at placement to 57.6% with the tree, hold repair and
lane-input delay cells. The kit's DRC and LVS decks, IR drop and the full sign-off
run were not part of this run.

