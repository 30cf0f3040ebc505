#!/usr/bin/env python3
# =============================================================================
# pin_table.py : Pin table of the integration notes from the DEF
# =============================================================================

import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# DEF orientation to the transform of a pin shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

GROUP_TITLES = {
    "axi": "AXI4-Lite",
    "bundle": "Bundle",
    "flags": "Flags",
    "clock": "Clock",
    "reset": "Reset",
    "scan": "Scan",
    "dma": "DMA",
}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def_pins(path):
    """Die box and pins of a DEF, coordinates in um from the die origin."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        name = unescape(entry.split()[0])
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                raise DefError(f"{path}: pin {name} is not placed")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            for layer, ax, ay, bx, by in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(ax), int(ay)), turn(int(bx), int(by))]
                xs = sorted(px + cx - x0 for cx, _ in corners)
                ys = sorted(py + cy - y0 for _, cy in corners)
                shapes.append((layer, xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu))
        if not shapes:
            raise DefError(f"{path}: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    return (x1 - x0) / dbu, (y1 - y0) / dbu, pins


def neighbour_order(rtl):
    lines = subprocess.run([sys.executable, str(ROOT / "flow" / "pins.py"), str(rtl)],
                           check=True, capture_output=True, text=True).stdout.split("\n")
    return [tuple(line.split()) for line in lines if line.strip()]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main(argv):
    parser = argparse.ArgumentParser(description="Pin table of vdp from the DEF of the final database")
    parser.add_argument("def_file", help="DEF written from the database")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=str(ROOT / "doc" / "pins.rst"))
    args = parser.parse_args(argv[1:])

    try:
        width, height, pins = read_def_pins(args.def_file)
    except (DefError, OSError) as error:
        print(f"pin_table: {error}")
        return 1
    order = neighbour_order(args.rtl)

    # Order check
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    names = [name for _, name in order]
    if set(names) != set(signals):
        missing = sorted(set(names) - set(signals))
        extra = sorted(set(signals) - set(names))
        print(f"pin_table: DEF and port list differ (not in DEF {missing[:8]}, not in RTL {extra[:8]})")
        return 1
    west_to_east = sorted(signals, key=lambda name: signals[name]["shapes"][0][1])
    if west_to_east != names:
        first = next(index for index, (a, b) in enumerate(zip(west_to_east, names)) if a != b)
        print(f"pin_table: pin {first + 1} from the west is {west_to_east[first]}, the port order gives {names[first]}")
        return 1

    # Groups
    rows = []
    groups = []
    for number, (group, name) in enumerate(order, 1):
        pin = signals[name]
        if len(pin["shapes"]) != 1:
            print(f"pin_table: signal pin {name} has {len(pin['shapes'])} shapes")
            return 1
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], pin["direction"].lower())
        rows.append((str(number), f"``{name}``", direction, layer, f"{(x0 + x1) / 2:.2f}", f"{y1:.2f}"))
        if groups and groups[-1][0] == group:
            groups[-1][2] = number
        else:
            groups.append([group, number, number])

    # Supplies
    supplies = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        straps = sorted({(shape[1], shape[3]) for shape in pin["shapes"] if shape[4] - shape[2] > 0.9 * height})
        if not straps:
            print(f"pin_table: supply pin {name} has no strap over the block's height")
            return 1
        pitch = (straps[-1][0] - straps[0][0]) / (len(straps) - 1) if len(straps) > 1 else 0.0
        supplies.append((f"``{name}``", pin["use"].lower(), ", ".join(layers), str(len(straps)),
                         f"{straps[0][1] - straps[0][0]:.2f}", f"{straps[0][0]:.2f}", f"{pitch:.2f}"))

    source = Path(args.def_file)
    try:
        source = source.resolve().relative_to(ROOT)
    except ValueError:
        pass
    lines = [f".. Generated by scripts/pin_table.py from {source}. Do not edit.", ""]
    def sentence(text):
        lines.extend(textwrap.wrap(text, 78))
        lines.append("")

    sentence(f"The table gives the pin groups in the neighbours' order, west to east, on a die of "
             f"{width:,.2f} um by {height:,.2f} um.")
    lines += table(("Group", "Pins", "Numbers"),
                   [(GROUP_TITLES[group], str(last - first + 1), f"{first} to {last}") for group, first, last in groups])
    lines.append("")
    sentence("The table gives the supply pins. Each strap runs the full height of the block, and x is "
             "the west edge of the first strap.")
    lines += table(("Pin", "Use", "Layer", "Straps", "Width um", "First x um", "Pitch um"), supplies)
    lines.append("")
    sentence("The table gives every signal pin, west to east. x is the centre of the pin and y its "
             "outer edge, in um from the die origin.")
    lines += table(("No.", "Port", "Dir", "Layer", "x um", "y um"), rows)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin_table: {len(rows)} signal pins and {len(supplies)} supply pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
