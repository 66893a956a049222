import os
import re

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]

CHAIN_MAX_FLOPS = 909                   # 1,000 flops with 10% more flops in the final revision

SITE_WIDTH = 54                         # asap7sc7p5t site in database units
SITE_HEIGHT = 270

BUFFER = re.compile(r"^(BUFx|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|$)")
SPARE = re.compile(r"^spare_")          # ECO spare cells, off the chains and the clock tree


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}                  # name -> (direction, use, [(layer, x1, y1, x2, y2)])


def read_lef(path, masters):
    with open(path) as handle:
        tokens = handle.read().replace(";", " ; ").split()
    master = None
    pin = None
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            master = Master(tokens[index + 1])
            masters[master.name] = master
            index += 2
            continue
        if master is None:
            index += 1
            continue
        if token == "END" and index + 1 < len(tokens):
            name = tokens[index + 1]
            if pin is not None and name == pin:
                pin = None
            elif name == master.name:
                master = None
                pin = None
            else:
                index += 1
                continue
            index += 2
            continue
        if token == "CLASS" and pin is None:
            master.kind = tokens[index + 1]
        elif token == "SIZE" and pin is None:
            master.width = float(tokens[index + 1])
            master.height = float(tokens[index + 3])
        elif token == "PIN":
            pin = tokens[index + 1]
            master.pins[pin] = ["INPUT", "SIGNAL", []]
            index += 2
            continue
        elif token == "DIRECTION" and pin is not None:
            master.pins[pin][0] = tokens[index + 1]
        elif token == "USE" and pin is not None:
            master.pins[pin][1] = tokens[index + 1]
        elif token == "LAYER" and pin is not None:
            layer = tokens[index + 1]
        elif token == "RECT" and pin is not None:
            values = tokens[index + 1:index + 5]
            if values[0] == "MASK":
                values = tokens[index + 3:index + 7]
            master.pins[pin][2].append((layer, *map(float, values)))
        index += 1
    return masters


def read_kit_lefs(extra=()):
    masters = {}
    for name in KIT_LEFS:
        read_lef(os.path.join(KIT_LEF_DIR, name), masters)
    for path in extra:
        read_lef(path, masters)
    return masters


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = ""
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.halo = None
        self.pins = {}                  # pin -> net


class Port:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []                # (layer, x1, y1, x2, y2) absolute, database units
        self.placed = False
        self.status = ""


class SpecialWire:
    def __init__(self, net, layer, width, shape, points, via):
        self.net = net
        self.layer = layer
        self.width = width
        self.shape = shape              # STRIPE, RING, FOLLOWPIN and so on, or ""
        self.points = points            # [(x, y)] in database units, a '*' repeats the previous value
        self.via = via                  # via placed at the last point, or None


class Layout:
    def __init__(self):
        self.design = ""
        self.unit = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []             # (kind, soft, component, (x1, y1, x2, y2))
        self.nets = {}                  # net -> [(component or None, pin or port)]
        self.route_layers = set()
        self.special_wires = []         # SpecialWire of the SPECIALNETS section

    def microns(self, value):
        return value / self.unit

    def core(self):
        if not self.rows:
            return self.die
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def read_def(path, masters):
    layout = Layout()
    with open(path) as handle:
        text = handle.read()
    sections = re.split(r"^\s*(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|END\s+\w+)\b[^\n]*$", text, flags=re.M)
    header = sections[0]
    layout.design = re.search(r"^\s*DESIGN\s+(\S+)", header, re.M).group(1)
    layout.unit = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header, re.M).group(1))
    points = [int(value) for value in re.findall(r"-?\d+", re.search(r"^\s*DIEAREA([^;]*);", header, re.M).group(1))]
    xs, ys = points[0::2], points[1::2]
    layout.die = (min(xs), min(ys), max(xs), max(ys))
    row = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
    for match in row.finditer(header):
        x, y, across, up, step_x, step_y = match.groups()
        width = int(across) * (int(step_x) or SITE_WIDTH)
        height = int(up) * (int(step_y) or SITE_HEIGHT) if int(up) > 1 else SITE_HEIGHT
        layout.rows.append((int(x), int(y), int(x) + width, int(y) + height))
    for index in range(1, len(sections) - 1, 2):
        keyword = sections[index].split()[0]
        body = sections[index + 1]
        reader = {"COMPONENTS": read_components, "PINS": read_pins, "BLOCKAGES": read_blockages,
                  "NETS": read_nets, "SPECIALNETS": read_special_nets}.get(keyword)
        if reader:
            reader(layout, body.replace(";", " ; ").split(), masters)
    return layout


