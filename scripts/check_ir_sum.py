#!/usr/bin/env python3
"""Static IR drop of the top and the slice added per rail, from the sign-off reports."""

import json
import re
import sys

LIMIT_PCT = 2.5
LEVELS = {"hmb_top": 0, "hmb_slice": 1}


def fail(message):
    print(f"FAIL ir sum: {message}")
    sys.exit(1)


def drops(path, level):
    """The worst drop per rail in percent, from one level's report.json."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")
    if report.get("top") != level:
        fail(f"{path} is a report of {report.get('top')}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        rail = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not rail:
            continue
        # signoff writes "<drop> % (at most <limit>), <mV> at <instance>"
        value = re.match(r"([-+0-9.eE]+) % \(", item.get("text", ""))
        if not value:
            fail(f"{level} {rail.group(1)}: no drop in '{item.get('text', '')}'")
        found[rail.group(1)] = float(value.group(1))
    if not found:
        fail(f"{path} gives no drop for any rail")
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: check_ir_sum.py TOP_REPORT SLICE_REPORT")
    top = drops(sys.argv[1], "hmb_top")
    slice_ = drops(sys.argv[2], "hmb_slice")
    if set(top) != set(slice_):
        fail(f"the levels name different rails (top {sorted(top)}, slice {sorted(slice_)})")

    totals = {rail: top[rail] + slice_[rail] for rail in sorted(top)}
    parts = ", ".join(f"{rail} {totals[rail]:.2f}% (top {top[rail]:.2f} + slice {slice_[rail]:.2f})" for rail in totals)
    worst = max(totals.values())
    verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
    print(f"{verdict} ir sum: worst {worst:.2f}%, {parts}, limit {LIMIT_PCT}% per rail")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
