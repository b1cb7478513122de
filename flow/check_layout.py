#!/usr/bin/env python3
# ==============================================================================
# check_layout.py    Placed slice against its floorplan and scan targets
# ==============================================================================
"""Hold a placed DEF of the slice and the flow's settings to the floorplan.

Exits 1 with one line per miss, 2 when an input can't be read.
"""

import argparse
import os
import pathlib
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.5
ASPECT_TOLERANCE = 0.05
SOUTH_BAND_UM = 12.0
SCREEN_DENSITY = 0.60
HALO_UM = 1.0
REORDER_CHANNEL_UM = 10.0
CHAINS = 8
CHAIN_SPREAD = 0.10
ROUTING_LAYERS = ("M2", "M7")
PIN_LAYER = "M5"

# LEF orientation names as DEF writes them
PINS_WEST = {"N", "FS"}       # R0, MX
PINS_EAST = {"S", "FN"}       # R180, MY
ADDRESS_SOUTH = {"FS", "S"}   # MX, R180
UPRIGHT = PINS_WEST | PINS_EAST

TAP_MASTERS = re.compile(r"^TAPCELL_")
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB)")


class Layout:
    """What the checks need from one DEF."""

    def __init__(self, path, sizes):
        self.sizes = sizes
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.die = None
        self.read(path)

    def read(self, path):
        text = pathlib.Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, _ = (int(value) for value in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))

        for record in section(text, "COMPONENTS"):
            fields = record.split()
            name, master = unescape(fields[1]), fields[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
            if placed:
                status, x, y, orientation = placed.groups()
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orientation)
            else:
                self.components[name] = (master, None, None, None)

        for record in section(text, "PINS"):
            name = unescape(record.split()[1])
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            if "USE POWER" in record or "USE GROUND" in record:
                continue
            if not layer or not placed:
                self.pins[name] = None
                continue
            x, y = int(placed.group(2)), int(placed.group(3))
            self.pins[name] = (layer.group(1), (x + (int(layer.group(2)) + int(layer.group(4))) / 2) / self.dbu,
                               (y + (int(layer.group(3)) + int(layer.group(5))) / 2) / self.dbu)

        for record in section(text, "NETS"):
            name = unescape(record.split()[1])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record)]

    def box(self, name):
        master, x, y, orientation = self.components[name]
        width, height = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height


