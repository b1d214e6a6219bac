# ==============================================================================
# liberty_summary.py
# Worst port arcs of the block's timing models
# ==============================================================================

import argparse
import fnmatch
import re
import sys

# Port groups of the integration notes, section 5
GROUPS = [
    ("fft_* setup", ["fft_*"], ["fft_ready"], "setup_rising", "max"),
    ("fft_* hold", ["fft_*"], ["fft_ready"], "hold_rising", "max"),
    ("fft_ready clock-to-output", ["fft_ready"], [], "rising_edge", "max"),
    ("dm_ready setup", ["dm_ready"], [], "setup_rising", "max"),
    ("dm_ready hold", ["dm_ready"], [], "hold_rising", "max"),
    ("dm_* clock-to-output", ["dm_*"], ["dm_ready"], "rising_edge", "max"),
    ("ring_din* setup", ["ring_din*"], [], "setup_rising", "max"),
    ("ring_din* hold", ["ring_din*"], [], "hold_rising", "max"),
    ("ring_dout* clock-to-output", ["ring_dout*"], [], "rising_edge", "max"),
]

LOAD_PF = 0.010


def parse(path):
    """Timing groups of every pin: (pin, related pin, type, values)."""
    arcs = []
    clock_trees = []
    pin = None
    arc = None
    table = None
    index = None
    depth = 0
    pin_depth = None
    arc_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
            elif text.startswith("timing()") and pin is not None:
                arc = {"pin": pin, "related": None, "type": None, "tables": {}}
                arc_depth = depth
            elif arc is not None:
                match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
                if match:
                    arc["related"] = match.group(1)
                match = re.match(r"timing_type\s*:\s*(\w+)", text)
                if match:
                    arc["type"] = match.group(1)
                match = re.match(r"(\w+)\((\w+)\)\s*\{", text)
                if match:
                    table = match.group(1)
                    index = None
                match = re.match(r'index_1\("([^"]+)"\)', text)
                if match:
                    index = [float(value) for value in match.group(1).split(",")]
                match = re.match(r'values\("([^"]+)"\)', text)
                if match and table is not None:
                    values = [float(value) for value in match.group(1).split(",")]
                    arc["tables"][table] = (index, values)
            depth += text.count("{") - text.count("}")
            if arc is not None and depth <= arc_depth:
                if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                    clock_trees.append(arc)
                else:
                    arcs.append(arc)
                arc = None
                table = None
            if pin is not None and depth <= pin_depth:
                pin = None
    return arcs, clock_trees


def at_load(index, values):
    if index is None:
        return values[0]
    for position in range(len(index) - 1):
        if index[position] <= LOAD_PF <= index[position + 1]:
            share = (LOAD_PF - index[position]) / (index[position + 1] - index[position])
            return values[position] + share * (values[position + 1] - values[position])
    raise ValueError("load of %.3f pF outside the table" % LOAD_PF)


def arc_value(arc):
    if arc["type"] == "rising_edge":
        names = ["cell_rise", "cell_fall"]
    else:
        names = ["rise_constraint", "fall_constraint"]
    found = [at_load(*arc["tables"][name]) for name in names if name in arc["tables"]]
    if not found:
        raise ValueError("arc %s %s has no table" % (arc["pin"], arc["type"]))
    return max(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libraries", nargs="+", help="timing models, one column each")
    arguments = parser.parse_args()

    columns = []
    for path in arguments.libraries:
        arcs, clock_trees = parse(path)
        column = {}
        for arc in clock_trees:
            kind = "shortest" if arc["type"].startswith("min") else "longest"
            values = [arc["tables"][name][1][0] for name in ("cell_rise", "cell_fall") if name in arc["tables"]]
            value = min(values) if kind == "shortest" else max(values)
            column["%s tree, %s" % (arc["pin"], kind)] = value
        for label, include, exclude, kind, _ in GROUPS:
            chosen = [arc for arc in arcs
                      if arc["type"] == kind
                      and any(fnmatch.fnmatchcase(arc["pin"], pattern) for pattern in include)
                      and not any(fnmatch.fnmatchcase(arc["pin"], pattern) for pattern in exclude)]
            if not chosen:
                sys.exit("%s: no %s arc on %s" % (path, kind, " ".join(include)))
            column[label] = max(arc_value(arc) for arc in chosen)
        columns.append(column)

    labels = list(columns[0])
    print("%-34s %s" % ("Arc", " ".join("%12s" % path.split("/")[-1].split("_", 1)[-1][:-4] for path in arguments.libraries)))
    for label in labels:
        print("%-34s %s" % (label, " ".join("%9.3f ns" % column[label] for column in columns)))


if __name__ == "__main__":
    main()
