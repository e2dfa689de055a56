Clock gates on the partition (power-3)
======================================

Run power-3 judged the clock gates of the power plan on the partition alone,
with the smaller clock-tree buffers of power-2 in place, before a full run.
Each trial was taken through routing and the repair rounds, then through
sign-off's ``power``, ``slack`` and ``clocks`` checks on the bench's sustained
workload. Run power-1 found the registers that are clocked without loading:

.. code-block:: text

   unit                 group          registers  load condition               load rate
   elastic buffer       storage              416  lane_valid, one word of 16   0.062
   correlators          history              210  sums_valid                   0.125
   correlators          adder stages         274  none, kept when token[3]     -
   correlators          results               32  token[3]                     0.125
   tile configuration   shadow                52  cfg_valid and field address  0.000
   tile configuration   active                54  fire_load                    0.000
   tile configuration   frame                 54  frame_start (beat 0)         0.125

Trial A
-------

The first trial gated the correlator, the tile configuration, the
subaperture outputs and the elastic buffer's storage words (16 gates on the
lane clock, one a word). A first bench run failed every B line with sums
eight times too large::

   MISS cycle 871: line 2 sample 0 channel 0: sum 4246, expected 531

The bench starts registers at random values, and the tile's reset reaches a
gated register only at a clock edge in simulation when it starts low. With
its gate shut, the shadow shift field kept a random 0 for its reset value of
3. Each gate now also opens while its registers' reset is asserted (review
finding R28), and all 19 bench runs passed.

The layout then failed three ways. The partition's height from the
utilization target came out at 687.96 um, since the gated registers lost
their feedback muxes, so the floorplan now keeps the frozen outline
(``DIE_HEIGHT``, 721.98 um). The lane clock's tree split into the storage
gates' branches and a few free registers at different depths::

   LCLK      slow    439 registers  insertion 1.010 to 1.749 ns, mean 1.621 ns  skew 0.739 ns
   fail port_skew/func/slow_1p08V_125C/LCLK: 0.58102 ns (at most 0.3), u_fifo.write_pointer[2]$_DFFE_PN0P_/CLK at 0.9626, mean 1.544; 9 of 409 port registers over

And the recovery of the lane side's reset synchronizer fell to -0.211 ns.
Its 4.0 ns bound counts the mean clock arrival at the registers, through the
input delay's reference register, and that arrival had grown from 1.491 to
1.743 ns. The storage words went back to the free lane clock. Trial A's power,
15.79 mW, is the most that the storage gates could give.

Trial B
-------

Trial B keeps the other gates and the frozen outline, and takes the gates
ahead of the lane side's reset synchronizer a size up, with their core reset
from the first buffer after the pin. The partition's power fell from 20.31 to
17.13 mW:

.. list-table:: mbf_tile, mW, from ``make power-breakdown``
   :header-rows: 1

   * - Unit
     - signoff-8
     - power-2
     - power-3 B
   * - clock tree
     - 10.016
     - 5.315
     - 4.890
   * - elastic buffer
     - 3.049
     - 3.022
     - 2.954
   * - correlators
     - 2.622
     - 2.601
     - 0.730
   * - tile configuration
     - 0.821
     - 0.813
     - 0.046
   * - subaperture adders
     - 1.018
     - 1.012
     - 0.926
   * - tap select
     - 2.384
     - 2.370
     - 2.435
   * - interpolators
     - 2.014
     - 2.004
     - 1.986
   * - delay lines
     - 1.662
     - 1.661
     - 1.658
   * - delay table
     - 1.228
     - 1.221
     - 1.216
   * - others
     - 0.288
     - 0.287
     - 0.291
   * - power_mw
     - 25.102
     - 20.306
     - 17.131

The correlators and the configuration gave 2.66 mW against the plan's 3.5 mW
for all three units; the subaperture outputs gave 0.09 mW. The clock tree's
gated branches take 0.2 mW more buffers than the plan assumed.

The recovery check still failed, at -0.078 ns, and the tree's mean arrival
stayed at 1.699 ns:

.. code-block:: text

   CORE_CLK  slow   2425 registers  insertion 1.556 to 1.831 ns, mean 1.699 ns  skew 0.275 ns
   fail recovery/func/slow_1p08V_125C: -0.077871 ns (at least 0), rst_core_n to u_write_reset_sync.stage1$_DFF_PN0_/RESET_B

The tree builder's log shows why. It takes the 19 clock gates as macro sinks
and clustered them four to a leaf within 50 um, which put a third level above
them, and the free registers, now 625 rather than 1,273, were delayed to the
gated branches' depth::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 50.0 um.
   [INFO CTS-0102]  Path depth 2 - 3        (CORE_CLK, the gates; 2 - 2 in signoff-8)
   [INFO CTS-0102]  Path depth 5 - 6        (CORE_CLK_regs; 7 - 8 in signoff-8)
   [INFO CTS-0102]  Path depth 6 - 6        (each delay-line gate)

Trial C
-------

Two causes were taken on together. Each H-tree level of the gated branches
took two buffers in a row at the 100 um repeater distance
(``clkbuf_1_0_0`` and ``clkbuf_1_0_1`` of a delay-line gate's branch), and
the gated branches set the mean arrival that the reset bound counts. The
``o21ai`` ahead of the synchronizer drove both of its stages' reset pins at a
slew of 0.22 ns, which also lengthens the recovery time, and the kit has no
stronger cell of that kind. The partition now places repeaters every 200 um
and gives each synchronizer stage a driver of its own. Four trials on
placement B, from the tree on, each at six threads:

.. list-table:: mbf_tile, trial C
   :header-rows: 1

   * - Trial
     - Sink buffer
     - Repeater distance
     - Own driver each stage
     - Mean arrival (ns)
     - Recovery slack (ns)
     - power_mw
   * - B
     - sg13g2_buf_4
     - 100 um
     - no
     - 1.699
     - -0.078
     - 17.131
   * - C1
     - sg13g2_buf_4
     - 100 um
     - yes
     - 1.701
     - -0.039
     - 17.131
   * - C2
     - sg13g2_buf_8
     - 100 um
     - yes
     - 1.642
     - +0.010
     - 17.911
   * - C3
     - sg13g2_buf_4
     - 200 um
     - yes
     - 1.529
     - +0.093
     - 16.915
   * - C4
     - sg13g2_buf_8
     - 200 um
     - yes
     - 1.477
     - +0.134
     - 17.693

C3 is taken: it passes with the most margin of the cheaper trees and takes
the least power. Its tree reads:

.. code-block:: text

   CORE_CLK  slow   2425 registers  insertion 1.376 to 1.607 ns, mean 1.529 ns  skew 0.231 ns
   LCLK      slow    439 registers  insertion 0.992 to 1.037 ns, mean 1.017 ns  skew 0.044 ns
   recovery/func/slow_1p08V_125C 0.093179 ns (at least 0), rst_core_n to u_write_reset_sync.stage2$_DFF_PN0_/RESET_B
   figures: power_mw=16.915 period_ns=8.68 setup_slack_ns=0 hold_slack_ns=0.077504

The setup slack of 0 is the lockup latch ``scan_lockup0``, which borrows up
to its full window. The trials ran at six threads, and the release run at
eight repeats none of them exactly. C1's power figure equals B's to the
printed digits, as sign-off read it, although its tree differs by one cell.
Only ``power``, ``slack`` and ``clocks`` were run on these trials; the full
sign-off of the partition is in the release run.
