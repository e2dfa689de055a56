Second closure at 7.8125 ns (grade128-3)
========================================

A trial of commit 775d00c, whose flow is main's at b6f6d30 and ea9eade: the first closure's
changes (grade128-2) and the partition's 1.3 ns core reset budget, with three changes for the
top's repair rounds and the capture trail:

* the top's repair rounds read the flow's own extraction (``REPAIR_CAP_RISE`` 1.0 at the top),
  while the partition's keep the raised capacitance;
* the capture trail puts its delay buffers at the leaf buffers of each bank's capture branch,
  four flops each, instead of at every flop;
* the repair rounds end when a round leaves setup no better by 5 ps and the slew and
  capacitance misses no fewer.

It ran ``make gds`` from a clean build folder (48 min 47 s); the ECO was not built. The base's
top was timed at 7.8125 ns by sign-off's timing groups (``-D period=7.8125`` on
``signoff/mbf_cluster.toml``, ``--only timing``), and ``clock_report``, ``flat_timing`` and
``fill_bound`` ran on it with ``WITH_ECO=0``.

.. image:: pictures/mbf_cluster_route_grade128-3.png
   :width: 480
   :alt: mbf_cluster after routing at 7.8125 ns, before fill (run grade128-3)

The top after routing, before fill, as the flow's picture stage draws it. The outline, banks and
partitions are release 1.5's.

Repair rounds
-------------

The partition closed in one round and the top in two, against 5 rounds and over an hour a round
in grade128-2::

   mbf_tile     round 0: misses slew 0 capacitance 0 setup -0.061 hold 0.041 branch 10
   mbf_tile     round 1: clean slew 0 capacitance 0 setup 0.075 hold 0.065 branch 0
   mbf_cluster  round 0: misses slew 17 capacitance 2 setup -0.575 hold 0.131 branch 1
   mbf_cluster  round 1: misses slew 1 capacitance 1 setup 0.150 hold 0.089 branch 0
   mbf_cluster  round 2: clean slew 0 capacitance 0 setup 0.151 hold 0.148 branch 0

The capture trail took 16 buffers, all in bank 6, where the first closure's per-flop trail had
taken 188. The top's global routing still left one path at -0.680 ns (``slot_data`` into the
uplink register through an ``sg13g2_o21ai_1`` driving 0.39 pF before repair), which the rounds
closed.

Results
-------

====================================  ===================  ===================
Figure                                115.2 MHz            128 MHz
====================================  ===================  ===================
base's top setup / hold, sign-off     not run              +0.151 / +0.148 ns
flat setup / hold                     +0.085 / +0.065 ns   +0.085 / +0.065 ns
flat with the fill's rise             +0.079 / +0.056 ns   +0.057 / +0.056 ns
partition with the fill's rise        0.000 ns (latch)     +0.079 ns
``fill_bound`` timing                 pass                 pass
CORE_CLK insertion                    2.571 to 3.260 ns    same
CORE_CLK skew                         0.689 ns             same
CORE_CLK skew with the fill's rise    0.704 ns             same
Gray bits, latest / widest, fill      3.165 / 0.473 ns     same
====================================  ===================  ===================

Every timing limit is met at both grades with the fill's rise. The one miss is the CORE_CLK skew
with the fill's rise, 4 ps over the 0.7 ns target::

   FAIL CORE_CLK 11426 pins, latency 2.612 to 3.317 ns, skew 0.704 ns (limits 4.6, 0.7)

On sign-off's extraction the skew is 0.689 ns, from ``u_tile3/u_config.shadow_fc[3]`` to
``u_pair_combiner.u_bank6.data_q[63]``: the banks' wrapper registers are the latest sinks, and
the partitions' configuration registers the earliest. The ECO, the full sign-off runs, the
hand-off and the rest of the own checks were not run on this build.
