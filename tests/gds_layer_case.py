#!/usr/bin/env python3
"""Bad input of scripts/gds_layers.py: two small layouts that differ on a base layer."""

# Writes BASE.gds with one box on M2 (20/0) and one on Active (11/0), and
# CHANGED.gds with the M2 box moved and the Active box widened.

import sys

import klayout.db as db


def write(path, m2_box, active_box):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ddc_case")
    top.shapes(layout.layer(20, 0)).insert(db.Box(*m2_box))
    top.shapes(layout.layer(11, 0)).insert(db.Box(*active_box))
    layout.write(path)


def main():
    if len(sys.argv) != 3:
        print("usage: gds_layer_case.py BASE.gds CHANGED.gds", file=sys.stderr)
        return 2
    write(sys.argv[1], (0, 0, 72, 1000), (0, 2000, 500, 2300))
    write(sys.argv[2], (144, 0, 216, 1000), (0, 2000, 600, 2300))
    print(f"gds_layer_case: wrote {sys.argv[1]} and {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
