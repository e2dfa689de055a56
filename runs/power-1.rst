Power breakdown of release 1.1 (power-1)
========================================

Sign-off computes the power of each level at the typical corner (1.20 V, 25 C)
over the testbench's sustained workload, with the activity of that run on every
pin. Run power-1 splits these figures by unit for release 1.1, which is run
signoff-8 at commit 82ba643. It ran ``scripts/power_breakdown.py`` through ``make
power-breakdown`` on signoff-8's run folders of ``mbf_tile`` and ``mbf_cluster``,
read only. The script reads each run's ``report.json``, ``power/instances.tsv``
and ``activity/activity.tcl``, and it reads the connectivity of
``layout/final.odb`` through OpenROAD (``scripts/power_nets.tcl``). No flow, power
analysis or simulation was run again.

Registers, clock gates and clock-tree cells are charged to a unit by their names.
Combinational and repair cells are anonymous, so each one is walked forward from
its outputs through other anonymous cells to the registers, macros and ports that
it feeds. The cell is charged to the units of those endpoints, split in equal
parts between distinct units whatever the number of registers in each. An output
port, and at the top a partition pin, is traced back to the registers or input
ports that drive it. Input ports are assigned by a short table (lane, test and
scan inputs of the top to the partitions, downlink inputs to the downlink, the
core reset to the resets). Tie cells and antenna diodes take the unit of the net
that they sit on. Fillers draw no power, which the script checks. It fails when
the units do not add up to ``power_mw`` within 0.001 mW, when an instance has no
unit, or when a line of any input cannot be parsed.

Power by group
--------------

From ``report.json`` of each level. Leakage, internal and switching power are
parts of the four groups, not additions to them.

.. list-table::
   :header-rows: 1

   * - Group
     - mbf_tile (mW)
     - Share
     - mbf_cluster (mW)
     - Share
   * - Clock
     - 10.004
     - 39.9 %
     - 5.492
     - 5.0 %
   * - Sequential
     - 11.165
     - 44.5 %
     - 3.316
     - 3.0 %
   * - Combinational
     - 3.933
     - 15.7 %
     - 1.319
     - 1.2 %
   * - Macro
     - 0.000
     - 0.0 %
     - 100.646
     - 90.9 %
   * - Leakage (within the above)
     - 0.0048
     - 0.02 %
     - 0.0068
     - 0.01 %
   * - Total
     - 25.102
     - 100 %
     - 110.773
     - 100 %

The top counts each of its four partitions at 25.102 mW as macro power, which
with the eight banks (0.238 mW) gives the 100.646 mW above.

Power by unit
-------------

Cells charged in parts count as fractions, so the cell counts are rounded. The
column "by connectivity" is the part of the unit's power that comes from
anonymous cells.

.. list-table:: mbf_tile, run signoff-8
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - mW
     - By connectivity (mW)
     - Share
   * - Clock tree
     - 1,051
     - 0
     - 10.016
     - 0.012
     - 39.9 %
   * - Elastic buffer
     - 3,238
     - 489
     - 3.049
     - 0.802
     - 12.1 %
   * - Aligner
     - 20
     - 2
     - 0.015
     - 0.003
     - 0.1 %
   * - Delay lines
     - 1,591
     - 1,152
     - 1.662
     - 0.061
     - 6.6 %
   * - Tap select
     - 2,661
     - 108
     - 2.384
     - 1.492
     - 9.5 %
   * - Interpolators
     - 1,530
     - 172
     - 2.014
     - 0.579
     - 8.0 %
   * - Subaperture adders
     - 816
     - 117
     - 1.018
     - 0.254
     - 4.1 %
   * - Correlators
     - 2,980
     - 522
     - 2.622
     - 0.254
     - 10.4 %
   * - Tile configuration
     - 678
     - 160
     - 0.821
     - 0.022
     - 3.3 %
   * - Delay table
     - 1,231
     - 102
     - 1.228
     - 0.445
     - 4.9 %
   * - Beat and settings pipeline
     - 63
     - 38
     - 0.265
     - 0.008
     - 1.1 %
   * - Scan lockup
     - 6
     - 2
     - 0.008
     - 0.000
     - 0.0 %
   * - Total
     - 15,865
     - 2,864
     - 25.102
     - 3.933
     - 100 %

