#!/usr/bin/env python3
"""Mark the spare cell groups on the layout picture.

Usage: mark_spares.py PICTURE SPARE_LIST DEF

Reads the picture that scripts/layout_picture.tcl wrote, finds the die in it
as the extent of everything that is not background, and draws a yellow frame
2 um outside each spare group's cells, from the spare list (instance, cell,
x, y, orientation, group; x and y the lower-left corner in um), taking each
cell as at most 1.4 um wide. The DEF gives the die size. Needs KLayout's Python module for the
PNG. Fails when the picture's die differs from the DEF's shape by over 2%.
"""
import re
import sys

import klayout.lay as lay

YELLOW = 0xFFFFFF00
PAD_UM = 2.0
ROW_UM = 0.27


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) / units for value in box.groups())
    return x1 - x0, y1 - y0


def main(picture, spare_list, def_path):
    die_w, die_h = die_size(def_path)
    image = lay.PixelBuffer.read_png(picture)
    width, height = image.width(), image.height()
    background = image.pixel(0, 0)
    columns = [x for x in range(width) if any(image.pixel(x, y) != background for y in range(0, height, 4))]
    rows = [y for y in range(height) if any(image.pixel(x, y) != background for x in range(0, width, 4))]
    if not columns or not rows:
        sys.exit("mark_spares: FAIL, the picture is empty")
    left, right, top, bottom = columns[0], columns[-1], rows[0], rows[-1]
    scale_x = (right - left) / die_w
    scale_y = (bottom - top) / die_h
    if abs(scale_x - scale_y) / scale_x > 0.02:
        sys.exit("mark_spares: FAIL, the picture's die (%d x %d px) is not the DEF's shape" % (right - left, bottom - top))

    groups = {}
    with open(spare_list) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, cell, x, y, orient, group = line.split()[:6]
            box = groups.setdefault(group, [float(x), float(y), float(x), float(y)])
            box[0] = min(box[0], float(x))
            box[1] = min(box[1], float(y))
            box[2] = max(box[2], float(x) + 1.4)
            box[3] = max(box[3], float(y) + ROW_UM)
    if not groups:
        sys.exit("mark_spares: FAIL, no spare cell in %s" % spare_list)

    def pixel_x(um):
        return int(round(left + um * scale_x))

    def pixel_y(um):
        return int(round(bottom - um * scale_y))

    for box in groups.values():
        x0, x1 = pixel_x(box[0] - PAD_UM), pixel_x(box[2] + PAD_UM)
        y0, y1 = pixel_y(box[3] + PAD_UM), pixel_y(box[1] - PAD_UM)
        for thickness in range(2):
            for x in range(max(x0, 0), min(x1, width - 1) + 1):
                for y in (y0 + thickness, y1 - thickness):
                    if 0 <= y < height:
                        image.set_pixel(x, y, YELLOW)
            for y in range(max(y0, 0), min(y1, height - 1) + 1):
                for x in (x0 + thickness, x1 - thickness):
                    if 0 <= x < width:
                        image.set_pixel(x, y, YELLOW)
    image.write_png(picture)
    print("mark_spares: %d groups framed on %s" % (len(groups), picture))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
