#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read chain list {path}: {error.strerror}")
    chains = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            in_port = re.fullmatch(r"(\w+)\[(\d+)\]", words[2])
            out_port = re.fullmatch(r"(\w+)\[(\d+)\]", words[3])
            if not in_port or not out_port:
                fail(f"{path}:{number}: unreadable ports in '{line}'")
            chains.append({"index": int(words[1]), "in": int(in_port.group(2)), "out": int(out_port.group(2)),
                           "length": int(words[4]), "flops": [], "lockups": []})
        elif words[0] == "flop" and len(words) == 4 and chains:
            chains[-1]["flops"].append(words[1].replace("\\", ""))
        elif words[0] == "lockup" and len(words) == 3 and chains:
            chains[-1]["lockups"].append(words[1])
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    names = set()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"{path} holds no cell instance")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_list")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chain_list)
    instances = read_instances(arguments.netlist)

    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['index']} states {chain['length']} flops and lists {len(chain['flops'])}")
        for name in chain["flops"] + chain["lockups"]:
            if name not in instances:
                fail(f"chain {chain['index']}: {name} is not in {arguments.netlist}")

    # the enable and reset flops must see zeros while the chains shift
    watched = re.compile(r"(^|[._])(lane_active|lane_enable|rst\w*|reset\w*)")
    for chain in chains:
        for position, name in enumerate(chain["flops"]):
            if watched.search(name):
                print(f"chain {chain['index']} position {position}: {name}")

    with open(arguments.output, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        for key, name in (("in", "CHAIN_IN"), ("out", "CHAIN_OUT"), ("length", "CHAIN_LENGTH")):
            values = ", ".join(str(chain[key]) for chain in chains)
            handle.write(f"localparam int {name} [CHAINS] = '{{{values}}};\n")
    total = sum(chain["length"] for chain in chains)
    print(f"{len(chains)} chains, {total} flops, longest {max(chain['length'] for chain in chains)}")


if __name__ == "__main__":
    main()
