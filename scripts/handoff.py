#!/usr/bin/env python3
"""Collects one revision's hand-off views into a folder of their own.

For each level: the routed database, GDS, netlist and SPEF of the routed layout, the SDC of each mode as the timer
wrote it on the routed netlist (handoff_sdc.mk), the frozen pin
file, the sign-off report, the LEF and the Liberty at each corner. The top adds the south pin order. A MANIFEST lists every file with its SHA-256. A missing file stops the script with an error, so that no
hand-off is written short.

    handoff.py --build BUILD --tree TREE --out FOLDER LEVEL:ROUTED_STAGE:REPORT ...
"""

import argparse
import hashlib
import os
import shutil
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PARTITIONS = ("camera", "merge")


def level_files(build, tree, level, routed, report):
    """(source, name in the hand-off) for every view of one level."""
    files = [
        (os.path.join(build, level, f"{routed}.odb"), f"{level}.odb"),
        (os.path.join(build, level, "final.gds"), f"{level}.gds"),
        (os.path.join(build, level, "final.v"), f"{level}.v"),
        (os.path.join(build, level, "final.spef"), f"{level}.spef"),
        (os.path.join(tree, "flow", level, "pins.txt"), f"{level}_pins.txt"),
        (os.path.join(build, "signoff", report, "report.json"), f"{level}_signoff.json"),
    ]
    files += [(os.path.join(build, level, f"handoff_{mode}.sdc"), f"{level}_{mode}.sdc") for mode in MODES]
    files.append((os.path.join(build, level, f"{level}.lef"), f"{level}.lef"))
    files += [(os.path.join(build, level, f"{level}_{corner}.lib"), f"{level}_{corner}.lib") for corner in CORNERS]
    if level not in PARTITIONS:
        files.append((os.path.join(tree, "flow", level, "south_pins.txt"), "south_pin_order.txt"))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, help="build folder of the revision")
    parser.add_argument("--tree", required=True, help="source tree of the revision (constraints and pin files)")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("levels", nargs="+", help="LEVEL:ROUTED_STAGE:REPORT, REPORT naming the sign-off run")
    args = parser.parse_args()

    files = []
    for entry in args.levels:
        parts = entry.split(":")
        if len(parts) != 3:
            sys.exit(f"handoff: '{entry}' is not LEVEL:ROUTED_STAGE:REPORT")
        level, routed, report = parts
        files += [(source, os.path.join(level, name)) for source, name in
                  level_files(args.build, args.tree, level, routed, report)]
    missing = [source for source, _ in files if not os.path.isfile(source)]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    lines = []
    for source, name in files:
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        lines.append(f"{sha256(target)}  {name}")
    with open(os.path.join(args.out, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {len(files)} files in {args.out}")


if __name__ == "__main__":
    main()
