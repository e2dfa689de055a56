source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/scan_stitch.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/reset_tree.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [env_list DONT_USE_CELLS]
check_constraints
estimate_parasitics -placement

# The functional mode holds the test inputs at 0, which would leave their trees and the logic behind
# them unbuffered.
unset_case_analysis [get_ports [env_list REPAIR_FREE_INPUTS]]
repair_design -slew_margin 20 -cap_margin 20

# the buffers just added may carry copies of the ECO's tapped nets
if {[eco_tap_loads] > 0} {
  repair_design -slew_margin 20 -cap_margin 20
}

# the resets' buffer trees in place of the repair's chains, and the drive of heavily loaded
# registers (flow/scripts/reset_tree.tcl)
reset_trees
estimate_parasitics -placement
register_drive
estimate_parasitics -placement

# setup repair with ideal clocks, so that sizing follows the placed wires; hold waits for the tree
repair_timing -setup -setup_margin 0.05
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

save_stage place
