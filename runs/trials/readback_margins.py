#!/usr/bin/env python3
# =============================================================================
# readback_margins.py : Largest model-over-block differences of a read-back
# =============================================================================
#
# Reads the block_<mode>_<corner>.txt and model_<mode>_<corner>.txt files
# that make readback writes and prints, for each corner over both modes,
# the input whose hold reads most better in the model and the output whose
# setup reads most better in the model (runs/readback.rst, section 11).
#   python3 runs/trials/readback_margins.py build/flow/reports/readback

import sys
from pathlib import Path


def read(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("DONE"):
        sys.exit(f"{path} does not end in DONE")
    ports = {}
    for line in lines[3:-1]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            sys.exit(f"{path}: unread line: {line}")
        ports[fields[0]] = (fields[1], fields[2], fields[3])
    return ports


def main():
    folder = Path(sys.argv[1])
    for corner in ("slow", "typ", "fast"):
        hold = (None, None, None)
        setup = (None, None, None)
        for mode in ("func", "shift"):
            block = read(folder / f"block_{mode}_{corner}.txt")
            model = read(folder / f"model_{mode}_{corner}.txt")
            for port, (direction, block_setup, block_hold) in block.items():
                if port not in model:
                    sys.exit(f"{port} missing from the model side ({mode}, {corner})")
                _, model_setup, model_hold = model[port]
                if direction == "input" and "none" not in (block_hold, model_hold):
                    diff = float(model_hold) - float(block_hold)
                    if hold[0] is None or diff > hold[0]:
                        hold = (diff, port, mode)
                if direction == "output" and "none" not in (block_setup, model_setup):
                    diff = float(model_setup) - float(block_setup)
                    if setup[0] is None or diff > setup[0]:
                        setup = (diff, port, mode)
        if hold[0] is None or setup[0] is None:
            sys.exit(f"no timed input or output at the {corner} corner")
        print(f"{corner}: inputs, hold, model better by {hold[0]:+.3f} ns at {hold[1]} ({hold[2]}); "
              f"outputs, setup, model better by {setup[0]:+.3f} ns at {setup[1]} ({setup[2]})")


if __name__ == "__main__":
    main()
