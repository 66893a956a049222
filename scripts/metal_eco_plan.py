#!/usr/bin/env python3
"""Release 1.2's change mapped onto spare cells of release 1.1's routed top, for a metal-only ECO.

    metal_eco_plan.py --netlist build/hymettus/start.v --lef ... --liberty ... --plan eco12_plan.tcl
                      --report eco12_plan.txt --used eco12_used_spares.txt --nets eco12_nets.txt

The mapping below names the spare pins and the existing nets that they join. Every existing net that it names is
checked here before anything is written: by its driver and loads, and where it is a decode or a gate of reset, by
its function over its own support, evaluated from the cells' Liberty functions. A net that fails its check stops
the plan, since a rebuilt start with other names or logic needs a new mapping.
"""
import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
import layout_reader  # noqa: E402

# MAPPING
# Group 16 lies above the crowded box of the register file and the decoder, beside the cfg_clk branch that feeds
# four leaves; the ID's gates take a second group.
FLOP_GROUP = "spare_16"
CLOCK_NET = "clknet_2_0__f_cfg_clk"

# (cell, pin, net): spare inputs that leave the tie net, and outputs. "new:" nets are made by the change.
SPARE_PINS = [
    # ENC_CTRL[3]: the flop, its clock through the group's buffer, and the true level
    ("spare_16_buf_0", "A", CLOCK_NET),
    ("spare_16_buf_0", "Y", "new:eco12_ctrl3_clock"),
    ("spare_16_flop_0", "CLK", "new:eco12_ctrl3_clock"),
    ("spare_16_flop_0", "D", "new:eco12_ctrl3_next"),
    ("spare_16_flop_0", "QN", "new:eco12_ctrl3_n"),
    ("spare_16_inv_0", "A", "new:eco12_ctrl3_n"),
    ("spare_16_inv_0", "Y", "new:eco12_ctrl3"),
    # Write enable and synchronous reset: next = load ? (wdata[3] & reset_n) : ctrl3, as the other ENC_CTRL bits
    ("spare_16_oai22_0", "A1", "load"),
    ("spare_16_oai22_0", "A2", "new:eco12_ctrl3"),
    ("spare_16_oai22_0", "B1", "hold"),
    ("spare_16_oai22_0", "B2", "wdata3_reset"),
    ("spare_16_oai22_0", "Y", "new:eco12_ctrl3_next_n"),
    ("spare_16_nor2_0", "A", "new:eco12_ctrl3_next_n"),
    ("spare_16_nor2_0", "B", "new:eco12_ctrl3_next_n"),
    ("spare_16_nor2_0", "Y", "new:eco12_ctrl3_next"),
    # Edge select: the current level (filtered[2] & reset_n) and the previous level's complement, each XOR ctrl3.
    # The level's XOR is an AOI22 on both polarities, its inverter a NAND2 with both inputs on one net.
    ("spare_16_xor2_0", "A", "index_last_n"),
    ("spare_16_xor2_0", "B", "new:eco12_ctrl3"),
    ("spare_16_xor2_0", "Y", "new:eco12_index_last_n"),
    ("spare_16_nand2_1", "A", "index_level"),
    ("spare_16_nand2_1", "B", "index_level"),
    ("spare_16_nand2_1", "Y", "new:eco12_index_level_n"),
    ("spare_16_aoi22_0", "A1", "index_level"),
    ("spare_16_aoi22_0", "A2", "new:eco12_ctrl3"),
    ("spare_16_aoi22_0", "B1", "new:eco12_index_level_n"),
    ("spare_16_aoi22_0", "B2", "new:eco12_ctrl3_n"),
    ("spare_16_aoi22_0", "Y", "new:eco12_index_level"),
    # Read-back: s_axil_rdata[3]'s high-address value gains ENC_CTRL's decode with ctrl3, gated as the low terms
    ("spare_16_nand2_0", "A", "select_enc_ctrl"),
    ("spare_16_nand2_0", "B", "new:eco12_ctrl3"),
    ("spare_16_nand2_0", "Y", "new:eco12_ctrl3_read_n"),
    ("spare_16_inv_1", "A", "new:eco12_ctrl3_read_n"),
    ("spare_16_inv_1", "Y", "new:eco12_ctrl3_read"),
    ("spare_16_ao22_0", "A1", "new:eco12_ctrl3_read"),
    ("spare_16_ao22_0", "A2", "read_gate"),
    ("spare_16_ao22_0", "B1", "rdata3_value"),
    ("spare_16_ao22_0", "B2", "rdata3_value"),
    ("spare_16_ao22_0", "Y", "new:eco12_rdata3_value"),
    # ID bit 0: the ID word's decode, gated as the other low-address terms, joins s_axil_rdata[0]'s value
    ("spare_15_nand2_0", "A", "select_id_low"),
    ("spare_15_nand2_0", "B", "select_id_high"),
    ("spare_15_nand2_0", "Y", "new:eco12_select_id_n"),
    ("spare_15_inv_0", "A", "new:eco12_select_id_n"),
    ("spare_15_inv_0", "Y", "new:eco12_select_id"),
    ("spare_15_ao22_0", "A1", "new:eco12_select_id"),
    ("spare_15_ao22_0", "A2", "read_gate"),
    ("spare_15_ao22_0", "B1", "rdata0_value"),
    ("spare_15_ao22_0", "B2", "rdata0_value"),
    ("spare_15_ao22_0", "Y", "new:eco12_rdata0_value"),
]

