#!/usr/bin/env python3
"""Copy of the top's final netlist with the partitions' scan inputs joined as in the RTL.

usage: restore_stage_scan.py NETLIST OUT

Equivalence compares the partitions at their pins. After stitching, a
partition's scan_in is fed by the top's own chain flops, while the RTL feeds
u_stage1 from the scan_in port and every later stage from the scan_out of the
one before. With scan_en held low nothing inside a partition reads scan_in,
so the copy takes the RTL's joins and the chains themselves are left to the
shift simulation.
"""
import re
import sys

netlist_path, out_path = sys.argv[1:3]
text = open(netlist_path).read()

instance = re.compile(r"^\s*jd_stage\s+(u_stage[1-4])\s*\((.*?)\);", re.S | re.M)
bus = r"\.%s\((\{[^}]*\}|[^()]*)\)"
found = {}
for match in instance.finditer(text):
    found[match.group(1)] = match
if sorted(found) != ["u_stage1", "u_stage2", "u_stage3", "u_stage4"]:
    sys.exit("expected the four partitions u_stage1 to u_stage4, found %s" % sorted(found))

scan_out = {}
for name, match in found.items():
    pins = re.search(bus % "scan_out", match.group(2))
    if pins is None:
        sys.exit("%s has no scan_out connection" % name)
    scan_out[name] = pins.group(1)

feeds = {
    "u_stage1": "scan_in",
    "u_stage2": scan_out["u_stage1"],
    "u_stage3": scan_out["u_stage2"],
    "u_stage4": scan_out["u_stage3"],
}

pieces = []
last = 0
for name in sorted(found, key=lambda key: found[key].start()):
    match = found[name]
    body = match.group(2)
    new_body, count = re.subn(bus % "scan_in", lambda _: ".scan_in(%s)" % feeds[name], body)
    if count != 1:
        sys.exit("%s has %d scan_in connections" % (name, count))
    pieces.append(text[last:match.start(2)])
    pieces.append(new_body)
    last = match.end(2)
pieces.append(text[last:])
open(out_path, "w").write("".join(pieces))
print("joined scan_in of u_stage1 to u_stage4 as in the RTL")
