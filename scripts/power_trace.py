"""Per-cycle trace of the workload run on the final netlist, over the full-load window.

usage: power_trace.py PINS.TSV INSTANCES.TSV RUN.LOG RUN.VCD OUT.TXT

PINS.TSV comes from scripts/power_netlist.tcl and INSTANCES.TSV from the sign-off command's
power check, both on the final DEF that the simulated netlist was written from. RUN.LOG is the
simulator's log of the bench's workload run, whose FIGURE lines give the window, and RUN.VCD
its dump.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402

data_pins = ("D",)
q_pins = {"Q": False, "QN": True}

# the valid bits of each unit: the unit's result is taken in a cycle when one of them is set
# during that cycle
valid_registers = {
    "ALU slot 0": [r"^u_sequencer\.ex_write_q\[0\]"],
    "ALU slot 1": [r"^u_sequencer\.ex_write_q\[1\]"],
    "slice 0 with lane and result": [r"^u_mul\.(m1|m2|m3|ac)_valid_q(\[0\])?\$"],
    "slice 1 with lane and result": [r"^u_mul\.(m1|m2|m3|ac)_valid_q\[1\]"],
    "accumulator read": [r"^u_mul\.accread_q\$"],
    "scalar multiply": [r"^u_mul\.(scalar_valid_q|operand_valid_q|result_valid_q)\$"],
}

# registers whose enabled edges with D equal to Q a gate of their own would save
gating_candidates = {
    "constant fields of the slots' read registers": [
        r"^u_sequencer\.g_slot\[\d\]\.rd_(alu|mul|mac|dot|accread|store|function|width|saturate|vd|read_a|vs2|"
        r"use_scalar|scalar|tracker)_q"],
    "constant side-band bits of the lanes": [r"^u_mul\.g_lane\[\d\]\.(m1|m2|m3|ac)_side_q\[([0-4]|[7-9]|1[2-6])\]"],
    "scoreboard owner stages": [r"^u_sequencer\.owner_stage_q"],
    "scoreboard pending bits": [r"^u_sequencer\.pending_q"],
    "completion data of the tracker": [r"^u_tracker\.(g_entry\[\d\]\.data_q|completion_data_q)"],
}

# the beats of the window, by slot
beat_registers = {
    "valid": r"^u_sequencer\.rd_valid_q\[{slot}\]",
    "mul": r"^u_sequencer\.g_slot\[{slot}\]\.rd_(mul|mac|dot|accread)_q\$",
    "alu": r"^u_sequencer\.ex_write_q\[{slot}\]",
}


def window_of(log):
    figures = {}
    for line in open(log):
        match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    if "full_load_start_ns" not in figures or "full_load_end_ns" not in figures:
        raise SystemExit(f"power trace: no full-load window in {log}")
    if not any(line.strip() == "BENCH PASS" for line in open(log)):
        raise SystemExit(f"power trace: the run in {log} did not pass")
    return int(float(figures["full_load_start_ns"]) * 1000), int(float(figures["full_load_end_ns"]) * 1000)


def read_scopes(vcd, instances):
    """The identifier of each pin of the named instances, and of the clock."""
    pins = collections.defaultdict(dict)
    scope = []
    clock = None
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = words[4]
            if len(scope) == 3 and scope[:2] == ["vex_tb", "dut"] and scope[2] in instances:
                pins[scope[2]][name] = words[3]
            elif scope == ["vex_tb", "dut"] and name == "clk":
                clock = words[3]
        elif words[0] == "$enddefinitions":
            break
    if clock is None:
        raise SystemExit("power trace: no vex_tb.dut clk in the dump")
    return pins, clock


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    pins_file, instances_file, log_file, vcd_file, out_file = sys.argv[1:]
    start_ps, end_ps = window_of(log_file)
    netlist = power_units.Netlist(pins_file)
    power = power_units.read_instances(instances_file)

    registers = [name for name, kind in netlist.kind.items() if kind == "register"
                 and "D" in netlist.pins[name] and any(pin in netlist.pins[name] for pin in q_pins)]
    gates = [name for name, kind in netlist.kind.items() if kind == "gate"]
    logic = [name for name, kind in netlist.kind.items() if kind == "logic" and name not in netlist.clock_level]
    wanted = set(registers) | set(gates) | set(logic)

    vcd = open(vcd_file)
    scopes, clock_id = read_scopes(vcd, wanted)
    missing = [name for name in registers + gates if name not in scopes]
    if missing:
        raise SystemExit(f"power trace: {len(missing)} registers or gates are not in the dump, first {missing[0]}")

    # what each identifier is watched for
    clock_of = collections.defaultdict(list)
    data_id = {}
    q_id = {}
    for name in registers:
        pins = scopes[name]
        if "CLK" not in pins or "D" not in pins:
            raise SystemExit(f"power trace: register {name} has no CLK or D in the dump")
        clock_of[pins["CLK"]].append(name)
        data_id[name] = pins["D"]
        q_pin = next(pin for pin in q_pins if pin in netlist.pins[name])
        q_id[name] = (pins[q_pin], q_pins[q_pin])
    gate_of = collections.defaultdict(list)
    for name in gates:
        gate_of[scopes[name]["GCLK"]].append(name)
    logic_of = collections.defaultdict(list)
    for name in logic:
        for pin, (direction, net) in netlist.pins[name].items():
            if direction == "output":
                if pin not in scopes.get(name, {}):
                    raise SystemExit(f"power trace: {name}.{pin} is not in the dump")
                logic_of[scopes[name][pin]].append(name)

    def registers_named(patterns):
        found = [name for name in registers if any(re.search(pattern, name) for pattern in patterns)]
        return found

    valid_of = {}
    for unit, patterns in valid_registers.items():
        present = any(unit in netlist.shares[name] for name in logic)
        found = registers_named(patterns)
        if present and not found:
            raise SystemExit(f"power trace: no valid register of {unit}")
        if found:
            valid_of[unit] = found
    slots = [slot for slot in (0, 1) if registers_named([beat_registers["valid"].format(slot=slot)])]
    beat_of = {(slot, kind): registers_named([pattern.format(slot=slot)])
               for slot in slots for kind, pattern in beat_registers.items()}
    for key, found in beat_of.items():
        if not found:
            raise SystemExit(f"power trace: no register for beats {key}")

    watched = set(data_id.values()) | {identifier for identifier, _ in q_id.values()} | set(clock_of) | \
        set(gate_of) | set(logic_of) | {clock_id}
    value = {}

    def q_value(name):
        identifier, inverted = q_id[name]
        level = value.get(identifier, "x")
        if level not in "01":
            return "x"
        return "10"[int(level)] if inverted else level

    enabled = collections.Counter()
    same = collections.Counter()
    unknown = collections.Counter()
    stored = collections.Counter()
    gate_open = collections.Counter()
    toggles = collections.Counter()
    cycle_toggles = collections.defaultdict(collections.Counter)
    cycle_valid = collections.defaultdict(set)
    cycle_stored_units = collections.defaultdict(set)
    beats = collections.Counter()
    edges = []
    cycle = -1
    in_window = False

    def settle(time, changes):
        nonlocal cycle, in_window
        rising = {identifier for identifier, level in changes
                  if level == "1" and value.get(identifier) == "0"}
        ending = None
        if clock_id in rising:
            if in_window:
                ending = len(edges) - 1
            cycle += 1
            in_window = start_ps <= time < end_ps
            if in_window:
                edges.append(time)
        for identifier in rising:
            for name in clock_of.get(identifier, ()):
                if ending is not None and value.get(data_id[name]) in ("0", "1") and \
                        q_value(name) != "x" and value[data_id[name]] != q_value(name):
                    cycle_stored_units[ending].add(netlist.unit[name])
        if in_window:
            for identifier in rising:
                for name in clock_of.get(identifier, ()):
                    enabled[name] += 1
                    data = value.get(data_id[name], "x")
                    held = q_value(name)
                    if data not in "01" or held == "x":
                        unknown[name] += 1
                    elif data == held:
                        same[name] += 1
                    else:
                        stored[name] += 1
                for name in gate_of.get(identifier, ()):
                    gate_open[name] += 1
        for identifier, level in changes:
            old = value.get(identifier)
            value[identifier] = level
            if in_window and old in ("0", "1") and level in ("0", "1") and old != level:
                for name in logic_of.get(identifier, ()):
                    toggles[name] += 1
                    for unit, share in netlist.shares[name].items():
                        cycle_toggles[len(edges) - 1][unit] += share
        if clock_id in rising and in_window:
            index = len(edges) - 1
            for unit, names in valid_of.items():
                if any(q_value(name) == "1" for name in names):
                    cycle_valid[index].add(unit)
            for slot in slots:
                if any(q_value(name) == "1" for name in beat_of[(slot, "valid")]):
                    if any(q_value(name) == "1" for name in beat_of[(slot, "mul")]):
                        beats[(slot, "multiply")] += 1
                    else:
                        beats[(slot, "other read")] += 1
                if any(q_value(name) == "1" for name in beat_of[(slot, "alu")]):
                    beats[(slot, "ALU write")] += 1

    time = None
    changes = []
    for line in vcd:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            if time is not None:
                settle(time, changes)
            time = int(line[1:])
            changes = []
            if time > end_ps + 10000:
                break
        elif head in "01xzXZ":
            identifier = line[1:].strip()
            if identifier in watched:
                changes.append((identifier, head.lower()))
        elif head in "bBrR":
            continue
        elif line.strip():
            raise SystemExit(f"power trace: unparsed line in {vcd_file}: {line.strip()[:60]}")
    if time is not None and time <= end_ps + 10000:
        settle(time, changes)
    if time is None or time < end_ps:
        raise SystemExit(f"power trace: the dump ends at {0 if time is None else time / 1000:.0f} ns, "
                         f"before the window's end at {end_ps / 1000:.0f} ns")
    if len(edges) < 10:
        raise SystemExit(f"power trace: only {len(edges)} clock edges in the window")
    cycles = len(edges)
    period_ps = (edges[-1] - edges[0]) / (cycles - 1)
    window_s = cycles * period_ps * 1e-12

    lines = [f"window {start_ps / 1000:.0f} to {end_ps / 1000:.0f} ns: {cycles} clock edges, period {period_ps:.0f} ps, "
             f"{len(registers)} registers, {len(gates)} clock gates, {len(logic)} logic cells"]

    # energy of one enabled clock edge at a register, from registers whose Q never moved
    quiet = collections.defaultdict(list)
    for name in registers:
        if enabled[name] >= cycles // 4 and stored[name] == 0 and unknown[name] == 0:
            quiet[netlist.master[name]].append(power[name][0] / (enabled[name] / window_s))
    edge_energy = {master: sum(values) / len(values) for master, values in quiet.items()}
    if not edge_energy:
        raise SystemExit("power trace: no register was clocked without a change, so no clock energy per edge")
    fallback = sum(edge_energy.values()) / len(edge_energy)
    lines.append("")
    lines.append("clock energy per enabled edge, from the internal power of clocked registers whose Q never moved:")
    for master in sorted(edge_energy):
        lines.append(f"  {master:<28}{edge_energy[master] * 1e15:>8.2f} fJ  ({len(quiet[master])} registers)")

    # registers by group
    groups = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0.0, ""])
    for name in registers:
        entry = groups[power_units.register_group(name)]
        entry[0] += 1
        entry[1] += enabled[name]
        entry[2] += same[name]
        entry[3] += stored[name]
        entry[4] += unknown[name]
        entry[5] += same[name] * edge_energy.get(netlist.master[name], fallback) / window_s * 1e3
        entry[6] = netlist.unit[name]
    total_enabled = sum(entry[1] for entry in groups.values())
    total_same = sum(entry[2] for entry in groups.values())
    total_waste = sum(entry[5] for entry in groups.values())
    lines.append("")
    lines.append(f"enabled register edges {total_enabled} ({total_enabled / cycles:.0f} a cycle), "
                 f"{total_same} of them with D equal to Q ({total_same / cycles:.0f} a cycle, "
                 f"{total_same / max(total_enabled, 1):.1%}), their clock energy {total_waste:.3f} mW")
    lines.append("")
    lines.append(f"{'register group':<58}{'flops':>6}{'enabled':>9}{'D = Q':>8}{'a cycle':>8}{'share':>7}{'mW':>7}  unit")
    for group in sorted(groups, key=lambda name: -groups[name][2]):
        count, edges_on, held, changed, unknowns, waste, unit = groups[group]
        if held < cycles:
            continue
        lines.append(f"{group:<58}{count:>6}{edges_on:>9}{held:>8}{held / cycles:>8.1f}{held / max(edges_on, 1):>7.0%}"
                     f"{waste:>7.3f}  {unit}")
    lines.append(f"(groups with fewer D = Q edges than the {cycles} cycles are left out of the table, "
                 f"not out of the totals)")

    units = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0])
    for entry in groups.values():
        unit = units[entry[6]]
        unit[0] += entry[0]
        unit[1] += entry[1]
        unit[2] += entry[2]
        unit[3] += entry[4]
        unit[4] += entry[5]
    lines.append("")
    lines.append(f"{'registers by unit':<36}{'flops':>6}{'enabled':>9}{'D = Q':>8}{'a cycle':>8}{'share':>7}{'mW':>7}")
    for unit in sorted(units, key=lambda name: -units[name][2]):
        count, edges_on, held, unknowns, waste = units[unit]
        lines.append(f"{unit:<36}{count:>6}{edges_on:>9}{held:>8}{held / cycles:>8.1f}{held / max(edges_on, 1):>7.0%}"
                     f"{waste:>7.3f}")
    unknown_total = sum(unknown.values())
    if unknown_total:
        lines.append(f"{unknown_total} enabled edges saw an unknown D or Q and count in neither column")

    # clock energy of the tree below the gates for each enabled register edge
    below = sum(power[name][3] for name, (place, level, gate) in netlist.clock_level.items() if place == "below gate")
    branch_energy = below / (total_enabled / window_s) if total_enabled else 0.0
    lines.append("")
    lines.append(f"the tree below the gates draws {below * 1e3:.3f} mW, {branch_energy * 1e15:.2f} fJ for each enabled "
                 f"register edge")
    lines.append(f"{'gating candidates':<46}{'flops':>6}{'enabled':>9}{'D = Q':>8}{'a cycle':>8}{'mW':>8}")
    for label, patterns in gating_candidates.items():
        names = registers_named(patterns)
        if not names:
            lines.append(f"{label:<46}{0:>6}  (no register of this level)")
            continue
        held = sum(same[name] for name in names)
        saving = sum(same[name] * (edge_energy.get(netlist.master[name], fallback) + branch_energy)
                     for name in names) / window_s * 1e3
        lines.append(f"{label:<46}{len(names):>6}{sum(enabled[name] for name in names):>9}{held:>8}"
                     f"{held / cycles:>8.1f}{saving:>8.3f}")
    lines.append("mW: the register and branch clock energy of the edges with D equal to Q, the most that a gate "
                 "of their own could save, before the gate's own cost")

    # clock gates: the share of the window's edges that each passes
    lines.append("")
    lines.append(f"{'clock gates by unit':<36}{'gates':>6}{'flops':>7}{'open':>7}{'closed':>8}{'partly':>8}{'flops open':>12}")
    by_unit = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0.0])
    for name in gates:
        entry = by_unit[netlist.unit[name]]
        share = gate_open[name] / cycles
        flops = netlist.gate_registers.get(name, 0)
        entry[0] += 1
        entry[1] += flops
        if share >= 0.9:
            entry[2] += 1
        elif share <= 0.1:
            entry[3] += 1
        else:
            entry[4] += 1
        entry[5] += share * flops
    for unit in sorted(by_unit, key=lambda name: -by_unit[name][5]):
        count, flops, opened, closed, partly, open_flops = by_unit[unit]
        lines.append(f"{unit:<36}{count:>6}{flops:>7}{opened:>7}{closed:>8}{partly:>8}{open_flops:>12.0f}")
    gated_flops = sum(entry[1] for entry in by_unit.values())
    open_flops = sum(entry[5] for entry in by_unit.values())
    lines.append(f"open: passes 90% of the edges or more, closed: 10% or less. Of {gated_flops} gated registers "
                 f"{open_flops:.0f} are clocked in the mean cycle, {gated_flops - open_flops:.0f} are not.")

    # logic of each unit against its valid bits
    lines.append("")
    lines.append(f"{'logic by unit':<36}{'cells':>7}{'toggles':>9}{'busy':>6}{'valid':>7}{'busy, not valid':>17}"
                 f"{'toggles then':>14}{'mW':>8}{'then mW':>9}")
    wasted = {}
    unit_cells = collections.Counter()
    unit_power = collections.Counter()
    for name in logic:
        for unit, share in netlist.shares[name].items():
            unit_cells[unit] += share
            unit_power[unit] += power[name][3] * 1e3 * share
    for unit in sorted(unit_power, key=lambda name: -unit_power[name]):
        if unit_power[unit] < 0.001 * sum(unit_power.values()):
            continue
        total = sum(cycle_toggles[index][unit] for index in range(cycles))
        busy = [index for index in range(cycles) if cycle_toggles[index][unit] > 0]
        if unit in valid_of:
            valid = [index for index in range(cycles) if unit in cycle_valid[index]]
            label = "valid bits"
        else:
            valid = [index for index in range(cycles) if unit in cycle_stored_units[index]]
            label = "stored"
        valid_set = set(valid)
        idle_busy = [index for index in busy if index not in valid_set]
        idle_toggles = sum(cycle_toggles[index][unit] for index in idle_busy)
        share = idle_toggles / total if total else 0.0
        if unit_power[unit] * share >= 0.005 * sum(unit_power.values()):
            wasted[unit] = unit_power[unit] * share
        lines.append(f"{unit:<36}{unit_cells[unit]:>7.0f}{total:>9.0f}{len(busy):>6}{len(valid):>7}{len(idle_busy):>17}"
                     f"{share:>14.0%}{unit_power[unit]:>8.3f}{unit_power[unit] * share:>9.3f}  {label}")
    # where the switching of the units that work for nothing comes from
    for unit in sorted(wasted, key=lambda name: -wasted[name]):
        by_source = collections.Counter()
        for name in logic:
            if unit in netlist.shares[name]:
                sources = netlist.sources.get(name, set())
                by_source[", ".join(sorted(sources)) or "no register"] += toggles[name] * netlist.shares[name][unit]
        total = sum(by_source.values())
        parts = "; ".join(f"{source} {count / total:.0%}" for source, count in by_source.most_common(3))
        lines.append(f"  {unit}: toggles by the units that feed them: {parts}")
    lines.append("busy: cycles in which a logic cell of the unit switched; valid: cycles with a valid bit of the unit "
                 "set, or else with a register of the unit storing a new value at the cycle's end; then: the toggles, "
                 "and the logic power at the same share, of busy cycles that were not valid")

    # the beats of the window by slot
    lines.append("")
    for slot in slots:
        lines.append(f"slot {slot}: {beats[(slot, 'multiply')]} multiply beats read, {beats[(slot, 'other read')]} other "
                     f"beats read, {beats[(slot, 'ALU write')]} ALU beats written, of {cycles} cycles")
    for unit in ("slice 0 with lane and result", "slice 1 with lane and result"):
        if unit in valid_of:
            count = sum(1 for index in range(cycles) if unit in cycle_valid[index])
            lines.append(f"{unit}: a valid bit set in {count} of {cycles} cycles")

    text = "\n".join(lines) + "\n"
    open(out_file, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
