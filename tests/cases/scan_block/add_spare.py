#!/usr/bin/env python3
import re
import sys

# one spare flop and clock gate with their tie cells in the top module: tied with open outputs, with the flop's
# output on a net, or with its clock pin on a clock
wiring, top, netlist, output = sys.argv[1:5]
if wiring not in ("tied", "driven", "clocked"):
    sys.exit(f"add_spare: unknown wiring {wiring}")

text = open(netlist).read()
start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.MULTILINE)
if not start:
    sys.exit(f"add_spare: no module {top} in {netlist}")
end = text.index("endmodule", start.end())
body = text[start.end():end]

clock = "spare_g900_low_0"
if wiring == "clocked":
    flop = re.search(r"\bsg13g2_sdfrbpq_1\s+\S+\s*\((?:[^;]*?)\.CLK\(([^)]+)\)", body, re.DOTALL)
    if not flop:
        sys.exit(f"add_spare: no clocked scan flop in {top}")
    clock = flop.group(1).strip()
output_net = "spare_g900_flop_0_q" if wiring == "driven" else ""

lines = [
    " wire spare_g900_high_0;",
    " wire spare_g900_low_0;",
    " wire spare_g900_flop_0_q;" if output_net else "",
    " sg13g2_tiehi spare_g900_tiehi_0 (.L_HI(spare_g900_high_0));",
    " sg13g2_tielo spare_g900_tielo_0 (.L_LO(spare_g900_low_0));",
    f" sg13g2_sdfrbpq_1 spare_g900_flop_0 (.CLK({clock}), .D(spare_g900_low_0), .RESET_B(spare_g900_high_0),"
    f" .SCD(spare_g900_low_0), .SCE(spare_g900_low_0), .Q({output_net}));",
    " sg13g2_slgcp_1 spare_g900_gate_0 (.CLK(spare_g900_low_0), .GATE(spare_g900_low_0), .SCE(spare_g900_low_0),"
    " .GCLK());",
]
open(output, "w").write(text[:end] + "\n".join(line for line in lines if line) + "\n" + text[end:])
print(f"spare_g900_flop_0 in {top}: {wiring}{', clock ' + clock if wiring == 'clocked' else ''}")
