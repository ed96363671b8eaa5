#!/usr/bin/env python3
"""Bad inputs for the base-layer check (scripts/base_layers.py).

From a good GDS and DEF of the partition, writes two bad pairs into OUT:

  moved/  one logic cell moved east by one site (0.48 um), in the GDS and
          in the DEF
  diode/  one sg13g2_antennanp added over a filler's place, in the GDS and
          in the DEF

Usage (with the Python that has the klayout module):
  bad_inputs.py GOOD.gds GOOD.def TOPCELL OUT
"""

import os
import re
import sys

import klayout.db as kdb

SITE = 480  # DEF units of 1 nm


def main():
    gds, def_file, topcell, out = sys.argv[1:5]
    text = open(def_file).read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"{def_file} has no COMPONENTS section")
    body = match.group(2)

    # The first placed logic cell in orientation N, whose GDS origin is its
    # DEF location: not a filler, decap, tie cell or diode
    found = re.search(r"^\s*- (\S+) (sg13g2_(?!fill|decap|tiehi|tielo|antenna)\w+)(?: \+ SOURCE \w+)? \+ PLACED \( (\d+) (\d+) \) (N) ;$",
                      body, re.M)
    if not found:
        sys.exit("no placed logic cell found")
    name, master, x, y, orient = found.groups()
    x, y = int(x), int(y)

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    dbu = layout.dbu
    scale = round(0.001 / dbu)  # GDS units per DEF nm

    # moved: the instance whose cell is the master and whose placement
    # matches the DEF origin, found by its bounding box's cell
    os.makedirs(f"{out}/moved", exist_ok=True)
    moved_def = text.replace(found.group(0),
                             found.group(0).replace(f"( {x} {y} )", f"( {x + SITE} {y} )"), 1)
    open(f"{out}/moved/bad.def", "w").write(moved_def)
    master_cell = layout.cell(master)
    if master_cell is None:
        sys.exit(f"{gds} has no cell {master}")
    target = None
    for inst in top.each_inst():
        if inst.cell_index != master_cell.cell_index():
            continue
        disp = inst.trans.disp
        if disp.x == x * scale and disp.y == y * scale and not inst.trans.is_mirror():
            target = inst
            break
    if target is None:
        sys.exit(f"no instance of {master} at ({x}, {y}) in {gds}")
    trans = target.trans
    target.trans = kdb.Trans(trans.rot, trans.is_mirror(), trans.disp.x + SITE * scale, trans.disp.y)
    layout.write(f"{out}/moved/bad.gds")
    # put it back for the next copy
    target.trans = trans

    # diode: an antenna cell at a filler's place
    os.makedirs(f"{out}/diode", exist_ok=True)
    filler = re.search(r"^\s*- (\S+) (sg13g2_fill_\d)(?: \+ SOURCE \w+)? \+ PLACED \( (\d+) (\d+) \) (\S+) ;$", body, re.M)
    if not filler:
        sys.exit("no filler found")
    fx, fy, forient = int(filler.group(3)), int(filler.group(4)), filler.group(5)
    count = int(match.group(1))
    diode_def = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;", 1)
    diode_def = diode_def.replace("END COMPONENTS",
                                  f"    - BAD_DIODE sg13g2_antennanp + PLACED ( {fx} {fy} ) {forient} ;\nEND COMPONENTS", 1)
    open(f"{out}/diode/bad.def", "w").write(diode_def)
    diode_cell = layout.cell("sg13g2_antennanp")
    if diode_cell is None:
        sys.exit(f"{gds} has no sg13g2_antennanp cell")
    mirror = forient in ("FS", "S", "MX")
    origin_y = fy * scale + (diode_cell.bbox().height() if mirror else 0)
    top.insert(kdb.CellInstArray(diode_cell.cell_index(), kdb.Trans(0, mirror, fx * scale, origin_y)))
    layout.write(f"{out}/diode/bad.gds")
    print(f"moved {name} ({master}) by one site; added an antenna diode at ({fx}, {fy}) {forient}")


if __name__ == "__main__":
    main()
