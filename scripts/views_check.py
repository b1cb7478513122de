#!/usr/bin/env python3
# ==============================================================================
# views_check.py    Hand-off views read back against the routed slice
# ==============================================================================

import argparse
import concurrent.futures
import filecmp
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 5.0
EDGE_TOLERANCE_UM = 0.001

# Port groups of the interface, in pin order
GROUPS = [
    ("ingress_in", "input", r"s_axis_(tdata|tkeep)\[\d+\]|s_axis_tlast|s_axis_tvalid"),
    ("m_axis_tready", "input", r"m_axis_tready"),
    ("rst_n", "input", r"rst_n"),
    ("scan_en", "input", r"scan_en"),
    ("scan_in", "input", r"scan_in\[\d+\]"),
    ("ingress_out", "output", r"s_axis_tready|s_axis_room\[\d+\]"),
    ("egress_out", "output", r"m_axis_(tdata|tuser)\[\d+\]|m_axis_tlast|m_axis_tvalid"),
    ("scan_out", "output", r"scan_out\[\d+\]"),
]
KINDS = {"input": ("setup", "hold"), "output": ("clock_to_output",)}
SUPPLIES = {"VDD", "VSS"}


class CheckError(Exception):
    pass


def group_of(port):
    for name, direction, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name, direction
    return None, None


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def run_session(script, env, log, end_line, timeout):
    command = ["openroad", "-exit", "-no_init", "-threads", str(env.pop("THREADS")), script]
    full_env = dict(os.environ, **env)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=full_env,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    except OSError as error:
        return f"cannot start openroad: {error}"
    with open(log) as text:
        lines = text.read().splitlines()
    if result.returncode != 0:
        tail = " | ".join(lines[-3:])
        return f"exit {result.returncode}: {tail}"
    if end_line not in lines:
        return f"no end line '{end_line}'"
    return None


def parse_block(log):
    block = {"ports": {}, "arcs": {}, "memory": {}, "die": None}
    with open(log) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DIE":
                block["die"] = (float(fields[1]), float(fields[2]))
            elif fields[0] == "PORT":
                block["ports"][fields[1]] = (fields[2], fields[3])
            elif fields[0] == "ARC":
                basis, port, kind, edge, value = fields[1:6]
                block["arcs"][(basis, port, kind, edge)] = float(value)
            elif fields[0] == "MEMORY":
                block["memory"][fields[1]] = (int(fields[2]), int(fields[3]))
    if block["die"] is None or not block["ports"]:
        raise CheckError(f"{log}: no DIE or PORT lines")
    return block


def parse_view(log):
    view = {"size": None, "lef": {}, "lib": {}, "arcs": {}}
    with open(log) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SIZE":
                view["size"] = (float(fields[1]), float(fields[2]))
            elif fields[0] == "LEFPIN":
                name, direction, use, layer = fields[1:5]
                box = tuple(float(value) for value in fields[5:9])
                pin = view["lef"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
                pin["shapes"].append((layer, box))
            elif fields[0] == "LIBPORT":
                view["lib"][fields[1]] = fields[2]
            elif fields[0] == "ARC":
                port, kind, edge, value = fields[2:6]
                view["arcs"][(port, kind, edge)] = float(value)
    if view["size"] is None or not view["lef"] or not view["lib"]:
        raise CheckError(f"{log}: no SIZE, LEFPIN or LIBPORT lines")
    return view


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, stepping):
        self.stepping = stepping
        self.failures = 0

    def passed(self, name, text):
        print(f"PASS {name}: {text}")

    def failed(self, name, text):
        self.failures += 1
        print(f"FAIL {name}: {text}")


def read_pin_order(path):
    with open(path) as text:
        return [line.strip() for line in text if line.strip() and not line.startswith("#")]


