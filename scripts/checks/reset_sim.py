#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "scripts/checks/reset_sim_tb.sv")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
FILLER_LINE = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)


def fail(view, message):
    print(f"FAIL reset_sim: {view}: {message}")
    sys.exit(1)


def run(view, command, work, seconds):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=seconds)
    except FileNotFoundError:
        fail(view, f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(view, f"{os.path.basename(command[0])} ran past {seconds} s")
    with open(os.path.join(work, os.path.basename(command[0]) + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result


def rtl_sources(design, rtl_dir):
    sources = []
    for path in design["files"]:
        if rtl_dir and path.startswith("rtl/"):
            path = os.path.join(rtl_dir, path[len("rtl/"):])
        sources.append(os.path.join(ROOT, path))
    return sources


def macro_models(design):
    return [os.path.join(ROOT, path) for path in design["bench"]["files"] if path.startswith("sim/")]


# The kit ships RVT models only. They are renamed to the LVT and SLVT cells of the netlist, and every flop
# output gets 1 ps, because with zero-delay flops a register behind a later clock branch takes its
# neighbour's new value in the same time step. Edge-sensitive ifnone paths are dropped, because Icarus
# refuses them and the simulation has no delays.
def cell_models(work):
    names = sorted(name for name in os.listdir(CELL_MODELS) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not names:
        fail("netlist", f"no cell models in {CELL_MODELS}")
    text = "`timescale 1ns/1ps\n"
    for name in names:
        with open(os.path.join(CELL_MODELS, name)) as handle:
            text += handle.read() + "\n"
    text = re.sub(r"^\s*ifnone\s*\(\s*(posedge|negedge)\b.*$", "", text, flags=re.M)
    text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.001 (\1, \2);", text)
    paths = []
    for flavour in ("L", "SL"):
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        paths.append(path)
    return paths


def netlist_copy(source, work):
    with open(source) as handle:
        text = FILLER_LINE.sub("", handle.read())
    path = os.path.join(work, "netlist.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--rtl-dir", help="folder that stands in for rtl/")
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", "20")))
    parser.add_argument("--after", type=int, default=64)
    parser.add_argument("--seconds", type=int, default=1200)
    args = parser.parse_args()

    view = "netlist" if args.netlist else "rtl"
    design_path = os.path.join(ROOT, "design.json")
    if not os.path.exists(design_path):
        fail(view, "design.json missing")
    with open(design_path) as handle:
        design = json.load(handle)
    if args.rtl_dir and not os.path.isdir(args.rtl_dir):
        fail(view, f"{args.rtl_dir} missing")
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail(view, "iverilog or vvp not on PATH")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    command = ["iverilog", "-g2012", "-o", "reset_sim.vvp", "-s", "reset_sim_tb",
               f"-Preset_sim_tb.AFTER_CYCLES={args.after}"]
    if args.netlist:
        if not os.path.exists(args.netlist):
            fail(view, f"{args.netlist} missing")
        command += ["-DNETLIST", *cell_models(work), netlist_copy(args.netlist, work)]
    else:
        command += [f"-Preset_sim_tb.LANES={args.lanes}", *rtl_sources(design, args.rtl_dir)]
    sources = command[command.index("-s") + 2:]
    for path in sources:
        if path.endswith((".sv", ".v")) and not os.path.exists(path):
            fail(view, f"{path} missing")
    command += [*macro_models(design), BENCH]

    compiled = run(view, command, work, args.seconds)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "sorry: constant selects" not in line]
        fail(view, "iverilog: " + (errors[0] if errors else f"exit {compiled.returncode}"))

    simulated = run(view, ["vvp", "-n", "reset_sim.vvp"], work, args.seconds)
    lines = simulated.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("RESET_SIM ")]
    for line in lines:
        if line.startswith("reset_sim:"):
            print(line)
        elif line.startswith("  ") and not line.endswith("unknown in 0"):
            print("reset_sim: " + line.strip())
    if simulated.returncode != 0 or len(verdicts) != 1:
        fail(view, f"no verdict from the simulation (exit {simulated.returncode}), see {work}/vvp.log")
    verdict = verdicts[0]
    passed = verdict.startswith("RESET_SIM PASS: ")
    text = verdict.split(": ", 1)[1]
    print(f"{'PASS' if passed else 'FAIL'} reset_sim: {view}: {text}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
