Clock tree buffers on the partition (power-2)
=============================================

Run power-1 found the partition's clock tree at 10.0 mW, 40% of its power,
and the tree builder's log named ``sg13g2_buf_16`` as both its sink and its
characterization buffer::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

A leaf cluster of at most eight flop pins is about 40 fF, which
``sg13g2_buf_4`` drives at a quarter of the larger cell's internal energy per
edge. The tree is now built with ``-sink_clustering_buffer sg13g2_buf_4`` and
``-tree_buf sg13g2_buf_8`` from the list ``sg13g2_buf_4 sg13g2_buf_8``, with
``sg13g2_buf_16`` only at the root (``CTS_SINK_BUFFER``, ``CTS_TREE_BUFFER``).
Run power-2 is the partition alone with this change and release 1.1's RTL,
taken through routing and the repair rounds, then through sign-off's
``power``, ``slack`` and ``clocks`` checks. The new log reads::

   [INFO CTS-0051] Sink buffer is sg13g2_buf_4.

.. list-table:: mbf_tile, release 1.1 (signoff-8) against power-2
   :header-rows: 1

   * - Figure
     - signoff-8
     - power-2
   * - power_mw
     - 25.102
     - 20.306
   * - clock_power_mw
     - 10.004
     - 5.304
   * - sequential_power_mw
     - 11.165
     - 11.091
   * - combinational_power_mw
     - 3.933
     - 3.912
   * - core clock tree (free), mW
     - 6.663
     - 3.171
   * - lane clock tree, mW
     - 1.838
     - 0.904
   * - delay-line gated trees, mW
     - 1.503
     - 1.229
   * - CORE_CLK insertion, slow (ns)
     - 1.384 to 1.528
     - 1.412 to 1.586
   * - CORE_CLK skew, slow (ns)
     - 0.144
     - 0.174
   * - LCLK insertion, slow (ns)
     - 1.083 to 1.110
     - 1.143 to 1.185
   * - placed cells, fill excluded
     - 15,864
     - 15,806
   * - utilization after routing
     - 58.7%
     - 56.0%

The tree figures are from ``make power-breakdown`` and the insertion figures
from the flow's route report. The partition drops 4.8 mW, all of it in the
tree, which matches the plan's 4 to 5 mW.

One check failed. Sign-off's ``slack`` check read the recovery of the lane
side's reset synchronizer from ``rst_core_n`` at -0.0145 ns against the 4.0 ns
bound, which also counts the mean clock arrival of the input delay's
reference (1.491 ns here against 1.434 ns in signoff-8). The flow's repair
rounds ended at -0.001 ns on it. This path is followed up in run power-3.
