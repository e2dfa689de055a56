signoff-34
==========

``make signoff`` and then ``make handoff`` on a clean checkout of commit 2156681 in an empty
build folder, with nothing heavy beside them. ``make signoff`` took 170 minutes and exits
with status 2; ``make handoff`` took 5 minutes and passes. The flow inputs are those of
commit c557881 (the reset buffer trees, the drive buffer at each partition's reset bypass
gate and the register drive, Design plan, Where the slack comes from); 2156681 changes only
the floorplan check, which ``make signoff`` does not run. A first start at c557881 was stopped
after 46 minutes, in the top's detailed routing, when CI's floorplan check failed on that
commit (below); none of its figures are used here.

This run is not a release: the ECO's top fails sign-off's ``electrical`` check at both
grades. Release 1.9 (run signoff-33) stays the latest release. ``runs/signoff.csv`` keeps
release 1.9's figures; this run's are below.

Sign-off
--------

::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile_128: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL mbf_cluster_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, faults, record
   SIGNOFF FAIL mbf_cluster_eco_128 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, faults, record

   FAIL  electrical   17 of 19 items passed, 66 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place6909/X 615.5 fF (at most 600)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place6909/X 615.5 fF (at most 600)

The partition: setup +0.070 ns and hold +0.070 ns at both grades, 17.015 mW at 115.2 MHz and
18.904 mW at 128 MHz. The base top: setup +1.145 ns, hold +0.150 ns, 78.178 mW. The ECO's
top: setup +1.145 ns at 115.2 MHz and +0.277 ns at 128 MHz, hold +0.142 ns, 78.208 mW and
86.889 mW. Every other check of the five configurations passes, mutants and coverage
included; the survivors are signoff-33's (top 0, 9, 27, 94, 95).

The one pin over is ``place6909`` (``sg13g2_buf_2``), which drives ``net6908``, a copy of
``line_active`` behind a buffer, from x = 1857.6 um to loads at x = 3297.6 um. The ECO reads
the line control's ``active`` register there (``active: u_line_control.active$_DFFE_PN0P_
read from net net6908 (fanout 3 before the patch)``) and joins three new pins on Metal5 from
x = 2130.7 um to 3297.6 um. The flow leaves 0.15 pF of headroom on the tapped nets
(``ECO_TAP_LOAD``); the ECO's wire took 15.5 fF more than that. The base top passes
``electrical``.

Sign-off's power check notes ``nothing fails under the pending row mbf_cluster*:power in
signoff 1.6d``. The ECO's top's 78.208 mW against ``bank_power``'s 80.247 mW still differs
by about the banks' undercount, so the ``tool:`` row stays.

Flow
----

From the stage logs::

   mbf_tile     reset tree net1378: 2455 loads, 396 buffers replaced by 352 in 4 levels
   mbf_tile     reset tree u_fifo.u_rd_gray_sync.rst_n: 436 loads, 73 buffers replaced by 63 in 3 levels
   mbf_tile     registers to the next drive strength: 6 (placement), 3 (global route)
   mbf_cluster  reset tree core_reset_n: 277 loads, 48 buffers replaced by 41 in 3 levels
   mbf_cluster  _2985_ (sg13g2_o21ai_1) drives u_tile3/rst_core_n through reset_drive_3 (one per partition)
   mbf_cluster  registers to the next drive strength: 137 (placement), 24 (global route)

``net1378`` is the partition's ``rst_core_n`` behind its port buffer. ``select[23]`` went to
``sg13g2_sdfrbpq_2`` at placement (output slew 1.355 ns). The top's global-route repair left
one setup miss, ``scan_out[3]`` at -0.573 ns (the partition's ``scan_out[1]`` driving
0.174 pF), which the repair rounds after routing closed (+0.180 ns after routing, +0.277 ns
after the rounds).

Own checks
----------

::

   PASS four_state, scan_shift, utilization, antenna_strict, fill_abstract, supply_entries
   PASS latency: at most 6.979 core cycles from lane pin to delay line, limit 10
   PASS CORE_CLK 11455 pins, latency 2.494 to 3.051 ns, skew 0.557 ns (limits 4.6, 0.7)
   PASS clock_report, gray_report, current_density (highest 60.5%, mbf_cluster_eco_128 VSS Via4)
   PASS flat_timing, 115.2 MHz (8.680 ns): func slow setup WNS 0.070, fast hold WNS 0.069 ns
   PASS flat_timing, 128 MHz (7.8125 ns): func slow setup WNS 0.070, fast hold WNS 0.069 ns
   PASS fill_bound timing, 115.2 MHz (8.680 ns): func slow setup WNS 0.066 (the partition alone 0.021) ns
   FAIL func  slow setup WNS -0.046 TNS -0.046, hold WNS 0.256 TNS 0.000 ns, 128 MHz (7.8125 ns)
        worst setup: u_pair_combiner.u_bank3.u_input_gate.u_cell/GATE, slack -0.046 ns
   FAIL fill_bound: timing at 128 MHz (7.8125 ns)
   PASS bank_power, 115.2 MHz (8.680 ns): the cluster takes 80.247 mW with the banks' own estimate, within the goal of 83.0 mW
   PASS bank_power, 128 MHz (7.8125 ns): the cluster takes 89.155 mW with the banks' own estimate, within the goal of 92.2 mW
   PASS handoff

