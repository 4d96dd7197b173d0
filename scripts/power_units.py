"""Sign-off power of a routed level by group, unit and clock-tree level.

usage: power_units.py PINS.TSV INSTANCES.TSV REPORT.JSON CELLS.TSV OUT.TXT WINDOWS

PINS.TSV and CELLS.TSV come from scripts/power_netlist.tcl on the final DEF, INSTANCES.TSV
and REPORT.JSON from the sign-off command's power check on the same DEF. WINDOWS is the folder
in which scripts/power_ratio.tcl wrote each cell's power of the full, idle and partial windows
on that DEF. The module is also read by scripts/power_trace.py for the classes and units of
the cells.
"""

import collections
import json
import re
import sys

register_master = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$|^sg13g2_(s?df\w*|dl[lh]\w*)$")
gate_master = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$|^sg13g2_s?lgcp_\d+$")
repeater_master = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$|^sg13g2_(buf|inv|dlygate)\w*$")
tie_master = re.compile(r"^TIE\w*_ASAP7_75t_(R|L|SL)$|^sg13g2_tie\w*$")
vt_flavour = re.compile(r"_ASAP7_75t_(R|L|SL)$")

clock_pins = {"CLK", "CLK_N", "GATE_N"}
scan_data_pins = {"SI", "SCD"}
scan_enable_pins = {"SE", "SCE"}
gate_enable_pins = {"ENA", "GATE"}
gate_test_pins = {"SE", "SCE"}

# units of the registers, first match wins
register_units = [
    ("spare cells", r"^u_spares\."),
    ("reset", r"^reset_q\b"),
    ("bank words", r"^u_bank\d\."),
    ("slot 0 registers", r"^u_sequencer\.g_slot\[0\]\."),
    ("slot 1 registers", r"^u_sequencer\.g_slot\[1\]\."),
    ("sequencer and scoreboard", r"^u_sequencer\."),
    ("decode", r"^u_decode\."),
    ("issue buffer", r"^u_issue_buffer\."),
    ("accumulator", r"^u_mul\.accumulator_"),
    ("accumulator read", r"^u_mul\.accread_"),
    ("slice 0 with lane and result", r"^u_mul\.(u_slice0\.|g_lane\[0\]\.|g_forward\.g_slice\[0\]\.|(m1|m2|m3|ac)_valid_q\[0\])"),
    ("slice 1 with lane and result", r"^u_mul\.(g_second\.|g_lane\[1\]\.|g_forward\.g_slice\[1\]\.|(m1|m2|m3|ac)_valid_q\[1\])"),
    ("scalar multiply", r"^u_mul\.(scalar_|operand_|result_|ready_q)"),
    ("multiplier control", r"^u_mul\."),
    ("memory unit", r"^u_memory\."),
    ("completion tracker", r"^u_tracker\."),
]
register_units = [(unit, re.compile(pattern)) for unit, pattern in register_units]

port_units = [
    ("issue buffer", r"^issue_"),
    ("completion tracker", r"^completion_"),
    ("scalar multiply", r"^mul_"),
    ("memory unit", r"^tcm_"),
    ("scan tree", r"^scan_"),
    ("reset", r"^rst_n$"),
]
port_units = [(unit, re.compile(pattern)) for unit, pattern in port_units]

# combinational cells between these sources and sinks are the ALUs and the accumulator read
alu_sources = {"slot 0 registers": "ALU slot 0", "slot 1 registers": "ALU slot 1"}


def register_unit(name):
    for unit, pattern in register_units:
        if pattern.search(name):
            return unit
    raise SystemExit(f"power units: register {name} matches no unit")


def port_unit(name):
    for unit, pattern in port_units:
        if pattern.search(name):
            return unit
    raise SystemExit(f"power units: port {name} matches no unit")


def register_group(name):
    """The register of the RTL: the instance name without its bit and the cell suffix."""
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


