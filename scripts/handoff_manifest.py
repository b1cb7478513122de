#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py    List of one stepping's hand-off files
# ==============================================================================

import argparse
import datetime
import os
import sys

# Every file that a stepping's hand-off folder must hold, in listing order
CONTENTS = [
    ("jhd_slice.odb", "routed database"),
    ("jhd_slice.gds", "GDS, cells and memories merged"),
    ("jhd_slice.def", "routed DEF"),
    ("jhd_slice.v", "routed Verilog netlist"),
    ("jhd_slice_SS.spef", "sign-off parasitics, SS"),
    ("jhd_slice_TT.spef", "sign-off parasitics, TT"),
    ("jhd_slice_FF.spef", "sign-off parasitics, FF"),
    ("jhd_slice_SS.lib", "Liberty timing view, SS, func mode"),
    ("jhd_slice_TT.lib", "Liberty timing view, TT, func mode"),
    ("jhd_slice_FF.lib", "Liberty timing view, FF, func mode"),
    ("jhd_slice.lef", "abstract LEF"),
    ("jhd_slice_func.sdc", "resolved constraints, func mode, at TT"),
    ("jhd_slice_shift.sdc", "resolved constraints, shift mode, at TT"),
    ("jhd_slice.sdc", "source constraints, every mode"),
    ("pin_order.txt", "pin order, south edge, west to east"),
]
LATE_CHANGE = ("jhd_slice_eco.sdc", "source constraints of the late change")
MANIFEST = "MANIFEST.txt"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stepping", required=True, choices=["base", "eco", "1g"],
                        help="base and eco: the 900 MHz steppings; 1g: the 1 GHz grade")
    parser.add_argument("--layout", required=True, help="layout results folder the copies came from")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    if not args.commit or args.commit.startswith("+"):
        print("FAIL manifest cannot run: no commit (git rev-parse failed)")
        return 1
    expected = list(CONTENTS)
    if args.stepping == "eco":
        expected.append(LATE_CHANGE)

    # Missing and unlisted files
    present = set(os.listdir(args.folder)) - {MANIFEST}
    missing = [name for name, _ in expected if name not in present]
    unlisted = sorted(present - {name for name, _ in expected})
    empty = [name for name, _ in expected if name in present
             and os.path.getsize(os.path.join(args.folder, name)) == 0]
    if missing or unlisted or empty:
        for name in missing:
            print(f"FAIL manifest: {name} missing")
        for name in unlisted:
            print(f"FAIL manifest: {name} not expected")
        for name in empty:
            print(f"FAIL manifest: {name} is empty")
        return 1

    layout_def = os.path.join(args.layout, "6_final.def")
    layout_time = datetime.datetime.fromtimestamp(os.path.getmtime(layout_def), datetime.timezone.utc)
    now = datetime.datetime.now(datetime.timezone.utc)
    name_width = max(len(name) for name, _ in expected)
    size_width = max(len(f"{os.path.getsize(os.path.join(args.folder, name)):,}") for name, _ in expected)
    lines = [
        f"jhd_slice hand-off, {'grade' if args.stepping == '1g' else 'stepping'} {args.stepping}",
        f"Written {now:%Y-%m-%d %H:%M} UTC by make handoff, run {args.run}, commit {args.commit}.",
        f"Layout: {layout_def}, dated {layout_time:%Y-%m-%d %H:%M} UTC.",
        "",
        f"{'File':<{name_width}}  {'Bytes':>{size_width}}  {'Run':<{len(args.run)}}  {'Commit':<{len(args.commit)}}  Contents",
    ]
    for name, contents in expected:
        size = f"{os.path.getsize(os.path.join(args.folder, name)):,}"
        lines.append(f"{name:<{name_width}}  {size:>{size_width}}  {args.run}  {args.commit}  {contents}")
    with open(os.path.join(args.folder, MANIFEST), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"MANIFEST {args.stepping}: {len(expected)} files, run {args.run}, commit {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
