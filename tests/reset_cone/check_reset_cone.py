#!/usr/bin/env python3
# =============================================================================
# check_reset_cone.py : SRAM pin cones free of asynchronous clears
# =============================================================================

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MACRO_COUNT = 6
CLOCKED_PINS = ["A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
ENABLE_PIN = "A_MEN"
ENABLE_PORTS = {"rst_core_n", "scan_mode"}

# Register cells after proc, and those among them with an asynchronous input
REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff",
             "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}
ASYNCHRONOUS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch",
                "$dlatchsr", "$sr"}

STUBS = """
(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR,
  input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
  input A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM);
endmodule
(* blackbox *)
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
endmodule
"""


def closing(passed, failed):
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def elaborate(rtl_dir, out):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(rtl_dir, os.path.basename(name)) for name in design["files"]]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"reset_cone: RTL file {missing[0]} not found")
        return None
    stubs = os.path.join(out, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    netlist = os.path.join(out, "vdp.json")
    script = (f"read_verilog -lib {stubs}; read_slang --top vdp {' '.join(sources)}; "
              f"proc; flatten; opt_clean; write_json {netlist}")
    log = os.path.join(out, "yosys.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"reset_cone: Yosys did not run ({error})")
        return None
    if status != 0 or not os.path.isfile(netlist):
        print(f"reset_cone: Yosys failed (exit {status}), see {log}")
        return None
    return netlist


def fan_in(module, bits, driver, inputs):
    """Registers and input ports that reach the given bits through logic."""
    registers = {}
    ports = set()
    seen = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in inputs:
            ports.add(inputs[bit])
            continue
        if bit not in driver:
            continue
        name, _ = driver[bit]
        cell = module["cells"][name]
        if cell["type"] in REGISTERS:
            registers[name] = cell["type"]
            continue
        if not cell["type"].startswith("$"):
            registers[name] = cell["type"]
            continue
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                stack += [x for x in connected if isinstance(x, int)]
    return registers, ports


def register_name(module, name):
    cell = module["cells"][name]
    source = cell.get("attributes", {}).get("src", "")
    for port, connected in cell["connections"].items():
        if port == "Q":
            for net, data in module["netnames"].items():
                if connected and connected[0] in data["bits"] and not net.startswith("$"):
                    return f"{net} ({source})"
    return f"{name} ({source})"


def main(argv):
    parser = argparse.ArgumentParser(description="Asynchronous clears in the SRAM pin cones")
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "reset_cone"))
    args = parser.parse_args(argv[1:])
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    netlist = elaborate(os.path.abspath(args.rtl_dir), out)
    if netlist is None:
        return closing(0, 1)
    design = json.load(open(netlist))
    tops = [name for name, data in design["modules"].items()
            if data.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"reset_cone: {len(tops)} top modules in the netlist")
        return closing(0, 1)
    module = design["modules"][tops[0]]

    # Drivers and input ports by bit
    driver = {}
    for name, cell in module["cells"].items():
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in connected:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)
    inputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                inputs[bit] = name

    macros = sorted(name for name, cell in module["cells"].items() if cell["type"] == MACRO)
    if len(macros) != MACRO_COUNT:
        print(f"reset_cone: {len(macros)} SRAM macros found, {MACRO_COUNT} expected")
        return closing(0, 1)

    # One check per macro pin group
    passed = 0
    failed = 0
    for macro in macros:
        connections = module["cells"][macro]["connections"]
        for pin in CLOCKED_PINS + [ENABLE_PIN]:
            if pin not in connections:
                print(f"reset_cone: {macro} has no pin {pin}")
                failed += 1
                continue
            registers, ports = fan_in(module, connections[pin], driver, inputs)
            problems = []
            for name, kind in sorted(registers.items()):
                if kind in ASYNCHRONOUS:
                    problems.append(f"asynchronous {kind} {register_name(module, name)}")
                elif kind not in REGISTERS:
                    problems.append(f"unknown cell {kind} {name}")
            allowed = ENABLE_PORTS if pin == ENABLE_PIN else set()
            for port in sorted(ports - allowed):
                problems.append(f"port {port}")
            if pin == ENABLE_PIN and "rst_core_n" not in ports:
                problems.append("no gate by rst_core_n")
            problems = list(dict.fromkeys(problems))
            if problems:
                failed += 1
                print(f"reset_cone: FAIL {macro} {pin}, {len(registers)} registers")
                for problem in problems[:8]:
                    print(f"  {problem}")
                if len(problems) > 8:
                    print(f"  and {len(problems) - 8} more")
            else:
                passed += 1
                print(f"reset_cone: PASS {macro} {pin}, {len(registers)} registers")
    return closing(passed, failed)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