# (role of the gate, pin, new net): existing inputs that move off their old nets.
MOVED_PINS = [
    ("index_gate", "level", "new:eco12_index_level"),
    ("index_gate", "last", "new:eco12_index_last_n"),
    ("rdata3_gate", "A2", "new:eco12_rdata3_value"),
    ("rdata3_gate", "A3", "new:eco12_rdata3_value"),
    ("rdata0_gate", "A2", "new:eco12_rdata0_value"),
    ("rdata0_gate", "A3", "new:eco12_rdata0_value"),
]

# Existing nets by name, and the gates that the moved pins belong to.
NETS = {
    "load": "_07603_",
    "hold": "_07604_",
    "wdata3_reset": "_07534_",
    "index_level": "_08653_",
    "index_last_n": "_02609_",
    "select_enc_ctrl": "eco11__07194_",
    "rdata3_value": "eco11__07250_",
    "select_id_low": "eco11__07177_",
    "select_id_high": "net20441",
    "read_gate": "eco11__07208_",
    "rdata0_value": "eco11__07211_",
}
GATES = {"index_gate": "_14231_", "rdata3_gate": "eco11__12423_", "rdata0_gate": "eco11__12372_"}
GATE_PINS = {("index_gate", "level"): "B", ("index_gate", "last"): "C"}


class PlanError(Exception):
    pass


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1] == "1"
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


