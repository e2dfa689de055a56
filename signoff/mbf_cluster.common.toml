# the full run reads a routed layout of about 4.3 mm2, which takes the tools several times their usual time
patience = 3

# each mode reads the grade's clock period from [vars] period (Design plan, Clocking)
[[mode]]
name = "func"
sdc = ["constraints/mbf_cluster/func.sdc"]
vars = { PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/mbf_cluster/shift.sdc"]
vars = { PERIOD = "$period" }

# the scan ports carry no functional data, and take the partitions' core budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 3.5]
output_ns = [0.0, 3.5]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the kit's bank views give A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip for 64 fF that no
# cell meets; the read capture flops sit at the pins
[[timing.macro_pin]]
name = ["u_pair_combiner.u_bank*.u_sram/A_DOUT*"]
reason = "the bank's Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip for 64 fF"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset reaches the top's registers only through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift the core reset synchronizer is bypassed by test_mode, so the reset pins follow the port, which the tester holds inactive"

[[crossing]]
scheme = "other"
from = ["rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
reason = "each lane reset runs straight to its partition, which synchronizes it into CORE_CLK"

# Inside each partition the registered core reset reaches the lane side only through its reset
# synchronizer, which the partition's own sign-off checks; from the top the pin takes both clocks.
[[crossing]]
scheme = "other"
from = ["partition_reset*.u_register.q"]
to = ["u_tile*.rst_core_n"]
modes = ["func"]
reason = "the registered core reset of each partition, which reaches its lane side only through its reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the top's registers go ahead of each partition's chains, whose inputs the synthesized netlist ties low and which the partition reads only while scan_en is 1"
