#!/usr/bin/env python3
import json
import re
import sys

# top: tie the scan input of a flop in a top chain low; partition: leave one in a partition chain open
level, chains_file, netlist, output = sys.argv[1:5]

chains = json.load(open(chains_file))["chains"]
if level == "top":
    wanted = [chain for chain in chains if all(not element["path"] for element in chain["elements"])]
    replacement = "1'b0"
else:
    wanted = [chain for chain in chains if all(element["path"] for element in chain["elements"])]
    replacement = ""
if not wanted:
    sys.exit(f"break_chain: no chain stays in the {level}")
chain = wanted[0]
flops = [element["name"] for element in chain["elements"] if element["kind"] == "flop"]
victim = flops[len(flops) // 2]

name = re.escape(victim) if re.fullmatch(r"[A-Za-z_][\w$]*", victim) else r"\\" + re.escape(victim)
text = open(netlist).read()
pattern = re.compile(r"(\s" + name + r"\s+\((?:[^;]*?))\.SCD\([^)]*\)", re.DOTALL)
broken, count = pattern.subn(lambda match: f"{match.group(1)}.SCD({replacement})", text)
if count != 1:
    sys.exit(f"break_chain: found {count} instances of {victim}")
open(output, "w").write(broken)
print(f"chain scan_in[{chain['in']}] broken at {victim}, position {len(flops) // 2} of {len(flops)}, "
      f"scan input {'open' if not replacement else 'tied to ' + replacement}")
