#!/usr/bin/env python3
"""Names the pin of each gate that the stricter antenna probe lists.

For each gate polygon of the probe's report (antenna.lyrdb from
scripts/antenna_strict.sh) whose cumulative metal ratio is at least a given
fraction of the limit, this finds the placed cell that holds it in the GDS,
the cell's name in the DEF, and the labels of the net that the polygon's
GatPoly joins inside the cell (through Cont, Metal1, Via1 and Metal2), so
that the pin comes from the layout and not from a guess.

Usage (with the Python that has the klayout module):
  antenna_gate_pins.py GDS TOPCELL DEF REPORT.lyrdb [--above 0.9] [--limit 200]
Prints one line a gate: polygon, ratio, instance, master, pin labels.
Fails when a listed gate has no cell, no DEF name or no label.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

# IHP SG13G2 GDS layers
GATPOLY, CONT, METAL1, VIA1, METAL2 = (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
TEXTS = [(8, 25), (10, 25), (8, 2), (10, 2)]
TEXT_METAL = {(8, 25): "metal1", (8, 2): "metal1", (10, 25): "metal2", (10, 2): "metal2"}


def gates_from_report(report, above, limit):
    root = ET.parse(report).getroot()
    gates = {}
    for item in root.find("items").iter("item"):
        values = [value.text or "" for value in item.iter("value")]
        shape = next(value for value in values if value.startswith("polygon"))
        ratio = 0.0
        for value in values:
            match = re.match(r"^\[#(sum_m1_\w+)\] float: (\S+)$", value)
            if match:
                ratio = max(ratio, float(match.group(2)))
        gates[shape] = max(gates.get(shape, 0.0), ratio)
    return [(shape, ratio) for shape, ratio in gates.items() if ratio >= above * limit]


def parse_polygon(shape):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape)
    return kdb.DPolygon([kdb.DPoint(float(x), float(y)) for x, y in points])


def def_components(def_file):
    text = open(def_file).read()
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        found = re.match(r"^- (\S+) (\S+)(?: .*)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name, master, int(x) / 1000.0, int(y) / 1000.0, orient))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--above", type=float, default=0.9)
    parser.add_argument("--limit", type=float, default=200.0)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.topcell)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.topcell}")
    dbu = layout.dbu
    components = def_components(args.def_file)
    gates = sorted(gates_from_report(args.report, args.above, args.limit), key=lambda pair: -pair[1])
    if not gates:
        print(f"no gate at or above {args.above:g} of {args.limit:g}")
        return

    # Per cell: its netlist extracted once
    extracted = {}
    failures = 0
    for shape, ratio in gates:
        polygon = parse_polygon(shape)
        centre = polygon.bbox().center()
        point = kdb.Point(round(centre.x / dbu), round(centre.y / dbu))
        holders = [inst for inst in top.each_inst() if inst.bbox().contains(point)]
        holders = [inst for inst in holders if not layout.cell(inst.cell_index).name.startswith(("sg13g2_fill", "sg13g2_decap"))]
        if not holders:
            print(f"FAIL {shape}: no cell holds it")
            failures += 1
            continue
        inst = min(holders, key=lambda inst: inst.bbox().area())
        cell = layout.cell(inst.cell_index)
        local = inst.trans.inverted() * point

        if cell.cell_index() not in extracted:
            l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
            layers = {name: l2n.make_polygon_layer(layout.layer(*number), name)
                      for name, number in [("gatpoly", GATPOLY), ("cont", CONT), ("metal1", METAL1),
                                           ("via1", VIA1), ("metal2", METAL2)]}
            for a, b in [("gatpoly", "cont"), ("cont", "metal1"), ("metal1", "via1"), ("via1", "metal2")]:
                l2n.connect(layers[a], layers[b])
            for name in layers:
                l2n.connect(layers[name])
            for number in TEXTS:
                text_layer = l2n.make_text_layer(layout.layer(*number), f"text{number[0]}_{number[1]}")
                l2n.connect(layers[TEXT_METAL[number]], text_layer)
                layers[f"text{number[0]}_{number[1]}"] = text_layer
            l2n.extract_netlist()
            extracted[cell.cell_index()] = (l2n, layers)
        l2n, layers = extracted[cell.cell_index()]
        net = l2n.probe_net(layers["gatpoly"], local)
        labels = set()
        if net is not None:
            for name, layer in layers.items():
                if name.startswith("text"):
                    for text in l2n.shapes_of_net(net, layer, True).each():
                        labels.add(text.string)
            if net.name:
                labels.add(net.name)

        # The DEF name: the component of this master whose box holds the gate
        box = cell.bbox().to_dtype(dbu)
        candidates = [c for c in components if c[1] == cell.name
                      and c[2] - 0.01 <= centre.x <= c[2] + max(box.width(), box.height()) + 0.01
                      and c[3] - 0.01 <= centre.y <= c[3] + max(box.width(), box.height()) + 0.01]
        candidates.sort(key=lambda c: (c[2] - centre.x) ** 2 + (c[3] - centre.y) ** 2)
        name = candidates[0][0] if candidates else None
        if not labels or name is None:
            failures += 1
        print(f"{'FAIL ' if not labels or name is None else ''}{shape} ratio {ratio:.1f}: "
              f"{name or 'no DEF name'} ({cell.name}) pin {' '.join(sorted(labels)) or 'no label'}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