At 128 MHz ``fill_bound`` misses by 0.046 ns at one endpoint (TNS -0.046 ns), the enable of
bank 3's input clock gate; the partition alone passes it (+0.066 ns). Release 1.7 missed by
0.329 ns and release 1.9 by 0.819 ns (TNS -152.687 ns, 545 endpoints), so the figure that the
layout was to meet is met. The worst reset recovery in the check is now
``u_tile0/u_config.shadow_c0[13]`` at +3.41 ns; the 510 partition-reset endpoints, the 34 core
reset endpoints and the select stage that failed in signoff-33 all pass. Its excerpt::

   max_delay/setup group asynchronous
   u_tile0/u_config.shadow_c0[13]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    9.57    6.16    3.41 (MET)
   max_delay/setup group CORE_CLK
   u_pair_combiner.u_bank3.u_input_gate.u_cell/GATE (sg13g2_slgcp_1)    8.79    8.84   -0.05 (VIOLATED)

The miss stands in ``tb/pending`` as ``fill_bound_128mhz`` with this figure.

Floorplan check on CI
---------------------

At c557881 CI's floorplan check failed on the top placed on the partition's early views:
``FAIL chain 1 does not continue into partition 0 at scan_in[1]``. Chain 1 ends on
``u_downlink.cfg_addr[2]`` (now ``sg13g2_sdfrbpq_2``), whose output also feeds ``u_tile0``
and ``u_tile1``'s ``cfg_addr[2]``, and the check read the last partition pin among its loads.
At 2156681 it takes the expected scan input from among them. On that CI build's placed top
the corrected check passes; with ``u_tile0``'s ``scan_in[1]`` moved to a net of its own it
fails with the same line; the old check failed on the whole chain. ``.ci/run`` at 2156681
passed on a clean checkout with an empty HOME in 29 minutes.

Before and after
----------------

=========================================  ============================  ============================
Figure                                     release 1.9 (signoff-33)      signoff-34
=========================================  ============================  ============================
sign-off, ECO top                          PASS at both grades           FAIL ``electrical`` (1 pin)
partition setup / hold, sign-off           +0.052 / +0.058 ns            +0.070 / +0.070 ns
partition power, 115.2 / 128 MHz           17.024 / 18.914 mW            17.015 / 18.904 mW
ECO top setup, 115.2 / 128 MHz             +1.130 / +0.262 ns            +1.145 / +0.277 ns
ECO top hold                               +0.148 ns                     +0.142 ns
ECO top power, 115.2 / 128 MHz             78.094 / 86.763 mW            78.208 / 86.889 mW
cluster power, banks in full               80.133 / 89.028 mW            80.247 / 89.155 mW
flat setup, 115.2 / 128 MHz                +0.052 / +0.035 ns            +0.070 / +0.070 ns
fill bound, 115.2 / 128 MHz                +0.047 / -0.819 ns            +0.066 / -0.046 ns
fill bound TNS, 128 MHz                    -152.687 ns, 545 endpoints    -0.046 ns, 1 endpoint
CORE_CLK skew, flat                        0.567 ns                      0.557 ns
utilization after placement                partition 50.3%, top 51.9%    partition 50.9%, top 52.2%
=========================================  ============================  ============================

Pictures: ``runs/pictures/mbf_tile_route_signoff-34.png`` (the partition after routing) and
``runs/pictures/mbf_cluster_route_signoff-34.png`` (the base top after routing).

What follows
------------

On sign-off's slow extraction (``*C_UNIT 1.12 PF``), ``net6908`` has 0.331 units of
capacitance in the base top and 0.534 in the ECO's top, so the ECO's join adds about 0.227 pF,
against the 0.15 pF of headroom that the flow keeps on tapped nets. The tap needs more
headroom, a nearer copy of ``line_active`` to read from, or a stronger driver than
``sg13g2_buf_2`` in the base; each changes the base top or the ECO's mapping and needs a new
``make signoff``. None was tried in this run.

Not run
-------

The ECO's net picture (``make eco-picture``), ``make storage-resolution``, the power breakdown
and crosstalk analysis. No ECO on the routed database was tried for the pin over.