def read_components(layout, tokens, masters):
    for statement in statements(tokens):
        if statement[0] != "-":
            continue
        component = Component(statement[1], statement[2])
        for position, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER"):
                component.status = token
                component.x = int(statement[position + 2])
                component.y = int(statement[position + 3])
                component.orient = statement[position + 5]
            elif token == "HALO":
                offset = position + 1 + (statement[position + 1] == "SOFT")
                component.halo = tuple(int(value) for value in statement[offset:offset + 4])
        layout.components[component.name] = component


def read_pins(layout, tokens, masters):
    for statement in statements(tokens):
        if statement[0] != "-":
            continue
        port = Port(statement[1])
        shapes = []
        origin = None
        position = 2
        while position < len(statement):
            token = statement[position]
            if token == "NET":
                port.net = statement[position + 1]
            elif token == "DIRECTION":
                port.direction = statement[position + 1]
            elif token == "USE":
                port.use = statement[position + 1]
            elif token == "LAYER":
                offset = position + 2
                while statement[offset] != "(":
                    offset += 2
                values = [int(value) for value in statement[offset:offset + 8] if value not in "()"]
                shapes.append((statement[position + 1], *values[:4]))
            elif token in ("PLACED", "FIXED", "COVER"):
                origin = (int(statement[position + 2]), int(statement[position + 3]), statement[position + 5])
                port.status = token
            position += 1
        if origin:
            port.placed = True
            x, y, orient = origin
            for layer, x1, y1, x2, y2 in shapes:
                corners = [transform_point(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
                port.shapes.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                    x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        layout.ports[port.name] = port


def transform_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_blockages(layout, tokens, masters):
    for statement in statements(tokens):
        if statement[0] != "-":
            continue
        kind = statement[1]
        soft = "SOFT" in statement
        component = statement[statement.index("COMPONENT") + 1] if "COMPONENT" in statement else None
        if "RECT" in statement:
            start = statement.index("RECT")
            values = [int(token) for token in statement[start:] if re.fullmatch(r"-?\d+", token)][:4]
            layout.blockages.append((kind, soft, component, tuple(values)))


def read_nets(layout, tokens, masters):
    for statement in statements(tokens):
        if statement[0] != "-":
            continue
        name = statement[1]
        connections = []
        position = 2
        while position < len(statement) and statement[position] == "(":
            owner, pin = statement[position + 1], statement[position + 2]
            connections.append((None if owner == "PIN" else owner, pin))
            position = statement.index(")", position) + 1
        for keyword, layer in zip(statement[position:], statement[position + 1:]):
            if keyword in ("ROUTED", "NEW", "FIXED", "COVER") and re.fullmatch(r"M\d+", layer):
                layout.route_layers.add(layer)
        layout.nets[name] = connections
        for owner, pin in connections:
            if owner is not None and owner in layout.components:
                layout.components[owner].pins[pin] = name


# Routed special wiring: each ROUTED or NEW segment with its layer, width, shape, points and via
def read_special_nets(layout, tokens, masters):
    for statement in statements(tokens):
        if statement[0] != "-":
            continue
        net = statement[1]
        position = 2
        while position < len(statement):
            if statement[position] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                position += 1
                continue
            layer = statement[position + 1]
            width = int(statement[position + 2])
            position += 3
            shape = ""
            points = []
            via = None
            while position < len(statement) and statement[position] not in ("NEW", ";"):
                token = statement[position]
                if token == "+" and statement[position + 1] == "SHAPE":
                    shape = statement[position + 2]
                    position += 3
                elif token == "+":
                    break
                elif token == "(":
                    x, y = statement[position + 1], statement[position + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    position = statement.index(")", position) + 1
                else:
                    via = token
                    position += 1
            layout.special_wires.append(SpecialWire(net, layer, width, shape, points, via))


def unescape(name):
    return name.replace("\\", "")


def is_spare(name):
    return bool(SPARE.match(unescape(name)))


# Drivers and loads of every net, by the masters' pin directions
class Connectivity:

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.loads = {}
        for net, connections in layout.nets.items():
            for owner, pin in connections:
                if owner is None:
                    port = layout.ports.get(pin)
                    output = port is not None and port.direction == "INPUT"
                else:
                    master = masters.get(layout.components[owner].master)
                    direction = master.pins.get(pin, ["INPUT"])[0] if master else "INPUT"
                    output = direction == "OUTPUT"
                if output:
                    self.driver[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master_name(self, component):
        return self.layout.components[component].master

    def clock_root(self, component, pin="CLK"):
        net = self.layout.components[component].pins.get(pin)
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            owner, driver_pin = self.driver[net]
            if owner is None:
                return driver_pin
            master = self.master_name(owner)
            pins = self.layout.components[owner].pins
            if CLOCK_GATE.match(master):
                net = pins.get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            else:
                return None
        return None

    # Scan inputs and scan_out ports that a net reaches through buffers and inverters, with the inversions on the way
    def scan_targets(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner is None:
                    if pin.startswith("scan_out["):
                        found.append((None, pin, inversions))
                    continue
                master = self.master_name(owner)
                output = self.layout.components[owner].pins.get("Y")
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((owner, pin, inversions))
                elif pin == "A" and BUFFER.match(master) and output:
                    pending.append((output, inversions))
                elif pin == "A" and INVERTER.match(master) and output:
                    pending.append((output, inversions + 1))
                elif pin == "scan_in" or pin.startswith("scan_in["):
                    found.append((owner, pin, inversions))
        return found


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = []                 # (hierarchy prefix, component)
        self.inversions = 0
        self.error = None

    @property
    def length(self):
        return len(self.flops)


# Follows each chain from scan_in[bit] through SI and QN to scan_out[bit]. At the top, partitions maps a block master
# to its own traced chains, and a chain that enters a partition's scan_in[i] goes on through that partition's chain i.
def trace_chains(connectivity, bits, partitions=None, limit=100000):
    layout = connectivity.layout
    chains = []
    for bit in bits:
        chain = Chain(bit)
        chains.append(chain)
        start = layout.ports.get(f"scan_in[{bit}]")
        if start is None:
            chain.error = f"no port scan_in[{bit}]"
            continue
        net = start.net
        visited = set()
        while True:
            targets = connectivity.scan_targets(net)
            if not targets:
                chain.error = f"net {unescape(net)} after {chain.length} flops reaches no scan input nor scan_out"
                break
            if len(targets) > 1:
                names = ", ".join(unescape(owner or "port") + "/" + pin for owner, pin, _ in targets[:4])
                chain.error = f"net {unescape(net)} after {chain.length} flops forks to {names}"
                break
            owner, pin, inversions = targets[0]
            chain.inversions += inversions
            if owner is None:
                if pin != f"scan_out[{bit}]":
                    chain.error = f"chain ends on port {pin}, not scan_out[{bit}]"
                break
            if owner in visited:
                chain.error = f"chain loops back to {unescape(owner)}"
                break
            visited.add(owner)
            master = connectivity.master_name(owner)
            if SCAN_FLOP.match(master):
                chain.flops.append(("", owner))
                chain.inversions += 1
                net = layout.components[owner].pins.get("QN")
            else:
                index = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
                inner = (partitions or {}).get(master)
                if inner is None or index >= len(inner) or inner[index].error:
                    chain.error = f"partition {unescape(owner)} ({master}) has no clean chain {index}"
                    break
                chain.flops.extend((owner + "/", flop) for _, flop in inner[index].flops)
                chain.inversions += inner[index].inversions
                net = layout.components[owner].pins.get(f"scan_out[{index}]")
            if net is None:
                chain.error = f"{unescape(owner)} drives no net toward the next scan input"
                break
            if chain.length > limit:
                chain.error = "chain does not end"
                break
    return chains


def scan_flops(layout):
    return [name for name, component in layout.components.items() if SCAN_FLOP.match(component.master)]


def package_constant(name, path="rtl/hymettus_pkg.sv"):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*([^;]+);", text)
    if not match:
        raise ValueError(f"{name} not found in {path}")
    expression = match.group(1)
    for other in set(re.findall(r"[A-Z_]{3,}", expression)):
        expression = expression.replace(other, str(package_constant(other, path)))
    return int(eval(expression, {"__builtins__": {}}))
