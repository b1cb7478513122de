#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chain trace and shift simulation of a netlist
# ==============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_cells import (BUFFER_MASTER, INVERTER_MASTER, CheckError, kit_lefs,  # noqa: E402
                         read_def, read_lef, read_verilog)

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|SDFL|DHL|DLL)")
BALANCE_TOLERANCE = 0.05
COMPARED_BITS = 256
LIBERTY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF")


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Connectivity:
    def __init__(self, design, library):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in design.assigns:
            parent[find(left)] = find(right)

        self.find = find
        self.design = design
        self.masters = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        self.output_ports = defaultdict(list)
        for name, instance in design.instances.items():
            master = library.get(instance["master"])
            if master is None:
                raise CheckError(f"instance {name} of {instance['master']}, which no LEF defines")
            self.masters[name] = master
            for pin, net in instance["pins"].items():
                if net.startswith("1'b"):
                    continue
                direction = master.pins.get(pin)
                if direction == "INPUT":
                    self.loads[find(net)].append((name, pin))
                elif direction == "OUTPUT":
                    self.outputs[(name, pin)] = find(net)
        for port, data in design.ports.items():
            if data["direction"] == "OUTPUT" and port.startswith("scan_out["):
                self.output_ports[find(data["net"])].append(port)

    def port_net(self, port):
        if port not in self.design.ports:
            raise CheckError(f"the netlist has no port {port}")
        return self.find(self.design.ports[port]["net"])

    def reach(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        flops, ports = [], []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [(port, inverted) for port in self.output_ports.get(net, [])]
            for instance, pin in self.loads.get(net, []):
                master = self.masters[instance].name
                if SCAN_FLOP.match(master) and pin == "SI":
                    flops.append((instance, inverted))
                elif pin == "A" and (BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master)):
                    output = self.outputs.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTER_MASTER.match(master))))
        return flops, ports


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def trace_chain(connectivity, chain):
    net = connectivity.port_net(f"scan_in[{chain}]")
    order = []
    inversions = 0
    visited = set()
    while True:
        flops, ports = connectivity.reach(net)
        if len(flops) == 1 and not ports:
            flop, inverted = flops[0]
            if flop in visited:
                raise CheckError(f"chain {chain} loops back to {flop}")
            visited.add(flop)
            order.append(flop)
            inversions += inverted
            net = connectivity.outputs.get((flop, "QN"))
            if net is None:
                raise CheckError(f"chain {chain}: {flop} has no QN net")
            continue
        where = order[-1] if order else f"scan_in[{chain}]"
        if flops and ports:
            raise CheckError(f"chain {chain} forks after {where} into a scan input and {ports[0][0]}")
        if len(flops) > 1:
            raise CheckError(f"chain {chain} forks after {where} into {len(flops)} scan inputs")
        if len(ports) != 1:
            raise CheckError(f"chain {chain} ends after {len(order)} flops at {where}, reaching no scan output")
        port, inverted = ports[0]
        if port != f"scan_out[{chain}]":
            raise CheckError(f"chain {chain} from scan_in[{chain}] ends at {port}")
        inversions += inverted
        return order, (len(order) + inversions) % 2


def phase(polarity):
    return "inverted" if polarity else "in phase"


def trace_all(connectivity, chains, report_path, failures):
    """Chain order by tracing, written one flop a line: chain, position, instance."""
    traced = {}
    owner = {}
    with open(report_path, "w") as report:
        for chain in range(chains):
            try:
                order, polarity = trace_chain(connectivity, chain)
            except CheckError as error:
                failures.append(f"trace: {error}")
                continue
            traced[chain] = (order, polarity)
            for position, flop in enumerate(order):
                report.write(f"{chain} {position} {flop}\n")
                if flop in owner:
                    failures.append(f"trace: {flop} is on chains {owner[flop]} and {chain}")
                owner[flop] = chain
            print(f"FIGURE scan_chain_{chain}_length {len(order)}")
            print(f"trace: chain {chain}: {len(order)} flops, scan_in to scan_out {phase(polarity)}, "
                  f"first {order[0] if order else '-'}, last {order[-1] if order else '-'}")
    return traced


