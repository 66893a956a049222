#!/usr/bin/env python3
"""Standard cells of every level, synthesized and placed, and their sum over the whole design.

Placed counts come from the routed layout that sign-off reads, without fill, decap and tap cells. Memories and
partitions are counted apart, and so are the spare cells of an ECO.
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
    spares = [c for c in cells if layout_reader.is_spare(c.name)]
    blocks = [c for c in layout.components.values() if "_ASAP7_75t_" not in c.master]
    return len(cells) - len(spares), len(spares), len(blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE",
                        help="routed stage of a level (defaults: " +
                        ", ".join(f"{level}={stage}" for level, (stage, _) in LEVELS.items()) + ")")
    arguments = parser.parse_args()
    stages = {level: stage for level, (stage, _) in LEVELS.items()}
    for entry in arguments.stage:
        level, _, stage = entry.partition("=")
        if level not in LEVELS or not stage:
            parser.error(f"--stage {entry}: expected LEVEL=STAGE, LEVEL one of {', '.join(LEVELS)}")
        stages[level] = stage

    total_synthesized = total_placed = total_spares = 0
    print(f"{'level':10} {'copies':>6} {'synthesized':>12} {'placed':>8} {'spares':>7} {'macros':>7}")
    try:
        for level, (_, copies) in LEVELS.items():
            synth = synthesized(os.path.join(arguments.build, level, "synth.v"))
            cells, spares, blocks = placed(os.path.join(arguments.build, level, f"{stages[level]}.def"))
            total_synthesized += copies * synth
            total_placed += copies * cells
            total_spares += copies * spares
            print(f"{level:10} {copies:>6} {synth:>12,} {cells:>8,} {spares:>7,} {blocks:>7}")
    except (OSError, ValueError, AttributeError) as error:
        print(f"CELL COUNTS: FAIL, {error}")
        sys.exit(1)
    print(f"{'design':10} {'':>6} {total_synthesized:>12,} {total_placed:>8,} {total_spares:>7,}")
    print(f"CELL COUNTS: {total_placed:,} placed standard cells against the first estimate of about {ESTIMATE:,} "
          f"({total_placed / ESTIMATE:.0%})" + (f", besides {total_spares:,} spare cells" if total_spares else ""))


if __name__ == "__main__":
    main()
