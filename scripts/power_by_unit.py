#!/usr/bin/env python3
"""Workload power by unit and clock gating of a level, from a sign-off run.

usage: power_by_unit.py SIGNOFF_RUN SYNTH_NETLIST CLOCK_MHZ [COUNT]

SIGNOFF_RUN is the folder of a sign-off run (power/instances.tsv and
activity/activity.tcl), SYNTH_NETLIST the level's synthesized netlist, which
still names the clock gate that drives each register.
"""
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def unit_of(name, cell):
    if cell.startswith("RM_"):
        return name.split(".")[0] + " (SRAM)"
    if name.startswith("clkbuf"):
        return "clock tree buffers"
    if re.match(r"hold\d", name):
        return "hold buffers"
    if re.match(r"(load_slew|fanout|rebuffer|split|remap|clone|input|output)\d", name):
        return "repair and port buffers"
    if name.startswith("_"):
        return "logic cells without a unit name"
    parts = re.sub(r"\[\d+\]", "[]", name).split(".")
    if parts[0].startswith(("g_", "u_stage")) and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    run, netlist, clock_mhz = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])
    count = int(sys.argv[4]) if len(sys.argv) > 4 else 20
    table = run / "power" / "instances.tsv"
    activity = run / "activity" / "activity.tcl"
    for path in (table, activity, netlist):
        if not path.exists():
            sys.exit(f"missing {path}")

    power = Counter()
    cells = Counter()
    total = 0.0
    for row in csv.DictReader(open(table), delimiter="\t"):
        watts = float(row["total_w"])
        if row["cell"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        unit = unit_of(row["instance"], row["cell"])
        power[unit] += watts
        cells[unit] += 1
        total += watts
    print(f"total {total * 1e3:.2f} mW")
    print(f"{'unit':44s} {'cells':>7s} {'mW':>7s} {'share':>6s}")
    for unit, watts in power.most_common(count):
        print(f"{unit:44s} {cells[unit]:7d} {watts * 1e3:7.2f} {100 * watts / total:5.1f}%")

    # registers behind each gate, from the synthesized netlist
    text = netlist.read_text()
    gate_of_net = {}
    registers = Counter()
    flops = 0
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if master == "sg13g2_slgcp_1":
            gate_of_net[pins["GCLK"]] = name.lstrip("\\").removesuffix(".u_cell")
        elif re.match(r"sg13g2_s?df", master):
            flops += 1
            registers[pins.get("CLK", "")] += 1
    gated = sum(n for net, n in registers.items() if net in gate_of_net)
    print(f"registers {flops}, behind a clock gate {gated} ({100 * gated / flops:.1f}%), gates {len(gate_of_net)}")

    # enable duty: gated clock edges over clock edges on the workload
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(activity):
        match = pattern.match(line)
        if match and match.group(1).endswith(".u_cell.GCLK"):
            toggles[match.group(1).replace("\\", "").removesuffix(".u_cell.GCLK")] = float(match.group(2))
    # gates of one array, such as FIFO entries, on one line
    edges = 2 * clock_mhz * 1e6
    groups = defaultdict(list)
    for net, gate in gate_of_net.items():
        if gate not in toggles:
            sys.exit(f"no activity for gate {gate}")
        groups[re.sub(r"\[\d+\]", "[]", gate)].append((registers[net], 100 * toggles[gate] / edges))
    print(f"{'gate':56s} {'gates':>5s} {'registers':>9s} {'duty':>12s}")
    for name, members in sorted(groups.items()):
        duties = [duty for _, duty in members]
        low, high = min(duties), max(duties)
        duty = f"{low:.1f}%" if high - low < 0.05 else f"{low:.1f}-{high:.1f}%"
        print(f"{name:56s} {len(members):5d} {sum(n for n, _ in members):9d} {duty:>12s}")


if __name__ == "__main__":
    main()
