#!/usr/bin/env python3
"""Digest of a layout's base layers and placed instances, and its check.

A metal-only ECO may change no layer below Metal1 and no placed instance.
This script reads a GDS (every layer that is not a metal or via layer of
the interconnect stack, Cont included) and the DEF of the same database
(its COMPONENTS: name, master, location, orientation), and writes one
digest per layer and one of the instance list.

  write GDS DEF TOPCELL OUT.json --source TEXT
      writes the digests, with TEXT naming the build and commit they came
      from
  check GDS DEF TOPCELL REFERENCE.json
      computes the same digests and fails unless every layer and the
      instance list equal the reference's

Run with the Python that has the klayout module ($PYTHON_EXE). Each layer's
shapes are flattened into the top cell's coordinates and merged, so the
digest depends on the geometry alone and not on how the hierarchy holds it.
"""

import argparse
import hashlib
import json
import re
import sys

# Interconnect stack of IHP SG13G2 (GDS layer numbers, every datatype):
# Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1,
# TopMetal1, TopVia2, TopMetal2
STACK = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_digests(gds, topcell):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds} could not be read: {error}")
    top = layout.cell(topcell)
    if top is None:
        fail(f"{gds} has no cell {topcell}")
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in STACK:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        lines = sorted(str(polygon) for polygon in region.each())
        if not lines:
            continue
        digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        digests[f"{info.layer}/{info.datatype}"] = {"polygons": len(lines), "sha256": digest}
    if not digests:
        fail(f"{gds} has no shape below Metal1")
    if "6/0" not in digests:
        fail(f"{gds} has no Cont (6/0) shape")
    return digests


def instance_digest(def_file):
    try:
        text = open(def_file).read()
    except OSError as error:
        fail(f"{def_file} could not be read: {error}")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{def_file} has no COMPONENTS section")
    count = int(match.group(1))
    entries = []
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.match(r"^- (\S+) (\S+)(?: .*)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not found:
            unplaced = re.match(r"^- (\S+) (\S+)", statement)
            if unplaced:
                fail(f"{def_file}: component {unplaced.group(1)} is not placed")
            fail(f"{def_file}: unparsed component {statement[:120]!r}")
        entries.append(" ".join(found.groups()))
    if len(entries) != count:
        fail(f"{def_file} declares {count} components and lists {len(entries)}")
    entries.sort()
    digest = hashlib.sha256("\n".join(entries).encode()).hexdigest()
    return {"count": count, "sha256": digest}, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("topcell")
    parser.add_argument("json_file")
    parser.add_argument("--source", help="build and commit that the written digests come from")
    args = parser.parse_args()

    layers = layer_digests(args.gds, args.topcell)
    instances, entries = instance_digest(args.def_file)

    if args.action == "write":
        if not args.source:
            fail("write needs --source")
        record = {
            "generator": "scripts/base_layers.py write",
            "source": args.source,
            "topcell": args.topcell,
            "layers": layers,
            "instances": instances,
        }
        with open(args.json_file, "w") as handle:
            json.dump(record, handle, indent=1, sort_keys=True)
            handle.write("\n")
        print(f"wrote {len(layers)} layer digests and {instances['count']} instances to {args.json_file}")
        return

    try:
        reference = json.load(open(args.json_file))
        ref_layers, ref_instances = reference["layers"], reference["instances"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"reference {args.json_file} could not be read: {error}")
    print(f"reference: {reference.get('source', 'no source named')}")
    differ = []
    for name in sorted(set(layers) | set(ref_layers)):
        mine, theirs = layers.get(name), ref_layers.get(name)
        if mine == theirs:
            print(f"  layer {name:8s} equal     {mine['polygons']} polygons")
        else:
            differ.append(f"layer {name}")
            print(f"  layer {name:8s} DIFFERS   {mine and mine['polygons']} polygons, reference {theirs and theirs['polygons']}")
    if instances == ref_instances:
        print(f"  instances        equal     {instances['count']}")
    else:
        differ.append("instance list")
        print(f"  instances        DIFFERS   {instances['count']}, reference {ref_instances['count']}")
    if differ:
        fail(f"{len(differ)} differ from the reference: {', '.join(differ)}")
    print(f"BASE LAYERS PASS {len(layers)} layers and {instances['count']} instances equal the reference")


if __name__ == "__main__":
    main()