The 2,864 registers are the 2,862 scan flops and the two lockup latches. The
clock tree splits into the core clock (341 cells, 6.663 mW), the lane clock
(72 cells, 1.838 mW) and the eight gated delay-line clocks (624 cells, 1.503 mW).
Its 819 ``sg13g2_buf_16`` sink buffers named ``clkbuf_*`` alone draw 9.740 mW.

.. list-table:: mbf_cluster, run signoff-8
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - mW
     - By connectivity (mW)
     - Share
   * - Clock tree
     - 834
     - 0
     - 5.508
     - 0.016
     - 5.0 %
   * - Pair combiner
     - 5,037
     - 1,372
     - 2.571
     - 0.683
     - 2.3 %
   * - Uplink
     - 467
     - 66
     - 0.554
     - 0.211
     - 0.5 %
   * - Downlink
     - 785
     - 126
     - 0.785
     - 0.103
     - 0.7 %
   * - Line control
     - 470
     - 72
     - 0.543
     - 0.172
     - 0.5 %
   * - Resets
     - 43
     - 6
     - 0.031
     - 0.000
     - 0.0 %
   * - Banks
     - 2,870
     - 0
     - 0.323
     - 0.085
     - 0.3 %
   * - Partitions
     - 507
     - 0
     - 100.458
     - 0.050
     - 90.7 %
   * - Total
     - 11,013
     - 1,642
     - 110.773
     - 1.319
     - 100 %

The banks' row is the eight macros (0.238 mW) and the buffers and tie cells on
their pins. The partitions' row is 4 x 25.102 mW and the top's buffers on the
lane, test and scan inputs that lead only into the partitions (0.050 mW). The
top's clock tree is the core clock (188 cells, 4.845 mW), the bank clocks behind
their gates (592 cells, 0.626 mW) and the lane clock buffers (4 cells, 0.021 mW).

Registers clocked without loading
---------------------------------

Each register group has its load condition from the RTL. A register is on a free
clock when its clock pin toggles at the full rate of its clock. Its Q rate is the
Q toggles per second over 115.2 MHz, which is the share of cycles in which it
changes. The load rate is the static probability of the load signal, taken from
a register or port that carries it (``u_subaperture.sums_valid`` for the
correlator history, ``u_correlator.result_valid`` for the results,
``cfg_valid`` and ``fire_load`` for the configuration), or the beat count where
the condition is beat 0. The groups of the partition with the most registers on
a free clock that seldom load:

.. list-table:: mbf_tile register groups
   :header-rows: 1

   * - Unit
     - Group
     - Registers
     - mW
     - Free clock
     - Load condition
     - Load rate
     - Mean Q rate
   * - Elastic buffer
     - storage
     - 416
     - 1.760
     - 416
     - lane_valid, one word of 16
     - 0.062
     - 0.039
   * - Correlators
     - history
     - 210
     - 0.913
     - 210
     - sums_valid
     - 0.125
     - 0.062
   * - Correlators
     - adder stages
     - 274
     - 1.281
     - 274
     - none, kept when token[3]
     - 
     - 0.090
   * - Correlators
     - results
     - 32
     - 0.138
     - 32
     - token[3]
     - 0.125
     - 0.062
   * - Tile configuration
     - shadow, active, frame
     - 160
     - 0.799
     - 160
     - cfg_valid, fire_load, beat 0
     - 0.000 to 0.125
     - 0.000
   * - Subaperture adders
     - sums and settings
     - 38
     - 0.176
     - 38
     - frame_done, pair_beat == 0
     - 0.125
     - 0.055
   * - Delay lines
     - lines
     - 1,152
     - 1.601
     - 0
     - gated clock, write beat
     - 
     - 0.062

