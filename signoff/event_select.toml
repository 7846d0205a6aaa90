include = "signoff/event_select.limits.toml"
design = "designs/event_select.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"], ["scan_clk", "scan_lclk0", "scan_lclk1", "scan_lclk2", "scan_lclk3"]]

[files]
synth = "build/synth/event_select/synth.v"
def = "build/event_select/final.def"
gds = "build/event_select/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/event_select/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/event_select/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/event_select/scan_capture.sdc"]

# the partitions' lane side in the scan modes, on a clock of its own at each lclk pin
[[timing.clock]]
name = "scan_lclk*"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
modes = ["scan_shift", "scan_capture"]

# scan ports in functional mode, held still by the chip, and the rest
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 1.5]
load_ff = 10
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
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["scan_shift", "scan_capture"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[1]", "axil_awaddr[0]", "axil_araddr[1]", "axil_araddr[0]"]
reason = "the AXI4-Lite slave ignores address bits 1 and 0 of its 12-bit byte addresses (interface, section AXI4-Lite)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_cfg to clk_core, so that shift keeps its hold margin"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low bit of each response is always zero"

# the extra rules of the kit's deck take most of an hour on the top, and a release leaves them out above 10,000 cells
[decks]
extra_rules = false

[[macro]]
name = "lane_partition"
lef = "build/lane_partition/lane_partition.lef"
gds = "build/lane_partition/final.gds"
lib = { slow = "build/lane_partition/lane_partition_slow.lib", typical = "build/lane_partition/lane_partition_typ.lib", fast = "build/lane_partition/lane_partition_fast.lib" }
model = ["rtl/partition/lane_receiver.sv", "rtl/partition/lane_fifo.sv", "rtl/partition/hit_sorter.sv", "rtl/partition/slice_bitmap.sv", "rtl/partition/slice_bank.sv", "rtl/partition/partition_port.sv", "rtl/partition/lane_partition.sv"]

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each asserted at once and released by its reset synchronizer on clk_core or clk_cfg"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only the scan inputs of flops, which ignore them while scan_enable is low"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during placement, so only functional mode matches the RTL"

# goals of release 1.1 (cell area at 67 % of the free core area after routing, the workload's power with the four
# partitions included), raised in release 1.4 by the veto logic's synthesized area of 9,881.1 um2 and its estimate of
# 0.437 mW, its 130 registers' share of the clock power (0.091 mW), and the 43 spare groups of 310.23 um2 and
# 3.76 nW each with the partitions' 56 groups of 3.69 nW (run record Release 1.4, section Goals). the cell area was
# raised in release 1.5 by the synthesized area of its RTL over release 1.4's, 996,938.3 - 984,749.2 = 12,189.1 um2
# (run record Release 1.5, section Goals)
[[goal]]
figure = "cell_area_um2"
max = 1031410

[[goal]]
figure = "clock_power_mw"
max = 8.092

[[goal]]
figure = "power_mw"
max = 75.438

# a decision that takes the veto bits from the engine's local copy instead of the stage-4 register
[[fault]]
patch = "tests/cases/mutant_proofs/veto_from_local_copy.patch"
fails = "bench:run/test=corner_cases,seed=11"
