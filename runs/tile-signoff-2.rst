Partition full sign-off with shift clocking and port buffers (tile-signoff-2)
=============================================================================

``signoff run signoff/mbf_tile.toml -j 4 --record`` at commit 5590901 on the
partition built by ``make gds-tile views-tile`` (flow of commit 97ac4f0, DELAY_DEPTH
6, RTL of commit f927469), about 16 minutes. Verdict ``SIGNOFF PASS``: 27 checks
passed, and ``record`` wrote its 15 figures to ``runs/signoff.csv``. The same
build ran once before at commit 97ac4f0, where only the four pending rows that
covered nothing any more and the missing record failed.

Shift clocking
--------------

In tile-signoff-1 the lane clock mux took the test clock from a leaf of the core
tree. The tree builder treats the mux input like a clock gate and balances it
against the core registers, which it did with a chain of 16 ``sg13g2_buf_16``
delay buffers, so in shift the lane side was clocked up to 1.2 ns after the core
side. The clock tree stage now moves the mux's test input to the output of the
core tree's root buffer after the tree is built and removes the chain. In shift
the lane registers now sit about 0.17 ns ahead of the mean, against 0.8 ns
allowed.

Hold was repaired only with ``test_mode`` held at 0, where the read pointer and
the lane reset carry no hold check. Repair after the tree, after global routing
and in the extracted-wire repair now leaves ``test_mode`` free as well as
``scan_en`` (``REPAIR_FREE_INPUTS``), so CORE_CLK reaches the lane side through
the mux as the test clock does in shift, and the shift paths are repaired at both
corners. The lane registers then carry LCLK and CORE_CLK at once, and the pairing
of the two at a lane register is pessimistic by the difference of the mux
inputs' arrivals. This run inserted 64 hold buffers in all, and a trial before
the RTL change 442, most of them at lane registers.

Port buffers
------------

The scan stitching stage now ends with ``buffer_ports`` on inputs and outputs
(47 and 41 buffers). It passes over LCLK and the inputs under case analysis, so
LCLK, ``test_mode`` and ``scan_en`` get an ``sg13g2_buf_4`` from
``insert_buffer``. CORE_CLK is buffered by its tree's root. Hold repair later
turned the buffer of ``lane_data[11]`` into a delay cell, which sign-off accepts.

Trials
------

A first run at commit a23716c read a layout of the previous RTL while the lane
reset change landed, and failed ``gatesim`` and ``exceptions`` on that mix. A run
at commit 2e95843 on the new RTL failed ``crossings``: the lane part of scan chain
0 ended on ``u_write_reset_sync.stage1``, whose output then also fed the lockup
latch. The stitching now ends the lane part on a clean register as well.

Results
-------

From ``build/signoff/mbf_tile-h2d/report.json``::

   setup_slack_func_slow_1p08V_125C_ns    0.055455
   hold_slack_func_fast_1p32V_m40C_ns     0.082889
   hold_slack_shift_slow_1p08V_125C_ns    0.261615
   hold_slack_shift_fast_1p32V_m40C_ns    0.05677
   port_skew_ns                           0.16914756989690716
   clock_skew_ns                          0.279941
   placed_cells                           15866
   utilisation_pct                        58.68854161258501
   drc_violations                         0
   port_buffers: 0 ports meet logic with no buffer or pad between
   removal/shift/slow_1p08V_125C 1.6392 ns (at least 0), rst_lane_n to u_write_reset_sync.stage2$_DFF_PN0_/RESET_B

The routed partition's own report (``reports/route.rpt``) gives CORE_CLK at 1.249
to 1.506 ns and LCLK at 1.108 to 1.139 ns at the slow corner, with no global-route
overflow and no detailed-route violation.

================================  ===============  ===============
Figure                            tile-signoff-1   tile-signoff-2
================================  ===============  ===============
DELAY_DEPTH                       8                6
setup WNS, func slow (ns)         0.009            0.055
hold WNS, func fast (ns)          0.091            0.083
hold WNS, shift slow (ns)         -1.012           0.262
hold WNS, shift fast (ns)         -0.482           0.057
removal WNS, shift slow (ns)      -0.160           1.639
port skew, shift slow (ns)        1.154            0.167
ports meeting logic               81               0
================================  ===============  ===============

Open and unchecked
------------------

The DRC check left density unchecked, and ``crossings`` did not search the shift
mode. The mutant that holds the lane clock mux's select at 0 survives the bench.

.. image:: pictures/mbf_tile_route.png
