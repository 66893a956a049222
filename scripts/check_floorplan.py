#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402
import pin_file  # noqa: E402

# TARGETS OF THE SPECIFICATION
UTILIZATION = {"camera": 0.50, "merge": 0.46}
UTILIZATION_FINAL = {"camera": 0.54, "merge": 0.46}    # the final revision's 8% more logic in the same outline
UTILIZATION_FLOOR = 0.30               # below this the outline is far too large for its logic
ASPECT = {"camera": 2.0, "hymettus": 0.5}   # die height over width
ASPECT_TOLERANCE = 0.05
KEEP_OUT_UM = 1.0
CHANNEL_MAX_UM = 12.0
PIN_LAYERS = {"camera": {"M3", "M5"}, "merge": {"M3", "M5"}, "hymettus": {"M5", "M7"}}
TOP_LAYER = {"camera": "M6", "merge": "M6", "hymettus": "M7"}
SOUTH_PINS = {"camera": ["link_*"], "merge": ["m_axi_*", "desc_*"]}
FILL = re.compile(r"^(FILLER|DECAP)")


class Report:
    def __init__(self):
        self.failed = False

    def line(self, passed, name, text):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


def layer_number(name):
    return int(name[1:])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(layout, masters, component):
    master = masters[component.master]
    width = round(master.width * layout.unit)
    height = round(master.height * layout.unit)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_side(layout, port):
    x1 = min(shape[1] for shape in port.shapes)
    y1 = min(shape[2] for shape in port.shapes)
    x2 = max(shape[3] for shape in port.shapes)
    y2 = max(shape[4] for shape in port.shapes)
    die = layout.die
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    return "inside"


# Side of the placed macro that holds its signal pins
def macro_pin_side(layout, masters, component):
    master = masters[component.master]
    xs = [(shape[1] + shape[3]) / 2 for pin in master.pins.values() if pin[1] == "SIGNAL" for shape in pin[2]]
    if not xs:
        return "none"
    mean = sum(xs) / len(xs)
    west = mean < master.width / 2
    if component.orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_utilization(report, level, layout, masters, targets):
    if level not in targets:
        return
    unit_area = layout.unit ** 2
    cells = 0.0
    macros = 0.0
    for component in layout.components.values():
        master = masters[component.master]
        area = master.width * master.height
        if master.kind == "BLOCK":
            macros += area
        elif not FILL.match(master.name):
            cells += area
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit_area
    utilization = cells / (core_area - macros)
    target = targets[level]
    report.line(UTILIZATION_FLOOR <= utilization <= target, "utilization",
                f"{utilization:.1%} of {core_area - macros:.0f} um2 ({cells:.0f} um2 of cells), "
                f"target at most {target:.0%} and at least {UTILIZATION_FLOOR:.0%}")


def check_outline(report, level, layout, camera_def):
    width = layout.microns(layout.die[2] - layout.die[0])
    height = layout.microns(layout.die[3] - layout.die[1])
    if level in ASPECT:
        target = ASPECT[level]
        ratio = height / width
        report.line(abs(ratio / target - 1) <= ASPECT_TOLERANCE, "outline",
                    f"{width:.2f} x {height:.2f} um, height over width {ratio:.3f}, "
                    f"target {target:g} within {ASPECT_TOLERANCE:.0%}")
    if level == "merge":
        camera = layout_reader.read_def(camera_def, {})
        camera_height = camera.microns(camera.die[3] - camera.die[1])
        report.line(abs(height - camera_height) < 0.001, "outline",
                    f"{width:.2f} x {height:.2f} um, height {height:.2f} um against the camera's {camera_height:.2f} um")