def check_ports(report, block, view, corner, pin_order, first):
    ports = block["ports"]

    # Pin order against the layout's ports, once
    if first:
        missing = [port for port in ports if port not in pin_order]
        extra = [port for port in pin_order if port not in ports]
        if missing or extra:
            report.failed("pin_order", f"ports not in the pin order {missing[:5]}, pin order names "
                          f"unknown ports {extra[:5]}")
        else:
            report.passed("pin_order", f"{len(pin_order)} ports, as the layout has them")
        unknown = [port for port in ports if group_of(port)[0] is None and port != "clk"]
        if unknown:
            report.failed("groups", f"ports in no group: {unknown[:5]}")

        # Abstract: size, pins, edge, order
        width, height = block["die"]
        if abs(view["size"][0] - width) > EDGE_TOLERANCE_UM or abs(view["size"][1] - height) > EDGE_TOLERANCE_UM:
            report.failed("lef_size", f"{view['size'][0]:.3f} x {view['size'][1]:.3f} um, die "
                          f"{width:.3f} x {height:.3f} um")
        else:
            report.passed("lef_size", f"{width:.3f} x {height:.3f} um, as the die")
        lef = view["lef"]
        absent, wrong, off_edge = [], [], []
        layers = set()
        for port, (direction, use) in ports.items():
            pin = lef.get(port)
            if pin is None:
                absent.append(port)
                continue
            if pin["direction"] != direction or pin["use"] != use:
                wrong.append(f"{port} {pin['direction']}/{pin['use']} (layout {direction}/{use})")
            for layer, (xlo, ylo, xhi, yhi) in pin["shapes"]:
                layers.add(layer)
                if ylo > EDGE_TOLERANCE_UM or xlo < -EDGE_TOLERANCE_UM or xhi > width + EDGE_TOLERANCE_UM:
                    off_edge.append(f"{port} ({xlo:.3f}, {ylo:.3f})")
        extra = [name for name, pin in lef.items() if name not in ports and pin["use"] in ("signal", "clock")]
        if absent or extra:
            report.failed("lef_pins", f"missing {absent[:5]} ({len(absent)}), not in the layout {extra[:5]}")
        else:
            report.passed("lef_pins", f"{len(ports)} signal and clock pins, none missing or extra")
        if wrong:
            report.failed("lef_direction", f"{len(wrong)} pins, first {wrong[:3]}")
        else:
            report.passed("lef_direction", "direction and use of every pin as in the layout")
        if off_edge:
            report.failed("lef_south_edge", f"{len(off_edge)} pins off the south edge, first {off_edge[:3]}")
        else:
            report.passed("lef_south_edge", f"every pin shape starts at y = 0, layers {' '.join(sorted(layers))}")
        placed = sorted((min((box[0] + box[2]) / 2 for _, box in lef[port]["shapes"]), port)
                        for port in ports if port in lef)
        order = [port for _, port in placed]
        wanted = [port for port in pin_order if port in lef]
        if order != wanted:
            index = next(i for i, (a, b) in enumerate(zip(order, wanted)) if a != b) if len(order) == len(wanted) \
                else min(len(order), len(wanted))
            seen = order[index] if index < len(order) else "none"
            expected = wanted[index] if index < len(wanted) else "none"
            report.failed("lef_order", f"position {index + 1} from the west holds {seen}, the pin order "
                          f"gives {expected}")
        else:
            report.passed("lef_order", f"{len(order)} pins west to east in the pin order")

    # Liberty ports of this corner
    lib = view["lib"]
    absent = [port for port in ports if port not in lib]
    wrong = [f"{port} {lib[port]} (layout {ports[port][0]})" for port in ports
             if port in lib and lib[port] != ports[port][0]]
    extra = [port for port in lib if port not in ports and port not in SUPPLIES]
    if absent or wrong or extra:
        report.failed(f"liberty_ports {corner}", f"missing {absent[:5]} ({len(absent)}), wrong direction "
                      f"{wrong[:3]} ({len(wrong)}), not in the layout {extra[:5]}")
    else:
        report.passed(f"liberty_ports {corner}", f"{len(ports)} ports with the layout's directions")
    supplies = sorted(port for port in lib if port in SUPPLIES)
    if supplies:
        print(f"NOTE liberty_ports {corner}: {' '.join(supplies)} are plain {lib[supplies[0]]} pins in the view")


