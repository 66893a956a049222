#!/usr/bin/env python3
"""Standard cells of every level, synthesized and placed, and their sum over the whole design.

Placed counts come from the routed layout that sign-off reads, without fill, decap and tap cells. Memories and
partitions are counted apart, and so are the spare cells of an ECO. With --used-spares LEVEL=FILE, the spares of that
level that a metal-only change uses (FILE names them, one instance a line) are counted used and left, per type and in
total.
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
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z]+[0-9]*?)(?:_\d+)?")


def synthesized(path):
    with open(path) as handle:
        return sum(1 for line in handle if CELL.match(line))


def placed(path):
    layout = layout_reader.read_def(path, {})
    cells = [c for c in layout.components.values() if "_ASAP7_75t_" in c.master and not PHYSICAL.match(c.master)]
    spares = [layout_reader.unescape(c.name) for c in cells if layout_reader.is_spare(c.name)]
    blocks = [c for c in layout.components.values() if "_ASAP7_75t_" not in c.master]
    return len(cells) - len(spares), spares, len(blocks)


def spare_type(name):
    match = SPARE_NAME.fullmatch(name)
    if not match:
        raise ValueError(f"spare cell {name} is not named spare_NN_TYPE")
    return match.group(1), match.group(2)


# Spares of one level by type, used and left, from the list of those that a metal-only change uses
def spare_inventory(level, stage, spares, path):
    with open(path) as handle:
        used = [line.strip() for line in handle if line.strip()]
    if not used:
        raise ValueError(f"{path} names no spare cell")
    unknown = sorted(set(used) - set(spares))
    if unknown:
        raise ValueError(f"{len(unknown)} of the cells in {path} are no spare cell of {level} at {stage} "
                         f"({', '.join(unknown[:3])})")
    twice = sorted({name for name in used if used.count(name) > 1})
    if twice:
        raise ValueError(f"{path} names {', '.join(twice[:3])} more than once")
    cells = {}
    taken = {}
    groups = {}
    for name in spares:
        _, kind = spare_type(name)
        cells[kind] = cells.get(kind, 0) + 1
    for name in used:
        group, kind = spare_type(name)
        taken[kind] = taken.get(kind, 0) + 1
        groups.setdefault(group, []).append(name.split(f"spare_{group}_", 1)[1])
    print(f"\nspares of {level} ({stage}.def) used by {path}")
    print(f"{'type':10} {'cells':>6} {'used':>6} {'left':>6}")
    for kind in sorted(cells):
        print(f"{kind:10} {cells[kind]:>6} {taken.get(kind, 0):>6} {cells[kind] - taken.get(kind, 0):>6}")
    print(f"{'total':10} {len(spares):>6} {len(used):>6} {len(spares) - len(used):>6}")
    print(f"used in {len(groups)} groups: " +
          ", ".join(f"spare_{group} ({', '.join(sorted(groups[group]))})" for group in sorted(groups)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE",
                        help="routed stage of a level (defaults: " +
                        ", ".join(f"{level}={stage}" for level, (stage, _) in LEVELS.items()) + ")")
    parser.add_argument("--used-spares", action="append", default=[], metavar="LEVEL=FILE",
                        help="spare cells of a level that a metal-only change uses, one instance a line")
    arguments = parser.parse_args()
    used_lists = {}
    for entry in arguments.used_spares:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--used-spares {entry}: expected LEVEL=FILE, LEVEL one of {', '.join(LEVELS)}")
        used_lists[level] = path
    stages = {level: stage for level, (stage, _) in LEVELS.items()}
    for entry in arguments.stage:
        level, _, stage = entry.partition("=")
        if level not in LEVELS or not stage:
            parser.error(f"--stage {entry}: expected LEVEL=STAGE, LEVEL one of {', '.join(LEVELS)}")
        stages[level] = stage

    total_synthesized = total_placed = total_spares = 0
    spare_names = {}
    print(f"{'level':10} {'copies':>6} {'synthesized':>12} {'placed':>8} {'spares':>7} {'macros':>7}")
    try:
        for level, (_, copies) in LEVELS.items():
            synth = synthesized(os.path.join(arguments.build, level, "synth.v"))
            cells, spare_names[level], blocks = placed(os.path.join(arguments.build, level, f"{stages[level]}.def"))
            spares = len(spare_names[level])
            total_synthesized += copies * synth
            total_placed += copies * cells
            total_spares += copies * spares
            print(f"{level:10} {copies:>6} {synth:>12,} {cells:>8,} {spares:>7,} {blocks:>7}")
        print(f"{'design':10} {'':>6} {total_synthesized:>12,} {total_placed:>8,} {total_spares:>7,}")
        for level, path in used_lists.items():
            spare_inventory(level, stages[level], spare_names[level], path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"CELL COUNTS: FAIL, {error}")
        sys.exit(1)
    print(f"CELL COUNTS: {total_placed:,} placed standard cells against the first estimate of about {ESTIMATE:,} "
          f"({total_placed / ESTIMATE:.0%})" + (f", besides {total_spares:,} spare cells" if total_spares else ""))


if __name__ == "__main__":
    main()
