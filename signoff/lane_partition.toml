include = "signoff/lane_partition.limits.toml"
design = "designs/lane_partition.json"
related_clocks = [["scan_clk", "scan_lclk"]]

[files]
synth = "build/synth/lane_partition/synth.v"
def = "build/lane_partition/final.def"
gds = "build/lane_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_partition/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lane_partition/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/lane_partition/scan_capture.sdc"]

# the lane side in the scan modes, on a clock of its own at the scan_clk port
[[timing.clock]]
name = "scan_lclk"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
modes = ["scan_shift", "scan_capture"]

# port budgets toward the top
[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 2.0]
modes = ["func"]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "*"
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["scan_shift", "scan_capture"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the lane clock to clk_core, so that shift keeps its hold margin"

[[allow]]
what = "constant_output"
names = ["stat_region_drops"]
reason = "with REGIONS at 16 every region of the channel field is built, so no hit is dropped by region and the counter stays at zero"

# crossings between lclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray"]
gated_by = ["u_port.lane_active"]
reason = "Gray write pointer of the lane fifo, into clk_core through a two-flop synchronizer that the lane enable clears on a clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
reason = "Gray read pointer of the lane fifo, back into lclk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.idle_count_gray", "u_receiver.frame_error_count_gray", "u_fifo.drop_count_gray", "u_fifo.lost_end_count_gray"]
gated_by = ["u_port.lane_active"]
reason = "lclk status counters, Gray coded so that one bit changes per count, each through a two-flop synchronizer that the lane enable clears on a clock edge"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "fifo words, held on lclk and taken into the head register only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["u_port.lane_active"]
modes = ["func"]
reason = "lane reset from the core side, asserted at once and released on lclk by the lane reset synchronizer"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during placement, so only functional mode matches the RTL"

# goals of release 1.1 (cell area at 66 % of the free core area after routing, the workload's power), raised in
# release 1.4 by the 14 spare groups of 308.41 um2 and 3.69 nW of leakage each (run record Release 1.4, section
# Goals). the spare flops and clock gates are tied, so clock power stays. the cell area is raised in release 1.6 by
# the synthesized area of the lane's synchronous clear, 2,528.71 um2 (run record Release 1.6, section Goals).
[[goal]]
figure = "cell_area_um2"
max = 258247

[[goal]]
figure = "clock_power_mw"
max = 2.3

[[goal]]
figure = "power_mw"
max = 9.3001
