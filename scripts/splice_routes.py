#!/usr/bin/env python3
"""Wiring of the change's nets from the scratch session, spliced into the edited top's DEF.

    splice_routes.py --base eco12_edit.def --routes eco12_route.def --nets eco12_nets.txt --out eco12.def

Every other line of the base stays as it is, so every other net keeps its wiring exactly. Each change net must be
found in both files with the same pins; a missing net, a net whose pins differ, or a change net left without wiring
in the scratch session stops the splice.
"""
import argparse
import re
import sys

NET = re.compile(r"^    - (\S+) ")


def net_spans(lines, start, end):
    """{net: (first line, last line + 1)} of the NETS section."""
    spans = {}
    index = start
    while index < end:
        match = NET.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        spans[match.group(1)] = (first, index + 1)
        index += 1
    return spans


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def pins_of(block):
    head = " ".join(block).split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routes", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.base) as handle:
            base = handle.read().split("\n")
        with open(arguments.routes) as handle:
            routes = handle.read().split("\n")
        with open(arguments.nets) as handle:
            changed = [line.split()[0] for line in handle if line.strip()]
        base_spans = net_spans(base, *section(base, "NETS"))
        route_spans = net_spans(routes, *section(routes, "NETS"))
        replacements = {}
        for net in changed:
            if net not in base_spans or net not in route_spans:
                raise ValueError(f"net {net} is missing from {'the base' if net not in base_spans else 'the routes'}")
            old = base[slice(*base_spans[net])]
            new = routes[slice(*route_spans[net])]
            if pins_of(old) != pins_of(new):
                raise ValueError(f"net {net} has other pins in the routes")
            if "ROUTED" not in " ".join(new):
                raise ValueError(f"net {net} has no wiring in the routes")
            replacements[base_spans[net][0]] = (base_spans[net][1], new)
        out = []
        index = 0
        while index < len(base):
            if index in replacements:
                end, new = replacements[index]
                out.extend(new)
                index = end
            else:
                out.append(base[index])
                index += 1
    except (OSError, ValueError, StopIteration) as error:
        print(f"SPLICE: FAIL, {error}")
        sys.exit(1)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"SPLICE: wiring of {len(replacements)} nets taken from {arguments.routes}")


if __name__ == "__main__":
    main()