.. list-table:: Registers per unit
   :header-rows: 1

   * - Level
     - Unit
     - Registers
     - Free clock
     - Free, with load condition
     - Mean load rate
     - Free, Q rate at most 1/8
   * - mbf_tile
     - Elastic buffer
     - 489
     - 489
     - 461
     - 0.154
     - 446
   * - mbf_tile
     - Correlators
     - 522
     - 522
     - 242
     - 0.125
     - 478
   * - mbf_tile
     - Tile configuration
     - 160
     - 160
     - 160
     - 0.042
     - 160
   * - mbf_tile
     - Subaperture adders
     - 117
     - 117
     - 38
     - 0.125
     - 44
   * - mbf_tile
     - Delay table
     - 102
     - 102
     - 0
     - 
     - 50
   * - mbf_tile
     - Others (aligner, tap select, interpolators, pipeline, lockup)
     - 322
     - 322
     - 0
     - 
     - 35
   * - mbf_tile
     - Delay lines
     - 1,152
     - 0
     - 0
     - 
     - 0
   * - mbf_cluster
     - Pair combiner
     - 1,372
     - 276
     - 160
     - 0.061
     - 152
   * - mbf_cluster
     - Downlink
     - 126
     - 126
     - 94
     - 0.004
     - 118
   * - mbf_cluster
     - Line control
     - 72
     - 72
     - 43
     - not measured
     - 67
   * - mbf_cluster
     - Uplink
     - 66
     - 66
     - 0
     - 
     - 47
   * - mbf_cluster
     - Resets
     - 6
     - 6
     - 0
     - 
     - 6

In the partition 1,712 of the 2,864 registers run on a free clock, and 901 of
them have a load condition. The storage of the elastic buffer loads one word of
16 per lane cycle, so its 416 flops are clocked without loading on 15 cycles of
16. The correlator history and results and the subaperture sums load on one
cycle of 8, and the configuration registers almost never. The delay lines are
the one group behind clock gates, at 1.39 uW per flop against about 4.2 uW for a
flop on the free core clock. In the pair combiner the bank address, data and
capture registers are gated. Its channel select and firing B partials load or
step in every cycle. The load rate of the line control's state is not measured,
because no single register carries its condition.

Inputs toggling for discarded results
-------------------------------------

These are register D pins, and input pins of anonymous cells on nets named
after a register group, with their toggle rates. The discarded figure is the
toggle rate times the share of beats whose result is not kept.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Inputs
     - Pins
     - Mean rate (per cycle)
     - Toggles (M/s)
     - Kept
     - Discarded (M/s)
   * - mbf_tile
     - Correlators
     - adder stage D pins
     - 274
     - 0.090
     - 2,855
     - 1 pass of 8
     - 2,498
   * - mbf_tile
     - Correlators
     - adder and saturation inputs
     - 539
     - 0.090
     - 5,588
     - 1 pass of 8
     - 4,889
   * - mbf_tile
     - Subaperture adders
     - accumulate and rounding inputs
     - 90
     - 0.393
     - 4,074
     - not separable
     - 
   * - mbf_tile
     - Elastic buffer
     - read mux inputs
     - 849
     - 0.038
     - 3,723
     - 0.999 (loads)
     - 1.9
   * - mbf_cluster
     - Pair combiner
     - sum input D pins
     - 32
     - 0.244
     - 900
     - 0.492 (slot_data)
     - 458
   * - mbf_cluster
     - Pair combiner
     - slot adder inputs
     - 57
     - 0.244
     - 1,605
     - 0.492 (slot_data)
     - 816
   * - mbf_cluster
     - Pair combiner
     - channel select inputs
     - 674
     - 0.008
     - 589
     - 0.492 (slot_data)
     - 299
   * - mbf_cluster
     - Pair combiner
     - firing B partials D pins
     - 128
     - 0.168
     - 2,471
     - bottom word only
     - 

