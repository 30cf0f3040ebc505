#!/usr/bin/env python3
# =============================================================================
# run_random_init.py : RTL bench from random initial values in Verilator
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
]


def closing(passed, failed, expected):
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == expected else 1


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


def show_log(log, limit=20):
    lines = [line.rstrip() for line in open(log)][1:]
    errors = [line for line in lines if re.search(r"error", line, re.I)]
    for line in (errors or lines)[-limit:]:
        print("  " + line)


def seed_list(text):
    seeds = [int(item) for item in text.split(",") if item.strip()]
    if len(set(seeds)) < 2 or min(seeds) < 1:
        raise argparse.ArgumentTypeError("give at least two distinct seeds above 0")
    return seeds


def verdict(log):
    """Returns the bench's own verdict line, or None when the log holds
    none or more than one."""
    found = [line.rstrip() for line in open(log)
             if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    return found[0] if len(found) == 1 else None


def main(argv):
    parser = argparse.ArgumentParser(description="RTL bench of vdp from random initial values")
    parser.add_argument("--seeds", type=seed_list, default=[1, 2],
                        help="Verilator seeds of the initial values, comma separated")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "random_init"))
    args = parser.parse_args(argv[1:])

    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    expected = len(bench["plusargs"]) * len(args.seeds)

    sources = [os.path.join(ROOT, name) for name in bench["files"] + design["files"]]
    for path in sources + SRAM_MODELS + CELL_MODELS:
        if not os.path.isfile(path):
            print(f"random_init: {path} not found")
            return closing(0, 1, expected)

    # Build
    # Verilator starts the reset synchronizer outputs at a random 0 or 1. From
    # 0 the reset assertion is no falling edge, and the asynchronous clears
    # behind closed clock gates would never act. --x-initial-edge gives the
    # edge from the unknown start that a four-state simulator sees.
    build = os.path.join(out, "obj")
    command = ["nice", "verilator", "--binary", "--timing", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--x-assign", "unique", "--x-initial", "unique", "--x-initial-edge",
               "--timescale", bench["timescale"], "--top-module", bench["top"],
               "--Mdir", build, "-o", bench["top"]]
    command += [f"-I{os.path.join(ROOT, folder)}" for folder in design["inc"] + bench["inc"]]
    command += sources + SRAM_MODELS
    for model in CELL_MODELS:
        command += ["-v", model]
    log = os.path.join(out, "compile.log")
    if run(command, log, out, 1200) != 0:
        print(f"random_init: Verilator could not build the bench, see {log}")
        show_log(log)
        return closing(0, 1, expected)

    # Every case from every seed
    image = os.path.join(build, bench["top"])
    passed = 0
    failed = 0
    for plusargs in bench["plusargs"]:
        name = "_".join(re.sub(r"\W", "", item.split("=")[-1]) for item in plusargs.split())
        for seed in args.seeds:
            label = f"{plusargs} +verilator+seed+{seed}"
            log = os.path.join(out, "logs", f"{name}_seed{seed}.log")
            status = run([image] + plusargs.split()
                         + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                         log, ROOT, bench["seconds"])
            line = verdict(log)
            if status == 0 and line == "BENCH PASS":
                passed += 1
                print(f"random_init: {label} PASS")
                continue
            failed += 1
            if status == 124:
                print(f"random_init: {label} FAIL, timed out after {bench['seconds']} s, see {log}")
            elif line is None:
                print(f"random_init: {label} FAIL, no single verdict (exit {status}), see {log}")
            else:
                print(f"random_init: {label} FAIL (exit {status}), {line}")
    return closing(passed, failed, expected)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
