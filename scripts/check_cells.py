#!/usr/bin/env python3
# ==============================================================================
# check_cells.py    Vt mix, hold buffers, utilization and outline
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

SLVT_MAX_PCT = 35.0
HOLD_MAX_PCT = 10.0
UTILIZATION_PCT = 50.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 2.5
ASPECT_TOLERANCE = 0.05

# Hold repair names every buffer that it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


class CheckError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.cell_class is not None and self.cell_class.startswith("BLOCK")

    @property
    def is_physical(self):
        return self.cell_class is not None and self.cell_class.startswith(PHYSICAL_CLASSES)


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}

    def __getitem__(self, name):
        return self.masters[name]

    def get(self, name):
        return self.masters.get(name)


def read_lef(paths):
    library = Library()
    for path in paths:
        master = None
        pin = None
        site = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    library.masters[master.name] = master
                elif words[0] == "SITE" and master is None and ";" not in words:
                    site = words[1]
                elif site is not None:
                    if words[0] == "SIZE":
                        library.sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END":
                        site = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.cell_class = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        if master.width is None or master.cell_class is None:
                            raise CheckError(f"{path}: macro {master.name} has no SIZE or CLASS")
                        master = None
                        pin = None
    if not library.masters:
        raise CheckError("no macros read from the LEF files")
    return library


def kit_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    if not paths:
        raise CheckError(f"no kit LEF files in {lef_dir}")
    return paths


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.instances = {}
        self.ports = {}
        self.nets = {}
        self.assigns = []


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def def_statements(lines):
    words = []
    for line in lines:
        if line.startswith("END "):
            if words:
                raise CheckError(f"statement without ';' before '{line.strip()}'")
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    raise CheckError("section without END")


