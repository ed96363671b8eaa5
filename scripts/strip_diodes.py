"""Writes a copy of a layout whose antenna diodes have no diffusion.

The stricter antenna probe (scripts/antenna_strict.sh) must fail on a
partition whose gates lose their diodes: this makes that bad input from the
partition's own GDS. Every shape on Activ (1/0) inside the diode cell
sg13g2_antennanp is removed, so the cell keeps its metal and contacts but
no longer forms a diode. Fails when the cell, its Activ shapes or its
placements are missing.

Usage: $PYTHON_EXE scripts/strip_diodes.py IN.gds OUT.gds
"""
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"
ACTIV = (1, 0)


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    source, target = argv[1], argv[2]
    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        print(f"FAIL {source} could not be read: {error}")
        return 1
    cell = layout.cell(DIODE)
    if cell is None:
        print(f"FAIL {source} has no cell {DIODE}")
        return 1
    placements = sum(1 for _ in cell.each_parent_inst())
    layer = layout.find_layer(*ACTIV)
    if layer is None:
        print(f"FAIL {source} has no layer {ACTIV[0]}/{ACTIV[1]}")
        return 1
    shapes = cell.shapes(layer)
    removed = shapes.size()
    if removed == 0 or placements == 0:
        print(f"FAIL {DIODE} has {removed} Activ shapes and {placements} placements")
        return 1
    shapes.clear()
    layout.write(target)
    print(f"DIODES STRIPPED: {removed} Activ shapes removed from {DIODE}, "
          f"placed {placements} times in the parent cells, written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
