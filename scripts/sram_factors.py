#!/usr/bin/env python3
"""Corner factors for the SRAM macros' typical-only timing.

The SRAM views are characterised at TT only. This script measures how far the
kit's own cells move between TT and the SS and FF corners, over the cells that
the routed design uses most and the cells on its worst paths, at the table
points within the design's slew and load range:

  late factor  = the largest SS/TT ratio of any delay table point
  early factor = the smallest FF/TT ratio of any delay table point

A table point is within range when its input slew and its load are at most
the largest that any instance of the cell sees at SS (the first point of an
index where the design stays below it). A point counts only where the TT
delay is at least half its input slew: an SRAM's clock to output is a long
intrinsic delay (218 ps against a clock slew of at most 60 ps), while at a
point that the input ramp dominates the delay tends to zero and the ratios
diverge (a NAND2x1 in SLVT reads 20 there).

Inputs: the cell ranges that scripts/cell_ranges.tcl writes (instances,
largest input slew and load of each master at SS) and its worst path report.
With --sdc, the SRAM derates in the constraints must bound the factors: the
late derate at least the late factor, the early one at most the early factor.
Exit status 1 on any failure: a cell missing from a corner's Liberty, tables
whose indices differ between corners, an unread input, or derates that don't
bound the factors.
"""

import argparse
import glob
import gzip
import math
import os
import re
import sys
from pathlib import Path

CORNERS = ("TT", "SS", "FF")
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
PATH_CELL = re.compile(r"\(([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


class FactorError(Exception):
    pass


def read_ranges(path):
    ranges = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise FactorError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise FactorError(f"{path}:{number}: unparsed line: {line}")
        master, count, slew, load = fields
        try:
            ranges[master] = (int(count), float(slew), float(load))
        except ValueError:
            raise FactorError(f"{path}:{number}: unparsed line: {line}")
    if not ranges:
        raise FactorError(f"{path}: no cell")
    return ranges


def read_path_cells(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise FactorError(f"cannot read {path}: {error}")
    if "Startpoint:" not in text:
        raise FactorError(f"{path}: no path")
    return sorted(set(PATH_CELL.findall(text)))


def cell_class(master):
    base = master.split("_ASAP7")[0]
    if SEQUENTIAL.match(base):
        return "flip-flop"
    if base.startswith("BUF"):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    return "logic"


def pick_cells(ranges, path_cells, cover):
    """The masters that cover a share of each class's instances, and the
    cells on the worst paths."""
    picked = {}
    for kind in ("flip-flop", "buffer", "inverter"):
        masters = sorted((m for m in ranges if cell_class(m) == kind),
                         key=lambda m: (-ranges[m][0], m))
        total = sum(ranges[m][0] for m in masters)
        taken = 0
        for master in masters:
            if taken >= cover * total:
                break
            picked[master] = kind
            taken += ranges[master][0]
    for master in path_cells:
        if master not in ranges:
            raise FactorError(f"path cell {master} is not in the cell ranges")
        picked.setdefault(master, "path " + cell_class(master))
    return picked


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Liberty:
    """The cells of one corner and Vt, read on demand."""

    def __init__(self, lib_dir, vt, corner):
        pattern = os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")
        self.files = sorted(f for f in glob.glob(pattern) if "_FAKE" not in f)
        if not self.files:
            raise FactorError(f"no {vt} {corner} Liberty in {lib_dir}")
        self.texts = {}
        self.templates = {}

    def text(self, path):
        if path not in self.texts:
            with open_text(path) as handle:
                self.texts[path] = handle.read()
            self.templates[path] = templates(self.texts[path])
        return self.texts[path]

    def cell(self, name):
        head = re.compile(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{")
        for path in self.files:
            text = self.text(path)
            match = head.search(text)
            if match:
                body = group_body(text, match.end() - 1)
                return path, body, self.templates[path]
        return None, None, None


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise FactorError("unbalanced braces in a Liberty group")


def templates(text):
    result = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = group_body(text, match.end() - 1)
        variables = dict(re.findall(r"(variable_[12])\s*:\s*(\w+)\s*;", body))
        result[match.group(1)] = variables
    return result


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def delay_tables(body, template_vars):
    """Every cell_rise and cell_fall table of a cell, keyed by output pin,
    related pin, timing type and sense, condition and edge."""
    tables = {}
    for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, pin_match.end() - 1)
        for timing_match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_body = group_body(pin_body, timing_match.end() - 1)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", timing_body)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", timing_body)
            sense = re.search(r"timing_sense\s*:\s*\"?(\w+)\"?\s*;", timing_body)
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"\s*;", timing_body)
            related = related.group(1) if related else "?"
            kind = kind.group(1) if kind else "combinational"
            sense = sense.group(1) if sense else ""
            when = when.group(1) if when else ""
            for edge in ("cell_rise", "cell_fall"):
                table_match = re.search(r"\b" + edge + r"\s*\(\s*(\w+)\s*\)\s*\{", timing_body)
                if not table_match:
                    continue
                table_body = group_body(timing_body, table_match.end() - 1)
                index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", table_body)
                index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"\s*\)", table_body)
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not (index_1 and index_2 and values):
                    raise FactorError(f"table {edge} of pin {pin_match.group(1)} has no indices or values")
                first = numbers(index_1.group(1))
                second = numbers(index_2.group(1))
                grid = numbers(values.group(1))
                if len(grid) != len(first) * len(second):
                    raise FactorError(f"table {edge} of pin {pin_match.group(1)} has {len(grid)} values")
                variables = template_vars.get(table_match.group(1), {})
                slew_first = variables.get("variable_1", "input_net_transition") == "input_net_transition"
                key = (pin_match.group(1), related, kind, sense, when, edge)
                if key in tables:
                    raise FactorError(f"two {edge} tables for arc {key}")
                tables[key] = (first, second, grid, slew_first)
    return tables


