#!/usr/bin/env python3
import hashlib
import re
import sys
from pathlib import Path

# the flow stage behind each kind of view
STAGES = [
    (r"\.gds$", "final database and GDS merge (flow/final.tcl, flow/gds.py)"),
    (r"\.def$", "final database (flow/final.tcl)"),
    (r"\.v$", "final netlist (flow/final.tcl)"),
    (r"_(slow|typ|fast)\.spef$", "final extraction with sign-off's capacitance factor for the corner"),
    (r"\.lef$", "abstract (flow/abstract.tcl)"),
    (r"_(slow|typ|fast)\.lib$", "timing model, one corner a session (flow/timing_model.tcl)"),
    (r"_(func|func2|func4|shift)\.sdc$", "constraints of the mode from the routed database (flow/write_sdc.tcl)"),
    (r"\.upf$", "power intent (upf/)"),
]

handoff = Path(sys.argv[1])
rows = []
for path in sorted(handoff.glob("*/*")):
    level = path.parent.name
    name = path.name
    stage = next((text for pattern, text in STAGES if re.search(pattern, name)), None)
    if stage is None:
        sys.exit(f"no flow stage is known for {path}")
    scope = re.search(r"_(slow|typ|fast|func|func2|func4|shift)\.[a-z]+$", name)
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    rows.append([f"{level}/{name}", level, scope.group(1) if scope else "all", stage, digest])

if not rows:
    sys.exit(f"{handoff} holds no views")

print("# written by scripts/handoff_manifest.py; sha256 of each file")
print("\t".join(["file", "level", "corner or mode", "flow stage", "sha256"]))
for row in rows:
    print("\t".join(row))
