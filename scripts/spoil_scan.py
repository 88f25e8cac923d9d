#!/usr/bin/env python3
import re
import sys

USAGE = """usage: spoil_scan.py cut|skip NETLIST CHAINS.tsv CHAIN POSITION OUTPUT
cut leaves the scan input of the flop at POSITION open; skip feeds it from the
scan input of the flop before it, which the chain then no longer passes."""


def flop_names(chains, chain):
    names = {}
    with open(chains) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == chain:
                # the report escapes brackets for the database
                names[int(fields[1])] = fields[2].replace("\\", "")
    return names


def scan_input(text, name):
    instance = re.compile(r"\s(\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\(")
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {name}")
    start = found[0].end()
    end = text.index(");", start)
    pins = list(re.finditer(r"\.SCD\(([^()]*)\)", text[start:end]))
    if len(pins) != 1:
        sys.exit(f"{name} has {len(pins)} SCD connections")
    return start + pins[0].start(), start + pins[0].end(), pins[0].group(1)


def main():
    if len(sys.argv) != 7 or sys.argv[1] not in ("cut", "skip"):
        sys.exit(USAGE)
    mode, netlist, chains, chain, position, output = sys.argv[1:]
    position = int(position)
    names = flop_names(chains, chain)
    if position not in names or (mode == "skip" and position - 1 not in names):
        sys.exit(f"{chains}: chain {chain} has no flop at position {position} to {mode}")

    with open(netlist) as source:
        text = source.read()
    start, end, _net = scan_input(text, names[position])
    if mode == "cut":
        connection = ".SCD()"
        done = f"scan input of {names[position]} left open"
    else:
        connection = f".SCD({scan_input(text, names[position - 1])[2]})"
        done = f"{names[position - 1]} taken out of the chain"

    with open(output, "w") as spoiled:
        spoiled.write(text[:start] + connection + text[end:])
    print(f"chain {chain}, position {position}: {done} in {output}")


if __name__ == "__main__":
    main()
