#!/usr/bin/env python3
"""Shorten one scan chain of a stitched netlist by two flops.

The element after the two flops takes its scan input from the net that fed
the first of them, so the chain keeps its polarity and only its length is
wrong. The scan shift simulation must fail on that chain alone.

    tests/cases/scan_broken_chain.py NETLIST CHAINS CHAIN OUTPUT
"""
import re
import sys


def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_span(netlist, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", netlist, re.M)
    if not match:
        sys.exit(f"scan fault: {name} is not in the netlist")
    return match.start(), netlist.index(");", match.end()) + 2


def main():
    netlist_file, chains_file, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    members = []
    current = None
    for line in open(chains_file):
        heading = re.match(r"chain (\d+) length", line)
        if heading:
            current = int(heading.group(1))
        elif current == chain and line.strip():
            members.append(line.strip())
    flops = [index for index, name in enumerate(members) if not name.startswith("scan_lockup_")]
    if len(flops) < 8:
        sys.exit(f"scan fault: chain {chain} has {len(flops)} flops")

    first = flops[len(flops) // 2]
    if members[first + 1].startswith("scan_lockup_"):
        sys.exit(f"scan fault: no two flops in a row at {members[first]}")
    after = members[first + 2]
    netlist = open(netlist_file).read()

    start, end = instance_span(netlist, members[first])
    feed = re.search(r"\.SI\(([^()]*)\)", netlist[start:end]).group(1)

    start, end = instance_span(netlist, after)
    pin = "D" if after.startswith("scan_lockup_") else "SI"
    text, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({feed})", netlist[start:end])
    if count != 1:
        sys.exit(f"scan fault: {after} has no pin {pin}")
    open(output, "w").write(netlist[:start] + text + netlist[end:])
    print(f"scan fault: chain {chain} skips {members[first]} and {members[first + 1]}")


main()
