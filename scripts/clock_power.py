#!/usr/bin/env python3
"""Power of the clock-tree cells in a per-instance power table (tab-separated, with a header row)."""
import fnmatch
import sys

CLOCK_CELLS = ["clkbuf*", "clkload*", "clock_*", "*_balance*", "*_delay*", "sram_clock_buffer*", "sram_clock_repeater*"]


def main(path):
    clock = 0.0
    total = 0.0
    cells = 0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        name_column = header.index("instance")
        power_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power = float(fields[power_column])
            total += power
            if any(fnmatch.fnmatchcase(fields[name_column], pattern) for pattern in CLOCK_CELLS):
                clock += power
                cells += 1
    if cells == 0:
        sys.exit(f"FAIL no clock-tree cell in {path}")
    print(f"clock tree {cells} cells {clock * 1e3:.2f} mW of {total * 1e3:.2f} mW")


if __name__ == "__main__":
    main(sys.argv[1])
