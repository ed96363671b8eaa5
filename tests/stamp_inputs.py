#!/usr/bin/env python3
"""Every project file that a flow stage may source, run or read is in its stamp.

Reads make's database of the Makefile, finds each stage that depends on a
stamp of the two levels, and follows the stage's scripts through every path
of the repository that they name outside comments: sourced and executed Tcl,
read SDC and the files those source. A variable other than the level matches
any name, so that a path chosen by a setting counts at every setting. Paths
outside the repository (the kit, the flow's platform, build outputs) are
left out.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

LEVELS = ("lde_vote", "lde_top")
PATH_TOKEN = re.compile(r"(?<![\w/.$])((?:flow|constraints|scripts)/[\w$/.{}():-]*[\w}])")


def fail(message):
    print(f"STAMP INPUTS FAIL: {message}")
    sys.exit(1)


def make_database(root, makefile):
    result = subprocess.run(
        ["make", "--no-print-directory", "-pn", "-f", makefile, "BUILD=build", "FORCE"],
        cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"make -pn exited with {result.returncode}: {result.stderr.strip()[:300]}")
    return result.stdout


def parse_rules(database):
    """Target -> (prerequisites, recipe lines) for the file targets."""
    rules = {}
    lines = database.splitlines()
    in_files = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("# Files"):
            in_files = True
        elif line.startswith("# files hash-table stats") or line.startswith("# VPATH Search Paths"):
            in_files = False
        if in_files and not line.startswith(("#", "\t", " ")) and ":" in line and not line.startswith("."):
            target, _, rest = line.partition(":")
            if rest.startswith("="):
                index += 1
                continue
            prerequisites = [word for word in rest.replace("|", " ").split() if word != "FORCE"]
            recipe = []
            index += 1
            while index < len(lines) and lines[index] and not (
                    not lines[index].startswith(("#", "\t")) and ":" in lines[index]):
                if lines[index].startswith("\t"):
                    recipe.append(lines[index][1:])
                index += 1
            rules[target.strip()] = (prerequisites, recipe)
            continue
        index += 1
    return rules


def stage_scripts(recipe):
    """(level, script) pairs that a recipe runs."""
    scripts = []
    text = " ".join(recipe)
    for level, script in re.findall(r"(?:openroad|yosys)_stage,(lde_\w+),([^,)]+)", text):
        if script.startswith("flow/") and script.endswith(".tcl"):
            scripts.append((level, script))
        elif "yosys_stage" in text:
            scripts.append((level, "flow/synth.tcl"))
    for level, script in re.findall(r"LEVEL=(lde_\w+)\b[^;]*?-exit (flow/\S+\.tcl)", text):
        scripts.append((level, script))
    return sorted(set(scripts))


def named_paths(path, level, tracked):
    """Repository files that the file at path names outside its comments."""
    found = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            for token in PATH_TOKEN.findall(line):
                token = token.replace("$level", level).replace("${level}", level)
                token = token.replace("$::env(LEVEL)", level)
                if "$" in token:
                    pattern = re.escape(token)
                    pattern = re.sub(r"\\\$(?:\\:\\:)?(?:\\\{)?[\w:]+(?:\\\([\w]+\\\))?(?:\\\})?", r"[^/]+", pattern)
                    matches = {name for name in tracked if re.fullmatch(pattern, name)}
                    found |= matches
                elif token in tracked:
                    found.add(token)
    found.discard(os.path.relpath(path))
    return found


def closure(root, level, script, tracked):
    seen = set()
    queue = [script]
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        full = os.path.join(root, name)
        if not os.path.isfile(full):
            fail(f"{name}, named by a stage of {level}, is not a file")
        if name.endswith((".tcl", ".sdc", ".script")):
            queue.extend(sorted(named_paths(full, level, tracked) - seen))
    return seen


def check(root, makefile):
    tracked = set(subprocess.run(["git", "ls-files"], cwd=root, capture_output=True,
                                 text=True, check=True).stdout.split())
    rules = parse_rules(make_database(root, makefile))
    stamps = {target: prerequisites for target, (prerequisites, _) in rules.items()
              if target.endswith(".stamp") and any(f"/{level}/" in target for level in LEVELS)}
    if not stamps:
        fail("no stamp of either level in make's database")
    stages = 0
    missing = []
    for target, (prerequisites, recipe) in sorted(rules.items()):
        own = [name for name in prerequisites if name in stamps]
        if not own or target.endswith(".stamp"):
            continue
        scripts = stage_scripts(recipe)
        if not scripts:
            fail(f"{target} depends on {own[0]} but no stage script was found in its recipe")
        listed = set()
        for stamp in own:
            listed |= set(stamps[stamp])
        for level, script in scripts:
            stages += 1
            needed = closure(root, level, script, tracked)
            for name in sorted(needed - listed):
                missing.append(f"{target}: {name} (through {script}) is not in {', '.join(own)}")
    if stages == 0:
        fail("no stage found")
    if missing:
        for line in missing:
            print(line)
        fail(f"{len(missing)} files read by stages are missing from their stamps")
    print(f"STAMP INPUTS PASS: {stages} stage scripts of {len(stamps)} stamps, every file they read is stamped")


def self_test(root):
    """The check must fail on a Makefile whose tree stamp lacks flow/clock_trunk.tcl."""
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(root, "Makefile"), encoding="utf-8") as handle:
            text = handle.read()
        rule = "$(VOTE)/cts.stamp: flow/cts.tcl flow/clock_trunk.tcl"
        if rule not in text:
            fail("self-test: the partition's tree stamp rule was not found")
        bad = os.path.join(folder, "Makefile")
        with open(bad, "w", encoding="utf-8") as handle:
            handle.write(text.replace(rule, "$(VOTE)/cts.stamp: flow/cts.tcl"))
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--makefile", bad],
                                cwd=root, capture_output=True, text=True)
        if result.returncode == 0 or "build/lde_vote/5_cts.odb: flow/clock_trunk.tcl" not in result.stdout:
            print(result.stdout)
            fail("self-test: a tree stamp without flow/clock_trunk.tcl passed")
    print("STAMP INPUTS SELF-TEST PASS: a tree stamp without flow/clock_trunk.tcl fails")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True,
                          text=True, check=True).stdout.strip()
    if shutil.which("make") is None:
        fail("make is not installed")
    if arguments.self_test:
        self_test(root)
    else:
        check(root, os.path.abspath(arguments.makefile))


if __name__ == "__main__":
    main()
