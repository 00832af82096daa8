#!/usr/bin/env python3
"""GDS layers that differ between two layouts."""

# Compares every layer of the top cells of two GDS files, with their
# hierarchy flattened, and writes the layers whose shapes differ, with the
# area of their difference. A change in metal only must list no base layer.
# Runs in KLayout's Python module, which PYTHON_EXE names.

import re
import sys

import klayout.db as db


# Read the names of the kit's layers from its layer properties
# A routing layer is a metal M1 to M9 or a via V1 to V9; every other layer,
# V0 included, belongs to the base layers.
def layer_names(path):
    with open(path) as file:
        text = file.read()
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def is_routing(name):
    return re.match(r"^[MV][1-9]\b", name) is not None


def layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def main():
    if len(sys.argv) != 5:
        print("usage: gds_layers.py LAYERS.lyp BASE.gds CHANGED.gds OUTPUT", file=sys.stderr)
        return 2
    names_path, base_path, changed_path, output = sys.argv[1:]
    names = layer_names(names_path)
    if not names:
        print(f"gds_layers: FAIL, no layer names in {names_path}")
        return 1
    base = db.Layout()
    base.read(base_path)
    changed = db.Layout()
    changed.read(changed_path)
    base_layers = layers(base)
    changed_layers = layers(changed)
    print(f"gds_layers: {len(base_layers)} layers in {base_path}, {len(changed_layers)} in {changed_path}")

    # Compare each layer flat
    rows = []
    for key in sorted(set(base_layers) | set(changed_layers)):
        before = db.Region()
        after = db.Region()
        if key in base_layers:
            before = db.Region(base.top_cell().begin_shapes_rec(base_layers[key]))
        if key in changed_layers:
            after = db.Region(changed.top_cell().begin_shapes_rec(changed_layers[key]))
        difference = before ^ after
        area = difference.area() * base.dbu * base.dbu
        name = names.get(key, "unnamed")
        print(f"gds_layers: layer {key[0]}/{key[1]} ({name}): {'differs' if not difference.is_empty() else 'equal'}")
        if not difference.is_empty():
            rows.append((key, area, len(difference)))

    with open(output, "w") as file:
        file.write(f"# GDS layers that differ, written by scripts/gds_layers.py\n")
        file.write("# layer/datatype, name, area of the difference in um2, shapes of the difference\n")
        for (layer, datatype), area, count in rows:
            file.write(f"{layer}/{datatype} {names.get((layer, datatype), 'unnamed').replace(' ', '_')} {area:.4f} {count}\n")
    base_changed = [key for key, _, _ in rows if not is_routing(names.get(key, ""))]
    print(f"gds_layers: {len(rows)} layers differ, written to {output}")
    if base_changed:
        print(f"gds_layers: FAIL, base layers differ: {base_changed}")
        return 1
    print("gds_layers: PASS, no base layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
