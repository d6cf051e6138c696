#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation of a level's final netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from cell_models import Unreadable, write_models

PATTERN_BITS = 128
SCAN_PERIOD  = 10.0
RESET_PORT   = re.compile(r"_rst_n$")
SCAN_HELD    = {"test_mode": 1, "scan_en": 1}


# ----------------------------------------------------------------------------
# Netlist and chain order reading
# ----------------------------------------------------------------------------

def read_netlist(path):
    """{module: (ports, cell types)} of a structural netlist."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", " ", source.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(2)
        ports = []
        for declaration in re.finditer(r"^\s*(input|output|inout)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, flags=re.M):
            bounds = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
            for port in declaration.group(5).split(","):
                ports.append((port.strip(), declaration.group(1), bounds))
        types = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(", body, flags=re.M))
        types -= {"input", "output", "inout", "wire", "assign", "module"}
        modules[match.group(1)] = (ports, types)
    if not modules:
        raise Unreadable(f"{path}: no module found")
    return modules


def read_chains(path):
    """{chain index: length} from the layout's chain order file."""
    chains = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
                raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
            chain, position = int(words[0]), int(words[2])
            if position != chains.get(chain, 0) + 1:
                raise Unreadable(f"{path}:{number}: chain {chain} jumps to position {position}")
            chains[chain] = position
    if not chains:
        raise Unreadable(f"{path}: no chain listed")
    return chains


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