def check_keep_outs(report, level, layout, masters):
    margin = round(KEEP_OUT_UM * layout.unit)
    macros = [c for c in layout.components.values() if masters[c.master].kind == "BLOCK"]
    if level == "hymettus":
        row = sorted((component_box(layout, masters, c) for c in macros), key=lambda box: box[0])
        gaps = [layout.microns(b[0] - a[2]) for a, b in zip(row, row[1:])]
        report.line(bool(gaps) and max(gaps) <= CHANNEL_MAX_UM and min(gaps) > 0, "channels",
                    f"{len(row)} partitions, gaps {', '.join(f'{gap:.2f}' for gap in gaps)} um, "
                    f"at most {CHANNEL_MAX_UM:g} um")
        return
    declared = sum(1 for c in macros if c.halo) + sum(1 for b in layout.blockages if b[2])
    zones = [component_box(layout, masters, c) for c in macros]
    zones = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in zones]
    intruders = []
    for component in layout.components.values():
        master = masters[component.master]
        if master.kind == "BLOCK" or FILL.match(master.name) or not component.status:
            continue
        box = component_box(layout, masters, component)
        if any(overlap(box, zone) for zone in zones):
            intruders.append(layout_reader.unescape(component.name))
    report.line(bool(macros) and not intruders, "keep-outs",
                f"{len(macros)} macros, {len(intruders)} cells within {KEEP_OUT_UM:g} um of a macro"
                f"{' (' + ', '.join(intruders[:3]) + ')' if intruders else ''}, {declared} halos or blockages declared")


def check_pins(report, level, layout):
    ports = [p for p in layout.ports.values() if p.use not in ("POWER", "GROUND")]
    unplaced = [p.name for p in ports if not p.shapes]
    report.line(not unplaced, "pins placed", f"{len(ports) - len(unplaced)} of {len(ports)}"
                f"{' (' + ', '.join(unplaced[:3]) + ')' if unplaced else ''}")
    placed = [p for p in ports if p.shapes]
    sides = {p.name: pin_side(layout, p) for p in placed}
    if level == "hymettus":
        with open("flow/hymettus/south_pins.txt") as handle:
            order = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        south = [name for name, _ in sorted(((p.name, min(s[1] for s in p.shapes)) for p in placed
                                            if sides[p.name] == "south"), key=lambda item: item[1])]
        first = next((index for index, (a, b) in enumerate(zip(south, order)) if a != b), None)
        if first is None and len(south) != len(order):
            first = min(len(south), len(order))
        report.line(first is None, "south pin order",
                    f"{len(south)} south pins against {len(order)} in the pin-order file"
                    + ("" if first is None else f", first difference at position {first}: "
                       f"{south[first] if first < len(south) else 'none'} where the file has "
                       f"{order[first] if first < len(order) else 'none'}"))
        expected_south = set(order)
    else:
        expected_south = {p.name for p in placed if any(fnmatch.fnmatch(p.name, g) for g in SOUTH_PINS[level])}
    wrong = [name for name, side in sides.items() if side != ("south" if name in expected_south else "north")]
    report.line(not wrong, "pin sides", f"{len(expected_south)} south, {len(placed) - len(expected_south)} north, "
                f"{len(wrong)} misplaced" + (f" ({', '.join(f'{n} {sides[n]}' for n in wrong[:3])})" if wrong else ""))
    layers = {p.name: {shape[0] for shape in p.shapes} for p in placed}
    wrong = [name for name, used in layers.items() if not used <= PIN_LAYERS[level]]
    used = sorted(set().union(*layers.values()), key=layer_number) if layers else []
    report.line(not wrong, "pin layers", f"{', '.join(used)} used, allowed {' and '.join(sorted(PIN_LAYERS[level]))}"
                + (f", {len(wrong)} off ({', '.join(wrong[:3])})" if wrong else ""))


