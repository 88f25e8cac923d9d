#!/usr/bin/env python3
# usage: spoil_timing_view.py GOOD.lib BAD.lib [PIN [TIMING_TYPE]]
# The bad view lacks one timing group of the pin, by default up_data[5]'s setup_rising.
import re
import sys


def main():
    good, bad = sys.argv[1], sys.argv[2]
    pin = sys.argv[3] if len(sys.argv) > 3 else "up_data[5]"
    timing_type = sys.argv[4] if len(sys.argv) > 4 else "setup_rising"
    lines = open(good).read().split("\n")
    out = []
    in_pin = False
    pin_depth = 0
    depth = 0
    group = None
    removed = 0
    for line in lines:
        text = line.strip()
        opens = text.endswith("{")
        closes = text == "}"
        if group is not None:
            group.append(line)
            if opens:
                depth += 1
            elif closes:
                depth -= 1
                if depth == group_depth:
                    body = "\n".join(group)
                    if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(timing_type), body):
                        removed += 1
                    else:
                        out.extend(group)
                    group = None
            continue
        if re.match(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text):
            in_pin = True
            pin_depth = depth
        if in_pin and re.match(r"timing\s*\(\s*\)\s*\{", text):
            group = [line]
            group_depth = depth
            depth += 1
            continue
        out.append(line)
        if opens:
            depth += 1
        elif closes:
            depth -= 1
            if in_pin and depth == pin_depth:
                in_pin = False
    if removed != 1:
        sys.exit("spoil_timing_view: found %d %s groups on pin %s, not 1" % (removed, timing_type, pin))
    open(bad, "w").write("\n".join(out))
    print("spoil_timing_view: %s without the %s arc of %s" % (bad, timing_type, pin))


if __name__ == "__main__":
    main()
