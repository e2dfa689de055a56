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
foreach lane {0 1 2 3} {
  create_clock -name LCLK$lane -period $period [get_ports LCLK$lane]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: the lane clock muxes pass LCLKn and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

# boundary
# The top's timing views are written without a driving cell, which write_timing_model would count
# into every arc; the level above times its own drivers.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
# the kit's bank views limit the read data pins to 6.4e-14 pF, a unit slip for 64 fF
set_max_capacitance 0.064 [get_pins u_pair_combiner.u_bank*.u_sram/A_DOUT*]

# tile lanes, against the LCLKn pin
foreach lane {0 1 2 3} {
  set inputs [get_ports "lane${lane}_data[*] lane${lane}_valid lane${lane}_frame"]
  set_input_delay -clock LCLK$lane -max 3.9 $inputs
  set_input_delay -clock LCLK$lane -min 1.0 $inputs
}

# downlink and uplink, from the mean core clock arrival
set core_clock [at_mean_arrival CORE_CLK]
set_input_delay {*}$core_clock -max 3.5 [get_ports {dl_data[*] dl_valid dl_strobe}]
set_input_delay {*}$core_clock -min 0.5 [get_ports {dl_data[*] dl_valid dl_strobe}]
set_output_delay {*}$core_clock -max 4.7 [get_ports {ul_data[*] ul_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {ul_data[*] ul_valid}]

# scan ports, idle in this mode, on the core budgets of the partitions
set_input_delay {*}$core_clock -max 3.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# core reset
# rst_core_n is asynchronous and reaches only the core reset synchronizer
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins {u_core_reset_sync.stage*/RESET_B}]
# core reset: no hold relation to the clock
set_false_path -hold -from [get_ports rst_core_n]

# lane resets
# rst_laneN_n is asynchronous and runs straight down to partition n's pin, which takes 1.0 ns of the
# 4.0 ns reset bound and leaves 3.0 ns inside the partition
foreach lane {0 1 2 3} {
  set_max_delay 1.0 -ignore_clock_latency -from [get_ports rst_lane${lane}_n] -to [get_pins u_tile$lane/rst_lane_n]
}
# lane resets: no hold relation to any clock
set_false_path -hold -from [get_ports {rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n}]
