#!/usr/bin/env python3
# ==============================================================================
# port_nets.py    Port nets of a placed or routed slice, against their bound
# ==============================================================================
"""List every signal port's net: the cell that drives an output (or, for an
input, the cell on the net farthest from the pin), that cell's distance from
the pin, the net's routed length and its capacitance in the sign-off's
parasitics, and for an output the register behind its driver. Then the
worst ten and the spread per group, and the bound of the specification's
floorplan section (section 7.4) on every output port net:

  * every cell on an output port net stands within PORT_NET_SPAN_UM of its
    pin (Manhattan, from the cell's centre to the pin's centre);
  * on a routed layout, the net's routed wire is at most PORT_NET_WIRE_UM.

Lines: "NET group port direction cell master distance length cap flop
flop_distance" ("-" where a figure does not apply), "WORST ...", "SPREAD
...", then "PASS port_nets: ..." or "FAIL port_nets: ..." with one "MISS"
line per net over the bound. Exit 0 on a pass, 1 on a miss, 2 when an input
can't be read or holds no port net. With --report-only the bound is printed
but not judged (for layouts from before it).
"""

import argparse
import gzip
import os
import pathlib
import re
import statistics
import sys

PORT_NET_SPAN_UM = 8.0
PORT_NET_WIRE_UM = 12.0

GROUPS = [
    ("ingress", r"s_axis_tready|s_axis_room\[\d+\]|s_axis_(tdata|tkeep)\[\d+\]|s_axis_(tlast|tvalid)"),
    ("egress", r"m_axis_(tdata|tuser)\[\d+\]|m_axis_(tlast|tvalid|tready)"),
    ("scan", r"scan_out\[\d+\]|scan_in\[\d+\]|scan_en"),
    ("reset", r"rst_n"),
]
BUFFERS = re.compile(r"^(BUF|INV|HB)")


class InputError(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise InputError(f"port {port} in no group")


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# LEF: sizes and output pins of the masters
# ------------------------------------------------------------------------------

def read_lef(lef_dir):
    sizes, outputs = {}, {}
    files = list(pathlib.Path(lef_dir).glob("*.lef"))
    if not files:
        raise InputError(f"no LEF in {lef_dir}")
    for lef in files:
        master, pin = None, None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                outputs.setdefault(master, set())
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and master and pin:
                outputs[master].add(pin)
    return sizes, outputs


# ------------------------------------------------------------------------------
# DEF: components, pins and port nets with their wires
# ------------------------------------------------------------------------------

def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise InputError(f"no {name} section")
    return [record for record in re.split(r";\s*\n", found.group(1)) if record.strip().startswith("-")]


def wire_length(record, dbu):
    """Routed length of a DEF net record: the sum of its segments, vias and patches aside."""
    routing = re.search(r"\+ (ROUTED|FIXED|COVER) (.*)", record, re.S)
    if not routing:
        return None
    total = 0
    for piece in re.split(r"\bNEW\b", routing.group(2)):
        piece = re.sub(r"RECT \( [^)]* \)", "", piece)
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece)
        x0 = y0 = None
        for x, y in points:
            x1 = x0 if x == "*" else int(x)
            y1 = y0 if y == "*" else int(y)
            if x0 is not None:
                total += abs(x1 - x0) + abs(y1 - y0)
            x0, y0 = x1, y1
    return total / dbu


