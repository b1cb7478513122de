#!/usr/bin/env python3
# ==============================================================================
# four_state.py    Control outputs after reset, from unknown and random starts
# ==============================================================================

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = "tb/four_state_tb.sv"
TOP = "four_state_tb"


class CheckError(Exception):
    pass


def file_list(work, design_path, replacements):
    with open(design_path) as design_file:
        design = json.load(design_file)
    files = [os.path.normpath(os.path.join(ROOT, name)) for name in design["files"]]
    for original, copy in replacements.items():
        target = os.path.normpath(os.path.join(ROOT, original))
        if target not in files or not os.path.isfile(copy):
            raise CheckError(f"cannot replace {original} by {copy}")
        files[files.index(target)] = os.path.abspath(copy)
    files += sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v")))
    files.append(os.path.join(ROOT, BENCH))
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"missing file {name}")
    path = os.path.join(work, "files.f")
    with open(path, "w") as listing:
        listing.write("\n".join(files) + "\n")
    return path


def run_pass(name, command, work, timeout):
    log = os.path.join(work, f"{name}.log")
    print(f"{name}: {' '.join(shlex.quote(word) for word in command)}")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} timed out after {timeout} s (log {log})")
    with open(log) as output:
        lines = output.read().splitlines()

    # The bench names every miss itself, and its last word is its verdict.
    verdicts = [line for line in lines if line.startswith("FOUR_STATE_TB ")]
    errors = [line for line in lines if "four_state_tb:" in line or line.startswith(("ERROR", "FATAL", "%Error"))]
    for line in errors[:12]:
        print(f"  {line}")
    if not verdicts:
        raise CheckError(f"{name} printed no verdict, exit {result.returncode} (log {log})")
    print(f"  {verdicts[-1]}")
    return result.returncode == 0 and verdicts[-1].startswith("FOUR_STATE_TB PASS") and not errors


def main():
    parser = argparse.ArgumentParser(description="Four-state and random-start reset check of the RTL.")
    parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM"),
                        help="simulator command, with {files}, {top} and {seed} in place")
    parser.add_argument("--random-start", default=os.environ.get("FOUR_STATE_RANDOM"),
                        help="simulator options for a random two-state start of jhd_slice, with {seed}")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/four_state"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each pass")
    args = parser.parse_args()

    results = {}
    try:
        if not args.simulator or not args.random_start:
            raise CheckError("the simulator command and its random-start options are not set")
        os.makedirs(args.work, exist_ok=True)
        replacements = dict(item.split("=", 1) for item in args.replace)
        files = file_list(args.work, args.design, replacements)
        fields = {"files": files, "top": TOP, "seed": args.seed}
        base = shlex.split(args.simulator.format(**fields))
        random_start = shlex.split(args.random_start.format(**fields))
        results["unknown_start"] = run_pass("unknown_start", base, args.work, args.timeout)
        results["random_start"] = run_pass("random_start", base + random_start, args.work, args.timeout)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL four_state: cannot run: {error}")
        return 1

    for name, passed in results.items():
        print(f"{'PASS' if passed else 'FAIL'} {name}")
    failed = not all(results.values())
    print("FOUR_STATE FAIL" if failed else "FOUR_STATE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
