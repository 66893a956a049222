#!/usr/bin/env python3
"""Standard cells of every level, synthesized and placed, and their sum over the whole design.

Placed counts come from the routed layout that sign-off reads, without fill, decap and tap cells. Memories and
partitions are counted apart.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

LEVELS = {"camera": ("final", 4), "merge": ("final", 1), "hymettus": ("eco", 1)}
CELL = re.compile(r"^\s+(\w+_ASAP7_75t_\w+)\s+\S")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ESTIMATE = 115000


def synthesized(path):
    with open(path) as handle:
        return sum(1 for line in handle if CELL.match(line))


def placed(path):
    layout = layout_reader.read_def(path, {})
    cells = [c for c in layout.components.values() if "_ASAP7_75t_" in c.master and not PHYSICAL.match(c.master)]
    blocks = [c for c in layout.components.values() if "_ASAP7_75t_" not in c.master]
    return len(cells), len(blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    arguments = parser.parse_args()
    total_synthesized = total_placed = 0
    print(f"{'level':10} {'copies':>6} {'synthesized':>12} {'placed':>8} {'macros':>7}")
    try:
        for level, (stage, copies) in LEVELS.items():
            synth = synthesized(os.path.join(arguments.build, level, "synth.v"))
            cells, blocks = placed(os.path.join(arguments.build, level, f"{stage}.def"))
            total_synthesized += copies * synth
            total_placed += copies * cells
            print(f"{level:10} {copies:>6} {synth:>12,} {cells:>8,} {blocks:>7}")
    except (OSError, ValueError, AttributeError) as error:
        print(f"CELL COUNTS: FAIL, {error}")
        sys.exit(1)
    print(f"{'design':10} {'':>6} {total_synthesized:>12,} {total_placed:>8,}")
    print(f"CELL COUNTS: {total_placed:,} placed standard cells against the first estimate of about {ESTIMATE:,} "
          f"({total_placed / ESTIMATE:.0%})")


if __name__ == "__main__":
    main()
