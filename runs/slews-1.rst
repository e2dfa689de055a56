Slews and the ECO's taps on release 1.6 (slews-1)
=================================================

A measurement on run signoff-23's build (commit b189706), made before the 128 MHz grade's fifth
attempt. ``scripts/net_slews.tcl`` timed the top alone at the slow corner on the partition's
slow view, with the bench's functional SDC at 7.8125 ns and propagated clocks, once for each of:

* the base's top on sign-off's extraction (``build/signoff/mbf_cluster``),
* the ECO's top on sign-off's extraction (``build/signoff/mbf_cluster_eco``),
* the ECO's top on the extraction that ``fill_bound`` raises for the fill
  (``build/checks/fill/mbf_cluster``).

It lists every net with a driver by its worst slew, at the driver or a load, and reports the nets
that the ECO taps in full::

   NETLIST=build/signoff/mbf_cluster_eco/layout/final.v \
   SPEF=build/checks/fill/mbf_cluster/slow_1p08V_125C.spef \
   TILE_LIB=build/flow/mbf_tile/abstract/mbf_tile_slow.lib OUT_TSV=slews.tsv \
   NETS='strobe align_sched line_active line_role ...' PERIOD=7.8125 \
   PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 sta -no_init -exit scripts/net_slews.tcl

Slews
-----

The flow's repair works to 80% of the kit's 2.51 ns slew limit, so it leaves long nets on small
drivers wherever their paths have slack:

==================================  =======  =======  =======  =======  =======  =========
Top's nets over                     0.6 ns   0.75 ns  1.0 ns   1.5 ns   2.0 ns   worst
==================================  =======  =======  =======  =======  =======  =========
base's top, sign-off's extraction   970      776      442      73       6        2.207 ns
ECO's top, sign-off's extraction    986      788      450      76       6        2.207 ns
ECO's top, with the fill's rise     1,098    922      603      145      29       2.644 ns
==================================  =======  =======  =======  =======  =======  =========

The top has 10,950 nets with a driver. Of the 603 over 1 ns with the fill's rise, 143 are driven
by ``sg13g2_buf_2``, 113 by ``sg13g2_buf_1``, 98 by partition outputs, 86 by
``sg13g2_sdfrbpq_1`` and 48 by ``sg13g2_nand2_1``. The worst are the partitions' beam outputs
into the banks' data registers, each across up to four banks::

   net               driver                    loads  slew ns
   beam_data[30]     u_tile0/beam_data1[14]    10     2.644
   beam_data[35]     u_tile1/beam_data0[3]     4      2.532
   beam_data[33]     u_tile1/beam_data0[1]     4      2.451
   net6462           place6463/X (buf_2)       1      2.424
   net6843           place6844/X (buf_2)       1      2.420
   align_running[1]  u_tile1/align_running     2      2.346
   _1006_            _2101_/Y (nand2_1)        1      2.282

The ECO's taps
--------------

The ECO reads nine registers of the base. It taps each at the copy of its output that comes
nearest the changed register, and adds the spares' pins and the wire to them. Pins are loads
before and after the ECO; capacitance and slew are on sign-off's extraction of the base's top,
of the ECO's top, and of the ECO's top with the fill's rise:

============================  =======================  =========  =====  =====================  =====================
Net                           Driver                   Cell       Pins   Capacitance pF         Slew ns
============================  =======================  =========  =====  =====================  =====================
``strobe``                    ``u_downlink.strobe``    sdfrbpq_1  4 / 5  0.112 / 0.174 / 0.200  0.711 / 1.109 / 1.271
``align_sched``               ``u_align_schedule``     sdfrbpq_2  3 / 4  0.204 / 0.331 / 0.380  0.675 / 1.071 / 1.224
                              ``.sched``
``line_active``               ``u_line_control``       sdfrbpq_1  4 / 7  0.079 / 0.172 / 0.198  0.505 / 1.076 / 1.236
                              ``.active``
``line_role``                 ``u_line_control``       sdfrbpq_2  4 / 5  0.330 / 0.355 / 0.418  1.094 / 1.173 / 1.377
                              ``.line_role``
``u_align_schedule``          ``u_align_schedule``     sdfrbpq_1  2 / 4  0.015 / 0.158 / 0.185  0.123 / 1.008 / 1.173
``.sched_seen``               ``.sched_seen``
``setup_role``                ``u_downlink.role``      sdfrbpq_1  4 / 5  0.030 / 0.040 / 0.043  0.205 / 0.265 / 0.287
``align_beat[1]``             ``u_align_schedule``     sdfrbpq_2  3 / 5  0.173 / 0.278 / 0.320  0.579 / 0.906 / 1.042
                              ``.beat[1]``
``align_beat[2]``             ``u_align_schedule``     sdfrbpq_2  8/10   0.327 / 0.421 / 0.459  1.066 / 1.361 / 1.481
                              ``.beat[2]``
``net9301`` (``beat[0]``)     ``rebuffer9302``         buf_16     2 / 4  0.211 / 0.277 / 0.325  0.194 / 0.243 / 0.285
============================  =======================  =========  =====  =====================  =====================

The ECO adds 0.010 to 0.143 pF to a tapped net, most to ``sched_seen`` (0.143), ``align_sched``
(0.127) and ``align_beat[1]`` (0.105), and takes seven of the nine over 1 ns with the fill's rise.
The register whose next state it changes, ``u_line_control.line_unpaired``, gets its D from a
spare ``sg13g2_o21ai_1`` over 0.117 pF. The schedule bits then reach the partitions through one
``sg13g2_buf_2`` (``place6917``) over 0.505 pF at 1.59 ns, which takes 1.28 ns.

Not measured: the fast corner, and the partition's own nets.