def read_def(path, connectivity=False):
    design = Design()
    with open_text(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "DESIGN":
                design.name = words[1]
            elif head == "UNITS":
                design.dbu = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle")
                design.die = numbers
            elif head == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                design.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif head == "COMPONENTS":
                for statement in def_statements(def_file):
                    if statement[0] != "-" or len(statement) < 3:
                        raise CheckError(f"{path}: unparsed component {' '.join(statement[:6])}")
                    design.instances[def_name(statement[1])] = {"master": statement[2], "pins": {}}
            elif head == "PINS":
                for statement in def_statements(def_file):
                    if statement[0] != "-":
                        raise CheckError(f"{path}: unparsed pin {' '.join(statement[:6])}")
                    fields = {}
                    for index, word in enumerate(statement[:-1]):
                        if statement[index - 1] == "+" and word in ("NET", "DIRECTION", "USE"):
                            fields[word] = statement[index + 1]
                    if fields.get("USE") in ("POWER", "GROUND"):
                        continue
                    if "NET" not in fields or "DIRECTION" not in fields:
                        raise CheckError(f"{path}: pin {statement[1]} without NET or DIRECTION")
                    design.ports[def_name(statement[1])] = {"direction": fields["DIRECTION"],
                                                            "net": def_name(fields["NET"])}
            elif head == "NETS" and connectivity:
                for statement in def_statements(def_file):
                    if statement[0] != "-":
                        raise CheckError(f"{path}: unparsed net {' '.join(statement[:6])}")
                    net = def_name(statement[1])
                    terminals = []
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        terminals.append((def_name(statement[index + 1]), def_name(statement[index + 2])))
                        index += 4
                    design.nets[net] = terminals
                    for instance, pin in terminals:
                        if instance == "PIN":
                            continue
                        if instance not in design.instances:
                            raise CheckError(f"{path}: net {net} names unknown instance {instance}")
                        design.instances[instance]["pins"][pin] = net
    for key in ("name", "dbu", "die"):
        if getattr(design, key) is None:
            raise CheckError(f"{path}: no {key.upper()} statement")
    if not design.instances:
        raise CheckError(f"{path}: no COMPONENTS")
    return design


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def verilog_tokens(path):
    with open_text(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, number, symbol in VERILOG_TOKEN.findall(text + " "):
        if escaped:
            yield ("id", escaped)
        elif name:
            yield ("id", name)
        elif number:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    if "'" not in text:
        width, base, digits = 32, "d", text
    else:
        size, rest = text.split("'")
        rest = rest.lstrip("sS")
        width, base, digits = int(size) if size else 32, rest[0].lower(), rest[1:].replace("_", "").strip()
    if any(c in digits.lower() for c in "xz?"):
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class VerilogParser:
    def __init__(self, path):
        self.path = path
        self.tokens = list(verilog_tokens(path))
        self.position = 0
        self.ranges = {}

    def peek(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        self.position += 1
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        return token

    def number(self):
        kind, text = self.take()
        if kind != "num":
            raise CheckError(f"{self.path}: expected a number, found '{text}'")
        return int(text)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self):
        kind, text = self.take()
        if kind == "num":
            return constant_bits(text)
        if text == "{":
            result = []
            while True:
                if self.peek()[0] == "num" and self.tokens[self.position + 1][1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    result += inner * count
                else:
                    result += self.expression()
                if self.take()[1] == "}":
                    return result
        if kind != "id":
            raise CheckError(f"{self.path}: unparsed expression at '{text}'")
        if self.peek()[1] != "[":
            return self.bits(text)
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{text}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{text}[{high}]"]

    def declaration_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return (high, low)

    def parse(self, top):
        design = Design()
        design.name = top
        found = False
        while self.position < len(self.tokens):
            kind, text = self.take()
            if text != "module":
                continue
            name = self.take()[1]
            if name != top:
                raise CheckError(f"{self.path}: module {name} besides {top}; the netlist must be flat")
            found = True
            self.module(design)
        if not found:
            raise CheckError(f"{self.path}: no module {top}")
        return design

    def module(self, design):
        while self.take()[1] != ";":
            pass
        while True:
            kind, text = self.take()
            if text == "endmodule":
                return
            if text in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                if self.peek()[1] in ("wire", "reg", "logic"):
                    self.take()
                declared = self.declaration_range()
                while True:
                    name = self.take()[1]
                    if declared is not None:
                        self.ranges[name] = declared
                    if text in ("input", "output", "inout"):
                        for bit in self.bits(name):
                            design.ports[bit] = {"direction": text.upper(), "net": bit}
                    if self.take()[1] == ";":
                        break
            elif text == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths at {left[0]}")
                design.assigns += list(zip(left, right))
            elif kind == "id":
                self.instance(design, text)
            else:
                raise CheckError(f"{self.path}: unparsed statement at '{text}'")

    def instance(self, design, master):
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}: parameterized instance of {master}")
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        design.instances[name] = {"master": master, "pins": pins}


def read_verilog(path, top):
    return VerilogParser(path).parse(top)


# ------------------------------------------------------------------------------
# Figures and targets
# ------------------------------------------------------------------------------

class Judge:
    def __init__(self):
        self.failed = False

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def verdict(self, target, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {target}: {detail}")
        if not passed:
            self.failed = True


def standard_cells(design, library):
    cells = []
    for name, instance in design.instances.items():
        master = library.get(instance["master"])
        if master is None:
            raise CheckError(f"instance {name} of {instance['master']}, which no LEF defines")
        if master.is_block or master.is_physical:
            continue
        cells.append((name, master))
    if not cells:
        raise CheckError("no standard cells in the design")
    return cells


def check_slvt(design, library, judge):
    cells = standard_cells(design, library)
    slvt = [master for _, master in cells if master.name.endswith("_ASAP7_75t_SL")]
    share = 100.0 * len(slvt) / len(cells)
    area_share = 100.0 * sum(m.area for m in slvt) / sum(m.area for _, m in cells)
    judge.figure("standard_cells", len(cells))
    judge.figure("slvt_cells", len(slvt))
    judge.figure("slvt_pct", f"{share:.2f}")
    judge.figure("slvt_area_pct", f"{area_share:.2f}")
    judge.verdict("slvt", share <= SLVT_MAX_PCT,
                  f"{len(slvt)} of {len(cells)} standard cells are SLVT ({share:.2f}%, limit {SLVT_MAX_PCT:.0f}%)")


def check_hold(design, library, judge):
    cells = standard_cells(design, library)
    total = sum(master.area for _, master in cells)
    hold = [(name, master) for name, master in cells if HOLD_NAME.match(name)]
    strange = sorted({m.name for _, m in hold if not BUFFER_MASTER.match(m.name)})
    if strange:
        raise CheckError(f"hold-named instances that are no buffer: {', '.join(strange)}")
    area = sum(master.area for _, master in hold)
    share = 100.0 * area / total
    judge.figure("hold_buffers", len(hold))
    judge.figure("hold_buffer_area_um2", f"{area:.3f}")
    judge.figure("standard_cell_area_um2", f"{total:.3f}")
    judge.figure("hold_buffer_area_pct", f"{share:.2f}")
    judge.verdict("hold_buffers", share <= HOLD_MAX_PCT,
                  f"{len(hold)} hold buffers, {area:.2f} of {total:.2f} um2 ({share:.2f}%, limit {HOLD_MAX_PCT:.0f}%)")


def core_box(design, library):
    if not design.rows:
        raise CheckError("the floorplan has no ROW statements")
    dbu = design.dbu
    left = bottom = right = top = None
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in library.sites:
            raise CheckError(f"row site {site}, which no LEF defines")
        width, height = (round(size * dbu) for size in library.sites[site])
        row_right = x + (count_x - 1) * step_x + width
        row_top = y + (count_y - 1) * step_y + height
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = row_right if right is None else max(right, row_right)
        top = row_top if top is None else max(top, row_top)
    return left, bottom, right, top


def check_utilization(design, library, judge, basis):
    dbu = float(design.dbu)
    left, bottom, right, top = core_box(design, library)
    core_area = (right - left) * (top - bottom) / dbu / dbu

    cell_area = sum(master.area for _, master in standard_cells(design, library))
    macro_area = 0.0
    for instance in design.instances.values():
        master = library[instance["master"]]
        if master.is_block:
            macro_area += master.area

    core_utilization = 100.0 * (cell_area + macro_area) / core_area
    free_utilization = 100.0 * cell_area / (core_area - macro_area)
    judge.figure("core_um", f"{(right - left) / dbu:.3f}x{(top - bottom) / dbu:.3f}")
    judge.figure("core_area_um2", f"{core_area:.1f}")
    judge.figure("macro_area_um2", f"{macro_area:.1f}")
    judge.figure("start_cell_area_um2", f"{cell_area:.1f}")
    judge.figure("core_utilization_pct", f"{core_utilization:.2f}")
    judge.figure("free_area_utilization_pct", f"{free_utilization:.2f}")
    if basis == "core":
        utilization, detail = core_utilization, "cells and macros fill the core to"
    else:
        utilization, detail = free_utilization, "cells fill the core less the macros to"
    judge.verdict("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{detail} {utilization:.2f}% "
                  f"(target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f})")


def check_aspect(design, judge):
    dbu = float(design.dbu)
    width = (design.die[2] - design.die[0]) / dbu
    height = (design.die[3] - design.die[1]) / dbu
    aspect = width / height
    judge.figure("outline_um", f"{width:.3f}x{height:.3f}")
    judge.figure("aspect_ratio", f"{aspect:.3f}")
    judge.verdict("aspect_ratio", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                  f"outline {width:.3f} x {height:.3f} um is {aspect:.3f}:1 "
                  f"(target {ASPECT} +- {100 * ASPECT_TOLERANCE:.0f}%)")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cell mix, hold buffers, utilization and outline of the slice.")
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--netlist", help="Verilog netlist, in place of the DEF for the cell targets")
    parser.add_argument("--top", default="jhd_slice")
    parser.add_argument("--floorplan", help="floorplan DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--utilization-basis", choices=("core", "free"), default="core",
                        help="core: cells and macros over the core; free: cells over the core less macros")
    parser.add_argument("--targets", default="slvt,hold_buffers,utilization,aspect_ratio",
                        help="comma-separated targets to judge")
    args = parser.parse_args()

    judge = Judge()
    targets = [t for t in args.targets.split(",") if t]
    unknown = set(targets) - {"slvt", "hold_buffers", "utilization", "aspect_ratio"}
    try:
        if unknown:
            raise CheckError(f"unknown targets {', '.join(sorted(unknown))}")
        library = read_lef(kit_lefs(args.lef_dir))

        if {"slvt", "hold_buffers"} & set(targets):
            if args.def_path:
                design = read_def(args.def_path)
                print(f"design: {args.def_path}")
            elif args.netlist:
                design = read_verilog(args.netlist, args.top)
                print(f"design: {args.netlist}")
            else:
                raise CheckError("the cell targets need --def or --netlist")
            if "slvt" in targets:
                check_slvt(design, library, judge)
            if "hold_buffers" in targets:
                check_hold(design, library, judge)

        if {"utilization", "aspect_ratio"} & set(targets):
            if not args.floorplan:
                raise CheckError("utilization and aspect ratio need --floorplan")
            print(f"floorplan: {args.floorplan}")
            floorplan = read_def(args.floorplan)
            if "utilization" in targets:
                check_utilization(floorplan, library, judge, args.utilization_basis)
            if "aspect_ratio" in targets:
                check_aspect(floorplan, judge)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL check_cells: cannot run: {error}")
        return 1

    for target in ("slvt", "hold_buffers", "utilization", "aspect_ratio"):
        if target not in targets:
            print(f"NOT RUN {target}: not asked for")
    print("CHECK_CELLS FAIL" if judge.failed else "CHECK_CELLS PASS")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
