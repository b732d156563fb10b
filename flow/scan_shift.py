#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of the stitched netlist and check it at scan_out."""

import argparse
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MACRO_MODELS = ["sim/fakeram_256x128.sv", "sim/fakeram7_128x64.sv"]
EXTRA_CYCLES = 200


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"index": int(fields[1]), "length": int(fields[2]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan_shift: chain {chain['index']} lists {len(chain['flops'])} flops, header says {chain['length']}")
    return chains


def top_ports(netlist_text):
    """Declared ports of he_acq as (direction, width, name)."""
    body = netlist_text[netlist_text.index("module he_acq"):]
    body = body[:body.index("endmodule")]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w]*)\s*;", body, re.M):
        width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
        ports.append((match.group(1), width, match.group(5)))
    return ports


def cell_models(work):
    """The kit's models renamed to the flavours of the netlist, with 1 ps on every flop output.

    Without that delay a flop behind a deeper branch of the clock tree samples its neighbour's new value
    in the same time step, and the chain skips bits. Edge-sensitive ifnone paths are dropped, because Icarus
    refuses them and the simulation has no delays. The shared primitives stand behind include guards, so the
    second flavour reuses the first one's.
    """
    text = "`timescale 1ns/1ps\n"
    for name in sorted(os.listdir(CELL_MODELS)):
        if name.startswith("asap7sc7p5t_") and name.endswith(".v"):
            text += open(os.path.join(CELL_MODELS, name)).read() + "\n"
    text = re.sub(r"^\s*ifnone\s*\(\s*(posedge|negedge)\b.*$", "", text, flags=re.M)
    text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.001 (\1, \2);", text)
    models = []
    for flavour in ("L", "SL"):
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        models.append(path)
    return models


def prepare_netlist(source, work, broken_flop):
    text = open(source).read()
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
    if broken_flop:
        pattern = re.compile(r"(\\" + re.escape(broken_flop) + r" \s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
        if count != 1:
            sys.exit(f"scan_shift: flop {broken_flop} not found in {source}")
    path = os.path.join(work, "netlist.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    return path, text


def write_bench(work, ports, chains, cycles):
    count = len(chains)
    random.seed(7)
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for _ in range(cycles):
            handle.write("".join(random.choice("01") for _ in range(count)) + "\n")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f".{name}({name})")
    lengths = ", ".join(str(chain["length"]) for chain in reversed(chains))
    lines += [
        f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];",
        f"  integer lengths [0:{count - 1}];",
        "  integer cycle, chain, errors, checked, first_error [0:%d];" % (count - 1),
        "  reg expected;",
        f"  he_acq dut ({', '.join(connections)});",
        "  always #5 clk = ~clk;",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
    ]
    for direction, width, name in ports:
        if direction == "input" and name != "clk":
            lines.append(f"    {name} = {'1' if name == 'scan_en' else '0'};")
    for chain in chains:
        lines.append(f"    lengths[{chain['index']}] = {chain['length']};")
        lines.append(f"    first_error[{chain['index']}] = -1;")
    lines += [
        "    clk = 0; errors = 0; checked = 0; cycle = 0;",
        "    scan_in = pattern[0];",
        f"    repeat ({cycles - 1}) begin",
        "      @(posedge clk);",
        "      cycle = cycle + 1;",
        "      #1 scan_in = pattern[cycle];",
        "      @(negedge clk);",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        if (cycle >= lengths[chain]) begin",
        "          expected = pattern[cycle - lengths[chain]][chain] ^ lengths[chain][0];",
        "          checked = checked + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            errors = errors + 1;",
        "            if (first_error[chain] < 0) first_error[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        "    end",
        f"    for (chain = 0; chain < {count}; chain = chain + 1)",
        '      $display("chain %0d length %0d %s", chain, lengths[chain], first_error[chain] < 0 ? "PASS" : "FAIL");',
        '    $display("scan_shift: %0d bits checked, %0d wrong", checked, errors);',
        '    if (errors == 0 && checked > 0) $display("SCAN SHIFT PASS"); else $display("SCAN SHIFT FAIL");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-chain", type=int, help="tie the SI of the middle flop of this chain low")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    if not chains:
        sys.exit("scan_shift: no chains in " + args.chains)
    broken_flop = None
    if args.break_chain is not None:
        flops = chains[args.break_chain]["flops"]
        broken_flop = flops[len(flops) // 2]
        print(f"scan_shift: chain {args.break_chain} broken at {broken_flop}")
    netlist, text = prepare_netlist(args.netlist, args.work, broken_flop)
    ports = top_ports(text)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    bench = write_bench(args.work, ports, chains, cycles)
    models = cell_models(args.work)

    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", os.path.join(args.work, "scan_shift.vvp"),
                       bench, netlist, *models, *MACRO_MODELS]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("scan_shift: compile failed")
    result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=args.work, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
