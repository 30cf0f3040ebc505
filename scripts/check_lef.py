#!/usr/bin/env python3
# =============================================================================
# check_lef.py : Abstract view against the block's database
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

from pin_table import DefError, read_def_pins

BLOCKING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_ONLY = ["TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Statements that carry nothing the check needs
IGNORED = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE|SYMMETRY|SITE|SHAPE|PROPERTY|"
                     r"ANTENNA\w*|DATABASE\s+MICRONS|TAPERRULE|CLASS\s+(NONE|CORE|BUMP))\b")


class LefError(Exception):
    pass


def read_lef(path, macro_name):
    """Macro of an abstract LEF: outline, pins and obstructions in um."""
    statements = []
    pending = ""
    for line in re.sub(r"#.*", "", Path(path).read_text()).split("\n"):
        line = " ".join(line.split())
        if not pending and re.match(r"(MACRO|PIN|PORT|OBS|END|UNITS)\b", line):
            statements.append(line)
            continue
        pending = f"{pending} {line}".strip()
        if pending.endswith(";"):
            statements.append(pending[:-1].strip())
            pending = ""
    if pending:
        raise LefError(f"statement without an end: '{pending}'")
    macro = None
    pin = None
    section = None
    layer = None
    for statement in statements:
        if not statement:
            continue
        words = statement.split()
        key = words[0]
        if key == "UNITS" or statement == "END UNITS":
            continue
        if key == "MACRO":
            if macro is not None or words[1] != macro_name:
                raise LefError(f"unexpected MACRO {words[1]}")
            macro = {"class": None, "size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}, "obs": []}
        elif macro is None:
            if key == "END" and words[1:] == ["LIBRARY"]:
                continue
            if not IGNORED.match(statement):
                raise LefError(f"unparsed statement outside the macro: '{statement}'")
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "FOREIGN":
            macro["foreign"] = (words[1], float(words[2]) if len(words) > 2 else 0.0,
                                float(words[3]) if len(words) > 3 else 0.0)
        elif key == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "PORT":
            layer = None
        elif key == "OBS":
            section = "obs"
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [float(value) for value in words[1:] if value not in ("MASK",)][-4:]
            if layer is None or len(values) != 4:
                raise LefError(f"RECT without a layer or with other than four values: '{statement}'")
            x0, x1 = sorted(values[0::2])
            y0, y1 = sorted(values[1::2])
            shape = (layer, x0, y0, x1, y1)
            if section == "pin" and pin is not None:
                pin["shapes"].append(shape)
            elif section == "obs":
                macro["obs"].append(shape)
            else:
                raise LefError(f"RECT outside a pin or OBS: '{statement}'")
        elif key == "END":
            name = words[1] if len(words) > 1 else ""
            if pin is not None and name == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
                section = None
            elif name == macro_name:
                return macro
            elif name == "" and section == "obs":
                section = None
            elif name == "" and pin is not None:
                layer = None
            else:
                raise LefError(f"unexpected '{statement}'")
        elif key in ("POLYGON", "VIA", "PATH"):
            raise LefError(f"{key} shapes are not read: '{statement}'")
        elif not IGNORED.match(statement):
            raise LefError(f"unparsed statement: '{statement}'")
    raise LefError(f"MACRO {macro_name} not found or not ended")


def block_shapes(def_file, lef_files):
    """Merged shapes of the placed and routed block on each blocking layer."""
    import klayout.db as kdb

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.lef_files = lef_files
    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    regions = {name: kdb.Region() for name in BLOCKING + CHIP_ONLY}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name or ""
        base, _, purpose = name.partition(".")
        if base in regions and purpose != "LABEL":
            regions[base].insert(kdb.Region(top.begin_shapes_rec(index)))
    for region in regions.values():
        region.merge()
    return layout.dbu, regions


def main(argv):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description="Check the abstract LEF of vdp against the DEF of its database")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="vdp")
    parser.add_argument("--report", help="report file (default: print only)")
    parser.add_argument("--lef-files", nargs="*", default=[
        str(platform / "lef" / "sg13g2_tech.lef"),
        str(platform / "lef" / "sg13g2_stdcell.lef"),
        str(kit / "sg13g2_sram" / "lef" / f"{SRAM}.lef")])
    args = parser.parse_args(argv[1:])

    failures = []
    lines = []

    def finish():
        lines.append("")
        lines.append("FAIL: " + "; ".join(failures[:12]) if failures else "PASS")
        if len(failures) > 12:
            lines[-1] += f"; and {len(failures) - 12} more"
        text = "\n".join(lines) + "\n"
        if args.report:
            Path(args.report).write_text(text)
        print(text, end="")
        return 1 if failures else 0

    lines.append(f"abstract {args.lef}")
    lines.append(f"database {args.def_file}")
    for path in [args.lef, args.def_file] + args.lef_files:
        if not os.path.isfile(path):
            failures.append(f"{path} not found")
    if failures:
        return finish()
    try:
        macro = read_lef(args.lef, args.macro)
        width, height, def_pins = read_def_pins(args.def_file)
    except (LefError, DefError, ValueError, IndexError) as error:
        failures.append(str(error))
        return finish()
    tolerance = 0.0005

    def same(a, b):
        return abs(a - b) <= tolerance

    # Outline
    lines.append("")
    lines.append(f"outline  LEF {macro['size']}, origin {macro['origin']}, die {width} x {height}")
    if macro["class"] != "BLOCK":
        failures.append(f"class {macro['class']}, not BLOCK")
    if macro["size"] is None or not (same(macro["size"][0], width) and same(macro["size"][1], height)):
        failures.append(f"size {macro['size']} is not the die {width} x {height}")
    if not (same(macro["origin"][0], 0.0) and same(macro["origin"][1], 0.0)):
        failures.append(f"origin {macro['origin']}, not 0 0")
    if macro["foreign"] is not None and not (same(macro["foreign"][1], 0.0) and same(macro["foreign"][2], 0.0)):
        failures.append(f"foreign offset {macro['foreign'][1:]}, not 0 0")

    # Signal pins
    lef_pins = macro["pins"]
    supplies = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = set(def_pins) - supplies
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals - lef_signals):
        failures.append(f"signal pin {name} of the database is not in the LEF")
    for name in sorted(lef_signals - signals):
        failures.append(f"LEF pin {name} is not a signal pin of the database")
    moved = 0
    for name in sorted(signals & lef_signals):
        pin = lef_pins[name]
        expected = def_pins[name]
        if pin["direction"] != expected["direction"]:
            failures.append(f"pin {name} is {pin['direction']} in the LEF, {expected['direction']} in the database")
        if len(pin["shapes"]) != len(expected["shapes"]):
            failures.append(f"pin {name} has {len(pin['shapes'])} shapes, {len(expected['shapes'])} in the database")
            continue
        for shape, reference in zip(sorted(pin["shapes"]), sorted(expected["shapes"])):
            if shape[0] != reference[0] or not all(same(a, b) for a, b in zip(shape[1:], reference[1:])):
                failures.append(f"pin {name} is {shape} in the LEF, {reference} in the database")
                moved += 1
            if not same(shape[4], height) or shape[1] < 0 or shape[3] > width:
                failures.append(f"pin {name} at {shape} is not on the north edge")
    lines.append(f"signal   {len(lef_signals)} in the LEF, {len(signals)} in the database, {moved} moved")

    # Supply pins
    lef_supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if lef_supplies != supplies:
        failures.append(f"supply pins {sorted(lef_supplies)} in the LEF, {sorted(supplies)} in the database")
    for name in sorted(lef_supplies & supplies):
        layers = {shape[0] for shape in lef_pins[name]["shapes"]}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
        lef_rects = sorted(lef_pins[name]["shapes"])
        def_rects = sorted(def_pins[name]["shapes"])
        if len(lef_rects) != len(def_rects) or any(
                a[0] != b[0] or not all(same(p, q) for p, q in zip(a[1:], b[1:])) for a, b in zip(lef_rects, def_rects)):
            failures.append(f"supply pin {name}: {len(lef_rects)} LEF shapes differ from the {len(def_rects)} of the database")
        lines.append(f"supply   {name} {lef_pins[name]['use'].lower()}, {len(lef_rects)} shapes on {', '.join(sorted(layers))}")

    # Chip layers
    for name, pin in lef_pins.items():
        for shape in pin["shapes"]:
            if shape[0] not in BLOCKING:
                failures.append(f"pin {name} has a shape on {shape[0]}")
    for shape in macro["obs"]:
        if shape[0] not in BLOCKING:
            failures.append(f"obstruction on {shape[0]} at {shape[1:]}")
        elif shape[1] < -tolerance or shape[2] < -tolerance or shape[3] > width + tolerance or shape[4] > height + tolerance:
            failures.append(f"obstruction on {shape[0]} at {shape[1:]} leaves the outline")

    # Obstructions
    try:
        import klayout.db as kdb
        dbu, regions = block_shapes(args.def_file, args.lef_files)
    except (ImportError, RuntimeError) as error:
        failures.append(f"block shapes not read: {error}")
        return finish()
    for layer, region in regions.items():
        if layer in CHIP_ONLY:
            if not region.is_empty():
                failures.append(f"the block has {region.count()} shapes on {layer}, bounding box {region.bbox()}")
            continue
        cover = kdb.Region()
        for shape in macro["obs"] + [s for pin in lef_pins.values() for s in pin["shapes"]]:
            if shape[0] == layer:
                cover.insert(kdb.Box(*(round(value / dbu) for value in shape[1:])))
        open_area = region - cover
        covered = "no shapes" if region.is_empty() else f"shapes over {region.bbox()}"
        lines.append(f"layer    {layer:<9} {covered}, {len([s for s in macro['obs'] if s[0] == layer])} "
                     f"obstructions, uncovered {open_area.area() * dbu * dbu:.3f} um2")
        if not open_area.is_empty():
            box = open_area.bbox()
            failures.append(f"{layer}: {open_area.area() * dbu * dbu:.3f} um2 of the block's shapes lie outside the "
                            f"obstructions, within ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) "
                            f"({box.right * dbu:.2f} {box.top * dbu:.2f})")
    return finish()


if __name__ == "__main__":
    sys.exit(main(sys.argv))
