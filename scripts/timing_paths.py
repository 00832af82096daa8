#!/usr/bin/env python3
# Worst timing paths of a sign-off run

import argparse
import re
import sys
from pathlib import Path

CORNER_ORDER = ["SS", "TT", "FF"]
EDGES = {"^", "v"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")


class ReportError(Exception):
    pass


def is_number(token):
    return NUMBER.match(token) is not None


def parse_row(line):
    """Split a table row into its numbers and the rest, or return None."""
    tokens = line.split()
    numbers = []
    while tokens and is_number(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if not numbers:
        return None
    if tokens and tokens[0] in EDGES and len(tokens) in (2, 3) and tokens[-1].startswith("(") == (len(tokens) == 3):
        if len(numbers) < 2:
            return None
        cell = tokens[2].strip("()") if len(tokens) > 2 else ""
        return {"edge": tokens[0], "pin": tokens[1], "cell": cell,
                "delay": numbers[-2], "time": numbers[-1]}
    if tokens and tokens[0] in EDGES:
        tokens.pop(0)
    return {"edge": None, "text": " ".join(tokens), "time": numbers[-1]}


def split_paths(text, path):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    blocks = [block for block in blocks if block.startswith("Startpoint: ")]
    if not blocks:
        raise ReportError(f"{path}: no path")
    return blocks


def parse_path(block, path):
    lines = block.splitlines()
    header = {}
    rows = []
    in_table = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"}:
            continue
        if not in_table:
            for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
                if stripped.startswith(key + ":"):
                    header[key] = stripped.split(":", 1)[1].split()[0]
                    break
            else:
                if stripped.startswith("(") and stripped.endswith(")"):
                    continue
                if stripped.split()[-1] == "Description":
                    in_table = True
                    continue
                raise ReportError(f"{path}: unparsed line in the path header: {stripped}")
            continue
        row = parse_row(stripped)
        if row is None:
            raise ReportError(f"{path}: unparsed line in the path of {header.get('Startpoint')}: {stripped}")
        rows.append(row)
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in header:
            raise ReportError(f"{path}: a path without {key}")
    return header, rows


def describe_path(header, rows, path, scale):
    """Slack, clock latencies and stage delays of one path, in ps."""
    texts = [row.get("text") for row in rows]
    try:
        arrival_index = texts.index("data arrival time")
    except ValueError:
        raise ReportError(f"{path}: no data arrival time for {header['Startpoint']}")
    slack_rows = [row for row in rows if row.get("text", "").startswith("slack")]
    if len(slack_rows) != 1:
        raise ReportError(f"{path}: no slack for {header['Startpoint']}")

    start = header["Startpoint"]
    launch = rows[:arrival_index]
    first_data = None
    for index, row in enumerate(launch):
        if row["edge"] is None:
            continue
        if row["pin"] == start:
            first_data = index
            break
        if row["pin"].startswith(start + "/"):
            first_data = index + 1
            break
    if first_data is None:
        raise ReportError(f"{path}: the startpoint {start} is not in its own path")
    stages = [row for row in launch[first_data:] if row["edge"] is not None]
    if not stages:
        raise ReportError(f"{path}: no data stages from {start}")

    # Take each clock's latency from its edge to the last pin of its tree
    def latency(section):
        edge_rows = [row for row in section if row["edge"] is None and row["text"].startswith("clock ")
                     and "edge" in row["text"]]
        pins = [row for row in section if row["edge"] is not None]
        if not edge_rows or not pins:
            return None
        return (pins[-1]["time"] - edge_rows[0]["time"]) * scale

    launch_clock = latency(launch[:first_data])
    capture_section = []
    for row in rows[arrival_index + 1:]:
        if row["edge"] is None and row["text"] in ("data required time", "clock uncertainty"):
            break
        capture_section.append(row)
    capture_clock = latency(capture_section)

    # Order the stages by delay
    # Without input pins in the report, a cell's row carries the wire to its input as well.
    named = []
    for index, row in enumerate(stages):
        following = stages[index + 1] if index + 1 < len(stages) else None
        instance = row["pin"].rsplit("/", 1)[0]
        if row["cell"] in ("in", "out"):
            kind = "port"
        elif following is not None and following["pin"].rsplit("/", 1)[0] == instance:
            kind = "net"
        elif following is None:
            kind = "net"
        else:
            kind = "cell"
        named.append((row["delay"] * scale, kind, row["pin"], row["cell"]))
    largest = sorted(named, key=lambda stage: -stage[0])[:3]
    return {
        "start": start,
        "end": header["Endpoint"],
        "slack": slack_rows[0]["time"] * scale,
        "arrival": rows[arrival_index]["time"] * scale,
        "launch_clock": launch_clock,
        "from_port": stages[0]["cell"] == "in",
        "capture_clock": capture_clock,
        "largest": largest,
    }


def worst_path(report, expected_type, scale):
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    text = report.read_text()
    worst = None
    for block in split_paths(text, report):
        header, rows = parse_path(block, report)
        if header["Path Type"] != expected_type:
            raise ReportError(f"{report}: path type {header['Path Type']}, not {expected_type}")
        described = describe_path(header, rows, report, scale)
        if worst is None or described["slack"] < worst["slack"]:
            worst = described
    return worst


def format_path(mode, corner, check, described):
    lines = [f"{mode} {corner} {check}: slack {described['slack']:+.1f} ps, "
             f"{described['start']} to {described['end']}"]
    clocks = []
    if described["launch_clock"] is not None:
        label = "input reference clock" if described["from_port"] else "launch clock"
        clocks.append(f"{label} {described['launch_clock']:.1f} ps")
    if described["capture_clock"] is not None:
        clocks.append(f"capture clock {described['capture_clock']:.1f} ps")
    clocks.append(f"data arrival {described['arrival']:.1f} ps")
    lines.append("    " + ", ".join(clocks))
    for delay, kind, pin, cell in described["largest"]:
        where = f"{pin} ({cell})" if kind in ("cell", "net") and cell else pin
        lines.append(f"    {kind:4} {delay:6.1f} ps  {where}")
    return lines


def corner_key(name):
    return (CORNER_ORDER.index(name) if name in CORNER_ORDER else len(CORNER_ORDER), name)


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold path of every mode and corner.")
    parser.add_argument("folder", help="output folder of a sign-off run")
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of the reports (default ns)")
    arguments = parser.parse_args()
    scale = 1000.0 if arguments.unit == "ns" else 1.0

    timing = Path(arguments.folder) / "timing"
    try:
        if not timing.is_dir():
            raise ReportError(f"{timing}: no timing folder")
        modes = sorted(entry for entry in timing.iterdir() if entry.is_dir())
        if not modes:
            raise ReportError(f"{timing}: no mode folders")
        output = []
        read = 0
        for mode in modes:
            corners = sorted((entry for entry in mode.iterdir() if entry.is_dir()), key=lambda entry: corner_key(entry.name))
            if not corners:
                raise ReportError(f"{mode}: no corner folders")
            for corner in corners:
                print(f"timing_paths: reading {corner}", file=sys.stderr)
                for check, report, path_type in (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min")):
                    described = worst_path(corner / report, path_type, scale)
                    output.extend(format_path(mode.name, corner.name, check, described))
                read += 1
        print("\n".join(output))
    except (ReportError, OSError, UnicodeDecodeError) as error:
        print(f"timing_paths: FAIL, {error}")
        return 1
    print(f"timing_paths: PASS, {read} mode and corner folders read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
