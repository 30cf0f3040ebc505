#!/usr/bin/env python3
# =============================================================================
# run_xcheck.py : Four-state output check of vdp in Icarus Verilog
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "xcheck", "vdp_xcheck_tb.sv")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
]

# Ten control outputs, five data outputs checked at reset and after, and the stimulus
CHECKS = 21

# Icarus repeats this for every cell of the kit's model with a specify block
NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


def closing(passed, failed):
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == CHECKS else 1


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"timed out after {timeout} s\n")
            return 124
    return result.returncode


def show_log(log, limit=20):
    lines = [line.rstrip() for line in open(log) if not NOISE.search(line)][1:]
    errors = [line for line in lines if "error" in line.lower()]
    for line in (errors or lines)[-limit:]:
        print("  " + line)


def register_count(rtl_dir):
    package = os.path.join(os.path.abspath(rtl_dir) if rtl_dir else os.path.join(ROOT, "rtl"),
                           "vdp_pkg.sv")
    found = re.findall(r"^\s*parameter\s+int\s+NUM_REGS\s*=\s*(\d+)\s*;",
                       open(package).read(), re.M)
    return int(found[0]) if len(found) == 1 else None


def rtl_sources(rtl_dir):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = []
    for name in design["files"]:
        path = os.path.join(ROOT, name)
        if rtl_dir:
            path = os.path.join(os.path.abspath(rtl_dir), os.path.basename(name))
        sources.append(path)
    return sources


def elaborate(sources, out):
    """Reads the RTL through Yosys and writes it back as plain Verilog with
    its processes and registers intact, for constructs that Icarus cannot
    elaborate."""
    script = os.path.join(out, "elaborate.ys")
    netlist = os.path.join(out, "vdp_rtl.v")
    with open(script, "w") as handle:
        for liberty in LIBERTY:
            handle.write(f"read_liberty -lib {liberty}\n")
        handle.write("read_slang --top vdp " + " ".join(sources) + "\n")
        handle.write("proc\n")
        handle.write("bwmuxmap\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    log = os.path.join(out, "elaborate.log")
    if run(["yosys", "-q", "-s", script], log, out, 600) != 0:
        print("xcheck: Yosys could not read the RTL, see " + log)
        show_log(log)
        return None
    return netlist


def main(argv):
    parser = argparse.ArgumentParser(description="Four-state check of the vdp outputs")
    parser.add_argument("--netlist", help="gate-level netlist of vdp in place of the RTL")
    parser.add_argument("--rtl-dir", help="folder with the RTL files of design.json")
    parser.add_argument("--yosys", action="store_true",
                        help="read the RTL through Yosys before simulation")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "xcheck"))
    args = parser.parse_args(argv[1:])

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for model in SRAM_MODELS + CELL_MODELS:
        if not os.path.isfile(model):
            print(f"xcheck: kit model {model} not found")
            return closing(0, 1)

    # Design under test
    if args.netlist:
        if not os.path.isfile(args.netlist):
            print(f"xcheck: netlist {args.netlist} not found")
            return closing(0, 1)
        design = [os.path.abspath(args.netlist)]
        print(f"xcheck: netlist {design[0]}")
    else:
        design = rtl_sources(args.rtl_dir)
        missing = [path for path in design if not os.path.isfile(path)]
        if missing:
            print(f"xcheck: RTL file {missing[0]} not found")
            return closing(0, 1)
        if args.yosys:
            netlist = elaborate(design, out)
            if netlist is None:
                return closing(0, 1)
            design = [netlist]
        print(f"xcheck: RTL from {args.rtl_dir or os.path.join(ROOT, 'rtl')}"
              + (" through Yosys" if args.yosys else ""))

    # Compile
    registers = register_count(args.rtl_dir)
    if registers is None:
        print("xcheck: no NUM_REGS parameter in vdp_pkg.sv")
        return closing(0, 1)
    image = os.path.join(out, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "vdp_xcheck_tb",
               f"-Pvdp_xcheck_tb.NUM_REGS={registers}", "-o", image, BENCH]
    command += design
    for model in SRAM_MODELS + CELL_MODELS:
        command += ["-l", model]
    log = os.path.join(out, "compile.log")
    if run(command, log, out, 600) != 0:
        print("xcheck: Icarus could not compile the design, see " + log)
        show_log(log)
        return closing(0, 1)

    # Simulate
    log = os.path.join(out, "simulate.log")
    status = run(["vvp", "-n", image], log, out, 600)
    passed = 0
    failed = 0
    ended = False
    for line in open(log):
        line = line.rstrip()
        if line.startswith("XCHECK PASS"):
            passed += 1
        elif line.startswith("XCHECK FAIL"):
            failed += 1
            print(line)
        elif line == "XCHECK END":
            ended = True
        elif line.startswith("xcheck:"):
            print(line)
    if status != 0 or not ended or passed + failed != CHECKS:
        print(f"xcheck: simulation incomplete (exit {status}), see {log}")
        failed += 1
    return closing(passed, failed)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
