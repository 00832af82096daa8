#!/usr/bin/env python3
"""Excerpt the detailed router's passes from route stage logs.

Usage: route_rounds.py TITLE LOG [TITLE LOG ...] > route_rounds.txt

For each log it prints the violations left and the elapsed time at the end of
each pass that the router reports, and the router's own summary lines. It
fails when a log holds no pass.
"""
import re
import sys

SUMMARY = ("LPN-0001] detailed_route", "DRT-9910", "DRT-9984", "DRT-9993")


def excerpt(title, path):
    lines = [title]
    count = None
    passes = 0
    summaries = []
    with open(path) as log:
        for line in log:
            found = re.search(r"Number of violations = (\d+)", line)
            if found:
                count = int(found.group(1))
            found = re.search(r"DRT-0267\].*elapsed time = (\d+:\d+:\d+)", line)
            if found and count is not None:
                lines.append("  pass %3d: %6d violations, elapsed %s" % (passes, count, found.group(1)))
                passes += 1
            if any(key in line for key in SUMMARY):
                summaries.append("  " + line.strip())
    if passes == 0:
        sys.exit("route_rounds: FAIL, no pass of the detailed router in %s" % path)
    return "\n".join(lines + summaries)


def main(arguments):
    if len(arguments) == 0 or len(arguments) % 2:
        sys.exit(__doc__)
    print("# Detailed router log excerpts, written by tools/logs/route_rounds.py")
    print("# from the route stage's log.txt of each run named below: the violations")
    print("# left and the elapsed time at the end of each reported pass, and the")
    print("# router's own summary lines. After the tenth pass the router reports its")
    print("# repair passes with timers of their own, which start again from zero.")
    print("# runs/006_spare_cells.rst reads them.")
    for title, path in zip(arguments[0::2], arguments[1::2]):
        print()
        print(excerpt(title, path))


if __name__ == "__main__":
    main(sys.argv[1:])
