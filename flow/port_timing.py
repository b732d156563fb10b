#!/usr/bin/env python3
"""Port timing of the block's Liberty views beside the port budgets of the functional constraints."""

import argparse
import bisect
import fnmatch
import re
from pathlib import Path

CORNERS = ("SS", "FF")
LOAD_FF = 10.0

# INTERFACES
# Rows of the table, in the order of the interface description; each port goes to the first that matches.
INTERFACES = (
    ("samples", "smp_*"),
    ("tones", "tone_*"),
    ("estimate port", "est_*"),
    ("events", "evt_*"),
    ("AXI4-Lite", "s_axi_*"),
    ("reset and clock enable", "rst_n aclken"),
    ("scan", "scan_*"),
)


def read_liberty(path):
    """{pin: {(timing_type, table): [values]}} for every arc related to clk."""
    pins = {}
    pin = None
    arc = None
    table = None
    index = []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith("bus("):
            pin = None
            continue
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match:
            pin = match.group(1)
            pins.setdefault(pin, {"direction": None, "arcs": {}})
            continue
        if pin is None:
            continue
        match = re.match(r"direction : (\w+);", text)
        if match:
            pins[pin]["direction"] = match.group(1)
        elif text.startswith("timing()"):
            arc = {"related": None, "type": None}
        elif arc is not None and text.startswith("related_pin"):
            arc["related"] = text.split('"')[1]
        elif arc is not None and text.startswith("timing_type"):
            arc["type"] = text.split(":")[1].strip(" ;")
        elif arc is not None and re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", text):
            table = text.split("(")[0]
            index = []
        elif table and text.startswith("index_1"):
            index = [float(value) for value in text.split('"')[1].split(",")]
        elif table and text.startswith("values"):
            values = [float(value) for value in text.split('"')[1].split(",")]
            if arc["related"] == "clk":
                figure = values[0] if len(values) == 1 else interpolate(index, values, LOAD_FF)
                pins[pin]["arcs"].setdefault(arc["type"], []).append(figure)
            table = None
    return pins


def interpolate(index, values, point):
    position = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (point - low) / (high - low)


def read_budgets(path):
    """{port pattern: {(direction, side): ps}} from the -min and -max port delays of the SDC."""
    text = re.sub(r"\n\s+", " ", re.sub(r"#[^\n]*", "", Path(path).read_text()))
    groups = {}
    for name, ports in re.findall(r"set (\w+) \[get_ports \{([^}]*)\}\]", text):
        groups[name] = ports.split()
    budgets = {}
    pattern = r"set_(input|output)_delay \{\*\}\$\w+ -(min|max) (\d+) (\$\w+|\[get_ports \{[^}]*\}\]|\[get_ports \S+\])"
    for direction, side, delay, target in re.findall(pattern, text):
        if target.startswith("$"):
            ports = groups[target[1:]]
        else:
            ports = re.sub(r"^\[get_ports \{?|\}?\]$", "", target).split()
        for port in ports:
            budgets.setdefault(port, {})[(direction, side)] = float(delay)
    return budgets


def budget_of(budgets, pin, direction, side):
    for pattern, delays in budgets.items():
        if fnmatch.fnmatchcase(pin, pattern.replace("[*]", "[[]*[]]")) and (direction, side) in delays:
            return delays[(direction, side)]
    return None


def read_arrivals(path):
    return {clock: float(value) for clock, value in (line.split() for line in Path(path).read_text().splitlines())}


def interface_of(pin):
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns.split()):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sdc_text = Path(arguments.sdc).read_text()
    period = float(re.search(r"create_clock -name clk -period (\d+)", sdc_text).group(1))
    budgets = read_budgets(arguments.sdc)

    # WORST FIGURES BY INTERFACE AND DIRECTION
    rows = {}
    for corner in CORNERS:
        pins = read_liberty(Path(arguments.views) / f"he_acq_{corner}.lib")
        arrivals = read_arrivals(Path(arguments.views) / f"he_acq_{corner}.arrival")
        for pin, data in pins.items():
            interface = interface_of(pin)
            direction = data["direction"]
            if interface is None or direction not in ("input", "output"):
                continue
            arrival = arrivals["aclk" if pin.startswith("s_axi_") else "clk"]
            row = rows.setdefault((interface, direction), {"ports": set(), "budget": None, "corners": {}})
            row["ports"].add(pin)
            late = budget_of(budgets, pin, direction, "max")
            if late is not None:
                row["budget"] = late if row["budget"] is None else min(row["budget"], late)
            figures = row["corners"].setdefault(corner, {"arrival": arrival, "late": [], "early": [], "bare": 0})
            arcs = data["arcs"]
            if late is None:
                figures["bare"] += 1
            elif direction == "input" and "setup_rising" in arcs:
                # Setup margin: the latest arrival that Liberty allows against the one that the budget allows.
                figures["late"].append((max(arcs["setup_rising"]), period - max(arcs["setup_rising"]) - arrival - late))
                figures["early"].append(arrival - max(arcs["hold_rising"]))
            elif direction == "output" and "rising_edge" in arcs:
                figures["late"].append((max(arcs["rising_edge"]), arrival + period - late - max(arcs["rising_edge"])))
                figures["early"].append(min(arcs["rising_edge"]) - arrival)
            else:
                figures["bare"] += 1

    # TABLE
    order = [name for name, _ in INTERFACES]
    head = ("interface", "dir", "ports", "budget", "corner", "mean clk", "Liberty", "setup", "hold")
    lines = []
    for (interface, direction), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        for corner in CORNERS:
            figures = row["corners"][corner]
            budget = "none" if row["budget"] is None else f"{row['budget']:.0f}"
            if figures["late"]:
                kind = "setup" if direction == "input" else "clk to out"
                worst = max(value for value, _ in figures["late"])
                liberty = f"{kind} {worst:.1f}"
                setup = f"{min(margin for _, margin in figures['late']):.1f}"
                hold = f"{min(figures['early']):.1f}"
            else:
                liberty, setup, hold = "no arc", "", ""
            if figures["bare"] and figures["late"]:
                liberty += f" ({figures['bare']} without arc)"
            lines.append((interface, "in" if direction == "input" else "out", str(len(row["ports"])),
                          budget, corner, f"{figures['arrival']:.1f}", liberty, setup, hold))
    widths = [max(len(entry[column]) for entry in lines + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    text = [".. Generated by flow/port_timing.py from the Liberty views; rerun make port-timing.", "", rule,
            "  ".join(entry.ljust(width) for entry, width in zip(head, widths)).rstrip(), rule]
    text += ["  ".join(entry.ljust(width) for entry, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
