Release 1.9: the final alignment RTL laid out by one make signoff and make handoff (signoff-33)
===============================================================================================

Run signoff-33 is ``make signoff`` followed by ``make handoff`` on a clean checkout of commit
73981a8, in an empty build folder, on eight threads (the ECO's router on its fixed twelve).
Nothing else ran on the machine beside it but ``make storage-resolution`` and
``make eco-picture`` on its finished stages. ``make signoff`` took 202 minutes (the five sign-offs
had passed after 157, the own checks took the rest) and ``make handoff`` 7 minutes. ``make
signoff`` exits with status 2, since the own check ``fill_bound`` fails at 128 MHz.

Its flow inputs are those of run signoff-32 (RTL, constraints, flow and ECO scripts; later
commits changed records and documents only), and it made the same layout: the partition's and
the ECO's top's ``final.def`` are byte for byte those of signoff-32's build, and sign-off's
recorded figures (``runs/signoff.csv``) came out the same.

Sign-off
--------

::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile_128: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mbf_cluster_eco_128: 31 passed; not applicable: rebuilt, faults, record

The partition: 12,502 synthesized cells, setup +0.052 ns and hold +0.058 ns at both grades,
17.024 mW at 115.2 MHz and 18.914 mW at 128 MHz on the sustained workload. The base top:
setup +1.149 ns, hold +0.150 ns, 78.060 mW. The ECO's top: setup +1.130 ns at 115.2 MHz and
+0.262 ns at 128 MHz, hold +0.148 ns, 78.094 mW and 86.763 mW. Sign-off's power check still
counts each bank read and write at about 1/32 of its energy (the ``tool:`` row in
``tb/pending``); the own check ``bank_power`` counts them in full (below). Mutants and coverage
passed at both levels. The survivors that sign-off names are, at the ECO's top, 0
(``u_tile3.u_fifo.read_lap`` never reset), 9 (an interpolator register of tile 2 never reset),
27 (a read-pointer bit stuck in ``u_tile0.u_fifo.read_lap``'s logic), 94 (``u_line_control.frame``
never reset) and 95 (``last_done``'s value inverted), and in the partition 15 and 16 (the
elastic buffer's Gray skip and beat-0 slot flag), 90 and 97 (``u_subaperture.frame_done`` and
``sums_valid`` never reset). No better test was written for them in this run; the README lists
them.

ECO
---

The ECO read ``beat[2]`` from ``net8865`` past the hold gate in front of its trunk, took 22
spares and changed 52 nets in two rounds. The first round's router left three markers: a
Metal2 spacing marker of ``_0489_`` and one of ``net8805``, whose nets were routed again, and a
Metal2 short between VSS and a taken spare flip-flop's scan net, whose spare was left out of the
second round. The second round left none.

::

   PASS: only the 52 changed nets differ, and none of the 738 clock nets
   ECO finished: no net breaks the antenna rule
   worst slack max 0.262
   worst slack min 0.148

Wire of the changed nets, before and after, in um: Metal2 1328.3 / 1806.1, Metal3 2968.4 /
6024.6, Metal4 1436.1 / 2275.6, Metal5 4854.9 / 6456.3, all layers 10587.7 / 16562.6.

Own checks
----------

``make signoff`` ran the thirteen own checks on the ECO's top after its sign-offs::

   PASS four_state, scan_shift, utilization, antenna_strict, fill_abstract, supply_sources
   PASS latency: at most 6.979 core cycles from lane pin to delay line, limit 10
   PASS CORE_CLK 11455 pins, latency 2.346 to 2.913 ns, skew 0.567 ns (limits 4.6, 0.7)
   PASS clock_report, gray_report
   PASS flat_timing, 115.2 MHz (8.680 ns): func slow setup WNS 0.052, fast hold WNS 0.069 ns
   PASS flat_timing, 128 MHz (7.8125 ns): func slow setup WNS 0.035, fast hold WNS 0.069 ns
   PASS fill_bound timing, 115.2 MHz (8.680 ns): func slow setup WNS 0.047 (the partition alone 0.024) ns
   FAIL func  slow setup WNS -0.819 TNS -152.687, hold WNS 0.254 TNS 0.000 ns, 128 MHz (7.8125 ns)
   FAIL fill_bound: timing at 128 MHz (7.8125 ns)
   PASS current_density: runs judged 4, layer figures 84, the highest at 56.3% of its limit (mbf_tile_128 VDD Via3 vias)
   PASS bank_power, 115.2 MHz (8.680 ns): the cluster takes 80.133 mW with the banks' own estimate, within the goal of 83.0 mW
   PASS bank_power, 128 MHz (7.8125 ns): the cluster takes 89.028 mW with the banks' own estimate, within the goal of 92.2 mW
   PASS handoff

Every own check passes at 115.2 MHz. At 128 MHz every one passes but ``fill_bound``, which
misses by 0.819 ns, worse than release 1.7's 0.329 ns that this layout was to meet; its
partition alone passes the bound (+0.047 ns). Flat setup on sign-off's own extraction passes
at 128 MHz (+0.035 ns), so the miss is the fill's rise on weak drivers. Of the 545 failing
endpoints (``report_checks`` on the check's netlists and extractions, 7.8125 ns, slow corner):

* 510 are the registered partition reset's recovery into the partitions' delay lines (425)
  and tap select (79), one spare flop, and the rest. The worst, into
  ``u_tile3/u_tap_select.near[18]``, leaves ``partition_reset[3]`` at 3.174 ns; the top's reset
  bypass gate, an ``sg13g2_o21ai_1``, drives 0.111 pF at a 1.70 ns slew and takes 1.33 ns,
  and inside the partition the reset runs through ten ``sg13g2_buf_1`` in series, fanout 5 to 8
  each, 5.1 ns from its pin to the flop.
* 34 are the core reset synchronizer's recovery into the uplink, line control and pair
  combiner.
* 6 are the select stage into ``sum_a`` (worst -0.49 ns), whose ``select[23]`` register, an
  ``sg13g2_sdfrbpq_1``, drives 0.308 pF at a 1.95 ns slew.

The miss stands in ``tb/pending`` as ``fill_bound_128mhz``. A designed reset distribution (a
drive for the bypass gate's net at the top and a buffer tree in the partition in place of the
repair's chain) and a stronger select register are the next step; they change the layout of
both levels.

Other figures
-------------

``make storage-resolution`` on this build: the read register's frame and lap bits leave
2.637 ns to resolve at 115.2 MHz and 1.770 ns at 128 MHz (worst at
``u_fifo.read_word[24]`` into ``align_head0``). The top holds the 24 partition feeds
(``partition feed buffers: 24`` in its global placement log; 23 ``sg13g2_buf_4`` and one
resized to ``sg13g2_buf_8`` in the final layout).

Pictures: ``runs/pictures/mbf_tile_route_signoff-33.png`` (the partition after routing),
``runs/pictures/mbf_cluster_route_signoff-33.png`` (the base top after routing) and
``runs/pictures/mbf_cluster_eco_nets_signoff-33.png`` (the ECO's nets). They are byte for byte
signoff-32's.

Before and after
----------------

=========================================  ============================  ============================
Figure                                     release 1.8 (signoff-27)      release 1.9 (signoff-33)
=========================================  ============================  ============================
partition setup / hold, sign-off           +0.084 / +0.062 ns            +0.052 / +0.058 ns
partition power, 115.2 / 128 MHz           16.702 / 18.556 mW            17.024 / 18.914 mW
ECO top setup, 115.2 / 128 MHz             +0.846 / -0.022 ns            +1.130 / +0.262 ns
ECO top hold                               +0.133 ns                     +0.148 ns
ECO top power, 115.2 / 128 MHz             76.958 / 85.501 mW            78.094 / 86.763 mW
cluster power, banks in full               78.997 / 87.766 mW            80.133 / 89.028 mW
ECO top IR drop, 115.2 / 128 MHz           0.332 / 0.369%                0.338 / 0.375%
flat setup, 115.2 / 128 MHz                +0.084 / -0.119 ns            +0.052 / +0.035 ns
fill bound, 115.2 / 128 MHz                -0.052 / -0.865 ns            +0.047 / -0.819 ns
CORE_CLK skew, flat                        0.485 ns                      0.567 ns
ECO top mutants, all / control             96.7 / 95%                    90.0 / 90%
lane pin to delay line, drift run          6.979 cycles                  6.979 cycles
=========================================  ============================  ============================

The ECO top's mutant scores fell from 96.7% / 95% to 90.0% / 90%, above the 85% / 70% limits;
the survivors that sign-off names are listed above. At 115.2 MHz the ECO top's power rose by
1.136 mW on sign-off's count and the cluster's with the banks in full by the same; each
partition takes 0.322 mW more.

Not run
-------

The power breakdown (``make power-breakdown`` stops at the spare cells) and crosstalk analysis.