def check_orientation(report, level, layout, masters):
    macros = [c for c in layout.components.values() if masters[c.master].kind == "BLOCK"]
    if level == "hymettus":
        orients = {c.orient for c in macros if c.master == "camera"}
        report.line(len(orients) == 1, "partition orientation", f"cameras placed {', '.join(sorted(orients))}")
        return
    core = layout.core()
    centre = (core[0] + core[2]) / 2
    wrong = []
    for component in macros:
        box = component_box(layout, masters, component)
        side = macro_pin_side(layout, masters, component)
        if box[2] <= centre:
            expected = "east"
        elif box[0] >= centre:
            expected = "west"
        else:
            continue
        if side != expected:
            wrong.append(f"{layout_reader.unescape(component.name)} {component.orient} pins {side}")
    report.line(bool(macros) and not wrong, "macro orientation",
                f"{len(macros)} macros, {len(wrong)} with pins away from the channel"
                + (f" ({'; '.join(wrong[:3])})" if wrong else ""))


def check_chains(report, level, layout, masters):
    connectivity = layout_reader.Connectivity(layout, masters)
    if level == "hymettus":
        own = layout_reader.package_constant("TOP_SCAN_CHAINS")
        total = layout_reader.package_constant("SCAN_CHAINS")
        bits = list(range(total - own, total))
    else:
        bits = list(range(layout_reader.package_constant(level.upper() + "_SCAN_CHAINS")))
    chains = layout_reader.trace_chains(connectivity, bits)
    flops = layout_reader.scan_flops(layout)
    chained = sum(chain.length for chain in chains)
    on_chains = {flop for chain in chains for _, flop in chain.flops}
    spares = [flop for flop in flops if flop not in on_chains and layout_reader.is_spare(flop)]
    plain = [c.name for c in layout.components.values() if layout_reader.FLOP.match(c.master)
             and not layout_reader.SCAN_FLOP.match(c.master) and not layout_reader.is_spare(c.name)]
    broken = [f"{chain.bit}: {chain.error}" for chain in chains if chain.error]
    longest = max((chain.length for chain in chains), default=0)
    limit = layout_reader.CHAIN_MAX_FLOPS
    report.line(not broken and longest <= limit and chained == len(flops) - len(spares) and not plain, "scan chains",
                f"{len(chains)} chains, longest {longest} flops (at most {limit}), {chained} of {len(flops)} "
                f"scan flops chained"
                + (f" and {len(spares)} spare flops off the chains by design" if spares else "")
                + f", {len(plain)} flops without scan"
                + (f", broken {'; '.join(broken[:2])}" if broken else ""))
    if level == "hymettus":
        check_pass_through(report, layout, connectivity, total - own)


# Top scan pins of the partitions' chains go to the partition pins of the chain map
def check_pass_through(report, layout, connectivity, partition_chains):
    camera_chains = layout_reader.package_constant("CAMERA_SCAN_CHAINS")
    wrong = []
    for bit in range(partition_chains):
        camera, index = divmod(bit, camera_chains)
        owner = f"u_camera{camera}" if camera < 4 else "u_merge"
        index = index if camera < 4 else bit - 4 * camera_chains
        port = layout.ports.get(f"scan_in[{bit}]")
        targets = connectivity.scan_targets(port.net) if port else []
        if [(t[0], t[1]) for t in targets] != [(owner, f"scan_in[{index}]")]:
            wrong.append(f"scan_in[{bit}]")
        net = layout.components[owner].pins.get(f"scan_out[{index}]") if owner in layout.components else None
        targets = connectivity.scan_targets(net) if net else []
        if [(t[0], t[1]) for t in targets] != [(None, f"scan_out[{bit}]")]:
            wrong.append(f"scan_out[{bit}]")
    report.line(not wrong, "partition chains", f"{partition_chains} chains through the partitions, "
                f"{len(wrong)} pins off the chain map" + (f" ({', '.join(wrong[:4])})" if wrong else ""))