def check_timing(report, block, view, corner, tolerance):
    rows = []
    mismatches, one_sided = [], []
    for group, direction, _ in GROUPS:
        ports = [port for port in block["ports"] if group_of(port)[0] == group]
        for kind in KINDS[direction]:
            worst = {"view": None, "nominal": None, "ocv": None}
            largest_diff = 0.0
            arcs = 0
            for port in ports:
                for edge in ("rise", "fall"):
                    view_value = view["arcs"].get((port, kind, edge))
                    block_value = block["arcs"].get(("nominal", port, kind, edge))
                    ocv_value = block["arcs"].get(("ocv", port, kind, edge))
                    if view_value is None and block_value is None:
                        continue
                    if view_value is None or block_value is None:
                        side = "view" if view_value is None else "layout"
                        one_sided.append(f"{port} {kind} {edge} missing in the {side}")
                        continue
                    arcs += 1
                    difference = view_value - block_value
                    largest_diff = max(largest_diff, abs(difference))
                    if abs(difference) > tolerance:
                        mismatches.append(f"{port} {kind} {edge}: view {view_value:.1f}, layout "
                                          f"{block_value:.1f} ps")
                    for key, value in (("view", view_value), ("nominal", block_value), ("ocv", ocv_value)):
                        if value is not None and (worst[key] is None or value > worst[key]):
                            worst[key] = value
            rows.append((group, kind, len(ports), arcs, worst, largest_diff))

    for line in one_sided[:10]:
        print(f"  {line}")
    if one_sided:
        report.failed(f"timing_arcs {corner}", f"{len(one_sided)} arcs on one side only")
    for line in mismatches[:10]:
        print(f"  {line}")
    if mismatches:
        report.failed(f"timing_values {corner}", f"{len(mismatches)} arcs differ by more than {tolerance:g} ps")
    else:
        compared = sum(row[3] for row in rows)
        largest = max(row[5] for row in rows)
        report.passed(f"timing_values {corner}", f"{compared} arcs within {tolerance:g} ps of the layout, "
                      f"largest difference {largest:.2f} ps")

    def cell(value):
        return "--" if value is None else f"{value:.1f}"

    print(f"TABLE {'stepping':<8} {'corner':<6} {'group':<13} {'figure':<15} {'ports':>5} {'arcs':>5} "
          f"{'view':>8} {'layout':>8} {'diff':>6} {'ocv':>8}")
    for group, kind, ports, arcs, worst, largest_diff in rows:
        print(f"TABLE {report.stepping:<8} {corner:<6} {group:<13} {kind:<15} {ports:>5} {arcs:>5} "
              f"{cell(worst['view']):>8} {cell(worst['nominal']):>8} {largest_diff:>6.2f} {cell(worst['ocv']):>8}")

    # Shortest clock-to-output of the layout, against the view's one value
    gap = None
    for (basis, port, kind, edge), value in block["arcs"].items():
        if basis == "nominal" and kind == "clock_to_output_min":
            view_value = view["arcs"].get((port, "clock_to_output", edge))
            if view_value is not None:
                gap = max(gap or 0.0, view_value - value)
    if gap is not None:
        print(f"FIGURE clock_to_output_min_gap_{corner} {gap:.2f}")


