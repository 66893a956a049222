#!/usr/bin/env python3

import re
import sys

SLVT_LIMIT = 0.28
CELL = re.compile(r"\b\w+_ASAP7_75t_(R|L|SL)\b")


def main():
    counts = {"R": 0, "L": 0, "SL": 0}
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            for match in CELL.finditer(line):
                counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"{sys.argv[1]}: no standard cells")
    shares = {flavor: count / total for flavor, count in counts.items()}
    print(f"{sys.argv[1]}: {total} cells, RVT {shares['R']:.1%}, LVT {shares['L']:.1%}, SLVT {shares['SL']:.1%}")
    if shares["SL"] > SLVT_LIMIT:
        sys.exit(f"SLVT share {shares['SL']:.1%} is over the limit of {SLVT_LIMIT:.0%}")


if __name__ == "__main__":
    main()
