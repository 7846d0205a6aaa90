#!/usr/bin/env python3
import re
import sys

chain_list, netlist, output = sys.argv[1:4]

flops = []
current = None
for line in open(chain_list):
    words = line.split()
    if words and words[0] == "chain":
        current = int(words[1])
    elif words and words[0] == "flop" and current == 1:
        flops.append(words[1].replace("\\", ""))
if not flops:
    sys.exit("break_link: chain 1 lists no flop")
victim = flops[len(flops) // 2]

text = open(netlist).read()
pattern = re.compile(r"(\\" + re.escape(victim) + r" \s*\((?:[^;]*?))\.SCD\([^)]*\)", re.DOTALL)
broken, count = pattern.subn(r"\1.SCD(1'b0)", text)
if count != 1:
    sys.exit(f"break_link: found {count} instances of {victim}")
open(output, "w").write(broken)
print(f"chain 1 broken at {victim}")
