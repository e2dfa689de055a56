Partition routed at DELAY_DEPTH 6 (tile-route-2)
================================================

The partition rebuilt from a clean clone of commit 94c3b60 (DELAY_DEPTH 6) by the CI
target, which runs its flow to the routed views. From
``build/flow/mbf_tile/reports/route.rpt``::

   die: 799.68 x 718.20 um, 574330 um2
   placed cells, fill excluded: 15609
   utilization: 58.8%
   slow  setup WNS   0.059 ns  TNS    0.000 ns
   slow  hold  WNS   0.227 ns  TNS    0.000 ns
   fast  setup WNS   0.368 ns  TNS    0.000 ns
   fast  hold  WNS   0.102 ns  TNS    0.000 ns
   Total           325076         94578           29.09%             0 /  0 /  0
   detailed route: 0 violations
   CORE_CLK  slow   2425 registers  insertion 1.355 to 1.577 ns, mean 1.522 ns  skew 0.222 ns
   LCLK      slow    439 registers  insertion 0.909 to 0.928 ns, mean 0.919 ns  skew 0.019 ns

At placement the partition had 14,469 cells at 51.2% (floorplan check). Against
depth 8 (tile-route-1) the die is 128 um shorter and 3,700 cells smaller, and
setup slack rose from +0.015 to +0.059 ns. The full sign-off was not run at this
depth; the misses of tile-signoff-1 come from the clock structure in shift mode
and the missing port buffers, which this change does not touch.

.. image:: pictures/mbf_tile_route.png