def section(text, name):
    body = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S).group(1)
    return [record for record in re.split(r";\s*\n", body) if record.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lef_dir):
    sizes = {}
    for lef in pathlib.Path(lef_dir).glob("*.lef"):
        master = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(config):
    settings = {}
    for line in pathlib.Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def core_of(layout):
    x0 = min(row[0] for row in layout.rows)
    x1 = max(row[2] for row in layout.rows)
    ys = sorted({row[1] for row in layout.rows})
    return x0, ys[0], x1, ys[-1] + (ys[1] - ys[0])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(layout, start, misses):
    core = core_of(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        misses.append(f"outline: core aspect ratio {aspect:.2f}, target {ASPECT}")
    if start is not None:
        used = sum(start.sizes[master][0] * start.sizes[master][1]
                   for master, *_ in start.components.values() if not TAP_MASTERS.match(master))
        utilization = used / core_area
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            misses.append(f"outline: starting utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f}%")
    return core


def check_pins(layout, order, misses):
    expected = [line.strip() for line in pathlib.Path(order).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    if sorted(expected) != sorted(layout.pins):
        missing = sorted(set(expected) ^ set(layout.pins))
        misses.append(f"pins: the pin order and the design differ in {len(missing)} ports, such as {missing[:3]}")
        return
    unplaced = [name for name, pin in layout.pins.items() if pin is None]
    if unplaced:
        misses.append(f"pins: {len(unplaced)} unplaced, such as {unplaced[0]}")
        return
    south = layout.die[1]
    for name, (layer, x, y) in layout.pins.items():
        if layer != PIN_LAYER or y - south > 1.0:
            misses.append(f"pins: {name} on {layer} at ({x:.3f}, {y:.3f}), not on the south edge on {PIN_LAYER}")
    placed = sorted(layout.pins, key=lambda name: layout.pins[name][1])
    if placed != expected:
        first = next(index for index, (a, b) in enumerate(zip(placed, expected)) if a != b)
        misses.append(f"pins: position {first} holds {placed[first]}, the pin order has {expected[first]}")
    steps = {round(layout.pins[b][1] - layout.pins[a][1], 3) for a, b in zip(placed, placed[1:])}
    if len(steps) != 1:
        misses.append(f"pins: uneven pitch, steps {sorted(steps)[:4]} um")


def classify(layout):
    kinds = defaultdict(list)
    for name, (master, *_rest) in layout.components.items():
        if master == "fakeram_256x128":
            kinds["bank"].append(name)
        elif master == "fakeram7_64x256":
            kinds["reorder"].append(name)
        elif master == "fakeram_256x64":
            if "lane" in name:
                kinds["lane"].append(name)
            elif "skim" in name:
                kinds["skim"].append(name)
            elif re.search("dispatch|index", name):
                kinds["index"].append(name)
            else:
                kinds["unknown"].append(name)
    return kinds


def check_macros(layout, core, misses):
    kinds = classify(layout)
    counts = {"bank": 8, "reorder": 2, "skim": 1, "index": 2}
    for kind, count in counts.items():
        if len(kinds[kind]) != count:
            misses.append(f"macros: {len(kinds[kind])} {kind} macros, expected {count}")
    if not 3 <= len(kinds["lane"]) <= 6 or kinds["unknown"]:
        misses.append(f"macros: lane tables {len(kinds['lane'])}, unnamed {kinds['unknown']}")
    x0, y0, x1, y1 = core
    boxes = {}
    for names in kinds.values():
        for name in names:
            master, x, y, orientation = layout.components[name]
            if x is None:
                misses.append(f"macros: {name} is not placed")
                continue
            boxes[name] = layout.box(name)
            if orientation not in UPRIGHT:
                misses.append(f"macros: {name} is turned {orientation}, not R0, MY, MX or R180")
            box = boxes[name]
            if box[0] < x0 - 0.01 or box[1] < y0 - 0.01 or box[2] > x1 + 0.01 or box[3] > y1 + 0.01:
                misses.append(f"macros: {name} leaves the core")
            if box[1] < y0 + SOUTH_BAND_UM:
                misses.append(f"macros: {name} enters the south band")
    if len(boxes) != sum(len(names) for names in kinds.values()):
        return

    def orientation(name):
        return layout.components[name][3]

    north = [name for name in kinds["bank"] + kinds["lane"] if abs(boxes[name][3] - y1) > 1.0]
    if north:
        misses.append(f"macros: {north[0]} and {len(north) - 1} more not against the north edge")
    for name in kinds["bank"] + kinds["lane"]:
        if orientation(name) not in ADDRESS_SOUTH:
            misses.append(f"macros: {name} turns its address pins away from the logic below it")
    for name in kinds["skim"] + kinds["index"]:
        if abs(boxes[name][0] - x0) > 1.0 or orientation(name) not in PINS_EAST:
            misses.append(f"macros: {name} not on the west edge with its pins east")
    bank_east = max(boxes[name][2] for name in kinds["bank"])
    bank_west = min(boxes[name][0] for name in kinds["bank"])
    middle = (x0 + x1) / 2
    if not bank_west < middle < bank_east:
        misses.append("macros: the bank row does not span the middle of the north edge")
    for name in kinds["lane"]:
        if boxes[name][0] < bank_east:
            misses.append(f"macros: lane table {name} lies west of the banks")
    slots = sorted(kinds["reorder"], key=lambda name: boxes[name][0])
    if len(slots) == 2:
        west, east = slots
        channel = boxes[east][0] - boxes[west][2]
        if orientation(west) not in PINS_EAST or orientation(east) not in PINS_WEST or channel < REORDER_CHANNEL_UM:
            misses.append(f"macros: reorder pins do not face across a channel of {REORDER_CHANNEL_UM} um "
                          f"({orientation(west)}, {orientation(east)}, {channel:.1f} um)")
        if boxes[west][0] < middle or boxes[west][3] > (y0 + y1) / 2:
            misses.append("macros: reorder macros not in the south-east")

    # halos
    cells = [name for name, (master, x, *_rest) in layout.components.items()
             if x is not None and master not in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")
             and not TAP_MASTERS.match(master)]
    for name in cells:
        box = layout.box(name)
        for macro, macro_box in boxes.items():
            grown = (macro_box[0] - HALO_UM + 0.001, macro_box[1] - HALO_UM + 0.001,
                     macro_box[2] + HALO_UM - 0.001, macro_box[3] + HALO_UM - 0.001)
            if overlap(box, grown) > 0:
                misses.append(f"keep-outs: {name} lies within {HALO_UM} um of {macro}")
                break


def check_screens(layout, core, misses):
    x0, y0, x1, y1 = core
    screens = {"south band": (x0, y0, x1, y0 + SOUTH_BAND_UM),
               "south half": (x0, y0, x1, (y0 + y1) / 2)}
    macros = [layout.box(name) for name, (master, x, *_rest) in layout.components.items()
              if master.startswith("fakeram") and x is not None]
    for label, screen in screens.items():
        free = (screen[2] - screen[0]) * (screen[3] - screen[1]) - sum(overlap(screen, box) for box in macros)
        used = sum(overlap(screen, layout.box(name)) for name, (master, x, *_rest) in layout.components.items()
                   if x is not None and not master.startswith("fakeram"))
        if used / free > SCREEN_DENSITY:
            misses.append(f"keep-outs: {label} at {100 * used / free:.0f}% density, limit {100 * SCREEN_DENSITY:.0f}%")


def check_settings(settings, misses):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) != ROUTING_LAYERS:
        misses.append(f"settings: routing layers {low} to {high}, target {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")


def check_scan(layout, misses):
    pins = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            pins[connection] = net
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        loads[net] = connections

    def masters(name):
        return layout.components[name][0] if name in layout.components else ""

    def scan_loads(net):
        """SI pins and scan outputs that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif BUFFER_MASTERS.match(masters(inst)) and pin == "A":
                    output = pins.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    flops = {name for name, (master, *_rest) in layout.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_rest) in layout.components.items() if re.match(r"DFF|DHL|DLL", master)]
    if plain:
        misses.append(f"scan: {len(plain)} flops are not scan flops, such as {plain[0]}")
    first_stages = {inst for inst, pin in scan_loads_raw(layout, loads, pins, masters, "rst_n") if pin == "D"}

    lengths, chained = [], set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = pins.get(("PIN", port))
        length, last = 0, None
        while net is not None:
            reached = scan_loads(net)
            ends = [pin for inst, pin in reached if inst == "PIN"]
            steps = [inst for inst, pin in reached if inst != "PIN" and inst in flops]
            if ends and not steps:
                if ends != [f"scan_out[{chain}]"]:
                    misses.append(f"scan: chain {chain} ends at {ends}")
                break
            if len(steps) != 1:
                misses.append(f"scan: chain {chain} branches or breaks after {length} flops ({len(steps)} next)")
                break
            last = steps[0]
            if last in chained:
                misses.append(f"scan: {last} sits on two chains or a loop")
                break
            chained.add(last)
            length += 1
            net = pins.get((last, "QN"))
        lengths.append(length)
        if last in first_stages:
            misses.append(f"scan: chain {chain} ends on the synchronizer's first stage {last}")
    if flops - chained:
        misses.append(f"scan: {len(flops - chained)} scan flops on no chain, such as {sorted(flops - chained)[0]}")
    if lengths and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        if max(abs(length - mean) for length in lengths) > CHAIN_SPREAD * mean:
            misses.append(f"scan: chain lengths {lengths} spread over {100 * CHAIN_SPREAD:.0f}% of the mean")
    return lengths


def scan_loads_raw(layout, loads, pins, masters, port):
    """Pins that a port reaches through buffers."""
    net = pins.get(("PIN", port))
    found, queue = [], [net] if net else []
    while queue:
        current = queue.pop()
        for inst, pin in loads[current]:
            if inst != "PIN" and BUFFER_MASTERS.match(masters(inst)) and pin == "A" and pins.get((inst, "Y")):
                queue.append(pins[(inst, "Y")])
            elif inst != "PIN":
                found.append((inst, pin))
    return found


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start", help="DEF of the floorplan as synthesized, for the starting utilization")
    parser.add_argument("--pins", required=True, help="the pin order file")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--no-scan", action="store_true", help="before the chains are stitched")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef_dir)
        layout = Layout(arguments.placed, sizes)
        start = Layout(arguments.start, sizes) if arguments.start else None
        settings = read_settings(arguments.config)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"check_layout: cannot read the inputs: {error}")
        return 2
    if not layout.rows or not sizes:
        print("check_layout: no rows in the DEF or no LEF sizes")
        return 2

    misses = []
    core = check_outline(layout, start, misses)
    check_pins(layout, arguments.pins, misses)
    check_macros(layout, core, misses)
    check_screens(layout, core, misses)
    check_settings(settings, misses)
    lengths = [] if arguments.no_scan else check_scan(layout, misses)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_layout: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"{len(layout.pins)} pins, chains {lengths}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
