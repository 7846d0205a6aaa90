#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

PATTERNS = ("zeros", "ones", "alternating", "random")


def fail(message):
    print(f"FAIL scan bench: {message}", file=sys.stderr)
    sys.exit(1)


def reference(name, buses):
    # a net as the simulator names it from the instance that holds it
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match and match.group(1) in buses:
        return name
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def pattern_bits(kind, length, generator):
    if kind == "zeros":
        return [0] * length
    if kind == "ones":
        return [1] * length
    if kind == "alternating":
        return [(position + 1) % 2 for position in range(length)]
    return [generator.getrandbits(1) for _ in range(length)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.chains))
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.chains}: {error}")
    chains = design["chains"]
    ports = design["ports"]
    width = ports["scan_in"]["bits"]
    if ports["scan_out"]["bits"] != width or len(chains) != width:
        fail(f"{width} scan inputs, {ports['scan_out']['bits']} scan outputs and {len(chains)} chains")

    # every chain gets the same patterns back to back, each as long as the longest chain
    longest = max(chain["length"] for chain in chains)
    cycles = (len(PATTERNS) + 1) * longest
    generator = random.Random(arguments.seed)
    sent = []
    for chain in chains:
        bits = []
        for kind in PATTERNS:
            bits += pattern_bits(kind, longest, generator)
        sent.append(bits + [0] * longest)

    with open(arguments.vectors, "w") as handle:
        for cycle in range(cycles):
            word_in = word_expected = word_mask = 0
            for chain, bits in zip(chains, sent):
                word_in |= bits[cycle] << chain["in"]
                delayed = cycle - chain["length"]
                if 0 <= delayed < len(PATTERNS) * longest:
                    word_expected |= (bits[delayed] ^ chain["inverted"]) << chain["out"]
                    word_mask |= 1 << chain["out"]
            handle.write(f"{(word_in << 2 * width) | (word_expected << width) | word_mask:0{(3 * width + 3) // 4}x}\n")

    connections = []
    for name, port in sorted(design["ports"].items()):
        if name in ("scan_clk", "scan_in", "scan_out"):
            value = name
        elif port["direction"] == "output":
            value = ""
        elif name in ("scan_mode", "scan_enable") or re.fullmatch(r"rst\w*_n", name):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")

    watched = design["watched"]
    probes = []
    for item in watched:
        scope = ".".join(["dut"] + item["path"])
        buses = design["buses"][".".join(item["path"])]
        probes.append(f"{scope}.{reference(item['q'], buses)}")

    # tables filled in one statement an entry, which every simulator takes
    tables = []
    for index, chain in enumerate(chains):
        tables.append(f"    chain_length[{index}] = {chain['length']};")
        tables.append(f"    chain_in[{index}] = {chain['in']};")
        tables.append(f"    chain_out[{index}] = {chain['out']};")
        tables.append(f"    chain_errors[{index}] = 0;")
    for index, item in enumerate(watched):
        tables.append(f'    watched_names[{index}] = "{".".join(item["path"] + [item["name"]])}";')
    for index, kind in enumerate(PATTERNS):
        tables.append(f'    pattern_names[{index}] = "{kind}";')
    tables = "\n".join(tables)
    vector_path = arguments.vectors.replace("\\", "/")

    bench = f"""`timescale 1ns/10ps

module scan_block_tb;

  localparam int WIDTH = {width};
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LONGEST = {longest};
  localparam int PATTERNS = {len(PATTERNS)};
  localparam int WATCHED = {len(watched)};
  localparam real HALF_PERIOD = 20.0;

  logic             scan_clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic [3*WIDTH-1:0] vectors [CYCLES];
  logic [WATCHED-1:0] seen_zero = '0;
  logic [WATCHED-1:0] seen_one = '0;
  wire  [WATCHED-1:0] watched;
  int               errors = 0;
  int               compared = 0;
  int               chain_errors [CHAINS];
  int               chain_length [CHAINS];
  int               chain_in [CHAINS];
  int               chain_out [CHAINS];
  string            watched_names [WATCHED];
  string            pattern_names [PATTERNS];

  // every domain on scan_clk, resets held inactive at their ports
  {design["top"]} dut (
{(","+chr(10)).join(connections)}
  );

  assign watched = {{
    {(","+chr(10)+"    ").join(probes)}
  }};

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  initial begin
    $readmemh("{vector_path}", vectors);
{tables}

    // scan_out is strobed and scan_in changes 10 ns ahead of each rising edge
    #(HALF_PERIOD * 2.5);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic [WIDTH-1:0] expected;
      logic [WIDTH-1:0] mask;
      {{scan_in, expected, mask}} = vectors[cycle];
      if (^vectors[cycle] === 1'bx) begin
        $error("scan shift: vector %0d is unreadable", cycle);
        $finish;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int out;
        int delayed;
        out = chain_out[chain];
        delayed = cycle - chain_length[chain];
        compared += mask[out];
        if (mask[out] && scan_out[out] !== expected[out]) begin
          if (errors < 20) begin
            $display("chain scan_in[%0d]: %s pattern bit %0d came out as %b at scan_out[%0d], expected %b",
                     chain_in[chain], pattern_names[delayed / LONGEST], delayed % LONGEST, scan_out[out], out,
                     expected[out]);
          end
          errors++;
          chain_errors[chain]++;
        end
      end
      for (int flop = 0; flop < WATCHED; flop++) begin
        if (watched[flop] === 1'b0) seen_zero[flop] = 1'b1;
        if (watched[flop] === 1'b1) seen_one[flop] = 1'b1;
      end
      #(HALF_PERIOD * 2);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain scan_in[%0d] to scan_out[%0d]: %0d flops, %0d bits wrong", chain_in[chain], chain_out[chain],
               chain_length[chain], chain_errors[chain]);
    end
    for (int flop = 0; flop < WATCHED; flop++) begin
      if (!(seen_zero[flop] && seen_one[flop])) begin
        $display("%s held %s0 and %s1 while shifting", watched_names[flop], seen_zero[flop] ? "" : "no ",
                 seen_one[flop] ? "" : "no ");
        errors++;
      end
    end
    if (errors > 0) begin
      $error("scan shift: %0d bits came out wrong or flops never toggled", errors);
    end else begin
      $display("%0d lane-enable and reset flops held 0 and 1", WATCHED);
      $display("PASS scan shift: %0d chains, %0d patterns each, %0d bits compared in %0d cycles", CHAINS, PATTERNS,
               compared, CYCLES);
    end
    $finish;
  end

endmodule
"""
    with open(arguments.bench, "w") as handle:
        handle.write(bench)
    print(f"{len(chains)} chains, {len(PATTERNS)} patterns of {longest} bits, {cycles} cycles, "
          f"{len(watched)} watched flops")


if __name__ == "__main__":
    main()
