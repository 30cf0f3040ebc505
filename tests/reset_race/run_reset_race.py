#!/usr/bin/env python3
# =============================================================================
# run_reset_race.py : Core reset against the SRAM clock edge, gate level
# =============================================================================

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = os.path.join(HERE, "vdp_reset_race_tb.sv")
SCRIPT = os.path.join(HERE, "write_netlist.tcl")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]

CASES = ["dma", "slot2", "slot3"]
PARTS = 256
SRAM_PATH = "u_scratchpad.g_sram[{}].u_sram.u_macro"
SYNC_NET = r"\u_core_reset_sync.stage2 "

# The kit's cell models use a 10 ps precision, so annotated delays are
# rounded to it.
ARC_TOLERANCE = 0.011

# Icarus repeats these for every cell and macro model with a specify block
NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"
                   r"|warning: Timing checks are not supported")

# Macro pins by the window the bench checks
PIN_GROUPS = {"A_MEN": "men", "A_WEN": "control", "A_REN": "control", "A_ADDR": "address",
              "A_DIN": "data", "A_BM": "data"}


def closing(passed, failed):
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def run(command, log, cwd, timeout, env=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            handle.write(f"timed out after {timeout} s\n")
            return 124
    return result.returncode


def show_log(log, limit=20):
    lines = [line.rstrip() for line in open(log, errors="replace") if not NOISE.search(line)][1:]
    errors = [line for line in lines if "error" in line.lower()]
    for line in (errors or lines)[-limit:]:
        print("  " + line)


# -----------------------------------------------------------------------------
# Netlist and SDF
# -----------------------------------------------------------------------------

def write_views(args, out):
    env = dict(os.environ)
    env.update({"RACE_ODB": os.path.abspath(args.odb), "RACE_OUT": out,
                "RACE_SPEF": os.path.abspath(args.spef) if args.spef else "",
                "RACE_CORNER": args.corner, "RACE_CLOCK": args.clock, "FLOW_BUILD": out,
                "THREADS": str(args.threads)})
    log = os.path.join(out, "openroad.log")
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), SCRIPT]
    status = run(command, log, ROOT, 1800, env)
    found = [os.path.isfile(os.path.join(out, name))
             for name in ("vdp.v", "vdp.sdf", "clock_network.txt")]
    if status != 0 or not all(found):
        print(f"race: OpenROAD did not write the netlist and SDF (exit {status}), see {log}")
        show_log(log)
        return None
    for line in open(log):
        if line.startswith("race:"):
            print(line.rstrip())
    return log


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(token):
    """Splits an SDF pin into its instance and pin at the last unescaped
    divider. A top-level port has no instance."""
    dividers = [m.start() for m in re.finditer(r"(?<!\\)\.", token)]
    if not dividers:
        return None, token
    return unescape(token[:dividers[-1]]), token[dividers[-1] + 1:]


class Names:
    """Plain identifiers for the netlist's escaped instance names, which
    Icarus cannot match in an SDF."""

    def __init__(self):
        self.plain = {}
        self.taken = set()

    def get(self, name):
        if name in self.plain:
            return self.plain[name]
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            plain = name
        else:
            plain = re.sub(r"[^A-Za-z0-9_]", "_", name)
            if not re.match(r"[A-Za-z_]", plain):
                plain = "n_" + plain
        base = plain
        count = 1
        while plain in self.taken:
            plain = f"{base}_{count}"
            count += 1
        self.taken.add(plain)
        self.plain[name] = plain
        return plain


def read_directions(models):
    """Output pins of every cell and macro model."""
    outputs = {}
    for path in models:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            found = set()
            for declaration in re.finditer(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                           match.group(2), re.M):
                found |= {name.strip() for name in declaration.group(1).split(",")}
            outputs[match.group(1)] = found
    return outputs


def tokens(text):
    """Net names of one connection, most significant first for a
    concatenation. An escaped name runs to the next white space."""
    found = []
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            found.append(text[position:end] + " ")
            position = end
        elif character.isalnum() or character in "_'":
            match = re.match(r"[A-Za-z0-9_']+(?:\[\d+\])?", text[position:])
            found.append(match.group(0))
            position += len(match.group(0))
        else:
            position += 1
    return found