class Netlist:
    def __init__(self, pins_file):
        self.master = {}
        self.pins = collections.defaultdict(dict)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        with open(pins_file) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["instance", "master", "pin", "direction", "net"]:
                raise SystemExit(f"power units: unexpected header in {pins_file}")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise SystemExit(f"power units: {pins_file} line {number} has {len(fields)} fields")
                instance, master, pin, direction, net = fields
                # the database escapes brackets that the tables and the simulator write plain
                instance = instance.replace("\\", "")
                net = net.replace("\\", "")
                if master == "PORT":
                    self.ports[instance] = (direction, net)
                    if direction == "input":
                        self.drivers[net] = (instance, None)
                    else:
                        self.loads[net].append((instance, None))
                    continue
                self.master[instance] = master
                if pin == "-":
                    continue
                if direction not in ("input", "output", "inout"):
                    raise SystemExit(f"power units: {pins_file} line {number}: direction {direction}")
                self.pins[instance][pin] = (direction, net)
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        if not self.master:
            raise SystemExit(f"power units: no instance in {pins_file}")
        self.classify()

    def outputs(self, instance):
        return [net for pin, (direction, net) in self.pins[instance].items() if direction == "output"]

    def inputs(self, instance):
        return [(pin, net) for pin, (direction, net) in self.pins[instance].items() if direction != "output"]

    def classify(self):
        self.kind = {}
        for instance, master in self.master.items():
            if not self.pins[instance]:
                self.kind[instance] = "physical"
            elif register_master.search(master):
                self.kind[instance] = "register"
            elif gate_master.search(master):
                self.kind[instance] = "gate"
            elif tie_master.search(master):
                self.kind[instance] = "tie"
            else:
                self.kind[instance] = "logic"
        if "clk" not in self.ports:
            raise SystemExit("power units: no clk port")

        # clock network: repeaters and gates from the clk port down to register clock pins
        self.clock_level = {}
        self.clock_nets = {}
        self.gate_of_net = {}
        pending = [(self.ports["clk"][1], 0, None)]
        while pending:
            net, level, gate = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets[net] = (level, gate)
            for instance, pin in self.loads[net]:
                if instance is None or pin is None:
                    continue
                kind = self.kind[instance]
                if kind == "gate" and pin == "CLK":
                    self.clock_level[instance] = ("gate", level, instance)
                    for output in self.outputs(instance):
                        pending.append((output, 0, instance))
                elif kind == "logic" and repeater_master.search(self.master[instance]):
                    self.clock_level[instance] = ("below gate" if gate else "above gates", level + 1, gate)
                    for output in self.outputs(instance):
                        pending.append((output, level + 1, gate))
        if not self.clock_level:
            raise SystemExit("power units: no clock buffer or gate on clk")

        # registers and their units
        self.unit = {}
        self.register_clock = {}
        for instance, kind in self.kind.items():
            if kind == "register":
                self.unit[instance] = register_unit(instance)
                clock = [net for pin, (direction, net) in self.pins[instance].items() if pin in clock_pins]
                if len(clock) != 1 or clock[0] not in self.clock_nets:
                    raise SystemExit(f"power units: register {instance} has no clock from clk")
                self.register_clock[instance] = clock[0]

        # a gate belongs to the unit of most of the registers that it clocks
        below = collections.defaultdict(collections.Counter)
        for instance, net in self.register_clock.items():
            gate = self.clock_nets[net][1]
            if gate:
                below[gate][self.unit[instance]] += 1
        self.gate_registers = {gate: sum(units.values()) for gate, units in below.items()}
        for instance, kind in self.kind.items():
            if kind == "gate":
                self.unit[instance] = below[instance].most_common(1)[0][0] if below[instance] else "clock network"

        # scan and reset trees: repeaters fed only from scan ports or reset_q
        self.tree = {}
        for start, tree in [(net, "scan tree") for port, (direction, net) in self.ports.items()
                            if direction == "input" and port.startswith("scan_")] + \
                           [(net, "reset tree") for instance in self.kind if instance.startswith("reset_q")
                            for net in self.outputs(instance)]:
            pending = [start]
            while pending:
                net = pending.pop()
                for instance, pin in self.loads[net]:
                    if instance is None or self.kind[instance] != "logic" or instance in self.clock_level:
                        continue
                    if not repeater_master.search(self.master[instance]) or instance in self.tree:
                        continue
                    self.tree[instance] = tree
                    pending.extend(self.outputs(instance))

        self.assign_logic()

    def sink_units(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        units = set()
        for instance, pin in self.loads[net]:
            if pin is None:
                units.add(port_unit(instance))
                continue
            kind = self.kind[instance]
            if kind == "register":
                if pin in scan_data_pins or pin in scan_enable_pins:
                    units.add("scan tree")
                elif pin not in clock_pins:
                    units.add(self.unit[instance])
            elif kind == "gate":
                units.add("scan tree" if pin in gate_test_pins else self.unit[instance])
            elif kind == "logic" and instance not in self.clock_level:
                for output in self.outputs(instance):
                    units |= self.sink_units(output, memo)
        memo[net] = frozenset(units)
        return memo[net]

    def source_units(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = self.drivers.get(net)
        units = set()
        if driver is None:
            units.add("constant")
        elif driver[1] is None:
            units.add(f"ports of the {port_unit(driver[0])}")
        else:
            instance = driver[0]
            kind = self.kind[instance]
            if kind == "register":
                units.add(self.unit[instance])
            elif kind == "tie":
                units.add("constant")
            elif kind == "logic":
                for pin, input_net in self.inputs(instance):
                    units |= self.source_units(input_net, memo)
            else:
                units.add("clock network")
        memo[net] = frozenset(units)
        return memo[net]

    def assign_logic(self):
        """Shares of each logic cell among units, by the registers that its output reaches.

        Logic that reaches only the bank words is charged to its single source unit, so the
        ALUs and the write paths are told apart, and logic from the accumulator that reaches
        only the completion tracker is the accumulator read path. Logic that reaches several
        units is shared equally among them, and a scan input beside other loads is left out.
        """
        sys.setrecursionlimit(200000)
        sinks_memo = {}
        sources_memo = {}
        self.shares = {}
        self.sinks = {}
        self.sources = {}
        for instance, kind in self.kind.items():
            if instance.startswith("u_spares."):
                self.shares[instance] = {"spare cells": 1.0}
                continue
            if kind == "register" or kind == "gate":
                self.shares[instance] = {"clock network" if kind == "gate" else self.unit[instance]: 1.0}
                continue
            if kind in ("physical", "tie"):
                self.shares[instance] = {"fill, tap and tie": 1.0}
                continue
            if instance in self.clock_level:
                self.shares[instance] = {"clock network": 1.0}
                continue
            if instance in self.tree:
                self.shares[instance] = {self.tree[instance]: 1.0}
                continue
            sinks = set()
            for net in self.outputs(instance):
                sinks |= self.sink_units(net, sinks_memo)
            sources = set()
            for pin, net in self.inputs(instance):
                sources |= self.source_units(net, sources_memo)
            sources.discard("constant")
            # a scan input beside functional loads only adds its pin in functional mode
            if len(sinks) > 1:
                sinks.discard("scan tree")
            self.sinks[instance] = sinks
            self.sources[instance] = sources
            if not sinks:
                units = {"unloaded"}
            elif sinks == {"bank words"} and len(sources) == 1:
                source = next(iter(sources)).replace("ports of the ", "")
                units = {alu_sources.get(source, source if source == "bank words" else source + " (bank write)")}
            elif sinks <= {"completion tracker"} and sources & {"accumulator", "accumulator read"} \
                    and sources <= {"accumulator", "accumulator read", "completion tracker"}:
                units = {"accumulator read"}
            else:
                units = sinks
            self.shares[instance] = {unit: 1.0 / len(units) for unit in units}


def group_of(netlist, instance):
    kind = netlist.kind[instance]
    if instance in netlist.clock_level:
        return "clock network"
    if kind == "register":
        return "registers"
    if kind in ("physical", "tie"):
        return "fill, tap and tie"
    return "combinational"


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power units: unexpected header in {path}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power units: {path} line {number} has {len(fields)} fields")
            power[fields[0]] = [float(value) for value in fields[2:]]
    return power


def read_cells(path):
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "leakage_w", "slack_ns"]:
            raise SystemExit(f"power units: unexpected header in {path}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"power units: {path} line {number} has {len(fields)} fields")
            cells[fields[0]] = (fields[1], float(fields[2]), None if fields[3] == "-" else float(fields[3]))
    return cells


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    pins_file, instances_file, report_file, cells_file, out_file, windows_dir = sys.argv[1:]
    netlist = Netlist(pins_file)
    power = read_instances(instances_file)
    report = json.load(open(report_file))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key not in figures:
            raise SystemExit(f"power units: {report_file} has no figure {key}")

    missing = set(netlist.master) ^ set(power)
    if missing:
        raise SystemExit(f"power units: {len(missing)} instances differ between the netlist and the table, "
                         f"first {sorted(missing)[0]}")

    lines = []
    total = [sum(values[index] for values in power.values()) * 1e3 for index in range(4)]
    full = total[3]
    lines.append(f"sign-off power {full:.3f} mW from {len(power)} instances "
                 f"(report {figures['power_mw']:.3f} mW)")
    if abs(full - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        raise SystemExit(f"power units: the instance table sums to {full:.4f} mW, the report says "
                         f"{figures['power_mw']:.4f}")

    # groups
    lines.append("")
    lines.append(f"{'group':<22}{'internal':>10}{'switching':>11}{'leakage':>10}{'total mW':>10}{'share':>8}"
                 f"{'report mW':>11}")
    groups = collections.defaultdict(lambda: [0.0] * 4)
    for instance, values in power.items():
        for index in range(4):
            groups[group_of(netlist, instance)][index] += values[index] * 1e3
    reported = {"clock network": figures["clock_power_mw"], "registers": figures["sequential_power_mw"],
                "combinational": figures["combinational_power_mw"], "fill, tap and tie": 0.0}
    for group in ("clock network", "registers", "combinational", "fill, tap and tie"):
        internal, switching, leakage, group_total = groups[group]
        lines.append(f"{group:<22}{internal:>10.3f}{switching:>11.3f}{leakage:>10.4f}{group_total:>10.3f}"
                     f"{group_total / full:>8.1%}{reported[group]:>11.3f}")
    lines.append(f"{'total':<22}{total[0]:>10.3f}{total[1]:>11.3f}{total[2]:>10.4f}{full:>10.3f}{1:>8.1%}"
                 f"{figures['power_mw']:>11.3f}")

    # units, each split by group
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    cell_counts = collections.defaultdict(float)
    for instance, values in power.items():
        group = group_of(netlist, instance)
        for unit, share in netlist.shares[instance].items():
            units[unit][group] += values[3] * 1e3 * share
            cell_counts[unit] += share
    lines.append("")
    lines.append(f"{'unit':<34}{'cells':>8}{'clock':>8}{'regs':>8}{'logic':>8}{'total mW':>10}{'share':>8}")
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        parts = units[unit]
        unit_total = sum(parts.values())
        lines.append(f"{unit:<34}{cell_counts[unit]:>8.0f}{parts['clock network']:>8.3f}{parts['registers']:>8.3f}"
                     f"{parts['combinational']:>8.3f}{unit_total:>10.3f}{unit_total / full:>8.1%}")

    # The flow's own windows give the plan's split of full load: idle, the ALU work as twice
    # the difference of partial and idle, and the multiply stream as the rest.
    windows = {}
    for window in ("full", "idle", "partial"):
        table = read_instances(f"{windows_dir}/{window}.tsv")
        if set(table) != set(power):
            raise SystemExit(f"power units: {windows_dir}/{window}.tsv does not hold the instances of the table")
        windows[window] = collections.defaultdict(float)
        for instance, values in table.items():
            for unit, share in netlist.shares[instance].items():
                windows[window][unit] += values[3] * 1e3 * share
    sums = {window: sum(values.values()) for window, values in windows.items()}
    lines.append("")
    lines.append(f"flow windows on this layout: full {sums['full']:.3f} mW, idle {sums['idle']:.3f}, "
                 f"partial {sums['partial']:.3f}; ALU work 2 x (partial - idle) = "
                 f"{2 * (sums['partial'] - sums['idle']):.3f} mW, multiply stream full - idle - ALU = "
                 f"{sums['full'] - sums['idle'] - 2 * (sums['partial'] - sums['idle']):.3f} mW")
    lines.append(f"{'unit':<34}{'full':>8}{'idle':>8}{'partial':>9}{'ALU work':>10}{'multiply':>10}")
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        full_unit, idle_unit, partial_unit = (windows[window][unit] for window in ("full", "idle", "partial"))
        alu = 2 * (partial_unit - idle_unit)
        if max(full_unit, idle_unit, partial_unit) < 0.0005:
            continue
        lines.append(f"{unit:<34}{full_unit:>8.3f}{idle_unit:>8.3f}{partial_unit:>9.3f}{alu:>10.3f}"
                     f"{full_unit - idle_unit - alu:>10.3f}")

    # clock tree by level, and the flops that each part clocks
    lines.append("")
    lines.append(f"{'clock tree':<34}{'cells':>8}{'internal':>10}{'switching':>11}{'total mW':>10}{'share':>8}")
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (place, level, gate) in netlist.clock_level.items():
        key = "gates" if place == "gate" else f"{place}, level {level}"
        entry = levels[key]
        entry[0] += 1
        for index, value in enumerate((power[instance][0], power[instance][1], power[instance][3])):
            entry[index + 1] += value * 1e3
    for key in sorted(levels, key=lambda name: (name != "gates", name)):
        count, internal, switching, level_total = levels[key]
        lines.append(f"{key:<34}{count:>8}{internal:>10.3f}{switching:>11.3f}{level_total:>10.3f}{level_total / full:>8.1%}")
    gated = sum(1 for net in netlist.register_clock.values() if netlist.clock_nets[net][1])
    lines.append(f"registers {len(netlist.register_clock)}, {gated} behind {len(netlist.gate_registers)} loaded gates; "
                 f"the internal power of the registers ({groups['registers'][0]:.3f} mW) holds their clock pins")

    # leakage at the corner of CELLS.TSV, by Vt flavour, and what lies on paths with slack to spare
    cells = read_cells(cells_file)
    if set(cells) != set(power):
        raise SystemExit(f"power units: {cells_file} does not hold the instances of the table")
    leakage = collections.defaultdict(float)
    spare = collections.defaultdict(float)
    count = collections.Counter()
    for instance, (master, cell_leakage, slack) in cells.items():
        flavour = vt_flavour.search(master)
        flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour.group(1)] if flavour else "single Vt"
        leakage[flavour] += cell_leakage * 1e3
        count[flavour] += 1
        if slack is not None and slack > 0.1:
            spare[flavour] += cell_leakage * 1e3
    lines.append("")
    lines.append(f"{'leakage at the slow corner':<34}{'cells':>8}{'mW':>10}{'slack > 100 ps':>16}")
    for flavour in sorted(leakage):
        lines.append(f"{flavour:<34}{count[flavour]:>8}{leakage[flavour]:>10.4f}{spare[flavour]:>16.4f}")
    lines.append(f"{'total':<34}{sum(count.values()):>8}{sum(leakage.values()):>10.4f}{sum(spare.values()):>16.4f}")

    text = "\n".join(lines) + "\n"
    open(out_file, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