class Logic:
    """Nets of the netlist as functions of register outputs and ports."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.supports = {}

    def is_source(self, net):
        if net not in self.netlist.driver:
            return True
        cell, pin = self.netlist.driver[net]
        return (self.netlist.cells[cell][0], pin) not in self.functions or layout_reader.FLOP.match(
            self.netlist.cells[cell][0])

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        if self.is_source(net):
            result = frozenset([net])
        else:
            cell, _ = self.netlist.driver[net]
            result = frozenset()
            for pin, source in self.netlist.cells[cell][1].items():
                if source != net:
                    result |= self.support(source)
        self.supports[net] = result
        return result

    def value(self, net, values, cache):
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        cell, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[cell]
        tree = self.functions[(master, pin)]
        inputs = {name: self.value(source, values, cache) for name, source in pins.items() if name != pin}
        cache[net] = evaluate(tree, inputs)
        return cache[net]

    def truth(self, net):
        """Minterms of a net over its support (at most 14 sources), as a set of {source: value} tuples."""
        support = sorted(self.support(net))
        if len(support) > 14:
            raise PlanError(f"{net} depends on {len(support)} sources, too many to check")
        rows = []
        for bits in itertools.product([False, True], repeat=len(support)):
            values = dict(zip(support, bits))
            if self.value(net, values, {}):
                rows.append(values)
        return support, rows


def register_output(netlist, register):
    cell = netlist.cells.get(register)
    if cell is None or "QN" not in cell[1]:
        raise PlanError(f"no register {register} with a QN output")
    return cell[1]["QN"]


def check_nets(netlist, logic):
    """Each named net is what the mapping takes it for."""
    driver = netlist.driver
    cells = netlist.cells

    def gate(role, master_prefix):
        name = GATES[role]
        if name not in cells or not cells[name][0].startswith(master_prefix):
            raise PlanError(f"{role}: {name} is no {master_prefix} cell")
        return cells[name][1]

    # Index flag: D = settled & reset_n & filtered[2] & ~previous[2], with the two levels on pins B and C.
    index = cells["u_encoder.index_rise$_SDFF_PP0_"][1]
    if driver.get(index["D"], (None,))[0] != GATES["index_gate"]:
        raise PlanError("index_rise's D is not driven by the index gate")
    pins = gate("index_gate", "AND3")
    previous = register_output(netlist, "u_encoder.previous[2]$_SDFF_PP0_")
    filtered = register_output(netlist, "u_encoder.filtered[2]$_SDFF_PP0_")
    if pins["C"] != NETS["index_last_n"] or NETS["index_last_n"] != previous:
        raise PlanError("the index gate's C is not previous[2]'s QN")
    if pins["B"] != NETS["index_level"]:
        raise PlanError("the index gate's B is not the named level net")
    support, rows = logic.truth(NETS["index_level"])
    if filtered not in support or any(row[filtered] for row in rows):
        raise PlanError("the level net is not filtered[2] gated by reset")
    if driver[previous][0] != "u_encoder.previous[2]$_SDFF_PP0_" or \
            cells["u_encoder.previous[2]$_SDFF_PP0_"][1]["D"] != NETS["index_level"]:
        raise PlanError("previous[2] does not take the level net")

    # ENC_CTRL[0]'s next state: load & (wdata[0] & reset_n) | ctrl0 & hold, with hold the inverse of load.
    control = cells["u_registers.encoder_control[0]$_DFFE_PP_"][1]
    cell, _ = driver[control["D"]]
    master, gate_pins = cells[cell]
    if not master.startswith("AO32") or gate_pins["A1"] != NETS["load"] or gate_pins["B2"] != NETS["hold"]:
        raise PlanError("ENC_CTRL[0]'s next state is not load/hold as mapped")
    hold_cell = cells[driver[NETS["hold"]][0]]
    if not hold_cell[0].startswith("INV") or hold_cell[1]["A"] != NETS["load"]:
        raise PlanError("hold is not the inverse of load")

    # wdata[3] & reset_n, from the two registers
    wdata = register_output(netlist, "u_axil_slave.access_wdata[3]$_DFFE_PP_")
    reset = register_output(netlist, "u_reset_tree.cfg_reset_n$_DFF_P_")
    support, rows = logic.truth(NETS["wdata3_reset"])
    if set(support) != {wdata, reset} or rows != [{wdata: False, reset: False}]:
        raise PlanError("wdata3_reset is not access_wdata[3] & cfg reset_n")

    # Address decodes: ENC_CTRL (0x34) over address[11:2]; the ID (0x00) as two nets whose supports cover [11:2].
    address = {register_output(netlist, f"u_axil_slave.address[{bit}]$_DFFE_PP_"): bit for bit in range(2, 12)}

    def decoded(net):
        support, rows = logic.truth(net)
        if not set(support) <= set(address):
            raise PlanError(f"{net} reads more than address[11:2]")
        words = [sum(1 << address[source] for source in support if not row[source]) for row in rows]
        return {address[source] for source in support}, words

    bits, words = decoded(NETS["select_enc_ctrl"])
    if bits != set(range(2, 12)) or words != [0x34]:
        raise PlanError(f"select_enc_ctrl decodes {[hex(word) for word in words]} over {sorted(bits)}")
    low_bits, low_words = decoded(NETS["select_id_low"])
    high_bits, high_words = decoded(NETS["select_id_high"])
    if low_bits | high_bits != set(range(2, 12)) or low_words != [0] or high_words != [0]:
        raise PlanError("select_id_low and select_id_high do not decode word 0 over address[11:2]")

    # s_axil_rdata[3] = load & high | load & term_or & read_gate | hold & q: the read-back joins term_or.
    rdata3 = cells["u_axil_slave.s_axil_rdata[3]$_DFFE_PP_"][1]
    net = rdata3["D"]
    while cells[driver[net][0]][0].startswith("BUF"):
        net = cells[driver[net][0]][1]["A"]
    master, pins3 = cells[driver[net][0]]
    if not master.startswith("AO332") or pins3["B3"] != NETS["read_gate"]:
        raise PlanError("s_axil_rdata[3]'s next state is not load/term/read_gate as mapped")
    if driver[net][0] != GATES["rdata3_gate"] or pins3["A2"] != NETS["rdata3_value"] or \
            pins3["A3"] != NETS["rdata3_value"] or pins3["A1"] != pins3["B1"]:
        raise PlanError("s_axil_rdata[3]'s high-address value is not on the mapped gate's A2 and A3")
    if len(netlist.readers.get(NETS["rdata3_value"], [])) != 2:
        raise PlanError("rdata3_value has other loads")

    # s_axil_rdata[0] = load & value | q & hold, and s_axil_rdata[1] gates its low-address terms by read_gate too.
    rdata0 = cells["u_axil_slave.s_axil_rdata[0]$_DFFE_PP_"][1]
    if driver[rdata0["D"]][0] != GATES["rdata0_gate"]:
        raise PlanError("s_axil_rdata[0]'s D is not driven by the mapped gate")
    pins0 = gate("rdata0_gate", "AO32")
    if pins0["A2"] != NETS["rdata0_value"] or pins0["A3"] != NETS["rdata0_value"]:
        raise PlanError("s_axil_rdata[0]'s value is not on A2 and A3")
    if NETS["read_gate"] not in {source for source in pins3.values()}:
        raise PlanError("read_gate does not gate s_axil_rdata[3]'s low-address terms")

    # The clock branch is taken above the leaves: its loads are leaf buffers only.
    loads = netlist.readers.get(CLOCK_NET, [])
    if not loads or any(not cell.startswith("clkbuf_leaf_") for cell, _ in loads):
        raise PlanError(f"{CLOCK_NET} does not feed leaf buffers only")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--net", action="append", default=[], metavar="ROLE=NET",
                        help="another net for a role of the mapping, to see a check fail")
    arguments = parser.parse_args()
    try:
        for item in arguments.net:
            role, _, name = item.partition("=")
            if role not in NETS:
                raise PlanError(f"no role {role} in the mapping")
            NETS[role] = name
        masters = layout_reader.read_kit_lefs(arguments.lef)
        netlist = eco_cones.read_netlist(arguments.netlist, masters)
        functions = eco_cones.read_functions(arguments.liberty)
        logic = Logic(netlist, functions)
        check_nets(netlist, logic)
        plan, report, used, changed = build_plan(netlist)
    except (OSError, ValueError, KeyError, PlanError) as error:
        print(f"METAL ECO PLAN: FAIL, {error}")
        sys.exit(1)
    for path, lines in ((arguments.plan, plan), (arguments.report, report), (arguments.used, used),
                        (arguments.nets, changed)):
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"METAL ECO PLAN: {len(used)} spare cells, {len(MOVED_PINS)} moved pins, {len(changed)} nets changed")


def build_plan(netlist):
    cells = netlist.cells

    def net_of(name):
        return name[4:] if name.startswith("new:") else NETS.get(name, name)

    plan = ["# Generated by scripts/metal_eco_plan.py from release 1.1's routed netlist; edit the generator."]
    report = ["# Pins that the metal-only change connects or moves: cell pin, old net, new net"]
    used = sorted({cell for cell, _, _ in SPARE_PINS})
    changed = set()
    for cell, pin, name in SPARE_PINS:
        if cell not in cells:
            raise PlanError(f"no spare cell {cell}")
        master, pins = cells[cell]
        old = pins.get(pin, "")
        new = net_of(name)
        if old and not old.endswith("_tie_net"):
            raise PlanError(f"{cell}/{pin} is on {old}, not on its tie net")
        if new not in netlist.driver and new not in netlist.readers and not name.startswith("new:"):
            raise PlanError(f"no net {new}")
        plan.append(f"eco12_connect {{{cell}}} {pin} {{{old}}} {{{new}}}")
        report.append(f"{cell} {pin} {old or '-'} {new}")
        changed.update(net for net in (old, new) if net)
    for role, pin_role, name in MOVED_PINS:
        cell = GATES[role]
        pin = GATE_PINS.get((role, pin_role), pin_role)
        old = cells[cell][1][pin]
        new = net_of(name)
        plan.append(f"eco12_connect {{{cell}}} {pin} {{{old}}} {{{new}}}")
        report.append(f"{cell} {pin} {old} {new}")
        changed.update((old, new))
    for cell in used:
        if not layout_reader.SPARE.match(cell):
            raise PlanError(f"{cell} is no spare cell")
    # A net that only gains pins keeps its wiring and gets a branch; one that loses a pin, or is new, is routed
    # again, so that no wire is left on a freed pin.
    losing = {line.split()[2] for line in report[1:] if line.split()[2] != "-"}
    nets = [f"{net} {'route' if net in losing or net not in netlist.driver else 'keep'}" for net in sorted(changed)]
    return plan, report, used, nets


if __name__ == "__main__":
    main()