# ------------------------------------------------------------------------------
# Netlist for simulation
# ------------------------------------------------------------------------------

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_netlist(design, library, path):
    """A DEF's connectivity as a flat Verilog netlist, physical cells left out."""
    vectors = defaultdict(dict)
    for port, data in design.ports.items():
        base, index = split_bit(port)
        vectors[base][index] = data["direction"]

    # A net on a port takes the port's name, an input's first.
    net_text = {}
    named_by = {}
    for direction in ("INPUT", "OUTPUT"):
        for port, data in design.ports.items():
            if data["direction"] == direction and data["net"] not in net_text:
                base, index = split_bit(port)
                net_text[data["net"]] = base if index is None else f"{base}[{index}]"
                named_by[data["net"]] = port

    lines = [f"module {design.name} ({', '.join(vectors)});"]
    for base, bits in vectors.items():
        direction = next(iter(bits.values())).lower()
        if None in bits:
            lines.append(f"  {direction} {base};")
        else:
            lines.append(f"  {direction} [{max(bits)}:0] {base};")

    nets = set()
    for instance in design.instances.values():
        nets.update(instance["pins"].values())
    nets.update(data["net"] for data in design.ports.values())
    for net in sorted(nets):
        if net not in net_text:
            net_text[net] = verilog_name(net + "_net" if net in vectors else net)
            lines.append(f"  wire {net_text[net]};")

    for port, data in design.ports.items():
        if data["direction"] == "OUTPUT" and named_by[data["net"]] != port:
            base, index = split_bit(port)
            target = base if index is None else f"{base}[{index}]"
            lines.append(f"  assign {target} = {net_text[data['net']]};")

    spare = 0
    for name, instance in design.instances.items():
        master = library[instance["master"]]
        if master.is_physical:
            continue
        buses = defaultdict(dict)
        for pin in master.pins:
            base, index = split_bit(pin)
            buses[base][index] = instance["pins"].get(pin)
        connections = []
        for base, bits in buses.items():
            if None in bits:
                if bits[None] is not None:
                    connections.append(f".{base}({net_text[bits[None]]})")
                continue
            if all(net is None for net in bits.values()):
                continue
            parts = []
            for index in range(max(bits), -1, -1):
                net = bits.get(index)
                if net is None:
                    spare += 1
                    lines.append(f"  wire open_{spare};")
                    parts.append(f"open_{spare}")
                else:
                    parts.append(net_text[net])
            connections.append(f".{base}({{{', '.join(parts)}}})")
        lines.append(f"  {instance['master']} {verilog_name(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as netlist:
        netlist.write("\n".join(lines) + "\n")


def cell_models(work, netlist_masters, library, timeout):
    """Cell models from the kit's Liberty, and empty modules for physical cells."""
    liberty_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    commands = []
    for vt in ("R", "L", "SL"):
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib.gz")))
            if not found:
                raise CheckError(f"no {group} {vt}VT Liberty in {liberty_dir}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
        sequential = os.path.join(liberty_dir, f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
        if not os.path.isfile(sequential):
            raise CheckError(f"missing {sequential}")
        commands.append(f"read_liberty -ignore_miss_func {sequential}")
    cells = os.path.join(work, "cells.v")
    commands.append(f"write_verilog -noattr {cells}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cells.log"), timeout)

    with open(cells) as models:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read(), flags=re.M))
    for model in glob.glob(os.path.join(ROOT, "tb/models/*.v")):
        modelled.add(os.path.splitext(os.path.basename(model))[0])
    # The layout sizes some clock gates up. Every size and flavour of the
    # kit's ICG has the function of the ICGx1 model in tb/models.
    physical = os.path.join(work, "physical_cells.v")
    with open(physical, "w") as stubs:
        for master in sorted(netlist_masters - modelled):
            if re.fullmatch(r"ICGx\w+_ASAP7_75t_(R|L|SL)", master) and "ICGx1_ASAP7_75t_R" in modelled:
                stubs.write(f"module {master} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
                            f"  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                            "endmodule\n")
                continue
            if library.get(master) is None or not library[master].is_physical:
                raise CheckError(f"no simulation model of {master}")
            stubs.write(f"module {master}; endmodule\n")
    return [cells, physical]


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as output:
            tail = output.read()[-1500:]
        raise CheckError(f"{command[0]} exited {result.returncode} (log {log}):\n{tail}")


# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

def simulate(work, netlist, models, cycles, seed, threads, timeout):
    bench = os.path.join(ROOT, "tb/scan_shift_tb.sv")
    sources = [bench] + models + sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v"))) + [netlist]
    build = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
             "-Mdir", os.path.join(work, "obj"), "-o", "Vscan_shift_tb"] + sources
    run(build, os.path.join(work, "build.log"), timeout)
    log = os.path.join(work, "shift.log")
    run([os.path.join(work, "obj", "Vscan_shift_tb"), f"+cycles={cycles}",
         "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log, timeout)

    inputs, outputs = [], []
    finished = False
    with open(log) as shift:
        for line in shift:
            words = line.split()
            if words[:1] == ["SHIFT"] and len(words) == 3:
                if not re.fullmatch(r"[0-9a-f]+", words[1] + words[2]):
                    raise CheckError(f"unknown value on the scan pins: {line.strip()}")
                inputs.append(int(words[1], 16))
                outputs.append(int(words[2], 16))
            elif words[:2] == ["SHIFT", "DONE"]:
                finished = True
    if not finished or len(inputs) != cycles:
        raise CheckError(f"the shift run ended after {len(inputs)} of {cycles} cycles (log {log})")
    return inputs, outputs


def measure(inputs, outputs, chain, source):
    """Shortest length and polarity at which scan_out[chain] repeats scan_in[source]."""
    sent = "".join("1" if (value >> source) & 1 else "0" for value in inputs)
    flipped = sent.translate(str.maketrans("01", "10"))
    seen = "".join("1" if (value >> chain) & 1 else "0" for value in outputs)
    cycles = len(sent)
    for length in range(1, cycles - COMPARED_BITS + 2):
        tail = seen[length - 1:]
        if tail == sent[:cycles - length + 1]:
            return length, 0
        if tail == flipped[:cycles - length + 1]:
            return length, 1
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of the slice's netlist.")
    parser.add_argument("--netlist", help="final Verilog netlist")
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF, in place of the netlist")
    parser.add_argument("--top", default="jhd_slice")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_shift"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    failures = []
    try:
        os.makedirs(args.work, exist_ok=True)
        library = read_lef(kit_lefs(args.lef_dir))
        if args.netlist:
            design = read_verilog(args.netlist, args.top)
            netlist = os.path.abspath(args.netlist)
        elif args.def_path:
            design = read_def(args.def_path, connectivity=True)
            netlist = os.path.join(args.work, f"{args.top}_from_def.v")
            write_netlist(design, library, netlist)
        else:
            raise CheckError("give --netlist or --def")
        print(f"netlist: {args.netlist or args.def_path}")
        connectivity = Connectivity(design, library)

        # Trace
        scan_flops = {name for name, master in connectivity.masters.items() if SCAN_FLOP.match(master.name)}
        others = sorted(name for name, master in connectivity.masters.items()
                        if OTHER_SEQUENTIAL.match(master.name))
        if others:
            failures.append(f"{len(others)} flops are no scan flops, {others[0]} first")
        traced = trace_all(connectivity, args.chains, os.path.join(args.work, "chains.txt"), failures)
        print(f"FIGURE scan_flops {len(scan_flops)}")
        on_chain = set().union(*(order for order, _ in traced.values()))
        missing = scan_flops - on_chain
        if missing:
            failures.append(f"trace: {len(missing)} scan flops are on no chain, {sorted(missing)[0]} first")
        if len(traced) == args.chains:
            lengths = [len(order) for order, _ in traced.values()]
            mean = sum(lengths) / len(lengths)
            if max(abs(length - mean) for length in lengths) > BALANCE_TOLERANCE * mean:
                failures.append(f"trace: chain lengths {min(lengths)} to {max(lengths)} differ from "
                                f"their mean by more than {100 * BALANCE_TOLERANCE:.0f}%")

        # Shift
        masters = {instance["master"] for instance in design.instances.values()}
        if args.def_path and not args.netlist:
            masters = {m for m in masters if not library[m].is_physical}
        models = cell_models(args.work, masters, library, args.timeout)
        cycles = len(scan_flops) + 2 * COMPARED_BITS
        inputs, outputs = simulate(args.work, netlist, models, cycles, args.seed, args.threads, args.timeout)
        for chain in range(args.chains):
            found = measure(inputs, outputs, chain, chain)
            if found is None:
                elsewhere = [(source, measure(inputs, outputs, chain, source))
                             for source in range(args.chains) if source != chain]
                elsewhere = [f"scan_in[{s}] after {m[0]} cycles" for s, m in elsewhere if m]
                failures.append(f"shift: scan_out[{chain}] never repeats scan_in[{chain}]"
                                + (f"; it repeats {elsewhere[0]}" if elsewhere else ""))
                continue
            length, polarity = found
            print(f"shift: chain {chain}: {length} flops, scan_in to scan_out {phase(polarity)}")
            if chain in traced and (len(traced[chain][0]), traced[chain][1]) != (length, polarity):
                failures.append(f"shift: chain {chain} shifts through {length} flops "
                                f"{phase(polarity)}, the trace gives {len(traced[chain][0])} "
                                f"{phase(traced[chain][1])}")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"cannot run: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN_SHIFT FAIL" if failures else "SCAN_SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
