Partition clock delay at 7.8125 ns (grade128-4)
===============================================

The third attempt at the 128 MHz grade: grade128-3's build (checkout at 775d00c) with the top's
clock tree stage of commit c743442, which put one delay buffer in front of each partition's
CORE_CLK pin after the capture trail and before the stage's repair (``PARTITION_CLOCK_DELAY`` 1).
In grade128-3 the partitions' configuration shadows were CORE_CLK's earliest sinks
(``u_tile3/u_config.shadow_fc[3]`` at 2.612 ns with the fill's rise) and bank 6's wrapper
registers the latest (3.317 ns), a skew of 0.704 ns against 0.7. No path out of a partition was
within 0.6 ns of its limit with the fill's rise at 128 MHz, and the paths into them nearest their
limit, the registered partition reset's recovery at +0.057 ns, would gain the delay.

``make gds`` reran the top from its clock tree stage (the partition's stages were unchanged); the
ECO was not built. The base's top was timed at 7.8125 ns by sign-off's timing groups
(``-D period=7.8125`` on ``signoff/mbf_cluster.toml``, ``--only timing``), and ``clock_report``,
``flat_timing`` and ``fill_bound`` ran on it with ``WITH_ECO=0``.

.. image:: pictures/mbf_cluster_route_grade128-4.png
   :width: 480
   :alt: mbf_cluster after routing at 7.8125 ns with a delay buffer at each partition's clock pin,
         before fill (run grade128-4)

The tree stage put the buffers 0.149 to 0.266 ns in front of the pins (placement estimate)::

   u_tile0/CORE_CLK at 1.501 ns, 0.266 ns later after 1 delay buffers
   u_tile1/CORE_CLK at 1.456 ns, 0.196 ns later after 1 delay buffers
   u_tile2/CORE_CLK at 1.378 ns, 0.149 ns later after 1 delay buffers
   u_tile3/CORE_CLK at 1.418 ns, 0.187 ns later after 1 delay buffers

The top closed in one repair round (``round 1: clean slew 0 capacitance 0 setup 0.150 hold
0.143``).

Results
-------

====================================  ===================  ===================
Figure                                115.2 MHz            128 MHz
====================================  ===================  ===================
base's top setup / hold, sign-off     not run              +0.150 / +0.143 ns
flat setup / hold                     +0.085 / +0.065 ns   +0.085 / +0.065 ns
flat with the fill's rise             +0.079 / +0.056 ns   -0.290 / +0.056 ns
partition with the fill's rise        0.000 ns (latch)     +0.079 ns
``fill_bound`` timing                 pass                 fail
CORE_CLK insertion                    2.664 to 3.252 ns    same
CORE_CLK skew                         0.588 ns             same
CORE_CLK skew with the fill's rise    0.630 ns             same
Gray bits, latest / widest, fill      3.444 / 0.473 ns     same
====================================  ===================  ===================

The skew now passes with the fill's rise (2.709 to 3.339 ns), but flat timing with the fill's
rise at 128 MHz misses by 0.290 ns, TNS -8.756 ns over 52 endpoints, all of them
``u_align_schedule.sched`` into the read words of ``u_tile0`` and ``u_tile1``::

   u_align_schedule.sched$_DFFE_PN0P_/CLK     2.887
   u_align_schedule.sched$_DFFE_PN0P_/Q       3.806   0.252 pF, slew 0.811 ns
   place6910/X (sg13g2_buf_2)                  4.959   0.541 pF over 6 loads, slew 1.672 ns
   u_tile0/input3223/X (sg13g2_buf_2)          6.265
   u_tile0/u_fifo.read_word[14]/D             10.122   required 9.832, slack -0.290

The top's own view of the same path, on sign-off's extraction and the partition's timing view,
had +0.871 ns to ``u_tile0/align_sched``, just over the top's 0.8 ns repair margin. The delay
at the partitions' pins gave the top's repair 0.15 to 0.27 ns more time into them, so it left the
schedule's net on one ``sg13g2_buf_2`` over 0.54 pF to all four partitions. The fill's rise on
that net and its 1.7 to 1.9 ns slews then cost more than the margin: the gap between the top's
view and flat timing with the rise is 1.16 ns on this path.

The delay buffer was therefore taken out again (commit c858384). The next attempt leaves the
partitions' pins as the tree builds them and takes the late end of the skew instead: the bank
wrappers' registers, whose whole branch sat behind the buffer shared with the bank's clock pin.