def within(index, limit):
    """The table points at or below the limit, or the first one."""
    chosen = [position for position, value in enumerate(index) if value <= limit]
    return chosen or [0]


def measure(cell, ranges, libs):
    _, slew_max, load_max = ranges[cell]
    match = CELL_NAME.match(cell)
    if not match:
        raise FactorError(f"cell {cell} has no Vt suffix of the kit")
    vt = VT_OF_SUFFIX[match.group(2)]
    tables = {}
    for corner in CORNERS:
        key = (vt, corner)
        path, body, template_vars = libs[key].cell(cell)
        if body is None:
            raise FactorError(f"cell {cell} is not in the {vt} {corner} Liberty ({len(libs[key].files)} files)")
        tables[corner] = delay_tables(body, template_vars)
        if not tables[corner]:
            raise FactorError(f"cell {cell} has no delay table at {corner}")
    # Every arc at TT must be at SS and FF; arcs that only one corner has
    # (some FF views split an arc by condition) are left out.
    for corner in ("SS", "FF"):
        missing = set(tables["TT"]) - set(tables[corner])
        if missing:
            raise FactorError(f"cell {cell} lacks arc {sorted(missing)[0]} at {corner}")
    slow, fast, points, skipped = [], [], 0, 0
    for key, (first, second, grid, slew_first) in tables["TT"].items():
        for corner in ("SS", "FF"):
            other = tables[corner][key]
            if other[0] != first or other[1] != second:
                raise FactorError(f"cell {cell} arc {key} has other table indices at {corner}")
        slews, loads = (first, second) if slew_first else (second, first)
        slew_points = within(slews, slew_max)
        load_points = within(loads, load_max)
        for s in slew_points:
            for l in load_points:
                i, j = (s, l) if slew_first else (l, s)
                position = i * len(second) + j
                typical = grid[position]
                if typical < 0.5 * slews[s]:
                    skipped += 1
                    continue
                slow.append(tables["SS"][key][2][position] / typical)
                fast.append(tables["FF"][key][2][position] / typical)
                points += 1
    if not points:
        raise FactorError(f"cell {cell} has no table point in range")
    return {"slow": (min(slow), max(slow)), "fast": (min(fast), max(fast)), "points": points,
            "skipped": skipped,
            "slew": slew_max, "load": load_max, "vt": vt}


