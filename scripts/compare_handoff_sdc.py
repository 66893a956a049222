#!/usr/bin/env python3
"""Holds each hand-off SDC to the project's constraints: same port slacks on read-back, every port delay with its
clock and reference pin, and nothing that names a file of this machine.

    compare_handoff_sdc.py [--handoff-corner SS] FOLDER LEVEL:MODE:CORNER ...
"""

import argparse
import os
import re
import sys

TOLERANCE = 0.1  # ps
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_sense", "set_input_delay", "set_output_delay", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "group_path", "set_disable_timing", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "set_load", "set_driving_cell", "set_input_transition", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_max_area", "set_wire_load_mode",
    "set_wire_load_model", "set_operating_conditions", "set_port_fanout_number",
}
# Words that only a file of this machine or the sign-off helper would bring in.
FORBIDDEN = (
    (re.compile(r"/opt/"), "/opt/"),
    (re.compile(r"/work\b"), "/work"),
    (re.compile(r"/var\b"), "/var"),
    (re.compile(r"/tmp\b"), "/tmp"),
    (re.compile(r"\bbuild/"), "build/"),
    (re.compile(r"(^|\[)\s*source\b"), "source"),
    (re.compile(r"(^|[\s{\"'])/[\w.]"), "an absolute path"),
)
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+)(.*) \[get_ports \{([^}]*)\}\]$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def sdc_commands(path):
    """(line number, command) with continued lines joined."""
    commands = []
    pending, start = "", 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not pending:
                start = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append((start, pending + line))
            pending = ""
    if pending:
        commands.append((start, pending))
    return commands


def check_sdc(path, faults):
    """{(port, command, side): {(clock, reference)}} of the written port delays; faults are appended."""
    delays = {}
    for number, command in sdc_commands(path):
        text = command.strip()
        if not text or text.startswith("#"):
            continue
        for pattern, label in FORBIDDEN:
            if pattern.search(text):
                faults.append(f"{os.path.basename(path)} line {number} holds {label}")
        name = text.split()[0]
        if name not in COMMANDS:
            faults.append(f"{os.path.basename(path)} line {number}: unknown command {name}")
            continue
        if name not in ("set_input_delay", "set_output_delay"):
            continue
        match = DELAY.match(text)
        clock = CLOCK.search(text)
        if not match or not clock:
            faults.append(f"{os.path.basename(path)} line {number}: port delay without a clock or a single port list")
            continue
        reference = REFERENCE.search(text)
        options = match.group(3).split()
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        for port in match.group(4).split():
            for side in sides:
                key = (port, name, side)
                delays.setdefault(key, set()).add((clock.group(1), reference.group(1) if reference else "none"))
    return delays


def project_delays(path):
    """The same map for the port delays that the project's constraints set in the writing session."""
    delays = {}
    with open(path) as stream:
        for line in stream:
            port, name, side, clock, reference = line.rstrip("\n").split("\t")
            for each in (("max", "min") if side == "both" else (side,)):
                delays.setdefault((port, name, each), set()).add((clock, reference))
    return delays


def describe(pairs):
    if not pairs:
        return "no delay"
    return " and ".join(f"-clock {clock} " + ("(no reference pin)" if reference == "none" else f"-reference_pin {reference}")
                        for clock, reference in sorted(pairs))


def read_slacks(path):
    """{port: (direction, setup, hold)} with None where no path is timed."""
    slacks = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            port, direction, setup, hold = line.rstrip("\n").split("\t")
            slacks[port] = (direction, *(None if value == "none" else float(value) for value in (setup, hold)))
    return slacks


