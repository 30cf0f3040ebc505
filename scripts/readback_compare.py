#!/usr/bin/env python3
# =============================================================================
# readback_compare.py : Port timing of the views against the block
# =============================================================================

import argparse
import fnmatch
import sys
from pathlib import Path

# Port groups, first match wins
GROUPS = [
    ("bundle_ready", "output", "bundle_ready"),
    ("bundle_*", "input", "bundle inputs"),
    ("flags_*", "output", "flags"),
    ("clk_ctrl_en", "input", "clk_ctrl_en"),
    ("rst_*", "input", "resets"),
    ("dma_*", "input", "DMA inputs"),
    ("dma_*", "output", "DMA outputs"),
    ("axi_*", "input", "AXI4-Lite inputs"),
    ("axi_*", "output", "AXI4-Lite outputs"),
    ("scan_in*", "input", "scan_in"),
    ("scan_en", "input", "scan_en, scan_mode"),
    ("scan_mode", "input", "scan_en, scan_mode"),
    ("scan_out*", "output", "scan_out"),
]
FIGURES = ["setup", "hold", "late", "early"]


class ReportError(Exception):
    pass


def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[-1].startswith("DONE:"):
        raise ReportError(f"{path} does not end in DONE")
    ports = {}
    for line in lines[3:-2]:
        fields = line.split()
        if len(fields) != 6:
            raise ReportError(f"{path}: unparsed line '{line}'")
        name, direction = fields[:2]
        ports[name] = {"direction": direction}
        for figure, value in zip(FIGURES, fields[2:]):
            ports[name][figure] = None if value == "none" else float(value)
    return lines[0], ports


def group_of(name, direction):
    base = name.split("[")[0]
    for pattern, kind, title in GROUPS:
        if kind == direction and fnmatch.fnmatchcase(base, pattern):
            return title
    return f"other {direction}s"


def main(argv):
    parser = argparse.ArgumentParser(description="Compare port timing of the views with the block's own")
    parser.add_argument("block", help="report of view_readback.tcl on the block")
    parser.add_argument("model", help="report of view_readback.tcl on the views")
    parser.add_argument("--out", help="table file (default: print only)")
    args = parser.parse_args(argv[1:])

    try:
        block_title, block = read_report(args.block)
        model_title, model = read_report(args.model)
    except (ReportError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    problems = []
    for name in sorted(set(block) ^ set(model)):
        problems.append(f"{name} is timed on one side only")
    groups = {}
    for name in sorted(set(block) & set(model)):
        ours, theirs = block[name], model[name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"{name} is an {ours['direction']} of the block, an {theirs['direction']} of the model")
            continue
        entry = groups.setdefault(group_of(name, ours["direction"]), {"ports": 0, "figures": {}})
        entry["ports"] += 1
        for figure in FIGURES:
            a, b = ours[figure], theirs[figure]
            if (a is None) != (b is None):
                problems.append(f"{name} {figure}: {a} on the block, {b} in the model")
                continue
            if a is None:
                continue
            worst = entry["figures"].setdefault(figure, {"block": a, "model": b, "difference": 0.0, "port": name})
            pick = max if figure == "late" else min
            worst["block"] = pick(worst["block"], a)
            worst["model"] = pick(worst["model"], b)
            if abs(b - a) > abs(worst["difference"]):
                worst["difference"] = b - a
                worst["port"] = name

    header = ["Ports", "Count", "Setup, block", "Setup, model", "Hold, block", "Hold, model",
              "Largest difference, port"]
    rows = []
    for title, entry in groups.items():
        figures = entry["figures"]

        def value(figure, source):
            return f"{figures[figure][source]:+.3f}" if figure in figures else ".."

        largest = max((figures[figure] for figure in ("setup", "hold") if figure in figures),
                      key=lambda item: abs(item["difference"]), default=None)
        rows.append([title, str(entry["ports"]), value("setup", "block"), value("setup", "model"),
                     value("hold", "block"), value("hold", "model"),
                     f"{largest['difference']:+.3f} {largest['port']}" if largest else ".."])

    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [f"block: {block_title}", f"model: {model_title}", "", rule,
            "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text += [rule, ""]
    text += [f"FAIL: {problem}" for problem in problems[:20]]
    if len(problems) > 20:
        text.append(f"FAIL: and {len(problems) - 20} more")
    text.append("FAIL" if problems else "DONE")
    output = "\n".join(text) + "\n"
    if args.out:
        Path(args.out).write_text(output)
    print(output, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
