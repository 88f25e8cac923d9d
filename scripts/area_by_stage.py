#!/usr/bin/env python3
"""Standard cells and area that each layout stage adds to a level's synthesized netlist, by class.

usage: area_by_stage.py BUILD LEVEL
"""
import re
import sys
from collections import defaultdict
from pathlib import Path
import os

STAGES = ["1_floorplan", "2_pdn", "3_place", "4_cts", "5_route", "5_eco", "6_final"]

CLASSES = [
    ("scan", "scan flop swap"),
    ("setup", "setup repair buffers and sizing"),
    ("electrical", "slew, load and fanout repair buffers"),
    ("hold", "hold buffers and delay cells"),
    ("clock", "clock tree buffers"),
    ("port", "port buffers"),
    ("physical", "ties, tap and end cells, antenna diodes"),
]

NEW_NAME_CLASSES = [
    (r"^hold\d+$", "hold"),
    (r"^(rebuffer|split|remap|clone|gate_clone|place|wire)\d+", "setup"),
    (r"^(load_slew|fanout|max_length|max_cap)\d+", "electrical"),
    (r"^(clkbuf|clkload|clkinv|cts)", "clock"),
    (r"^(input|output)\d+$", "port"),
    (r"^(tie|TAP|tap|PHY|ANTENNA|antenna|ENDCAP|endcap)", "physical"),
]


def cell_sizes():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    sizes = {}
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("*.lef"))
    for lef in lefs:
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def clean(name):
    return name.replace("\\", "").strip()


def netlist_cells(path, sizes):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            cells[clean(match.group(2))] = match.group(1)
    return cells


def def_cells(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            words = line.split()
            master = words[2]
            if master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                cells[clean(words[1])] = master
    return cells


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def classify_new(name, master):
    for pattern, kind in NEW_NAME_CLASSES:
        if re.match(pattern, name):
            return kind
    if master.startswith("sg13g2_antenna"):
        return "physical"
    if master.startswith("sg13g2_tie"):
        return "physical"
    return None


def delta(before, after, sizes):
    """cells and area by class from one netlist to the next"""
    cells = defaultdict(int)
    area = defaultdict(float)
    unknown = []
    for name, master in after.items():
        old = before.get(name)
        if old is None:
            kind = classify_new(name, master)
            if kind is None:
                unknown.append((name, master))
                continue
            cells[kind] += 1
            area[kind] += sizes[master]
        elif old != master:
            kind = "scan" if is_flop(old) and is_flop(master) and old != master and \
                master.startswith("sg13g2_sdf") and not old.startswith("sg13g2_sdf") else "setup"
            area[kind] += sizes[master] - sizes[old]
    for name, master in before.items():
        if name not in after:
            kind = classify_new(name, master) or "setup"
            cells[kind] -= 1
            area[kind] -= sizes[master]
    return cells, area, unknown


def main():
    build, level = Path(sys.argv[1]), sys.argv[2]
    sizes = cell_sizes()
    synth = netlist_cells(build / level / "synth" / f"{level}.v", sizes)
    steps = [("synthesis", synth)]
    for stage in STAGES:
        path = build / level / f"{stage}.def"
        if not path.exists():
            sys.exit(f"missing {path}")
        steps.append((stage, def_cells(path)))

    synth_area = sum(sizes[m] for m in synth.values() if m.startswith("sg13g2_"))
    print(f"{level}: synthesis {len(synth)} standard cells, {synth_area:.0f} um2")
    header = "stage".ljust(12) + "".join(f"{kind:>22}" for kind, _ in CLASSES) + f"{'total':>22}"
    print(header)
    totals_cells = defaultdict(int)
    totals_area = defaultdict(float)
    failed = False
    for (_, before), (stage, after) in zip(steps, steps[1:]):
        cells, area, unknown = delta(before, after, sizes)
        if unknown:
            failed = True
            for name, master in unknown[:10]:
                print(f"unclassified new cell in {stage}: {name} {master}", file=sys.stderr)
        row = stage.ljust(12)
        for kind, _ in CLASSES:
            row += f"{cells[kind]:>10d} {area[kind]:>10.0f} "
            totals_cells[kind] += cells[kind]
            totals_area[kind] += area[kind]
        row += f"{sum(cells.values()):>10d} {sum(area.values()):>10.0f}"
        print(row)
    row = "all".ljust(12)
    for kind, _ in CLASSES:
        row += f"{totals_cells[kind]:>10d} {totals_area[kind]:>10.0f} "
    row += f"{sum(totals_cells.values()):>10d} {sum(totals_area.values()):>10.0f}"
    print(row)

    final = steps[-1][1]
    final_area = sum(sizes[m] for m in final.values())
    print(f"{level}: final {len(final)} standard cells, {final_area:.0f} um2")
    for kind, label in CLASSES:
        print(f"{label:40s} {totals_cells[kind]:8d} {totals_area[kind]:10.0f}")
    if failed:
        sys.exit("cells of no known class")


if __name__ == "__main__":
    main()
