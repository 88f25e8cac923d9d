#!/usr/bin/env python3
# usage: spoil_timing_view.py GOOD.lib BAD.lib [PIN [TIMING_TYPE]]
#        spoil_timing_view.py --faster NS GOOD.lib BAD.lib
# The bad view lacks one timing group of the pin, by default up_data[5]'s
# setup_rising, or with --faster has every clock-to-output delay of its output
# pins made NS faster.
import argparse
import re
import sys

CLOCK_EDGES = ("rising_edge", "falling_edge")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def remove_group(lines, pin, timing_type):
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
    return out, "without the %s arc of %s" % (timing_type, pin)


def shift_values(text, shift):
    def shift_row(match):
        row = NUMBER.sub(lambda number: "%.6g" % (float(number.group()) - shift), match.group(1))
        return '"%s"' % row

    return re.sub(r'"([^"]*)"', shift_row, text)


def speed_up(lines, shift):
    out = []
    # open groups, each with the direction that holds inside it
    stack = []
    group = None
    groups = 0
    tables = 0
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
            if depth:
                continue
            # the timing_type can follow the tables, so a group is changed once it is closed
            body = "\n".join(group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            if stack[-1] == "output" and kind and kind.group(1) in CLOCK_EDGES:
                groups += 1
                in_table = False
                in_values = False
                for index, member in enumerate(group):
                    stripped = member.strip()
                    if re.match(r"(cell_rise|cell_fall)\s*\(", stripped):
                        in_table = True
                        tables += 1
                    elif in_table and stripped == "}":
                        in_table = False
                    elif in_table and re.match(r"values\s*\(", stripped):
                        in_values = True
                    # only the quoted rows of values change, never an index of the table
                    if in_values:
                        group[index] = shift_values(member, shift)
                        in_values = not stripped.endswith(");")
            out.extend(group)
            group = None
            continue
        if re.match(r"timing\s*\(\s*\)\s*\{", text):
            group = [line]
            depth = 1
            continue
        out.append(line)
        if opens:
            stack.append(stack[-1] if stack else None)
        elif closes:
            stack.pop()
        else:
            found = re.match(r"direction\s*:\s*(\w+)", text)
            if found and stack:
                stack[-1] = found.group(1)
    if not groups:
        sys.exit("spoil_timing_view: no clock-edge timing group on an output pin")
    return out, "with %d clock-to-output tables in %d groups made %g ns faster" % (tables, groups, shift)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faster", type=float)
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("pin", nargs="?", default="up_data[5]")
    parser.add_argument("timing_type", nargs="?", default="setup_rising")
    args = parser.parse_args()
    lines = open(args.good).read().split("\n")
    if args.faster is not None:
        out, what = speed_up(lines, args.faster)
    else:
        out, what = remove_group(lines, args.pin, args.timing_type)
    open(args.bad, "w").write("\n".join(out))
    print("spoil_timing_view: %s %s" % (args.bad, what))


if __name__ == "__main__":
    main()
