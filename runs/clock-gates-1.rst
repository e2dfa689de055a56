Gated branches of the partition's clock tree (clock-gates-1)
=============================================================

The partition was built again with the repaired alignment RTL (commit 0ad68e7), whose elastic
buffer reads two storage words at once. Its placement moved, and sign-off of the routed
partition failed ``clocks`` at both grades:

::

   FAIL  clocks       12 of 13 items passed
         fail port_skew/func/slow_1p08V_125C/CORE_CLK: 0.3236 ns (at most 0.3),
         u_correlator.filter[0].lead_difference[12]$_DFF_PN0_/CLK at 1.817, mean 1.494;
         169 of 2445 port registers over

The flow's report of the routed partition gave CORE_CLK 1.355 to 1.908 ns at the slow corner,
skew 0.553 ns. Grouped by the clock gate above them, the latest registers were the first
correlator's 169 behind ``u_correlator.filter[0].u_sample_gate`` (mean 1.901 ns) and the second
correlator's (1.760 ns), against a latest ungated register at 1.552 ns. The tree builder had put
four delay buffers ahead of the first correlator's gate and three ahead of a buffer above the
second's: it balances a gate's input against the ungated registers, but counts the gate
(``sg13g2_slgcp_1`` at four loads, about 0.55 ns) and its branch short.

Fix (commit c6dd379): after the tree, each gate whose latest register is later than the latest
ungated one moves to the net ahead of the clock buffer that drives it, one buffer at a time,
and a buffer left without loads is removed. On this build 10 of the 19 gates moved by one to four
buffers, the first correlator's by four. The partition was built again from its tree stage.

============================================  ==================  ==================
Figure, routed partition                      before              after
============================================  ==================  ==================
CORE_CLK insertion, slow, flow's report       1.355 to 1.908 ns   1.362 to 1.574 ns
CORE_CLK skew, slow / fast                    0.553 / 0.203 ns    0.212 / 0.087 ns
sign-off port skew, func, slow                0.3236 ns, fail     0.119 ns, pass
sign-off ``clocks``                           12 of 13            13 of 13
sign-off setup / hold                         not compared        +0.084 / +0.062 ns
============================================  ==================  ==================

The before column is the build from commit 0ad68e7, the after column the build from c6dd379 in
the same build folder, which is run signoff-25's partition. The top's tree was not
changed.
