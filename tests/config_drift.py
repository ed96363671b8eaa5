#!/usr/bin/env python3
"""Each hot-spot sign-off configuration must equal its level's frozen one
except where the hot-spot ECO differs by design.

The hot-spot configurations are copies: signoff/lde_vote_ir.toml of
signoff/lde_vote.toml and signoff/lde_top_ir.toml of signoff/lde_top.toml.
A copy that misses a later change to its original judges the ECO's layout
against other rules (a copy without the BIST pin monitor once could not
build its bench). This compares the parsed tables and lists every
difference outside the keys that the ECO owns:

- files.odb and files.gds (the ECO's database and GDS),
- frozen (what the ECO keeps of the frozen layout),
- goal (the ECO's own aims),
- vars.partition_run and the partition macro's views and report (the top
  reads the partition's ECO views and its run).

Usage: config_drift.py [--self-test] [BASE IR]...
With no pairs it checks both levels. Exits 1 on any other difference.
"""

import copy
import sys
import tomllib

PAIRS = [
    ("signoff/lde_vote.toml", "signoff/lde_vote_ir.toml"),
    ("signoff/lde_top.toml", "signoff/lde_top_ir.toml"),
]

PARTITION_VIEW_KEYS = ("lef", "gds", "lib", "report")


def owned_by_eco(config):
    """The configuration without the keys that the ECO owns."""
    config = copy.deepcopy(config)
    files = config.get("files", {})
    files.pop("odb", None)
    files.pop("gds", None)
    config.pop("frozen", None)
    config.pop("goal", None)
    config.get("vars", {}).pop("partition_run", None)
    for macro in config.get("macro", []):
        if macro.get("name") == "lde_vote":
            for key in PARTITION_VIEW_KEYS:
                macro.pop(key, None)
    return config


def differences(base, other, path=""):
    """Readable differences between two parsed tables."""
    found = []
    if isinstance(base, dict) and isinstance(other, dict):
        for key in sorted(set(base) | set(other)):
            where = f"{path}.{key}" if path else key
            if key not in other:
                found.append(f"{where}: only in the frozen configuration")
            elif key not in base:
                found.append(f"{where}: only in the hot-spot configuration")
            else:
                found += differences(base[key], other[key], where)
    elif isinstance(base, list) and isinstance(other, list):
        if len(base) != len(other):
            found.append(f"{path}: {len(base)} entries in the frozen configuration, {len(other)} in the hot-spot one")
        for index, (a, b) in enumerate(zip(base, other)):
            found += differences(a, b, f"{path}[{index}]")
    elif base != other:
        found.append(f"{path}: {base!r} in the frozen configuration, {other!r} in the hot-spot one")
    return found


def compare_texts(base_text, ir_text):
    return differences(owned_by_eco(tomllib.loads(base_text)), owned_by_eco(tomllib.loads(ir_text)))


def self_test():
    base = 'design = "d.json"\n[files]\nodb = "a.odb"\n[[macro]]\nname = "m"\nmodel = ["x.v", "monitor.sv"]\n'
    same = 'design = "d.json"\n[files]\nodb = "b.odb"\n[frozen]\nstart = "a.odb"\n[[macro]]\nname = "m"\nmodel = ["x.v", "monitor.sv"]\n[[goal]]\nfigure = "ir_drop_mv"\nmax = 1.0\n'
    drifted = 'design = "d.json"\n[files]\nodb = "b.odb"\n[[macro]]\nname = "m"\n'
    ok = not compare_texts(base, same) and bool(compare_texts(base, drifted))
    print("config drift self-test " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def main(argv):
    if argv == ["--self-test"]:
        return self_test()
    if argv and len(argv) % 2:
        print(__doc__)
        return 2
    pairs = list(zip(argv[::2], argv[1::2])) if argv else PAIRS
    status = 0
    for base_path, ir_path in pairs:
        try:
            with open(base_path, encoding="utf-8") as base, open(ir_path, encoding="utf-8") as ir:
                found = compare_texts(base.read(), ir.read())
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {ir_path}: {error}")
            status = 1
            continue
        if found:
            status = 1
            print(f"FAIL {ir_path} differs from {base_path} outside the ECO's keys:")
            for line in found:
                print(f"  {line}")
        else:
            print(f"PASS {ir_path} equals {base_path} outside the ECO's keys")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