def check_memories(report, block):
    print(f"MEMORY {'group':<13} {'ports':>5} {'direct':>6} {'one_stage':>9}")
    for group, _, _ in GROUPS:
        ports = [port for port in block["ports"] if group_of(port)[0] == group]
        direct = [port for port in ports if block["memory"].get(port, (0, 0))[0] > 0]
        stage = [port for port in ports if block["memory"].get(port, (0, 0))[1] > 0]
        print(f"MEMORY {group:<13} {len(ports):>5} {len(direct):>6} {len(stage):>9}")
        if direct:
            print(f"ESTIMATE {group}: {len(direct)} ports time a memory pin in the view itself")
    missing = [port for port in block["ports"] if port != "clk" and port not in block["memory"]]
    if missing:
        report.failed("memory_trace", f"no memory trace for {missing[:5]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--views", required=True, help="the stepping's hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the stepping")
    parser.add_argument("--parasitics", required=True, help="the sign-off's parasitics folder (CORNER.spef)")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints/jhd_slice.sdc"))
    parser.add_argument("--sdc", action="append", default=[], help="constraints read after --constraints")
    parser.add_argument("--pin-order", default=os.path.join(ROOT, "flow/pin_order.txt"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    report = Report(args.stepping)
    print(f"VIEWS {args.stepping}: {args.views} against {args.def_file}")
    try:
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set")
        if args.threads > 4 or args.jobs > 3:
            raise CheckError("at most 4 threads and 3 sessions")
        inputs = [args.def_file, args.constraints, args.pin_order, *args.sdc,
                  os.path.join(args.views, "jhd_slice.lef"), os.path.join(args.views, "jhd_slice.def")]
        for corner in args.corners:
            inputs += [os.path.join(args.parasitics, f"{corner}.spef"),
                       os.path.join(args.views, f"jhd_slice_{corner}.lib"),
                       os.path.join(args.views, f"jhd_slice_{corner}.spef")]
        for path in inputs:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        os.makedirs(args.work, exist_ok=True)

        # The views' layout is the stepping's current one
        stale = [name for name, source in
                 [("jhd_slice.def", args.def_file)] +
                 [(f"jhd_slice_{corner}.spef", os.path.join(args.parasitics, f"{corner}.spef"))
                  for corner in args.corners]
                 if not filecmp.cmp(os.path.join(args.views, name), source, shallow=False)]
        if stale:
            report.failed("copies", f"{' '.join(stale)} differ from the layout and its parasitics")
        else:
            report.passed("copies", "the hand-off DEF and parasitics are those of the layout")

        # The views' constraints, with the output load that the top is expected to put on the pins
        with open(args.constraints) as text:
            base = text.read().splitlines()
        loads = [re.fullmatch(r"set_load\s+(\S+)\s+\[all_outputs\]", line.strip()) for line in base]
        loads = [match.group(1) for match in loads if match]
        if len(loads) != 1:
            raise CheckError(f"{args.constraints}: {len(loads)} set_load lines on all outputs, one expected")
        block_sdc = os.path.join(args.work, "block.sdc")
        with open(block_sdc, "w") as out:
            out.write("\n".join(line for line in base if not line.startswith("set_driving_cell")) + "\n")
        sdc_files = " ".join([block_sdc] + [os.path.abspath(path) for path in args.sdc])

        sessions = []
        for corner in args.corners:
            sessions.append((os.path.join(HERE, "views_readback.tcl"), {
                "THREADS": 1, "JHD_CORNER": corner, "JHD_LOAD_FF": loads[0], "JHD_WORK": args.work,
                "JHD_VIEW_LEF": os.path.join(args.views, "jhd_slice.lef"),
                "JHD_VIEW_LIB": os.path.join(args.views, f"jhd_slice_{corner}.lib")},
                os.path.join(args.work, f"readback_{corner}.log"), f"READBACK DONE {corner}"))
        for corner in args.corners:
            sessions.append((os.path.join(HERE, "views_block.tcl"), {
                "THREADS": args.threads, "JHD_CORNER": corner, "JHD_DEF": os.path.abspath(args.def_file),
                "JHD_SPEF": os.path.abspath(os.path.join(args.parasitics, f"{corner}.spef")),
                "JHD_SDC": sdc_files},
                os.path.join(args.work, f"block_{corner}.log"), f"BLOCK DONE {corner}"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda session: run_session(*session, args.timeout), sessions))
        broken = [(session[2], result) for session, result in zip(sessions, results) if result]
        for log, result in broken:
            print(f"FAIL session {os.path.basename(log)}: {result}")
        if broken:
            raise CheckError(f"{len(broken)} of {len(sessions)} sessions failed")
        for session in sessions:
            print(f"PASS session {os.path.basename(session[2])}: {session[3]}")

        pin_order = read_pin_order(args.pin_order)
        for index, corner in enumerate(args.corners):
            block = parse_block(os.path.join(args.work, f"block_{corner}.log"))
            view = parse_view(os.path.join(args.work, f"readback_{corner}.log"))
            check_ports(report, block, view, corner, pin_order, index == 0)
            check_timing(report, block, view, corner, args.tolerance_ps)
            if index == 0:
                check_memories(report, block)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL views {args.stepping} cannot run: {error}")
        print(f"VIEWS_CHECK FAIL {args.stepping}")
        return 1

    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"VIEWS_CHECK {verdict} {args.stepping}: {report.failures} failed")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