def harness(top, ports, lengths, scan_width, toggle=None):
    cycles = max(lengths.values()) + PATTERN_BITS
    chains = sorted(lengths)
    lines = ["`timescale 1ns/1ps", "", "module psb_scan_tb;", ""]

    # Inputs that the shift mode claims are never loaded get new pseudo-random
    # values at every scan_clk edge, in the same time step as the edge, and
    # every chain must still shift exactly what scan_in gave it.
    toggled = []
    if toggle is not None:
        pattern = re.compile(toggle)
        toggled = [(port, bounds) for port, direction, bounds in ports
                   if direction == "input" and pattern.fullmatch(port)]
        if not toggled:
            raise Unreadable(f"--toggle '{toggle}' matches no input of {top}")

    lines.append("    // Ports")
    connections = []
    for port, direction, bounds in ports:
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "input" and port != "scan_in":
            value = SCAN_HELD.get(port, 1 if RESET_PORT.search(port) else 0)
            lines.append(f"    logic {width}{port} = '{value};")
        else:
            lines.append(f"    {'logic' if direction == 'input' else 'wire'} {width}{port};")
        connections.append(f"        .{port}({port})")
    lines += ["", f"    {top} dut (", ",\n".join(connections), "    );", ""]

    lines.append("    // Chains")
    lines.append(f"    localparam int CYCLES = {cycles};")
    lines.append(f"    localparam int LENGTH [{scan_width}] = '{{{', '.join(str(lengths.get(k, 0)) for k in range(scan_width))}}};")
    lines += ["    // Inputs driven with new values at every edge (--toggle)",
              f"    int toggled_bits = {sum(abs(b[0] - b[1]) + 1 if b else 1 for _, b in toggled)};",
              "    logic [31:0] noise = 32'h6b8b4567;",
              "    task automatic toggle();"]
    for port, bounds in toggled:
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        lines.append(f"        for (int bit_index = 0; bit_index < {width}; bit_index++) begin")
        lines.append("            noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};")
        if bounds:
            lines.append(f"            {port}[bit_index + {min(bounds)}] = noise[0];")
        else:
            lines.append(f"            {port} = noise[0];")
        lines.append("        end")
    lines += ["    endtask", ""]
    lines += [
        f"    logic stimulus [{scan_width}][CYCLES];",
        f"    logic observed [{scan_width}][CYCLES];",
        "    int failures = 0;",
        "    int flops = 0;",
        "",
        "    function automatic int compare(int chain, int delay, bit invert);",
        "        int matched = 0;",
        "        for (int cycle = delay - 1; cycle < CYCLES; cycle++) begin",
        "            if (observed[chain][cycle] !== (stimulus[chain][cycle - delay + 1] ^ invert))",
        "                return -1;",
        "            matched++;",
        "        end",
        "        return matched;",
        "    endfunction",
        "",
        "    initial begin",
        "        logic [31:0] lfsr;",
        "        int matched;",
        "",
        "        // Pseudo-random stream for every chain",
        f"        for (int chain = 0; chain < {scan_width}; chain++) begin",
        "            lfsr = 32'h1d872b41 ^ (chain * 32'h9e3779b9);",
        "            for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "                stimulus[chain][cycle] = lfsr[0];",
        "            end",
        "        end",
        "",
        "        // Shift",
        "        scan_in = '0;",
        "        toggle();",
        f"        #{SCAN_PERIOD};",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"            for (int chain = 0; chain < {scan_width}; chain++)",
        "                scan_in[chain] = stimulus[chain][cycle];",
        f"            #{SCAN_PERIOD / 2} scan_clk = 1'b1;",
        "            toggle();",
        f"            #{SCAN_PERIOD * 0.4};",
        f"            for (int chain = 0; chain < {scan_width}; chain++)",
        "                observed[chain][cycle] = scan_out[chain];",
        f"            #{SCAN_PERIOD * 0.1} scan_clk = 1'b0;",
        "            toggle();",
        "        end",
        "",
        "        // Compare after exactly the chain length, one inversion a flop",
        f"        for (int chain = 0; chain < {scan_width}; chain++) begin",
        "            if (LENGTH[chain] == 0) begin",
        "                $display(\"chain %0d: not in the order files\", chain);",
        "                failures++;",
        "                continue;",
        "            end",
        "            flops += LENGTH[chain];",
        "            matched = compare(chain, LENGTH[chain], LENGTH[chain] % 2);",
        "            if (matched > 0) begin",
        "                $display(\"chain %0d: length %0d, %0d bits out as shifted in: PASS\", chain, LENGTH[chain], matched);",
        "                continue;",
        "            end",
        "            failures++;",
        "            $display(\"chain %0d: length %0d, output differs: FAIL\", chain, LENGTH[chain]);",
        "            for (int delay = 1; delay <= CYCLES - 32; delay++)",
        "                for (int invert = 0; invert < 2; invert++)",
        "                    if (compare(chain, delay, invert) > 0)",
        "                        $display(\"chain %0d: output follows scan_in after %0d cycles%s\", chain, delay,",
        "                                 invert != delay % 2 ? \", with the wrong polarity\" : \"\");",
        "        end",
        "",
        "        if (toggled_bits > 0)",
        f"            $display(\"toggled at every edge: %0d input bits of {len(toggled)} ports\", toggled_bits);",
        "        if (failures == 0)",
        f"            $display(\"SCAN PASS: {len(chains)} chains, %0d flops\", flops);",
        "        else begin",
        f"            $display(\"SCAN FAIL: %0d of {scan_width} chains\", failures);",
        "            $error(\"scan shift failed\");",
        "        end",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return lines


def generate(args):
    out = args.out
    os.makedirs(out, exist_ok=True)

    netlists = [args.netlist] + ([args.partition_netlist] if args.partition_netlist else [])
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if args.top not in modules:
        raise Unreadable(f"module {args.top} is not in {args.netlist}")
    if args.partition_netlist and args.partition not in modules:
        raise Unreadable(f"module {args.partition} is not in {args.partition_netlist}")

    # Chain lengths by top-level scan port
    lengths = dict(read_chains(args.chains))
    if args.partition_netlist:
        partition_chains = read_chains(args.partition_chains)
        for channel in range(args.copies):
            for chain, length in partition_chains.items():
                lengths[1 + len(partition_chains) * channel + chain] = length
    ports = modules[args.top][0]
    scan_bounds = next((bounds for port, _, bounds in ports if port == "scan_in"), None)
    if scan_bounds is None:
        raise Unreadable(f"{args.top} has no scan_in bus")
    scan_width = abs(scan_bounds[0] - scan_bounds[1]) + 1

    # Cell models from Liberty
    used = set()
    for name, (_, types) in modules.items():
        used |= types
    count = write_models(os.path.join(out, "cells.v"), used - set(modules), args.liberty)

    with open(os.path.join(out, "psb_scan_tb.sv"), "w") as output:
        output.write("\n".join(harness(args.top, ports, lengths, scan_width, args.toggle)) + "\n")
    with open(os.path.join(out, "files.f"), "w") as output:
        for path in [os.path.join(out, "cells.v")] + netlists + [os.path.join(out, "psb_scan_tb.sv")]:
            output.write(os.path.abspath(path) + "\n")
    print(f"scan_shift {args.top}: {len(lengths)} chains, {sum(lengths.values())} flops, "
          f"{count} cell models, harness in {out}")


def report(args):
    try:
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        print(f"scan_shift {args.top}: FAIL (cannot run: {error})")
        return 1
    for line in text.splitlines():
        if line.startswith("chain ") or line.startswith("toggled "):
            print(line)
    summary = re.search(r"^SCAN (PASS|FAIL): (.*)$", text, flags=re.M)
    if summary is None:
        print(f"scan_shift {args.top}: FAIL (cannot run: no result in {args.log}, simulator exit {args.status})")
        return 1
    verdict = summary.group(1) if args.status == 0 else "FAIL"
    print(f"scan_shift {args.top}: {summary.group(2)}: {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a level")
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("generate", help="write cell models, harness and file list")
    make.add_argument("--top", required=True)
    make.add_argument("--netlist", required=True, help="final netlist of the level")
    make.add_argument("--chains", required=True, help="chain order file of the level")
    make.add_argument("--partition", default="psb_channel")
    make.add_argument("--partition-netlist", help="final netlist of the partition, for the top")
    make.add_argument("--partition-chains", help="chain order file of the partition, for the top")
    make.add_argument("--copies", type=int, default=8, help="partition instances on scan_in[1..]")
    make.add_argument("--toggle", help="regular expression of inputs that get new values at every edge")
    make.add_argument("--liberty", nargs="+", required=True)
    make.add_argument("--out", required=True)

    check = commands.add_parser("report", help="read the simulation log")
    check.add_argument("--top", required=True)
    check.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    check.add_argument("log")

    args = parser.parse_args()
    if args.command == "report":
        return report(args)
    try:
        generate(args)
    except (OSError, ValueError, KeyError, IndexError, Unreadable) as error:
        print(f"scan_shift {args.top}: FAIL (cannot run: {error})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
