#!/usr/bin/env python3
"""Draws a GDS, whole or one area of it, to a PNG with the kit's layer colours.

Usage (with the Python that has the klayout module):
  layout_picture.py GDS TOPCELL OUT.png WIDTH HEIGHT [X0 Y0 X1 Y1]
The area is in um; without it the whole top cell is drawn. Every layer of
the kit's layer properties is shown, with the hierarchy expanded to the
leaf cells. Fails when the GDS, its top cell or the kit's layer properties
cannot be read, or when no picture is written.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) not in (6, 10):
        sys.exit(__doc__)
    gds, topcell, out = sys.argv[1], sys.argv[2], sys.argv[3]
    width, height = int(sys.argv[4]), int(sys.argv[5])
    properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout",
                              "tech", "sg13g2.lyp")
    for path in (gds, properties):
        if not os.path.isfile(path):
            sys.exit(f"FAIL {path} is missing")
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    layout = view.cellview(0).layout()
    if not layout.has_cell(topcell):
        sys.exit(f"FAIL {gds} has no cell {topcell}")
    view.cellview(0).cell_name = topcell
    view.load_layer_props(properties)
    view.max_hier()
    if len(sys.argv) == 10:
        x0, y0, x1, y1 = (float(value) for value in sys.argv[6:10])
        view.zoom_box(db.DBox(x0, y0, x1, y1))
    else:
        view.zoom_fit()
    if os.path.exists(out):
        os.remove(out)
    view.save_image(out, width, height)
    if not os.path.isfile(out) or os.path.getsize(out) == 0:
        sys.exit(f"FAIL no picture written to {out}")
    print(f"{out}: {gds} ({topcell}), {width} x {height} pixels")


if __name__ == "__main__":
    main()
