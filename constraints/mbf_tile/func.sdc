source /opt/signoff/sdc.tcl

# clocks
# The grade's period (Design plan, Clocking): 8.680 ns at 115.2 MHz, 7.8125 ns at 128 MHz, both at
# eight core cycles a sample. It comes from the variable PERIOD, which each sign-off mode, the flow
# and the own checks set; there is no default, so a reader that sets none stops here.
if {![info exists ::env(PERIOD)] || ![string is double -strict $::env(PERIOD)]} {
  error "PERIOD, the grade's clock period in ns, is not set"
}
set period $::env(PERIOD)
create_clock -name CORE_CLK -period $period [get_ports CORE_CLK]
create_clock -name LCLK -period $period [get_ports LCLK]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: the lane clock mux passes LCLK and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

# boundary
# The partition's timing views are written without a driving cell, which write_timing_model would
# count into every arc; the top times its own drivers.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# lane interface, against the LCLK pin
set lane_inputs [get_ports {lane_data[*] lane_valid lane_frame}]
set_input_delay -clock LCLK -max 4.0 $lane_inputs
set_input_delay -clock LCLK -min 0.9 $lane_inputs

# core interfaces, from the mean core clock arrival at the partition's registers
set core_clock [at_mean_arrival CORE_CLK]
set core_inputs [get_ports {cfg_* align_beat[*] align_sched fire_* scan_in[*]}]
# The partition keeps 4.88 ns of each cycle for its inputs at both grades (the 115.2 MHz grade's 8.38
# ns after uncertainty less the top's 3.5 ns), so the top's share is what the period leaves: 3.5 ns at
# 8.680 ns and 2.63 ns at 7.8125 ns.
set core_input_delay [expr {$period - 0.3 - 4.88}]
set_input_delay {*}$core_clock -max $core_input_delay $core_inputs
set_input_delay {*}$core_clock -min 0.1 $core_inputs
# The core reset keeps 1.3 ns of the top's registered reset, from the mean arrival, for its share of
# the 4.0 ns bound into the write side's reset synchronizer below. The partition's own path takes
# 0.93 ns with recovery after its 1.57 ns mean arrival, which the bound also counts.
set_input_delay {*}$core_clock -max 1.3 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.1 [get_ports rst_core_n]
set core_outputs [get_ports {align_head0 align_running beam_* stat_* scan_out[*]}]
set_output_delay {*}$core_clock -max 3.5 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# lane reset
# rst_lane_n is asynchronous and reaches only its synchronizer on CORE_CLK; the top takes 1.0 ns of
# the 4.0 ns reset bound to bring it from the cluster pin, which leaves 3.0 ns here
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_lane_n]
# rst_lane_n: no hold relation to either clock
set_false_path -hold -from [get_ports rst_lane_n]

# core and synchronized lane reset into the lane side
# rst_core_n, a core-clock input, and the synchronized lane reset clear the write side through the
# lane side's reset synchronizer, a crossing into LCLK; the core reset's 1.3 ns input budget and
# 2.7 ns across the partition make the 4.0 ns bound
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_pins u_write_reset_sync.stage*/RESET_B]
# core and synchronized lane reset into the lane side: no hold relation between the clocks
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_pins u_write_reset_sync.stage*/RESET_B]

# Gray write pointer, LCLK to CORE_CLK
# 4.0 ns from the LCLK source to the first synchronizer stage, less 1.3 ns of LCLK insertion
set_max_delay 2.7 -ignore_clock_latency -from [get_clocks LCLK] -to [get_pins u_fifo.u_wr_gray_sync.stage1*/D]
# Gray write pointer: no hold relation between the clocks
set_false_path -hold -from [get_clocks LCLK] -to [get_pins u_fifo.u_wr_gray_sync.stage1*/D]

# Gray read pointer, CORE_CLK to LCLK
# 4.0 ns from the CORE_CLK source to the first synchronizer stage, less the 3.2 ns insertion of the
# read-pointer registers
set_max_delay 0.8 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_pins u_fifo.u_rd_gray_sync.stage1*/D]
# Gray read pointer: no hold relation between the clocks
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_pins u_fifo.u_rd_gray_sync.stage1*/D]

# storage words, LCLK to CORE_CLK
# The read register and, through the double discard's beat-0 test, the read pointer, its Gray copy,
# the lap and the fresh-head flag take storage words within the same 4.0 ns. A waiting tile reads only
# words that the synchronized write pointer shows. A running tile reads on its schedule, whose margin
# keeps each word over a cycle in storage within the lane spread (Design plan, Alignment and
# latency); after a lane stop the schedule can meet the lane's first write, and that read is not
# qualified.
set storage_reads [get_pins {u_fifo.read_word*/D u_fifo.read_lap*/D u_fifo.read_fresh*/D u_fifo.read_pointer*/D \
  u_fifo.rd_gray*/D}]
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks LCLK] -to $storage_reads
# storage words: a word shown by the pointer, or read on the schedule within the spread, was written
# over a cycle before, so no hold relation; after a lane stop a read can meet the write
set_false_path -hold -from [get_clocks LCLK] -to $storage_reads

# level warning, LCLK to CORE_CLK
# a single bit into its synchronizer, bounded like the write pointer
set_max_delay 2.7 -ignore_clock_latency -from [get_clocks LCLK] -to [get_pins u_fifo.u_level_sync.stage1*/D]
# level warning: no hold relation between the clocks
set_false_path -hold -from [get_clocks LCLK] -to [get_pins u_fifo.u_level_sync.stage1*/D]
