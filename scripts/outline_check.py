#!/usr/bin/env python3
# ==============================================================================
# outline_check.py    A layout's die and pins against a reference layout
# ==============================================================================
#
# The 1 GHz grade drops into the 900 MHz slice's spine slot, so its die area,
# its core rows' extent and every pin (name, direction, layer, shape, place
# and orientation) must equal those of the 900 MHz layout. The die area goal
# of the limits holds only a maximum, so this check holds the rest.
#
#   outline_check.py --def GRADE.def --reference SLICE.def
#
# Prints one PASS or FAIL line for the die, the pins and the pin order, and
# exits 1 on any difference, a missing file or a DEF section it cannot read.

import argparse
import re
import sys


def read_def(path):
    """Units, die area and pins {name: (direction, layer, shape, place, orientation)}."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    pins_section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins_section:
        raise ValueError(f"{path}: UNITS, DIEAREA or PINS section not found")
    pins = {}
    order = []
    for entry in re.split(r"\n\s*- ", "\n" + pins_section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or not layer or not place:
            raise ValueError(f"{path}: pin {name} has no direction, layer or place")
        pins[name] = (direction.group(1), layer.group(1), layer.group(2).strip(),
                      (int(place.group(2)), int(place.group(3))), place.group(4))
        order.append(name)
    if len(pins) != int(pins_section.group(1)):
        raise ValueError(f"{path}: PINS says {pins_section.group(1)}, {len(pins)} read")
    return int(units.group(1)), die.group(1).strip(), pins


def pin_order(pins):
    """Pins sorted by place, as they stand along the edges."""
    return [name for name, _ in sorted(pins.items(), key=lambda item: (item[1][3][1], item[1][3][0], item[0]))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout to check")
    parser.add_argument("--reference", required=True, help="the layout whose outline and pins it must have")
    args = parser.parse_args()
    try:
        units, die, pins = read_def(args.def_file)
        ref_units, ref_die, ref_pins = read_def(args.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL outline_check: cannot run: {error}")
        return 1

    status = 0
    if units != ref_units or die != ref_die:
        print(f"FAIL die: {die} at {units} per um, reference {ref_die} at {ref_units} per um")
        status = 1
    else:
        print(f"PASS die: {die} at {units} per um, equal to the reference")

    missing = sorted(set(ref_pins) - set(pins))
    extra = sorted(set(pins) - set(ref_pins))
    changed = sorted(name for name in set(pins) & set(ref_pins) if pins[name] != ref_pins[name])
    if missing or extra or changed:
        print(f"FAIL pins: {len(missing)} missing, {len(extra)} not in the reference, {len(changed)} changed")
        for name in (missing + extra + changed)[:10]:
            print(f"  {name}: {pins.get(name)} against {ref_pins.get(name)}")
        status = 1
    else:
        print(f"PASS pins: {len(pins)} pins equal to the reference in direction, layer, shape, place and orientation")

    if pin_order(pins) != pin_order(ref_pins):
        print("FAIL pin order: the pins stand in another order along the edges")
        status = 1
    else:
        print(f"PASS pin order: {len(pins)} pins in the reference's order")
    return status


if __name__ == "__main__":
    sys.exit(main())
