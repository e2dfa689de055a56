Placement of both levels (place-1)
==================================

Both levels placed from a clean checkout by ``make`` at commit d03a02f, with clocks
still ideal and the top timed through partition views from a trial clock tree.
The figures are therefore estimates for the top.

From ``build/flow/mbf_tile/reports/place.rpt``::

   placed cells: 18256
   utilization: 51.1%
   asynchronous                            0.541
   path delay                              0.055
   CORE_CLK                                0.000
   LCLK                                    0.632

From ``build/flow/mbf_cluster/reports/place.rpt``::

   placed cells: 7982
   utilization: 50.3%
   CORE_CLK                                0.003
   LCLK0                                   0.740

The top's worst path runs from ``u_pair_combiner.select`` through a 17-bit add into
``u_uplink.ul_data`` (about 30 cells, 2.3 ns of it wire across the die). This is the
capture-to-uplink path of design review finding R9. It meets timing at placement
and is watched after the clock tree and routing. Synthesis had merged the
partition reset register into ``u_downlink.armed[0]`` (one flop for four partitions
3.3 mm apart, -0.17 ns in an earlier run); each partition now has its own
register, kept apart by hierarchy (765d90e).

.. image:: pictures/mbf_cluster_place.png
