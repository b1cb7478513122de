#!/usr/bin/env python3
# ==============================================================================
# power_classes.py    Workload power of the slice by cell class
# ==============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

SUM_TOLERANCE_MW = 0.05

MEMORY_KINDS = {
    "fakeram_256x128": "banks",
    "fakeram_256x64": "tables and index",
    "fakeram7_64x256": "reorder",
}
MEMORY_PARTS = ("clock pin", "fixed figure", "data and enable pins", "leakage")

CLOCK_TREE = re.compile(r"^(clkbuf_|memory_clock_buffer_)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output|port_driver)\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew)\d+$")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))

# The crossbar runs from the banks' read registers through the select gates
# to the reader registers. The flat netlist names the registers after the RTL
# but calls the gates u_bank_array._N_, so the gates are taken from the
# layout's placement group crossbar.
CROSSBAR_RTL = re.compile(r"^u_bank_array\.(g_bank\[\d+\]\.(data\[|u_data_gate\.)|g_response\[\d+\]\.)")
CROSSBAR_GROUP = "crossbar"

CLASSES = ("clock tree", "RTL clock gates", "registers", "crossbar", "hold buffers",
           "port buffers", "repair buffers", "other logic", "fill, decap and taps")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}:1: header {first}, expected {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != 6:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in instances:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(path, wanted):
    """Toggle rate and duty of the pins whose instance is in wanted."""
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            if not line.startswith("set "):
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not found:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            pin = unescape(found.group(1))
            instance, _, pin_name = pin.rpartition(".")
            if instance in wanted:
                activity[(instance, pin_name)] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_total(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as report:
        checks = json.load(report).get("checks", {})
    try:
        return checks["power"]["figures"]["power_mw"]["value"]
    except (KeyError, TypeError):
        raise InputError(f"{path}: no power figure power_mw")


def read_fixed(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path, "rb") as limits:
        fixed = tomllib.load(limits).get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict):
        raise InputError(f"{path}: no [power] macro_mw")
    return fixed


def read_group(path, name):
    """Members of one placement group of a DEF, without escapes."""
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    words = None
    with open(path) as layout:
        for line in layout:
            if words is None:
                if line.startswith("GROUPS "):
                    words = []
                continue
            if line.startswith("END GROUPS"):
                break
            words.extend(line.split())
    if words is None:
        raise InputError(f"{path}: no GROUPS section")
    members = set()
    taking = False
    for word in words:
        if word == "-":
            taking = None
        elif taking is None:
            taking = word == name
        elif word in ("+", ";"):
            taking = False
        elif taking:
            members.add(unescape(word))
    if not members:
        raise InputError(f"{path}: no placement group {name}")
    return members


# ------------------------------------------------------------------------------
# Liberty: clock pin energy of a memory
# ------------------------------------------------------------------------------

def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);'
                       r'|(\w+)\s*\(((?:"[^"]*"|[^;{}])*)\)\s*;?|(\}))')
    root = ("library_file", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        found = token.match(text, position)
        if not found:
            if text[position:].strip():
                raise InputError(f"Liberty: cannot parse near {text[position:position + 60]!r}")
            break
        position = found.end()
        if found.group(1):
            group = (found.group(1), found.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif found.group(3):
            stack[-1][2][found.group(3)] = found.group(4).strip().strip('"')
        elif found.group(5):
            stack[-1][2][found.group(5)] = found.group(6).strip()
        elif len(stack) > 1:
            stack.pop()
        else:
            raise InputError("Liberty: unbalanced braces")
    return root


def clock_energy_pj(path, master):
    """Mean of the rise and fall energy on the clock pin, from a flat table."""
    if not os.path.isfile(path):
        raise InputError(f"missing Liberty {path}")
    with open(path) as library:
        root = liberty_groups(library.read())
    for library in root[3]:
        units = (library[2].get("voltage_unit", ""), library[2].get("capacitive_load_unit", "").replace(" ", ""))
        if units != ("1V", "1,pf"):
            raise InputError(f"{path}: units {units}, energy in pJ needs 1V and 1,pf")
    cells = [child for library in root[3] for child in library[3] if child[:2] == ("cell", master)]
    if len(cells) != 1:
        raise InputError(f"{path}: cell {master} not found")
    clocks = [pin for pin in cells[0][3] if pin[0] == "pin" and pin[2].get("clock") == "true"]
    if len(clocks) != 1:
        raise InputError(f"{path}: {len(clocks)} clock pins in {master}")
    energies = []
    for power in (group for group in clocks[0][3] if group[0] == "internal_power"):
        for table in power[3]:
            if table[0] in ("rise_power", "fall_power"):
                values = [float(value) for value in re.findall(r"[-+0-9.eE]+", table[2].get("values", ""))]
                if not values or max(values) != min(values):
                    raise InputError(f"{path}: {master} clock energy depends on slew {values}")
                energies.append(values[0])
    if len(energies) != 2:
        raise InputError(f"{path}: {master} clock pin has {len(energies)} energy tables, 2 expected")
    return clocks[0][1], sum(energies) / 2


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return "memories" if master in MEMORY_KINDS else "none"


def classify(name, master, crossbar):
    if CLOCK_TREE.match(name):
        return "clock tree"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    if name in crossbar:
        return "crossbar"
    if CLOCK_GATE.match(master):
        return "RTL clock gates"
    if REGISTER.match(master):
        return "registers"
    if PHYSICAL.match(master):
        return "fill, decap and taps"
    return "other logic"


def crossbar_members(instances, group):
    members = {name for name in instances if CROSSBAR_RTL.match(name)}
    outside = len(members - group)
    members |= {name for name in group if name.startswith("u_bank_array.") and name in instances}
    return members, outside


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def rule(title):
    print(f"\n{title}\n{'-' * len(title)}")


def main():
    parser = argparse.ArgumentParser(description="Workload power of the slice by cell class")
    parser.add_argument("--signoff", required=True, help="sign-off folder of jhd_slice")
    parser.add_argument("--limits", default="signoff/jhd_slice.limits.toml")
    parser.add_argument("--liberty", help="folder of the memories' Liberty (default: the kit's, under FLOW_HOME)")
    parser.add_argument("--def", dest="def_path", help="routed DEF (default: the sign-off's layout)")
    args = parser.parse_args()

    try:
        liberty = args.liberty
        if not liberty:
            if "FLOW_HOME" not in os.environ:
                raise InputError("no --liberty and no FLOW_HOME")
            liberty = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
        total_signoff = read_total(os.path.join(args.signoff, "report.json"))
        fixed = read_fixed(args.limits)
        group = read_group(args.def_path or os.path.join(args.signoff, "layout", "final.def"), CROSSBAR_GROUP)
        memories = sorted(name for name, row in instances.items() if row[0] in MEMORY_KINDS)
        activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"), set(memories))
        clocks = {kind: clock_energy_pj(os.path.join(liberty, f"{kind}.lib"), kind)
                  for kind in sorted({instances[name][0] for name in memories})}
        for kind in clocks:
            if kind not in fixed:
                raise InputError(f"{args.limits}: no macro_mw for {kind}")
        for name in memories:
            for pin in (clocks[instances[name][0]][0], "ce_in", "we_in"):
                if (name, pin) not in activity:
                    raise InputError(f"no activity for {name}/{pin}")
    except (InputError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power_classes: cannot run: {error}")
        return 2

    crossbar, outside = crossbar_members(instances, group)
    rows = {}
    counts = {}
    leakage = {}
    crossbar_parts = {}

    def add(row, value, count=1):
        rows[row] = rows.get(row, 0.0) + value
        counts[row] = counts.get(row, 0) + count

    # Memories
    split_faults = []
    per_memory = []
    for name in memories:
        master, internal, switching, leak, total = instances[name]
        pin, energy = clocks[master]
        rate, _ = activity[(name, pin)]
        clock_w = energy * 1e-12 * rate
        if clock_w > internal * (1 + 1e-6):
            split_faults.append(f"{name}: clock pin {clock_w * 1e3:.4f} mW over internal {internal * 1e3:.4f} mW")
        label = MEMORY_KINDS[master]
        add(f"{label}: clock pin", clock_w * 1e3)
        add(f"{label}: fixed figure", fixed[master], 0)
        add(f"{label}: data and enable pins", (internal - clock_w + switching) * 1e3, 0)
        add(f"{label}: leakage", leak * 1e3, 0)
        per_memory.append((name, master, activity[(name, "ce_in")][1], activity[(name, "we_in")][1],
                           clock_w * 1e3, total * 1e3 + fixed[master]))
        leakage["memories"] = leakage.get("memories", 0.0) + leak * 1e3

    # Standard cells
    for name, (master, internal, switching, leak, total) in instances.items():
        if master in MEMORY_KINDS:
            continue
        row = classify(name, master, crossbar)
        add(row, total * 1e3)
        if row == "crossbar":
            part = "clock gates" if CLOCK_GATE.match(master) else "registers" if REGISTER.match(master) else "gates"
            mw, number = crossbar_parts.get(part, (0.0, 0))
            crossbar_parts[part] = (mw + total * 1e3, number + 1)
        kind = flavour(master)
        leakage[kind] = leakage.get(kind, 0.0) + leak * 1e3

    total = sum(rows.values())

    rule("Power by class")
    print(f"{'Class':40s} {'Cells':>7s} {'mW':>9s} {'Share':>7s}")
    order = [f"{label}: {part}" for label in MEMORY_KINDS.values() for part in MEMORY_PARTS] + list(CLASSES)
    for row in order:
        if row in rows:
            cells = counts[row] if counts[row] else ""
            print(f"{row:40s} {cells!s:>7s} {rows[row]:9.3f} {100 * rows[row] / total:6.1f}%")
    print(f"{'total':40s} {len(instances):7d} {total:9.3f} {100.0:6.1f}%")
    print("crossbar parts: " + ", ".join(f"{part} {number} cells {mw:.3f} mW"
                                         for part, (mw, number) in sorted(crossbar_parts.items())))

    rule("Memories")
    print(f"{'Instance':42s} {'Macro':16s} {'ce duty':>8s} {'we duty':>8s} {'Clock mW':>9s} {'Total mW':>9s}")
    for name, master, ce_duty, we_duty, clock_mw, memory_mw in per_memory:
        print(f"{name:42s} {master:16s} {ce_duty:8.4f} {we_duty:8.4f} {clock_mw:9.3f} {memory_mw:9.3f}")

    rule("Leakage by threshold flavour")
    leak_total = sum(leakage.values())
    for kind in ("RVT", "LVT", "SLVT", "memories", "none"):
        if kind in leakage:
            print(f"{kind:10s} {leakage[kind]:9.4f} mW {100 * leakage[kind] / leak_total:6.1f}%")

    clock_mw = sum(entry[4] for entry in per_memory)
    gated_mw = sum(entry[4] * entry[2] for entry in per_memory)
    print()
    print(f"FIGURE power_mw {total:.3f}")
    print(f"FIGURE signoff_power_mw {total_signoff:.3f}")
    print(f"FIGURE memory_clock_pin_mw {clock_mw:.3f}")
    print(f"FIGURE memory_clock_pin_ce_cycles_mw {gated_mw:.3f}")
    print(f"FIGURE crossbar_rtl_cells_outside_group {outside}")

    failed = False
    if abs(total - total_signoff) > SUM_TOLERANCE_MW:
        print(f"FAIL class_sum: {total:.3f} mW against the sign-off's {total_signoff:.3f} mW")
        failed = True
    else:
        print(f"PASS class_sum: {total:.3f} mW against the sign-off's {total_signoff:.3f} mW")
    if split_faults:
        for fault in split_faults:
            print(f"FAIL memory_split: {fault}")
        failed = True
    else:
        print("PASS memory_split: every memory's clock pin power within its internal power")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