def sdc_derates(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise FactorError(f"cannot read {path}: {error}")
    values = {}
    for name in ("sram_late_derate", "sram_early_derate"):
        match = re.search(r"^\s*set\s+" + name + r"\s+([0-9.]+)\s*$", text, re.M)
        if not match:
            raise FactorError(f"{path} sets no {name}")
        values[name] = float(match.group(1))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("ranges", help="cell ranges from scripts/cell_ranges.tcl")
    parser.add_argument("--paths", help="worst path report (default: RANGES.paths)")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--cover", type=float, default=0.9,
                        help="share of each class's instances that the picked masters cover")
    parser.add_argument("--report", help="write the table as reStructuredText here")
    parser.add_argument("--sdc", help="constraints whose SRAM derates must bound the factors")
    args = parser.parse_args()
    try:
        ranges = read_ranges(args.ranges)
        path_cells = read_path_cells(args.paths or args.ranges + ".paths")
        picked = pick_cells(ranges, path_cells, args.cover)
        libs = {}
        for vt in VT_OF_SUFFIX.values():
            for corner in CORNERS:
                libs[(vt, corner)] = Liberty(args.lib_dir, vt, corner)
        rows = []
        for cell in sorted(picked, key=lambda c: (picked[c].startswith("path"), picked[c], -ranges[c][0], c)):
            result = measure(cell, ranges, libs)
            rows.append((cell, picked[cell], ranges[cell][0], result))
        late = max(row[3]["slow"][1] for row in rows)
        early = min(row[3]["fast"][0] for row in rows)
        late_factor = math.ceil(late * 100 - 1e-9) / 100
        early_factor = math.floor(early * 100 + 1e-9) / 100
        header = ("cell", "class", "instances", "slew ps", "load fF", "points", "SS/TT", "FF/TT")
        table = []
        for cell, kind, count, result in rows:
            table.append((cell, kind, str(count), f"{result['slew']:.1f}", f"{result['load']:.2f}",
                          str(result["points"]),
                          f"{result['slow'][0]:.3f} - {result['slow'][1]:.3f}",
                          f"{result['fast'][0]:.3f} - {result['fast'][1]:.3f}"))
        widths = [max(len(str(x)) for x in column) for column in zip(header, *table)]
        rule = "  ".join("=" * w for w in widths)
        lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
        lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in table]
        lines.append(rule)
        instances = sum(ranges[m][0] for m in ranges)
        covered = sum(count for _, _, count, _ in rows)
        summary = [
            f"sram_factors: {len(rows)} cells, {covered} of {instances} standard cell instances",
            f"sram_factors: largest SS/TT {late:.3f}, smallest FF/TT {early:.3f}",
            f"sram_factors: late factor {late_factor:.2f}, early factor {early_factor:.2f}",
        ]
        for line in lines + summary:
            print(line if line.startswith("sram_factors") else "sram_factors: " + line)
        if args.report:
            Path(args.report).write_text("\n".join(lines) + "\n\n" + "\n".join(summary) + "\n")
        if args.sdc:
            derates = sdc_derates(args.sdc)
            if derates["sram_late_derate"] < late_factor:
                raise FactorError(f"the constraints' late SRAM derate {derates['sram_late_derate']} is under {late_factor:.2f}")
            if derates["sram_early_derate"] > early_factor:
                raise FactorError(f"the constraints' early SRAM derate {derates['sram_early_derate']} is over {early_factor:.2f}")
            print(f"sram_factors: the constraints' SRAM derates {derates['sram_late_derate']} and "
                  f"{derates['sram_early_derate']} bound the factors")
    except FactorError as error:
        print(f"sram_factors: FAIL, {error}")
        return 1
    print("sram_factors: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
