include = "signoff/event_select.limits.toml"
design = "designs/event_select_eco.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"], ["scan_clk", "scan_lclk0", "scan_lclk1", "scan_lclk2", "scan_lclk3"]]

[files]
synth = "build/synth/event_select_eco/synth.v"
def = "build/event_select_eco/final.def"
gds = "build/event_select_eco/final.gds"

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

# goals of the eco, fixed from the patch's synthesis before its layout (run record, Release 1.3): the base's cell area
# raised by the patch's synthesized area (10,795 um2), its power by the patch's estimate at the workload (0.48 mW at
# the base's power per area of the top's logic) and its clock power by the new registers' share of the base's
# (0.09 mW for 130 of 8,982 registers)
[[goal]]
figure = "cell_area_um2"
max = 1006795

[[goal]]
figure = "clock_power_mw"
max = 8.09

[[goal]]
figure = "power_mw"
max = 75.48

# no base cell moves or changes its size, and the cells added stay within the patch's 626 synthesized cells and
# allowances of 33 leaf buffers (one for every four new registers), 130 hold cells (one for each new register),
# 626 repair cells (one for each cell of the patch) and 25 antenna diodes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1440

# release 1.3 changes the routed top of release 1.2.1 by an eco: base cells keep their places, the outline, ports, pins
# and clock tree stay, and the exceptions name what the eco had to change
[frozen]
start = "build/event_select/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the new registers, each a sink of its clock gate's or domain's tree, and the new leaf buffers that drive only them
  "*veto*",
  # the old decision logic, which the veto rule replaced, and the buffer before it
  "_037324_",
  "_037325_",
  "_037326_",
  "_070525_",
  "_070526_",
  "_070527_",
  "_070528_",
  "_070529_",
  "_070530_",
  "_070531_",
  "load_slew71835",
]
reason = "a functional eco on the routed top: new registers join the clock tree, and the logic that their function replaced is removed"
