#!/usr/bin/env python3
import os
import sys

import klayout.db as db

USAGE = """usage: spoil_rails.py trunk GOOD.gds BAD.gds | supply GOOD.def BAD.def
trunk takes away the TopMetal1 east of the partitions, which leaves VDD_SW over
u_stage3 and over u_stage4 apart. supply moves u_stage3's VDD from VDD_SW to VDD
in the DEF's special nets."""


def cut_trunk(good, bad):
    layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    with open(layer_map) as text:
        numbers = [line.split()[2:4] for line in text if line.split()[:1] == ["TopMetal1"] and "VIA" in line]
    layout = db.Layout(True)
    layout.read(good)
    top = layout.top_cell()
    east = max(instance.bbox().right for instance in top.each_inst() if instance.cell.name == "jd_stage")
    shapes = top.shapes(layout.layer(int(numbers[0][0]), int(numbers[0][1])))
    trunk = [shape for shape in shapes.each() if shape.bbox().left >= east]
    if not trunk:
        sys.exit(f"{good}: no TopMetal1 east of x = {east * layout.dbu}")
    for shape in trunk:
        print(f"removed TopMetal1 {shape.dbbox()}")
        shapes.erase(shape)
    layout.write(bad)


def move_supply(good, bad):
    moved = added = 0
    section = None
    with open(good) as source, open(bad, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] in (["SPECIALNETS"], ["END"]):
                section = words[0]
            if section == "SPECIALNETS" and words[:2] == ["-", "VDD_SW"]:
                moved += line.count("( u_stage3 VDD )")
                line = line.replace(" ( u_stage3 VDD )", "")
            elif section == "SPECIALNETS" and words[:2] == ["-", "VDD"]:
                added += line.count("( PIN VDD )")
                line = line.replace("( PIN VDD )", "( PIN VDD ) ( u_stage3 VDD )")
            target.write(line)
    if moved != 1 or added != 1:
        sys.exit(f"{good}: the header lines of VDD_SW and VDD are not as expected")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("trunk", "supply"):
        sys.exit(USAGE)
    if sys.argv[1] == "trunk":
        cut_trunk(sys.argv[2], sys.argv[3])
    else:
        move_supply(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    main()
