# The partition's sign-off settings that both speed grades share: mbf_tile.toml (115.2 MHz) and
# mbf_tile_128.toml (128 MHz) include this file beside their grade's limits.

# the full run reads a routed layout of 0.7 mm2, which takes the tools longer than their usual time
patience = 3

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/mbf_tile/base/1_2_yosys.v"
odb = "build/flow/mbf_tile/filled.odb"
gds = "build/flow/mbf_tile/final.gds"

# the kit's density rules, on the level's own fill (Design plan, Fill)
[decks]
density = true

# each mode reads the grade's clock period from [vars] period (Design plan, Clocking)
[[mode]]
name = "func"
sdc = ["constraints/mbf_tile/func.sdc"]
vars = { PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/mbf_tile/shift.sdc"]
vars = { PERIOD = "$period" }

# The partition's port budgets follow from the cluster's. The cluster brings the lanes and LCLKn
# straight down from its pins to the partition's, each within 0.1 ns, so the cluster's 1.0 to 3.9 ns
# becomes 0.9 to 4.0 ns against the partition's LCLK pin.
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.9, 4.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

# Core-clock ports connect to the top's registers in the central strip. The partition's outputs keep 3.5
# ns for the top at both grades. The least input delay is the top's fastest clock-to-output less the
# skew between its registers and the partition's, about 0.1 ns. The grades' configurations set the
# inputs' budgets.
# The core reset's 1.3 ns: the top's registered partition reset reaches the partition's write-side
# reset synchronizer with 0.35 ns to spare flat with the fill's rise at 7.8125 ns (run grade128-1),
# which the flat checks judge, while inside, the bound to that synchronizer counts the partition's
# mean clock arrival as well.
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.1, 1.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 20

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [2.5, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 20

# the partition is tested where it stands in the top, whose banks the bench builds too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray write and read pointers of the elastic buffer, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_level_high"]
reason = "the write side's level warning, a single bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "buffer words, read through muxes that the read pointer selects: by a waiting tile once the synchronized write pointer shows them written, by a running tile on its read schedule, which keeps a word over a cycle in storage within the lane spread but can meet the lane's first write after a lane stop (Design plan, Alignment and latency)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_lane_n"]
modes = ["func"]
reason = "the lane reset enters the core domain through a two-flop synchronizer and clears the read side there only synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "u_lane_reset_sync.stage2"]
to = ["u_write_reset_sync.stage1", "u_write_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset and the synchronized lane reset clear the lane side through the lane side's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_lane_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed by test_mode, so the reset pins follow the ports, which the tester holds inactive"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their lockup latch are inserted after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where a scan chain passes from the core clock tree to the lane clock tree"