def parse_instance(statement):
    match = re.match(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\((.*)\);\s*$", statement, re.S)
    if not match:
        return None
    name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
    pins = []
    body = match.group(3)
    for found in re.finditer(r"\.(\w+)\(", body):
        depth = 1
        position = found.end()
        while depth and position < len(body):
            if body[position] == "\\":
                while position < len(body) and not body[position].isspace():
                    position += 1
                continue
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            position += 1
        text = body[found.end():position - 1]
        pins.append((found.group(1), tokens(text), text.strip().startswith("{")))
    return match.group(1), name, pins


def rewrite_netlist(source, target, names, wires, outputs, parts):
    """Writes the netlist for Icarus. The cells move into parts of a few
    hundred, because Icarus finds each SDF instance by a linear search of its
    scope, which takes hours in the flat top module. Instance names become
    plain identifiers, which the SDF parser needs, and each wire delay of
    the SDF becomes a delayed assignment in front of the cell pin that it
    reaches. Returns the path of every instance and counts."""
    instance_start = re.compile(r"^\s*(?:sg13g2|RM_IHPSG13)_\w+\s")
    header = []
    cells = []
    statement = ""
    for line in open(source):
        if statement or instance_start.match(line):
            statement += line
            if line.rstrip().endswith(");"):
                parsed = parse_instance(statement)
                if parsed is None:
                    raise ValueError("cannot read instance: " + statement[:200])
                cells.append(parsed)
                statement = ""
        elif line.strip() != "endmodule":
            header.append(line)
    ports = set()
    for line in header:
        match = re.match(r"\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
        if match:
            ports.add(match.group(1))

    # Parts and the nets that cross them
    size = -(-len(cells) // parts)
    part_of = {}
    driven = {}
    users = collections.defaultdict(set)
    for index, (celltype, name, pins) in enumerate(cells):
        part = index // size
        part_of[name] = part
        for pin, nets, _ in pins:
            for net in nets:
                users[net].add(part)
                if pin in outputs.get(celltype, set()):
                    driven[net] = part

    def constant(net):
        return re.match(r"\d", net) is not None

    def crossing(net):
        return re.sub(r"\[\d+\]$", "", net) in ports or len(users[net]) > 1

    paths = {}
    delayed = 0
    sync_cell = None
    with open(target, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        output.write("".join(header))
        for part in range(-(-len(cells) // size)):
            members = cells[part * size:(part + 1) * size]
            local = {}
            for _, _, pins in members:
                for _, nets, _ in pins:
                    for net in nets:
                        if net not in local and not constant(net):
                            prefix = "p" if crossing(net) else "w"
                            local[net] = f"{prefix}{len(local)}"
            crossing_nets = [net for net, plain in local.items() if plain.startswith("p")]
            output.write(f" vdp_race_part_{part} race_part_{part} (")
            output.write(",\n    ".join(f".{local[net]}({net})" for net in crossing_nets))
            output.write(");\n")
        output.write("endmodule\n")

        for part in range(-(-len(cells) // size)):
            members = cells[part * size:(part + 1) * size]
            local = {}
            for _, _, pins in members:
                for _, nets, _ in pins:
                    for net in nets:
                        if net not in local and not constant(net):
                            prefix = "p" if crossing(net) else "w"
                            local[net] = f"{prefix}{len(local)}"
            crossing_nets = [net for net, plain in local.items() if plain.startswith("p")]
            output.write(f"\nmodule vdp_race_part_{part} (" + ", ".join(local[net] for net in crossing_nets)
                         + ");\n")
            for net in crossing_nets:
                direction = "output" if driven.get(net) == part else "input"
                output.write(f" {direction} {local[net]};\n")
            for net, plain in local.items():
                if plain.startswith("w"):
                    output.write(f" wire {plain};\n")
            for celltype, name, pins in members:
                plain = names.get(name)
                paths[name] = f"race_part_{part}.{plain}"
                if any(pin == "Q" and nets == [SYNC_NET] for pin, nets, _ in pins):
                    sync_cell = name
                connections = []
                for pin, nets, bus in pins:
                    width = len(nets)
                    mapped = []
                    for bit, net in enumerate(nets):
                        value = net if constant(net) else local[net]
                        key = (name, f"{pin}[{width - 1 - bit}]" if bus else pin)
                        delay = wires.get(key)
                        if delay is not None and not constant(net) and round(max(delay) * 1000) > 0:
                            delayed += 1
                            copy = f"race_wire_{delayed}"
                            output.write(f" wire {copy};\n"
                                         f" assign #({delay[0]:.3f}, {delay[1]:.3f}) {copy} = {value};\n")
                            value = copy
                        mapped.append(value)
                    text = "{" + ", ".join(mapped) + "}" if bus else (mapped[0] if mapped else "")
                    connections.append(f".{pin}({text})")
                output.write(f" {celltype} {plain} (" + ",\n    ".join(connections) + ");\n")
            output.write("endmodule\n")
    return paths, len(cells), delayed, sync_cell


def read_wires(source, clock_sinks, ideal):
    """Wire delays of the SDF by cell pin, rise and fall in ns. The clock's
    wires are left out for an ideal clock."""
    wires = {}
    left_out = 0
    pattern = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([^()]*)\)(?: \(([^()]*)\))?\)\s*$")

    def typical(triple):
        numbers = [float(value) for value in triple.split(":") if value != ""]
        values = triple.split(":")
        if len(values) == 3 and values[1] != "":
            return float(values[1])
        return max(numbers) if numbers else 0.0

    for line in open(source):
        if "(INTERCONNECT" not in line:
            continue
        match = pattern.match(line)
        if not match:
            return None
        instance, pin = split_pin(match.group(2))
        if instance is None:
            continue
        if ideal and f"{instance}/{pin}" in clock_sinks:
            left_out += 1
            continue
        rise = typical(match.group(3))
        wires[(instance, pin)] = (rise, typical(match.group(4)) if match.group(4) else rise)
    return wires, left_out


def read_clock_network(path):
    sinks = set()
    cells = set()
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "sink":
            sinks.add(words[1])
        elif len(words) >= 2 and words[0] == "cell":
            cells.add(words[1])
    return sinks, cells


def rewrite_sdf(source, target, paths, clock_cells, ideal):
    """Writes the cell delays of the SDF for Icarus: plain instance names, no
    wire delays (they are in the netlist), no timing checks, which Icarus
    ignores, and no conditional arcs, which it cannot parse. For an ideal
    clock the clock gates are left out, which Icarus takes as zero delay.
    Returns the timing checks of the macros, the arcs of every cell and
    counts."""
    lines = open(source).read().split("\n")
    while lines and lines[-1] == "":
        lines.pop()
    starts = [i for i, line in enumerate(lines) if line == " (CELL"]
    if not starts or lines[-1] != ")":
        return None
    counts = collections.Counter()
    checks = collections.defaultdict(float)
    arcs = {}
    header = [line for line in lines[:starts[0]]
              if not re.match(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE)\s", line)]

    with open(target, "w") as output:
        output.write("\n".join(header) + "\n")
        for index, start in enumerate(starts):
            end = starts[index + 1] if index + 1 < len(starts) else len(lines) - 1
            block = lines[start:end]
            instance = None
            celltype = None
            for line in block[:4]:
                match = re.match(r"\s*\(INSTANCE\s+(\S.*)\)\s*$", line)
                if match:
                    instance = unescape(match.group(1).strip())
                match = re.match(r'\s*\(CELLTYPE "(\S+)"\)', line)
                if match:
                    celltype = match.group(1)
            if instance is None:
                continue
            if instance not in paths:
                counts["cells not in the netlist"] += 1
                continue
            if ideal and instance in clock_cells:
                counts["clock cells left out"] += 1
                continue
            kept = []
            buses = {}
            timing = False
            condition = False
            for line in block:
                stripped = line.strip()
                if stripped.startswith("(INSTANCE"):
                    line = line.replace(stripped, f"(INSTANCE {paths[instance]})")
                if stripped == "(TIMINGCHECK":
                    timing = True
                    continue
                if timing:
                    if stripped == ")":
                        timing = False
                    elif celltype.startswith("RM_IHPSG13"):
                        read_check(stripped, checks)
                    continue
                if stripped.startswith("(COND"):
                    condition = True
                    counts["conditional arcs left out"] += 1
                    continue
                if condition:
                    condition = False
                    continue
                if stripped.startswith("(IOPATH"):
                    words = stripped.split()
                    arcs[(instance, words[1], words[2])] = re.findall(r"\(([^()]*)\)", stripped)
                    counts["arcs"] += 1

                    # Icarus reads no bit of a bus in an IOPATH, so the macro's
                    # read arcs become one arc with the largest delays.
                    bit = re.match(r"(\s*)\(IOPATH (\S+) (\w+)\[\d+\] \(([^()]*)\) \(([^()]*)\)\)", line)
                    if bit:
                        key = (bit.group(2), bit.group(3))
                        if key not in buses:
                            buses[key] = [bit.group(1), [0.0] * 3, [0.0] * 3]
                            kept.append(key)
                        for slot, triple in ((1, bit.group(4)), (2, bit.group(5))):
                            for position, value in enumerate(triple.split(":")):
                                if value:
                                    buses[key][slot][position] = max(buses[key][slot][position],
                                                                     float(value))
                        continue
                kept.append(line)
            for position, item in enumerate(kept):
                if isinstance(item, tuple):
                    indent, rise, fall = buses[item]
                    kept[position] = (f"{indent}(IOPATH {item[0]} {item[1]} "
                                      f"({':'.join(f'{v:.4f}' for v in rise)}) "
                                      f"({':'.join(f'{v:.4f}' for v in fall)}))")
            counts["cells"] += 1
            output.write("\n".join(kept) + "\n")
        output.write(")\n")
    return checks, arcs, counts


def read_check(text, checks):
    match = re.match(r"\((SETUPHOLD|SETUP|HOLD)\s", text)
    if not match:
        return
    kind = match.group(1)
    pins = [pin for pin in re.findall(r"(?:posedge|negedge)\s+(A_[A-Z]+)", text) if pin != "A_CLK"]
    values = re.findall(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)", text)
    if not pins or pins[0] not in PIN_GROUPS or not values:
        return
    group = PIN_GROUPS[pins[0]]

    def largest(triple):
        numbers = [float(value) for value in triple if value != ""]
        return max(numbers) if numbers else 0.0

    if kind == "SETUPHOLD" and len(values) >= 2:
        checks[group + "_setup"] = max(checks[group + "_setup"], largest(values[0]))
        checks[group + "_hold"] = max(checks[group + "_hold"], largest(values[1]))
    elif kind == "SETUP":
        checks[group + "_setup"] = max(checks[group + "_setup"], largest(values[-1]))
    elif kind == "HOLD":
        checks[group + "_hold"] = max(checks[group + "_hold"], largest(values[-1]))


def arc_range(values, position):
    """Smallest and largest of the min:typ:max triple of an arc's rise (0)
    or fall (1) delay."""
    if values is None or len(values) <= position:
        return None
    numbers = [float(value) for value in values[position].split(":") if value != ""]
    return (min(numbers), max(numbers)) if numbers else None


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(job):
    command, log, cwd, timeout = job
    start = time.time()
    status = run(command, log, cwd, timeout)
    return status, time.time() - start


def read_job(log):
    result = {"points": {}, "arcs": collections.defaultdict(set), "errors": [], "end": None,
              "calibrate": None, "sdf": collections.Counter()}
    for line in open(log, errors="replace"):
        line = line.rstrip()
        if line.startswith("RACE POINT "):
            words = line.split()
            result["points"][int(words[3])] = line
        elif line.startswith("RACE ARC "):
            words = line.split()
            result["arcs"][words[2]].add(float(words[3]))
        elif line.startswith("RACE CALIBRATE "):
            result["calibrate"] = line
        elif line.startswith("RACE END "):
            result["end"] = line
        elif line.startswith("RACE ERROR"):
            result["errors"].append(line)
        elif line.startswith("SDF "):
            message = re.sub(r"^(SDF \w+): [^:]*:\d+: ", r"\1: ", line)
            message = re.sub(r"\b(u_|_)\S*", "<name>", message)
            result["sdf"][message] += 1
    return result


def fields(line):
    """Splits a RACE POINT or CALIBRATE line into its named parts."""
    parts = {}
    match = re.search(r" words(.*?) stray (\d+)(.*?)(?: late (\d+)(.*?))? race (\d+)(.*?)"
                      r" window (\d+)(.*?) enable (\S+)$", line)
    if not match:
        return None
    parts["words"] = [word.split("=") for word in match.group(1).split()]
    parts["stray"] = int(match.group(2))
    parts["stray_list"] = match.group(3).split()
    parts["late"] = int(match.group(4) or 0)
    parts["late_list"] = (match.group(5) or "").split()
    parts["race"] = int(match.group(6))
    parts["race_list"] = match.group(7).split()
    parts["window"] = int(match.group(8))
    parts["window_list"] = match.group(9).split()
    parts["enable"] = match.group(10)
    return parts


def judge(parts):
    """Verdict of one point: clean, window (the enable moved inside the
    macro's setup or hold window, so its in-flight word may be undefined)
    or FAIL."""
    problems = []
    if parts["stray"]:
        problems.append("changed " + " ".join(parts["stray_list"]))
    if parts["late"]:
        problems.append("access after the first edge at SRAM " + ",".join(parts["late_list"]))
    if parts["race"]:
        problems.append("pins moved in the setup window " + " ".join(parts["race_list"]))
    for sram_row, state in parts["words"]:
        if state.startswith("neither") and sram_row.split(".")[0] not in parts["window_list"]:
            problems.append(f"{sram_row} neither old nor new")
    if problems:
        return "FAIL", problems
    if parts["window"]:
        return "window", ["enable in the window of SRAM " + ",".join(parts["window_list"])]
    return "clean", []


def main(argv):
    parser = argparse.ArgumentParser(description="Core reset against the SRAM clock edge")
    parser.add_argument("--odb", required=True, help="placed or final database")
    parser.add_argument("--spef", help="extracted parasitics of a final database")
    parser.add_argument("--corner", default="typ", choices=["slow", "typ", "fast"])
    parser.add_argument("--clock", choices=["ideal", "propagated"],
                        help="clock delays; ideal without --spef, propagated with it")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "reset_race"))
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--first", type=int, default=100, help="smallest offset, ps")
    parser.add_argument("--last", type=int, default=6000, help="largest offset, ps")
    parser.add_argument("--step", type=int, default=25, help="offset step, ps")
    parser.add_argument("--jobs", type=int, default=6, help="simulations at once")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=2400, help="per simulation, s")
    args = parser.parse_args(argv[1:])

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    if args.clock is None:
        args.clock = "propagated" if args.spef else "ideal"
    cases = [name for name in args.cases.split(",") if name]
    offsets = list(range(args.first, args.last + 1, args.step))
    if (not cases or any(name not in CASES for name in cases) or args.step <= 0 or not offsets
            or offsets[0] <= 0 or offsets[-1] > 7000):
        print(f"race: cases must be taken from {','.join(CASES)}, and the offsets must lie "
              "between 0 and 7000 ps, below one period")
        return closing(0, 1)
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"race: {tool} not found")
            return closing(0, 1)
    for path in MODELS + [args.odb] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            print(f"race: {path} not found")
            return closing(0, 1)
    started = time.time()

    # Netlist, SDF and clock network from OpenROAD
    print(f"race: database {os.path.abspath(args.odb)}, corner {args.corner}, "
          + (f"SPEF {os.path.abspath(args.spef)}" if args.spef else "placement parasitics")
          + f", {args.clock} clock")
    if write_views(args, out) is None:
        return closing(0, 1)
    ideal = args.clock == "ideal"
    names = Names()
    clock_sinks, clock_cells = read_clock_network(os.path.join(out, "clock_network.txt"))
    found = read_wires(os.path.join(out, "vdp.sdf"), clock_sinks, ideal)
    if found is None:
        print("race: an INTERCONNECT line of the SDF could not be read")
        return closing(0, 1)
    wires, clock_wires = found
    netlist = os.path.join(out, "vdp_race.v")
    try:
        paths, cells, delayed, sync_cell = rewrite_netlist(
            os.path.join(out, "vdp.v"), netlist, names, wires, read_directions(MODELS), PARTS)
    except ValueError as error:
        print(f"race: {error}")
        return closing(0, 1)
    if sync_cell is None:
        print("race: no cell drives the core reset synchronizer's second stage")
        return closing(0, 1)
    sdf = os.path.join(out, "vdp_race.sdf")
    found = rewrite_sdf(os.path.join(out, "vdp.sdf"), sdf, paths, clock_cells, ideal)
    if found is None:
        print("race: the SDF has no cells or no closing line")
        return closing(0, 1)
    checks, arcs, counts = found
    print(f"race: {cells} cells in the netlist, {counts['cells']} with arcs in the SDF; "
          f"{counts['arcs']} arcs annotated, {counts['conditional arcs left out']} conditional "
          f"arcs left out; {len(wires)} wire delays, {delayed} of them 1 ps or more as "
          f"delayed assignments"
          + (f"; {counts['cells not in the netlist']} SDF cells not in the netlist"
             if counts["cells not in the netlist"] else ""))
    if ideal:
        print(f"race: ideal clock: {clock_wires} of {len(clock_sinks)} clock wires and "
              f"{counts['clock cells left out']} of {len(clock_cells)} clock gates left out")
    else:
        print("race: propagated clock")

    # Macro windows, in ps
    windows = {}
    for group in ("men_setup", "men_hold", "control_setup", "address_setup", "data_setup"):
        if group not in checks:
            print(f"race: the SDF has no {group.replace('_', ' ')} check for the SRAM macros")
            return closing(0, 1)
        windows[group] = max(0, int(round(checks[group] * 1000)))
    print("race: macro windows (ps): " + ", ".join(f"{key} {value}" for key, value in windows.items()))

    # Arcs the bench measures
    clear = arc_range(arcs.get((sync_cell, "RESET_B", "Q")), 1)
    clock = arc_range(arcs.get((sync_cell, "CLK", "Q")), 0)
    if clear is None or clock is None or clear[1] <= 0.0:
        print(f"race: the SDF has no RESET_B or CLK arc for {sync_cell}")
        return closing(0, 1)

    with open(os.path.join(out, "race_netlist.svh"), "w") as handle:
        path = paths[sync_cell]
        handle.write(f"`define RACE_SYNC_RESET dut.{path}.RESET_B\n")
        handle.write(f"`define RACE_SYNC_CLOCK dut.{path}.CLK\n")
        handle.write(f"`define RACE_SYNC_Q     dut.{path}.Q\n")
        for index in range(6):
            macro = SRAM_PATH.format(index)
            if macro not in paths:
                print(f"race: no macro {macro} in the netlist")
                return closing(0, 1)
            handle.write(f"`define RACE_SRAM{index} dut.{paths[macro]}\n")

    # Compile
    image = os.path.join(out, "race.vvp")
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-s", "vdp_reset_race_tb",
               "-I", out, "-o", image, BENCH, netlist]
    for model in MODELS:
        command += ["-l", model]
    log = os.path.join(out, "compile.log")
    if run(command, log, out, 1200) != 0:
        print("race: Icarus could not compile the netlist, see " + log)
        show_log(log)
        return closing(0, 1)
    print(f"race: netlist and compile {time.time() - started:.0f} s")

    # Simulate, each case in several parts
    parts = max(1, args.jobs // len(cases))
    jobs = []
    for name in cases:
        for part in range(parts):
            chunk = offsets[part::parts]
            if not chunk:
                continue
            points = os.path.join(out, f"points_{name}_{part}.txt")
            with open(points, "w") as handle:
                handle.write("\n".join(str(value) for value in chunk) + "\n")
            log = os.path.join(out, f"simulate_{name}_{part}.log")
            command = ["vvp", "-n", image, f"+case={name}", f"+sdf={sdf}", f"+points={points}",
                       f"+cycles={400 + 150 * len(chunk)}"]
            command += [f"+{key}={value}" for key, value in windows.items()]
            jobs.append((name, chunk, log, (command, log, out, args.timeout)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(simulate, [job[3] for job in jobs]))
    seconds = max(result[1] for result in results)
    print(f"race: {len(jobs)} simulations, longest {seconds:.0f} s")

    # Results
    passed = 0
    failed = 0
    windowed = 0
    lines = []
    sdf_messages = collections.Counter()
    measured = collections.defaultdict(set)
    ends = {}
    for (name, chunk, log, _), (status, _) in zip(jobs, results):
        result = read_job(log)
        sdf_messages.update(result["sdf"])
        for key, values in result["arcs"].items():
            measured[key] |= values
        for error in result["errors"]:
            print(f"race: {name}: {error[len('RACE ERROR '):]}")
        calibrate = fields(result["calibrate"]) if result["calibrate"] else None
        if calibrate and chunk[0] == offsets[0]:
            edge = re.search(r" edge (-?\d+) latency (\S+)", result["calibrate"])
            print(f"race: {name} without reset: access {edge.group(1)} edges after acceptance, "
                  f"clock latency to SRAM {calibrate['words'][0][0].split('.')[0]} "
                  f"{float(edge.group(2)):.3f} ns, "
                  + " ".join(f"{row}={state}" for row, state in calibrate["words"])
                  + f", enable {calibrate['enable']}, enable in the window of SRAM "
                  + (",".join(calibrate["window_list"]) or "none")
                  + ", pins in the setup window " + (" ".join(calibrate["race_list"]) or "none"))
        target_new = calibrate and all(state == "new" for _, state in calibrate["words"])
        if calibrate is None or not target_new or calibrate["stray"]:
            print(f"race: {name}: the run without reset did not write exactly its words, see {log}")
            if result["calibrate"]:
                print("  " + result["calibrate"])
            failed += 1
        if status != 0 or result["end"] is None or result["errors"]:
            print(f"race: {name}: simulation incomplete (exit {status}), see {log}")
            failed += 1
        for offset in chunk:
            line = result["points"].get(offset)
            parts_of = fields(line) if line else None
            if parts_of:
                ends[(name, offset)] = (judge(parts_of)[0], parts_of)
            if parts_of is None:
                lines.append((name, offset, f"{name:<6} {offset / 1000:6.3f} ns  FAIL     no result"))
                failed += 1
                continue
            verdict, notes = judge(parts_of)
            words = " ".join(f"{row}={state}" for row, state in parts_of["words"])
            text = f"{name:<6} {offset / 1000:6.3f} ns  {verdict:<7}  {words}  enable {parts_of['enable']}"
            if notes:
                text += "  " + "; ".join(notes)
            lines.append((name, offset, text))
            if verdict == "FAIL":
                failed += 1
            else:
                passed += 1
                windowed += verdict == "window"

    # The sweep must start before the reset reaches the SRAM written and end
    # after every clear has settled.
    for name in cases:
        first = ends.get((name, offsets[0]))
        last = ends.get((name, offsets[-1]))
        if first and (first[0] != "clean" or first[1]["words"][0][1] != "new"):
            print(f"race: {name}: the first write is not whole at {offsets[0]} ps, so the sweep "
                  "starts too late")
            failed += 1
        if last and (last[0] != "clean" or "1" in last[1]["enable"]
                     or any(state != "old" for _, state in last[1]["words"])):
            print(f"race: {name}: the reset has not settled at {offsets[-1]} ps, so the sweep "
                  "ends too early")
            failed += 1

    # Annotation
    for message, count in sorted(sdf_messages.items()):
        print(f"race: Icarus: {message} ({count} times over all simulations)")
    if any(message.startswith("SDF ERROR") for message in sdf_messages):
        print("race: Icarus could not annotate every SDF entry")
        failed += 1
    for key, expect in (("clear", clear), ("clock", clock)):
        values = measured.get(key, set())
        good = values and all(expect[0] - ARC_TOLERANCE <= value <= expect[1] + ARC_TOLERANCE
                              for value in values)
        seen = ", ".join(f"{value:.3f}" for value in sorted(values)) or "none"
        print(f"race: {sync_cell} {'RESET_B' if key == 'clear' else 'CLK'} to Q in simulation "
              f"{seen} ns, SDF {expect[0]:.3f} to {expect[1]:.3f} ns"
              + ("" if good else ", not annotated"))
        if not good:
            failed += 1

    print("race: offsets are from the fall of rst_core_n to the clk edge at the A_CLK pin of the "
          "SRAM written")
    for _, _, text in sorted(lines, key=lambda item: (cases.index(item[0]), item[1])):
        print(text)
    print(f"race: {windowed} of the passed points have the enable inside a macro window, "
          f"{time.time() - started:.0f} s in all")
    return closing(passed, failed)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