The activity is an average rate over the workload, not a count per beat, so the
discarded column assumes that the toggles fall evenly on every beat. In the
correlator that is not exact. Its stage inputs change when the sums and then the
history shift, twice in eight cycles, and the first of these passes mixes a new
sum with the old history, so it is discarded. The measure cannot tell which of
the two passes a toggle belongs to. The rounding adder of the subaperture adders
shares its input nets with the accumulation, which is kept in every beat, so the
two cannot be separated by net name. Glitches are not seen at all, because the
workload's activity comes from a simulation without cell delays.

Raw lines
---------

From ``report.json`` of the partition and of the top::

   "power_mw": 25.101788170140775, "clock_power_mw": 10.003898843319092,
   "sequential_power_mw": 11.164528890617476, "combinational_power_mw": 3.9333604362042083
   "power_mw": 110.77305011075205, "macro_power_mw": 100.64551476549177
   each mbf_tile counts with the 25.1 mW of its own run

From the partition's ``power/instances.tsv`` (instance, cell, internal, switching,
leakage, total in W)::

   clkbuf_leaf_0_CORE_CLK_regs  sg13g2_buf_16  1.665e-05  5.619e-06  1.385e-09  2.227e-05
   u_fifo.storage[3][0]$_DFFE_PN0P_  sg13g2_sdfrbpq_1  4.106e-06  6.675e-08  7.146e-10  4.174e-06
   u_correlator.filter[0].lead_sum[0]$_DFF_PN0_  sg13g2_sdfrbpq_1  4.531e-06  6.805e-08  7.148e-10  4.600e-06

From the partition's ``activity/activity.tcl`` (toggles per second, static
probability)::

   set "::so::activity(CORE_CLK)" {2.30402e+08 0.499965}
   set "::so::activity(clkbuf_0_u_delay_lines.pair\[0\].gated_clk.X)" {2.88724e+07 0.0626532}
   set "::so::activity(u_correlator.filter\[0\].history\[1\]\[0\]\$_DFFE_PN0P_.Q)" {7.28034e+06 0.478181}
   set "::so::activity(u_correlator.filter\[0\].lead_sum\[0\]\$_DFF_PN0_.D)" {7.29416e+06 0.505307}
   set "::so::activity(u_subaperture.sums_valid\$_DFF_PN0_.Q)" {2.87791e+07 0.124886}

Savings seen
------------

No change was made or measured in this run. These are the largest items:

* The clock tree draws 40 % of each partition (10.0 mW, 40 mW in the cluster),
  almost all of it in the 819 ``sg13g2_buf_16`` sink buffers. A smaller sink
  buffer, or fewer sinks per buffer, is the largest single saving.
* The 416 storage flops of each elastic buffer sit on the free lane clock and
  load on one cycle of 16 (1.76 mW per partition). A clock gate per word, as in
  the delay lines, would bring them near the delay lines' 1.39 uW per flop.
* In each correlator 242 history and result flops load on one cycle of 8, and
  274 adder-stage flops run freely while one pass of 8 is kept (2.33 mW of
  registers together). Gating the history and results on ``sums_valid`` and
  ``token[3]``, and the stages to the kept pass, removes most of their clock
  power and the discarded toggles above.
* The 160 configuration flops of each partition (0.80 mW) are clocked in every
  cycle and load a few times per line.

Checks
------

The script was seen to fail twice on bad input. A copy of the partition's run
with ``instances.tsv`` cut in the middle of a line stopped with
``instances.tsv:20092: cannot parse 'FILLER_162_497 sg13g2_fi'`` and ``make
power-breakdown`` ended with error 2. A copy cut at a line boundary stopped with
``instances.tsv and the layout database list different instances``, exit 1. On
signoff-8's folders both levels passed the sum check and every register fell in
exactly one group.

What was not run: no power analysis was repeated, the split rule was not
compared with another (for example weighting by the number of registers reached),
and the savings above are estimates from these tables, not from a changed
design. The make target was run with ``POWER_RUNS`` pointing at signoff-8's
folders and its output in a scratch folder, since this checkout has no build of
its own.
