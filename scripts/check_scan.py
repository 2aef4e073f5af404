import argparse
import os
import re
import sys

from gatesim import (ROOT, CheckError, cell_models, design_ports, level_netlists, macro_models, netlist_sources,
                     port_list, simulate)

PATTERN_BITS = 16
parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a database's netlist.")
parser.add_argument("design")
parser.add_argument("database", nargs="?")
parser.add_argument("--tile-database", default="build/tcl_tile/final.odb")
parser.add_argument("--netlist", help="simulate this netlist of the level instead of the one written from the database")
parser.add_argument("--keep-names", action="store_true", help="keep nets that are named like ports they are not on")
parser.add_argument("--out")
# seconds for the simulation: the top's took 617 s alone and ran past 600 s
# once beside other runs (runs/own_checks.rst); make signoff now runs the own
# checks beside the top's sign-off run, so the bound is three times that
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()
database = arguments.database or f"build/{arguments.design}/final.odb"
out_dir = os.path.join(ROOT, arguments.out or f"build/own_checks/scan/{arguments.design}")
failures = []


def pattern(chain):
    # first bit 1, chain index in bits 4 to 8, so a swapped chain shows
    word = 0xB001 | (chain << 4)
    return [(word >> bit) & 1 for bit in range(PATTERN_BITS)]


def bench(facts, chains, cycles):
    clocks, resets = design_ports()
    width = len(chains)
    connections = []
    for port in facts["ports"]:
        name = port["name"]
        if port["direction"] == "output":
            connections.append((name, "scan_out" if name == "scan_out" else ""))
        elif name in clocks:
            connections.append((name, "clock"))
        elif name in resets:
            connections.append((name, "1'b1" if resets[name] == "low" else "1'b0"))
        elif name == "scan_en":
            connections.append((name, "1'b1"))
        elif name == "scan_in":
            connections.append((name, "scan_in"))
        else:
            connections.append((name, "'0"))
    words = "\n".join(f"    pattern[{chain}] = {PATTERN_BITS}'b{''.join(str(bit) for bit in reversed(pattern(chain)))};"
                      for chain in range(width))
    return f"""`timescale 1ns/1ps
module scan_bench;

  reg clock;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{PATTERN_BITS - 1}:0] pattern [0:{width - 1}];
  integer cycle;
  integer chain;

  {facts["design"]} dut (
{port_list(connections)}
  );

  initial begin
{words}
    clock = 1'b0;
    for (chain = 0; chain < {width}; chain = chain + 1)
      scan_in[chain] = pattern[chain][0];

    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      $display("shift %0d %b", cycle, scan_out);
      for (chain = 0; chain < {width}; chain = chain + 1)
        scan_in[chain] = cycle < {PATTERN_BITS} ? pattern[chain][cycle] : 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
"""


try:
    # netlists and what the databases say of the chains
    netlists = level_netlists(arguments.design, database, arguments.tile_database, out_dir, arguments.keep_names)
    facts = netlists[0]
    for level in netlists:
        if level["clashes"]:
            failures.append(f"{len(level['clashes'])} nets of {level['design']} are named like ports that they are "
                            f"not on, so write_verilog joins them to the ports ({' '.join(level['clashes'][:4])} ...)"
                            + ("; renamed for this run" if level["renamed"] else ""))

    # expected length and inversions of every chain
    tile_chains = {chain["index"]: chain for chain in netlists[1]["chains"]} if len(netlists) > 1 else {}
    expected = []
    for chain in facts["chains"]:
        flops, inversions, error = chain["flops"], chain["inversions"], chain["error"]
        for instance, _, tile_chain in chain["tiles"]:
            inner = tile_chains.get(tile_chain)
            if inner is None or inner["error"]:
                error = error or f"tile chain {tile_chain} of {instance} is broken"
                continue
            flops += inner["flops"]
            inversions += inner["inversions"]
        if error:
            failures.append(f"chain {chain['index']} {error} in the database")
        expected.append({"index": chain["index"], "flops": flops, "inversions": inversions, "traced": not error})
    if not expected:
        raise CheckError(f"{database} has no scan_out ports")
    on_chains = sum(chain["flops"] for chain in facts["chains"])
    if on_chains != facts["scan_flops"]:
        failures.append(f"{facts['scan_flops'] - on_chains} scan flops of {facts['design']} are on no chain")

    # bench
    cycles = max(chain["flops"] for chain in expected) + PATTERN_BITS + 8
    sim_dir = os.path.join(out_dir, "sim")
    os.makedirs(sim_dir, exist_ok=True)
    bench_file = os.path.join(sim_dir, "scan_bench.v")
    with open(bench_file, "w") as out:
        out.write(bench(facts, expected, cycles))
    sources = [bench_file] + cell_models(netlists, os.path.join(out_dir, "cells")) + macro_models(netlists)
    sources += netlist_sources(netlists, arguments.netlist)
    printed = simulate("scan_bench", sources, sim_dir, arguments.timeout)

    # read the shifts back
    stream = {}
    for line in printed.splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xz]+)", line.strip())
        if match:
            stream[int(match.group(1))] = match.group(2)[::-1]
    if "shift done" not in printed or sorted(stream) != list(range(1, cycles + 1)):
        raise CheckError(f"the bench printed {len(stream)} of {cycles} shifts, see {sim_dir}/simulate.log")
    if any(len(bits) != len(expected) for bits in stream.values()):
        raise CheckError("the bench printed scan_out with the wrong width")

    print(f"check_scan: {facts['design']} from {database}, {len(expected)} chains, "
          f"{sum(chain['flops'] for chain in expected)} flops, {cycles} shifts")
    for chain in expected:
        index = chain["index"]
        parity = chain["inversions"] % 2
        seen = "".join(stream[cycle][index] for cycle in range(1, cycles + 1))
        sent = "".join(str(bit ^ parity) for bit in pattern(index))
        inverted = "".join(str(bit ^ parity ^ 1) for bit in pattern(index))
        arrival = seen.find(sent) + 1
        after = seen[arrival - 1 + PATTERN_BITS:] if arrival else ""
        line = f"chain {index:2d}: {chain['flops']:5d} flops, {'inverting' if parity else 'not inverting'}, pattern "
        if arrival == 0:
            flipped = seen.find(inverted) + 1
            note = f"out inverted after {flipped} shifts" if flipped else "never out"
            failures.append(f"chain {index}: pattern {note}")
            print(f"check_scan: {line}{note}")
            continue
        print(f"check_scan: {line}out after {arrival} shifts")
        if chain["traced"] and arrival != chain["flops"]:
            failures.append(f"chain {index}: pattern out after {arrival} shifts, the chain holds {chain['flops']} flops")
        if after != str(parity) * len(after):
            failures.append(f"chain {index}: {after.count(str(parity ^ 1)) + after.count('x') + after.count('z')} "
                            f"wrong bits after the pattern")
except CheckError as error:
    print(f"check_scan: FAIL {arguments.design}: {error}")
    sys.exit(1)

for message in failures:
    print(f"check_scan: FAIL {message}")
if failures:
    sys.exit(1)
print(f"check_scan: PASS {arguments.design}")