def read_def(path, sizes):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"{path}: no UNITS")
    dbu = int(units.group(1))

    components = {}
    for record in section(text, "COMPONENTS"):
        fields = record.split()
        name, master = unescape(fields[1]), fields[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not placed:
            continue
        if master not in sizes:
            raise InputError(f"master {master} has no LEF size")
        width, height = sizes[master]
        if placed.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placed.group(2)) / dbu, int(placed.group(3)) / dbu
        components[name] = (master, x + width / 2, y + height / 2)

    pins = {}
    for record in section(text, "PINS"):
        if "USE POWER" in record or "USE GROUND" in record:
            continue
        name = unescape(record.split()[1])
        layer = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        if not layer or not placed or not direction:
            raise InputError(f"pin {name} is not placed")
        x = (int(placed.group(2)) + (int(layer.group(1)) + int(layer.group(3))) / 2) / dbu
        y = (int(placed.group(3)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / dbu
        pins[name] = (direction.group(1).lower(), x, y)

    nets, driven = {}, {}
    for record in section(text, "NETS"):
        head = record.split("+", 1)[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        ports = [pin for inst, pin in connections if inst == "PIN"]
        cells = [(inst, pin) for inst, pin in connections if inst != "PIN"]
        name = unescape(record.split()[1])
        for inst, pin in cells:
            driven.setdefault(inst, {})[pin] = name
        for port in ports:
            nets[port] = (name, cells, wire_length(record, dbu))
        if not ports:
            nets.setdefault(("net", name), (name, cells, None))
    return components, pins, nets, driven


# ------------------------------------------------------------------------------
# SPEF: total capacitance of the port nets
# ------------------------------------------------------------------------------

def read_caps(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    names, caps, units = {}, {}, 1.0
    with opener(path, "rt") as text:
        in_map = False
        for line in text:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units = float(value) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1])
                elif not fields[0][1:].isdigit():
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                _, key, value = line.split()[:3]
                name = names.get(key, unescape(key))
                if name in wanted:
                    caps[name] = float(value) * units
    return caps


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--spef", help="the sign-off's parasitics of that layout, for the capacitance")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--report-only", action="store_true", help="print the bound, judge nothing")
    parser.add_argument("--quiet", action="store_true", help="no NET lines")
    arguments = parser.parse_args()

    try:
        sizes, outputs = read_lef(arguments.lef_dir)
        components, pins, nets, driven = read_def(arguments.layout, sizes)
        if not pins:
            raise InputError("no signal pins")
        port_nets = {nets[port][0] for port in pins if port in nets}
        caps = read_caps(arguments.spef, port_nets) if arguments.spef else {}
    except (OSError, InputError, KeyError, ValueError) as error:
        print(f"port_nets: cannot read the inputs: {error}")
        return 2

    def driver_of(net_cells):
        found = [(inst, pin) for inst, pin in net_cells
                 if inst in components and pin in outputs.get(components[inst][0], ())]
        return found[0][0] if len(found) == 1 else None

    def flop_behind(inst):
        for _ in range(8):
            master = components[inst][0]
            if master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
                return inst
            if not BUFFERS.match(master):
                return None
            net = driven.get(inst, {}).get("A")
            cells = nets.get(("net", net), (None, [], None))[1] if net else []
            source = driver_of(cells)
            if source is None:
                return None
            inst = source
        return None

    def distance(inst, pin):
        return abs(components[inst][1] - pin[1]) + abs(components[inst][2] - pin[2])

    rows, misses = [], []
    for port in sorted(pins):
        if port == "clk":
            continue
        direction, px, py = pins[port]
        if port not in nets:
            misses.append(f"{port}: no net")
            continue
        name, cells, length = nets[port]
        placed = [inst for inst, _ in cells if inst in components]
        if not placed:
            misses.append(f"{port}: no placed cell on its net")
            continue
        pin = (direction, px, py)
        span = max(distance(inst, pin) for inst in placed)
        if direction == "output":
            cell = driver_of(cells)
            if cell is None:
                misses.append(f"{port}: no single driving cell")
                continue
            flop = flop_behind(cell)
        else:
            cell = max(placed, key=lambda inst: distance(inst, pin))
            flop = None
        row = {
            "group": group_of(port), "port": port, "direction": direction, "cell": cell,
            "master": components[cell][0], "distance": distance(cell, pin), "span": span,
            "length": length, "cap": caps.get(name), "flop": flop,
            "flop_distance": distance(flop, pin) if flop else None,
        }
        rows.append(row)
        if direction == "output":
            if span > PORT_NET_SPAN_UM:
                misses.append(f"{port}: a cell on its net stands {span:.1f} um from the pin, bound "
                              f"{PORT_NET_SPAN_UM:g} um (driver {cell} {row['master']})")
            if length is not None and length > PORT_NET_WIRE_UM:
                misses.append(f"{port}: routed wire {length:.1f} um, bound {PORT_NET_WIRE_UM:g} um")

    if not rows:
        print("port_nets: no port net found")
        return 2

    def text(value, digits=1):
        return "-" if value is None else f"{value:.{digits}f}"

    if not arguments.quiet:
        for row in rows:
            print(f"NET {row['group']} {row['port']} {row['direction']} {row['cell']} {row['master']} "
                  f"{text(row['distance'])} {text(row['length'])} {text(row['cap'], 2)} {row['flop'] or '-'} "
                  f"{text(row['flop_distance'])}")
    outs = [row for row in rows if row["direction"] == "output"]
    for row in sorted(outs, key=lambda row: -(row["length"] if row["length"] is not None else row["span"]))[:10]:
        print(f"WORST {row['group']} {row['port']} driver {row['cell']} {row['master']} {text(row['distance'])} um, "
              f"wire {text(row['length'])} um, {text(row['cap'], 2)} fF, register {row['flop'] or '-'} "
              f"{text(row['flop_distance'])} um")
    for group, _ in GROUPS:
        for direction in ("output", "input"):
            chosen = [row for row in rows if row["group"] == group and row["direction"] == direction]
            if not chosen:
                continue
            for figure in ("distance", "length", "cap"):
                values = [row[figure] for row in chosen if row[figure] is not None]
                if not values:
                    continue
                print(f"SPREAD {group} {direction} {figure} n={len(values)} min {min(values):.2f} "
                      f"median {statistics.median(values):.2f} max {max(values):.2f}")
    for miss in misses:
        print(f"MISS {miss}")
    bound = f"span {PORT_NET_SPAN_UM:g} um, routed wire {PORT_NET_WIRE_UM:g} um"
    routed = sum(1 for row in outs if row["length"] is not None)
    if arguments.report_only:
        over = len({miss.split(":")[0] for miss in misses})
        print(f"REPORT port_nets: {len(outs)} output nets, {over} over the bound ({bound}), not judged")
        return 0
    if misses:
        over = len({miss.split(":")[0] for miss in misses})
        print(f"FAIL port_nets: {over} of {len(outs)} output ports over the bound or unread ({bound})")
        return 1
    print(f"PASS port_nets: {len(outs)} output nets within the bound ({bound}); {routed} routed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
