#!/usr/bin/env python3
# =============================================================================
# pins.py : North edge pin order from the top's ports
# =============================================================================

import re
import sys
from pathlib import Path


def parameters(text):
    values = {}
    for name, expr in re.findall(r"\b(?:parameter|localparam)\s+(?:int\s+)?(\w+)\s*=\s*([^;,]+)", text):
        try:
            values[name] = evaluate(expr, values)
        except (ValueError, SyntaxError, NameError):
            pass
    return values


def evaluate(expr, values):
    expr = re.sub(r"\$clog2\s*\(", "clog2(", expr)
    expr = re.sub(r"\b[A-Za-z_]\w*::", "", expr)
    if not re.fullmatch(r"[\w\s+\-*/()%]+", expr):
        raise ValueError(expr)
    scope = dict(values, clog2=lambda n: max(0, (int(n) - 1).bit_length()))
    return int(eval(expr.replace("/", "//"), {"__builtins__": {}}, scope))


def ports(top, values):
    text = re.sub(r"//.*", "", top)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+vdp\b.*?\((.*?)\)\s*;", text, re.S).group(1)
    header = re.sub(r"#\s*\(.*?\)\s*\(", "", header, flags=re.S)
    found = []
    width = None
    for item in header.split(","):
        item = item.strip()
        if not item:
            continue
        declared = re.match(r"(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?((?:\[[^\]]+\]\s*)*)(\w+)$", item)
        if declared:
            ranges = re.findall(r"\[([^:\]]+):([^\]]+)\]", declared.group(2))
            width = 1
            for msb, lsb in ranges:
                width *= abs(evaluate(msb, values) - evaluate(lsb, values)) + 1
            name = declared.group(3)
            vector = bool(ranges)
        else:
            name = re.fullmatch(r"\w+", item).group(0)
        found.append((name, width, vector))
    return found


def bits(name, width, vector):
    return [f"{name}[{i}]" for i in range(width)] if vector else [name]


# Bundle fields, per slot, with their bit counts
SLOT_FIELDS = [("bundle_slot_valid", 1), ("bundle_opcode", 8), ("bundle_dst", 5),
               ("bundle_src_a", 5), ("bundle_src_b", 5), ("bundle_imm", 16)]

AXI_CHANNELS = ["axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r"]


def order(found):
    declared = {name: (width, vector) for name, width, vector in found}
    groups = {key: [] for key in ("axi", "bundle", "flags", "clock", "reset", "scan", "dma")}
    for channel in AXI_CHANNELS:
        for name, width, vector in found:
            if name.startswith(channel) and not any(name.startswith(c) for c in AXI_CHANNELS if len(c) > len(channel)):
                groups["axi"] += bits(name, width, vector)
    groups["bundle"] += ["bundle_valid", "bundle_ready"]
    for slot in range(4):
        for field, count in SLOT_FIELDS:
            groups["bundle"] += [f"{field}[{slot * count + i}]" for i in range(count)]
    for name, width, vector in found:
        if name.startswith("flags_"):
            groups["flags"] += bits(name, width, vector)
        elif name.startswith("clk"):
            groups["clock"] += bits(name, width, vector)
        elif name.startswith("rst_"):
            groups["reset"] += bits(name, width, vector)
        elif name.startswith("scan_"):
            groups["scan"] += bits(name, width, vector)
        elif name.startswith("dma_"):
            groups["dma"] += bits(name, width, vector)
    listed = [pin for group in groups.values() for pin in group]
    every = {pin for name, (width, vector) in declared.items() for pin in bits(name, width, vector)}
    if set(listed) != every or len(listed) != len(every):
        missing = sorted(every - set(listed))
        extra = sorted(set(listed) - every)
        sys.exit(f"pins.py: port list and pin groups differ (unplaced {missing[:8]}, unknown {extra[:8]})")
    return groups


def main():
    rtl = Path(sys.argv[1])
    values = parameters((rtl / "vdp_pkg.sv").read_text())
    top = (rtl / "vdp.sv").read_text()
    values.update(parameters(top))
    groups = order(ports(top, values))
    for group, pins in groups.items():
        for pin in pins:
            print(group, pin)


if __name__ == "__main__":
    main()
