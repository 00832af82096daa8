#!/usr/bin/env python3
"""Registers that the sign-off's equivalence check left undecided."""

# The equivalence item of signoff/pending covers only the chained spare
# flip-flops, whose next state with scan_en at 0 is their tied-low data input.
# This check reads the sign-off's report and its list of points, and fails
# when any other register is undecided or unequal, so that the pending row
# hides no new fault.

import argparse
import json
import re
import sys

POINT = re.compile(r"^undecided registers (\S+)$")
COUNT = re.compile(r"^(\d+) of (\d+) registers' next states are undecided")


def fail(message):
    print(f"equiv_undecided: FAIL, {message}")
    sys.exit(1)


def read_spares(path, chains_path):
    with open(path) as file:
        spare_flops = {line.split()[0] for line in file
                       if not line.startswith("#") and line.split()[1].startswith("SDF")}
    with open(chains_path) as file:
        chained = {line.split()[2] for line in file if not line.startswith("#")}
    return spare_flops, spare_flops & chained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("points", help="the equivalence check's list of points")
    parser.add_argument("spares", help="spare cell list of the layout")
    parser.add_argument("chains", help="scan chain order of the layout")
    arguments = parser.parse_args()

    # Read the registers item
    try:
        with open(arguments.report) as file:
            report = json.load(file)
        items = report["checks"]["equiv"]["items"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no equivalence check in {arguments.report} ({error})")
    item = next((item for item in items if item["name"] == "registers"), None)
    if item is None:
        fail("the equivalence check has no registers item")
    print(f"equiv_undecided: registers item {item['status']}: {item['text']}")

    # Read the points
    try:
        with open(arguments.points) as file:
            lines = [line.rstrip("\n") for line in file if line.strip()]
    except OSError as error:
        if item["status"] == "pass":
            lines = []
        else:
            fail(f"no list of points ({error})")
    undecided = []
    for line in lines:
        match = POINT.match(line)
        if not match:
            fail(f"a point other than an undecided register in {arguments.points}: {line}")
        undecided.append(match.group(1))

    # Hold the count to the item's
    if item["status"] == "pass":
        if undecided:
            fail(f"the item passed but {len(undecided)} registers are listed undecided")
        print("equiv_undecided: PASS, no register undecided")
        return
    match = COUNT.match(item["text"])
    if not match:
        fail(f"unread registers item: {item['text']}")
    if int(match.group(1)) != len(undecided):
        fail(f"the item counts {match.group(1)} undecided registers, the list {len(undecided)}")

    # Compare with the chained spare flip-flops
    spare_flops, chained = read_spares(arguments.spares, arguments.chains)
    others = [name for name in undecided if name not in chained]
    print(f"equiv_undecided: {len(undecided)} undecided registers; the layout has {len(spare_flops)} spare "
          f"flip-flops, {len(chained)} of them chained")
    if others:
        fail(f"{len(others)} undecided registers are no chained spare flip-flop, first: {others[0]}")
    print(f"equiv_undecided: PASS, every undecided register is a chained spare flip-flop "
          f"({len(undecided)} of {len(chained)})")


if __name__ == "__main__":
    main()
