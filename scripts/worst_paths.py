#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner of a sign-off run, as table rows.

usage: worst_paths.py SIGNOFF_RUN
"""
import re
import sys
from pathlib import Path

CORNERS = {"slow_1p08V_125C": "slow", "fast_1p32V_m40C": "fast"}


def paths_of(report):
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        arrival_part = block.split("data arrival time")[0]
        lines = arrival_part.splitlines()
        launch = "-"
        stages = []
        data = None
        launched = False
        for line in lines:
            match = re.match(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if not match:
                continue
            delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            data = time
            if not launched:
                # the clock path ends at the start register's clock pin, or at the input port
                if pin == start or (pin.startswith(start + "/") and pin.endswith("/CLK")):
                    launched = True
                    if pin.endswith("/CLK"):
                        launch = f"{time:.3f}"
                continue
            if not pin.startswith(end):
                stages.append((delay, cell, pin))
        if not launched:
            sys.exit(f"no launch point of {start} in {report}")
        largest = sorted(stages, reverse=True)[:2]
        yield float(slack.group(1)), start, end, launch, data, largest, len(stages)


def main():
    run = Path(sys.argv[1])
    timing = run / "timing"
    if not timing.is_dir():
        sys.exit(f"missing {timing}")
    for mode in sorted(path.name for path in timing.iterdir() if path.is_dir()):
        for corner, short in CORNERS.items():
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.exists():
                    sys.exit(f"missing {report}")
                paths = list(paths_of(report))
                if not paths:
                    sys.exit(f"no path in {report}")
                slack, start, end, launch, data, largest, count = min(paths)
                stages = ", ".join(f"{cell.removeprefix('sg13g2_')} {delay:.3f}" for delay, cell, _ in largest)
                print(f"{mode:6s} {short:5s} {check:5s} {slack:+.3f}  {start}  ->  {end}  launch {launch} data {data:.3f}  {stages}, {count} stages")


if __name__ == "__main__":
    main()
