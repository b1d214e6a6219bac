#!/usr/bin/env python3
# ==============================================================================
# design_eco.py
# Design description of the patched ECO copy
# ==============================================================================

import argparse
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[1]

# The bench takes twelve runs at most. The ECO revision keeps the base runs
# that reach the register file, the ring, the stream control and the clear,
# and drops gaps, saturate, constellations and weak, whose units it leaves
# alone.
PLUSARGS = [
    "+test=workload",
    "+test=stalls +seed=1",
    "+test=stalls +seed=2",
    "+test=flags",
    "+test=core_reset",
    "+test=ring_drift",
    "+test=settings",
    "+test=clear",
    "+test=notch",
    "+test=tps_null",
    "+test=threshold_stall",
    "+test=threshold_start",
]


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", default="build/eco", help="folder of the patched rtl/ and tb/")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "eco" / "design_eco.json")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    design["files"] = [moved(path, arguments.copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, arguments.copy) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = PLUSARGS

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
