#!/usr/bin/env python3
# =============================================================================
# run_scan.py : Scan shift simulation through every chain
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "scan")
BENCH = os.path.join(HERE, "vdp_scan_tb.sv")
CLOCK_GATE = os.path.join(HERE, "sg13g2_slgcp_1.v")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]

CHAINS = 8
MARGIN = 64
# A lag is taken as the chain length only with this many bits behind it
OVERLAP = 32


def closing(passed, failed):
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == CHAINS else 1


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
        except OSError as error:
            handle.write(f"{error}\n")
            return 127
    return result.returncode


def show_log(log, limit=15):
    lines = [line.rstrip() for line in open(log)][1:]
    errors = [line for line in lines if re.search(r"error", line, re.I)]
    for line in (errors or lines)[-limit:]:
        print("  " + line)


def read_chains(path):
    """Returns the length and the number of Q_N links of each chain, or a
    reason why the list cannot be used."""
    chains = {}
    current = None
    for line in open(path):
        header = re.match(r"chain (\d+) length (\d+)\s*$", line)
        link = re.match(r"\s+(\S+) (Q|Q_N)\s*$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"length": int(header.group(2)), "links": 0, "inverted": 0}
        elif link and current is not None:
            chains[current]["links"] += 1
            chains[current]["inverted"] += link.group(2) == "Q_N"
        elif line.strip():
            return None, f"unexpected line '{line.strip()}'"
    if sorted(chains) != list(range(CHAINS)):
        return None, f"chains {sorted(chains)}, not 0 to {CHAINS - 1}"
    for index, chain in chains.items():
        if chain["links"] != chain["length"]:
            return None, f"chain {index} lists {chain['links']} flops for length {chain['length']}"
    return chains, None


def find_lag(stream_in, stream_out, invert):
    """Smallest lag at which the output repeats the input to the end of the
    run, or None."""
    cycles = len(stream_out)
    for lag in range(1, cycles - OVERLAP + 1):
        if all(stream_out[t] == stream_in[t - lag] ^ invert for t in range(lag, cycles)):
            return lag
    return None


def main(argv):
    parser = argparse.ArgumentParser(description="Scan shift simulation of vdp")
    parser.add_argument("odb", nargs="?", default=os.path.join(ROOT, "build", "flow", "5_place.odb"),
                        help="placed database with the scan chains")
    parser.add_argument("--chains", help="chain list (default: reports/scan_chains.txt beside the database)")
    parser.add_argument("--netlist", help="simulate this netlist in place of one written from the database")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--seed", default="1f2e3d4c", help="pattern seed, hexadecimal")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args(argv[1:])

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for model in [LIBERTY, CLOCK_GATE, BENCH] + SRAM_MODELS:
        if not os.path.isfile(model):
            print(f"scan: {model} not found")
            return closing(0, 1)

    # Chain list
    chain_file = args.chains or os.path.join(os.path.dirname(os.path.abspath(args.odb)),
                                             "reports", "scan_chains.txt")
    if not os.path.isfile(chain_file):
        print(f"scan: chain list {chain_file} not found")
        return closing(0, 1)
    chains, problem = read_chains(chain_file)
    if chains is None:
        print(f"scan: {chain_file}: {problem}")
        return closing(0, 1)
    print(f"scan: chains from {chain_file}")

    # Netlist
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            print(f"scan: netlist {netlist} not found")
            return closing(0, 1)
    else:
        odb = os.path.abspath(args.odb)
        if not os.path.isfile(odb):
            print(f"scan: database {odb} not found")
            return closing(0, 1)
        netlist = os.path.join(out, "vdp_scan.v")
        script = os.path.join(out, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{odb}}}\n")
            handle.write(f"write_verilog {{{netlist}}}\n")
        if os.path.exists(netlist):
            os.remove(netlist)
        log = os.path.join(out, "netlist.log")
        status = run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), script],
                     log, out, 600)
        if status != 0 or not os.path.isfile(netlist):
            print(f"scan: OpenROAD could not write the netlist, see {log}")
            show_log(log)
            return closing(0, 1)
    print(f"scan: netlist {netlist}")

    # Cell models
    # The clock gates have no Liberty function, so read_liberty skips them and
    # sg13g2_slgcp_1.v stands in.
    cells = os.path.join(out, "cells.v")
    log = os.path.join(out, "cells.log")
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
           log, out, 300) != 0:
        print(f"scan: Yosys could not read {LIBERTY}, see {log}")
        show_log(log)
        return closing(0, 1)

    # Compile
    build = os.path.join(out, "obj")
    command = ["nice", "verilator", "--binary", "--timing", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "vdp_scan_tb", "--Mdir", build, "-o", "vdp_scan_tb",
               BENCH, CLOCK_GATE, cells, netlist] + SRAM_MODELS
    log = os.path.join(out, "compile.log")
    if run(command, log, out, 1200) != 0:
        print(f"scan: Verilator could not build the simulation, see {log}")
        show_log(log)
        return closing(0, 1)

    # Shift
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN
    log = os.path.join(out, "simulate.log")
    status = run([os.path.join(build, "vdp_scan_tb"), f"+cycles={cycles}", f"+seed={args.seed}"],
                 log, out, 600)
    streams_in = [[] for _ in range(CHAINS)]
    streams_out = [[] for _ in range(CHAINS)]
    ended = False
    for line in open(log):
        shift = re.match(r"SHIFT (\d+) ([0-9a-fA-F]{2}) ([0-9a-fA-F]{2})\s*$", line)
        if shift:
            bits_in = int(shift.group(2), 16)
            bits_out = int(shift.group(3), 16)
            for index in range(CHAINS):
                streams_in[index].append((bits_in >> index) & 1)
                streams_out[index].append((bits_out >> index) & 1)
        elif line.startswith("SCAN END"):
            ended = True
        elif line.startswith("SCAN ERROR"):
            print("scan: " + line.strip())
    if status != 0 or not ended or len(streams_out[0]) != cycles:
        print(f"scan: simulation incomplete (exit {status}, {len(streams_out[0])} of {cycles} cycles), see {log}")
        return closing(0, 1)

    # Check
    passed = 0
    failed = 0
    for index in range(CHAINS):
        length = chains[index]["length"]
        invert = chains[index]["inverted"] % 2
        listed = f"{length} flops {'inverted' if invert else 'true'}"
        lag = find_lag(streams_in[index], streams_out[index], invert)
        if lag == length:
            passed += 1
            print(f"scan: chain {index} PASS, {listed}, {cycles - length} bits out in order")
            continue
        failed += 1
        if lag is not None:
            print(f"scan: chain {index} FAIL, listed as {listed}, first bit out after {lag} shifts")
            continue

        # Name what scan_out carries instead, to tell a crossed or inverted
        # chain from a broken one.
        found = []
        for source in range(CHAINS):
            for flip in (0, 1):
                other = find_lag(streams_in[source], streams_out[index], flip)
                if other is not None:
                    found.append(f"{'inverted ' if flip else ''}scan_in[{source}] after {other} shifts")
        seen = ", ".join(found) if found else "no input pattern"
        print(f"scan: chain {index} FAIL, listed as {listed}, scan_out[{index}] carries {seen}")
    return closing(passed, failed)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