# Die, core and every pin against the frozen outline of the flow settings and the level's pin file
def check_frozen(report, level, layout, pins_path):
    with open(f"flow/{level}/setup.tcl") as handle:
        settings = dict(re.findall(r"^\s*set\s+(die_area|core_area)\s+\{([^}]*)\}", handle.read(), re.M))
    for name, actual in (("die_area", layout.die), ("core_area", layout.core())):
        if name not in settings:
            raise ValueError(f"flow/{level}/setup.tcl sets no {name}")
        frozen = tuple(round(float(value) * layout.unit) for value in settings[name].split())
        report.line(frozen == tuple(actual), "frozen outline",
                    f"{name} {' '.join(f'{layout.microns(v):.3f}' for v in actual)} um, frozen "
                    f"{' '.join(f'{layout.microns(v):.3f}' for v in frozen)} um")
    frozen = pin_file.read_pin_file(pins_path)
    built = pin_file.layout_pins(layout)
    differ = sorted(name for name in set(frozen) | set(built) if frozen.get(name) != built.get(name))
    shown = []
    for name in differ[:3]:
        was, now = frozen.get(name), built.get(name)
        shown.append(f"{layout_reader.unescape(name)}: {'none' if was is None else ' '.join(map(str, was[3][0]))} "
                     f"frozen, {'none' if now is None else ' '.join(map(str, now[3][0]))} built")
    report.line(bool(frozen) and not differ, "frozen pins",
                f"{len(built)} ports built against {len(frozen)} in {pins_path}, {len(differ)} differ"
                + (f" ({'; '.join(shown)})" if shown else ""))


def check_routing_layers(report, level, layout):
    with open(f"flow/{level}/setup.tcl") as handle:
        settings = dict(re.findall(r"^\s*set\s+(\w+_layers)\s+(\S+)", handle.read(), re.M))
    limit = layer_number(TOP_LAYER[level])
    for name in ("signal_layers", "clock_layers"):
        value = settings.get(name)
        top = re.search(r"M(\d+)\s*$", value) if value else None
        report.line(top is not None and int(top.group(1)) <= limit, "routing layers",
                    f"{name} {value} in the flow settings, top layer at most {TOP_LAYER[level]}")
    if layout.route_layers:
        top = max(layout.route_layers, key=layer_number)
        report.line(layer_number(top) <= limit, "routing layers", f"signal wires up to {top}, at most {TOP_LAYER[level]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["camera", "merge", "hymettus"])
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--camera-def", default="build/camera/place.def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pins", help="frozen pin file (default flow/LEVEL/pins.txt)")
    parser.add_argument("--revision", choices=["base", "final", "release_1_1"], default="base")
    arguments = parser.parse_args()
    level = arguments.level
    def_file = arguments.def_file or f"build/{level}/place.def"
    lefs = arguments.lef or ([f"build/{p}/{p}.lef" for p in ("camera", "merge")] if level == "hymettus" else [])

    report = Report()
    try:
        masters = layout_reader.read_kit_lefs(lefs)
        layout = layout_reader.read_def(def_file, masters)
        missing = sorted({c.master for c in layout.components.values()} - set(masters))
        if missing:
            raise ValueError(f"no LEF for {', '.join(missing[:4])}")
        if layout.design != level:
            raise ValueError(f"design is {layout.design}, not {level}")
        check_utilization(report, level, layout, masters,
                          UTILIZATION if arguments.revision == "base" else UTILIZATION_FINAL)
        check_outline(report, level, layout, arguments.camera_def)
        check_keep_outs(report, level, layout, masters)
        check_pins(report, level, layout)
        check_orientation(report, level, layout, masters)
        check_chains(report, level, layout, masters)
        check_routing_layers(report, level, layout)
        check_frozen(report, level, layout, arguments.pins or f"flow/{level}/pins.txt")
    except (OSError, ValueError, KeyError, AttributeError, IndexError, TypeError) as error:
        report.line(False, "input", f"cannot check {def_file}: {error}")
    print(f"FLOORPLAN CHECK {level} {def_file}: {'FAIL' if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
