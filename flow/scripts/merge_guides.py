#!/usr/bin/env python3
# ==============================================================================
# merge_guides.py
# Route guides of the clock nets from a route of the clock nets alone
#
#   python3 flow/scripts/merge_guides.py --full route_first.guide \
#       --clock route_clock.guide --gain 100 --out route_merged.guide
#
# Writes every net of --full, but where --clock holds a guide for the net
# that is more than --gain um shorter, that guide instead. Lengths count as
# in guide_detours.py: the long side of each box on a routing layer less one
# tile. Prints the nets taken, longest gain first. Fails on a file it cannot
# read, on a clock guide for a net that --full lacks, and when --full is
# empty.
# ==============================================================================

import argparse
import sys


def read_guides(path):
    guides = {}
    name = None
    boxes = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                if name is None or boxes is not None:
                    raise ValueError(f"{path}:{number}: '(' out of place")
                boxes = []
            elif fields == [")"]:
                if name is None or boxes is None:
                    raise ValueError(f"{path}:{number}: ')' out of place")
                guides[name] = boxes
                name = None
                boxes = None
            elif len(fields) == 5 and boxes is not None:
                boxes.append(fields)
            elif len(fields) == 1 and name is None:
                name = fields[0]
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.rstrip()}")
    if name is not None:
        raise ValueError(f"{path}: guide of {name} not closed")
    return guides


def length(boxes):
    total = 0
    for x0, y0, x1, y1, layer in boxes:
        if layer == "li1":
            continue
        dx = int(x1) - int(x0)
        dy = int(y1) - int(y0)
        total += max(dx, dy) - min(dx, dy)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--gain", type=float, required=True, help="um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    full = read_guides(args.full)
    clock = read_guides(args.clock)
    if not full:
        sys.exit(f"{args.full}: no guides")
    unknown = sorted(set(clock) - set(full))
    if unknown:
        sys.exit(f"{args.clock}: {len(unknown)} nets not in {args.full}, first {unknown[0]}")

    taken = []
    with open(args.out, "w") as out:
        for name, boxes in full.items():
            alone = clock.get(name)
            if alone is not None:
                gain = length(boxes) - length(alone)
                if gain > args.gain * args.dbu:
                    taken.append((gain, length(boxes), length(alone), name))
                    boxes = alone
            out.write(name + "\n(\n")
            for box in boxes:
                out.write(" ".join(box) + "\n")
            out.write(")\n")

    taken.sort(reverse=True)
    print(f"clock guides taken from the route of the clock nets alone: {len(taken)} of {len(clock)}")
    for gain, before, after, name in taken:
        print(f"  {before / args.dbu:8.0f} um -> {after / args.dbu:8.0f} um  {name}")


main()
