#!/usr/bin/env python3
"""Hold a flat netlist to the spare cells and configuration tie pairs of the RTL: every spare
cell is present under its name and kit cell, both ties of every configuration pair are present,
and each configuration bit's tie reaches exactly one AND gate whose other input is config_read_q."""

import argparse
import re
import sys

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
cell_pattern = re.compile(r"^\s*(?:\(\*\s*keep\s*\*\)\s*)?(\w+)\s+(u_\w+)\s*\(", re.M)

OUTPUT_PINS = {"Y", "X", "Q", "QN", "H", "L", "L_HI", "L_LO", "GCLK", "IQ"}
AND_CELLS = re.compile(r"^(AND2x\d+_ASAP7_75t_(R|L|SL)|sg13g2_and2_\d+)$")
BUFFER_CELLS = re.compile(r"^(BUFx\d+f?_ASAP7_75t_(R|L|SL)|HB\dxp67_ASAP7_75t_(R|L|SL)|sg13g2_buf_\d+|sg13g2_dlygate\w+)$")
INVERTER_CELLS = re.compile(r"^(INVx\w+_ASAP7_75t_(R|L|SL)|sg13g2_inv_\d+)$")
CONFIG_FLOP = "u_decode.config_read_q"


def plain(name):
    """An instance name without escapes, with '.' between levels."""
    return name.lstrip("\\").replace("\\", "").replace("/", ".").strip()


def read_netlist(path):
    cells = {}
    for match in instance_pattern.finditer(open(path).read()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in pin_pattern.findall(body)}
        cells[plain(name)] = (master, pins)
    return cells


def rtl_cells(path):
    return cell_pattern.findall(open(path).read())


def expected_spares(rtl_dir, kit):
    """Every leaf cell under u_spares, by name, with its kit cell."""
    kit_dir = f"{rtl_dir}/{kit}"
    tie = rtl_cells(f"{kit_dir}/vex_tie_pair.sv")
    logic = rtl_cells(f"{kit_dir}/vex_spare_logic.sv")
    gate = rtl_cells(f"{kit_dir}/vex_clock_gate.sv")
    register = [(master, name) for master, name in rtl_cells(f"{kit_dir}/vex_spare_register.sv") if master != "vex_clock_gate"]
    register += [(master, f"u_gate.{name}") for master, name in gate]

    spares_text = open(f"{kit_dir}/vex_spares.sv").read()
    groups = re.search(r"localparam\s+int\s+LOGIC_GROUPS\s*=\s*(\d+)\s*;", spares_text)
    if not groups:
        sys.exit(f"config_gates.py: no LOGIC_GROUPS in {kit_dir}/vex_spares.sv")
    expected = {}
    for index in range(int(groups.group(1))):
        for master, name in logic:
            expected[f"u_spares.logic_group[{index}].u_logic.{name}"] = master
        for master, name in tie:
            expected[f"u_spares.logic_group[{index}].u_tie.{name}"] = master
    for wrapper, group in re.findall(r"^\s*(vex_spare_register|vex_tie_pair)\s+(u_register_\w+)\s*\(", spares_text, re.M):
        for master, name in (register if wrapper == "vex_spare_register" else tie):
            expected[f"u_spares.{group}.{name}"] = master
    return expected, dict((name, master) for master, name in tie)


def config_ties(rtl_dir):
    """The output that the decode uses of each configuration tie pair, by bit."""
    text = open(f"{rtl_dir}/vex_decode.sv").read()
    used = {}
    for bit, high, low in re.findall(
            r"vex_tie_pair\s+u_config_tie_(\d+)\s*\(\s*\.high\s*\(([^)]*)\)\s*,\s*\.low\s*\(([^)]*)\)", text):
        if bool(high.strip()) == bool(low.strip()):
            sys.exit(f"config_gates.py: u_config_tie_{bit} uses both or neither output")
        used[int(bit)] = "u_high" if high.strip() else "u_low"
    if sorted(used) != list(range(8, 24)):
        sys.exit(f"config_gates.py: the decode has tie pairs for bits {sorted(used)}, not 8 to 23")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=("asap7", "sg13g2"))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    failures = []

    # spare cells
    expected, tie_masters = expected_spares(arguments.rtl, arguments.kit)
    missing = [name for name in expected if name not in cells]
    changed = [name for name in expected if name in cells and cells[name][0] != expected[name]]
    print(f"spare cells: {len(expected) - len(missing) - len(changed)} of {len(expected)} present with their names and cells")
    if missing:
        failures.append(f"{len(missing)} spare cells missing, first {missing[0]}")
    if changed:
        failures.append(f"{len(changed)} spare cells of another kit cell, first {changed[0]} ({cells[changed[0]][0]})")

    # configuration tie pairs
    used = config_ties(arguments.rtl)
    pairs = 0
    for bit in used:
        present = [f"u_decode.u_config_tie_{bit}.{side}" in cells for side in tie_masters]
        if all(present):
            pairs += 1
        else:
            failures.append(f"bit {bit}: tie pair u_decode.u_config_tie_{bit} lacks a cell")
    print(f"configuration tie pairs: {pairs} of {len(used)} with both ties")

    # one AND gate a bit, on config_read_q
    def from_config_flop(net, inverted, depth=0):
        """Whether the net carries config_read_q, through buffers and inverters."""
        if net not in drivers or depth > 8:
            return False
        name, pin = drivers[net]
        master, pins = cells[name]
        if name.startswith(CONFIG_FLOP):
            return inverted == (pin == "QN")
        if BUFFER_CELLS.match(master) or INVERTER_CELLS.match(master):
            return from_config_flop(pins["A"], inverted ^ bool(INVERTER_CELLS.match(master)), depth + 1)
        return False

    word = 0
    gates = 0
    for bit, side in sorted(used.items()):
        tie = f"u_decode.u_config_tie_{bit}.{side}"
        if tie not in cells:
            continue
        outputs = [net for pin, net in cells[tie][1].items() if pin in OUTPUT_PINS and net]
        readers = loads.get(outputs[0], []) if outputs else []
        if len(readers) != 1:
            failures.append(f"bit {bit}: the tie {tie} reaches {len(readers)} cells, not one AND gate")
            continue
        gate, _ = readers[0]
        master, pins = cells[gate]
        others = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and net != outputs[0]]
        if not AND_CELLS.match(master):
            failures.append(f"bit {bit}: the tie {tie} reaches {master} {gate}, not an AND gate")
        elif len(others) != 1 or not from_config_flop(others[0], False):
            failures.append(f"bit {bit}: the AND gate {gate} does not take config_read_q")
        else:
            gates += 1
            word |= (side == "u_high") << bit
    print(f"configuration AND gates: {gates} of {len(used)} on their own tie and config_read_q")
    if gates == len(used):
        print(f"configuration word bits [23:8] from the ties: status 0x{word >> 16:02x}, revision 0x{(word >> 8) & 0xff:02x}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"config gates {arguments.netlist}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