def check_log(path, sdc, step, label, faults):
    """A session passes only if it printed its closing line; any message on the read SDC is a fault."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not any(line.startswith(f"HANDOFF {label} {step}:") for line in lines):
        faults.append(f"{step} session did not finish (see {path})")
    name = os.path.basename(sdc)
    for line in lines:
        if step == "read" and name in line and ("Warning" in line or "Error" in line):
            faults.append(f"read-back: {line.strip()}")
        elif line.startswith("HANDOFF ideal clock"):
            faults.append(f"read-back: {line[len('HANDOFF '):]}")
        elif line.startswith("Error"):
            faults.append(f"{step} session: {line.strip()}")


def compare(folder, level, mode, corner, handoff_corner):
    faults = []
    if corner == handoff_corner:
        sdc = os.path.join(folder, level, f"handoff_{mode}.sdc")
    else:
        sdc = os.path.join(folder, level, "handoff_sdc", f"handoff_{mode}_{corner}.sdc")
    base = os.path.join(folder, level, "handoff_sdc", f"{mode}_{corner}")
    inputs = [sdc] + [base + suffix for suffix in (".delays", "_write.slacks", "_read.slacks", "_write.log", "_read.log")]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        return faults + [f"missing {path}" for path in missing], ""

    label = f"{level} {mode} {corner}"
    check_log(base + "_write.log", sdc, "write", label, faults)
    check_log(base + "_read.log", sdc, "read", label, faults)

    # PORT DELAYS
    written = check_sdc(sdc, faults)
    expected = project_delays(base + ".delays")
    for key in sorted(set(expected) | set(written)):
        port, name, side = key
        want, got = expected.get(key, set()), written.get(key, set())
        if want != got:
            faults.append(f"{name} -{side} {port}: project has {describe(want)}, hand-off has {describe(got)}")
    with_reference = sum(1 for pairs in written.values() for clock, reference in pairs if reference != "none")

    # PORT SLACKS
    before, after = read_slacks(base + "_write.slacks"), read_slacks(base + "_read.slacks")
    largest = 0.0
    for port in sorted(set(before) | set(after)):
        if port not in before or port not in after:
            faults.append(f"port {port} only in the {'written' if port in before else 'read-back'} session")
            continue
        if before[port][0] != after[port][0]:
            faults.append(f"port {port}: direction {before[port][0]} against {after[port][0]}")
        for check, first, second in zip(("setup", "hold"), before[port][1:], after[port][1:]):
            if (first is None) != (second is None):
                faults.append(f"port {port} {check}: {first} against {second} (timed on one side only)")
            elif first is not None:
                difference = abs(first - second)
                largest = max(largest, difference)
                if difference > TOLERANCE:
                    faults.append(f"port {port} {check}: {first:.4f} against {second:.4f} ps")
    untimed = sum(1 for values in before.values() if values[1] is None and values[2] is None)
    summary = (f"{len(before)} ports ({len(before) - untimed} timed, {untimed} without a timed path), "
               f"{sum(len(pairs) for pairs in written.values())} port delays ({with_reference} with a reference pin), "
               f"largest slack difference {largest:.4f} ps")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff-corner", default="SS", help="corner of the hand-off SDC itself")
    parser.add_argument("folder", help="folder with one subfolder a level")
    parser.add_argument("cases", nargs="+", help="LEVEL:MODE:CORNER")
    args = parser.parse_args()

    failed = 0
    for case in args.cases:
        parts = case.split(":")
        if len(parts) != 3:
            sys.exit(f"compare_handoff_sdc: '{case}' is not LEVEL:MODE:CORNER")
        faults, summary = compare(args.folder, *parts, args.handoff_corner)
        verdict = "FAIL" if faults else "PASS"
        print(f"{' '.join(parts)}: {summary + ': ' if summary else ''}{verdict}")
        for fault in faults[:20]:
            print(f"    {fault}")
        if len(faults) > 20:
            print(f"    and {len(faults) - 20} more")
        failed += bool(faults)
    if failed:
        print(f"HANDOFF SDC FAIL: {failed} of {len(args.cases)} cases")
        sys.exit(1)
    print(f"HANDOFF SDC PASS: {len(args.cases)} cases")


if __name__ == "__main__":
    main()
