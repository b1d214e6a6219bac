#!/usr/bin/env python3
# ==============================================================================
# slice_netlist.py
# Bank slice chains and macros in a synthesized netlist
# ==============================================================================

import argparse
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETLIST = os.path.join(ROOT, "build", "flow", "synth", "boxelder.v")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = [
    os.path.join(FLOW_HOME, "platforms", "sky130hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib"),
    os.path.join(ROOT, "build", "flow", "views", "sky130_sram_2kbyte_1rw1r_32x512_8.lib"),
]

# Group, slice count and chain width
GROUPS = {
    "estimate": ("u_estimate_memory", 5, 28),
    "decision": ("u_decision_memory", 3, 6),
}

# Bad input: the chain names taken out of the netlist text, as synthesis
# leaves them without the keep attribute
DROPPED = "u_slice.chain_dropped"


class CheckError(Exception):
    pass


# ==============================================================================
# Liberty
# ==============================================================================

def output_pins(paths):
    """Output pin names of every cell in the given Liberty files."""
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        raise CheckError("no cells read from the Liberty files")
    return outputs


# ==============================================================================
# Netlist
# ==============================================================================

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_bit(name, bit):
    """Synthesis may split a vector into scalar nets named like name[3]."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if bit is None and match:
        return match.group(1), int(match.group(2))
    return name, bit


def net_bits(widths):
    """Bits of every net, whether declared as a vector or as split scalars."""
    bits = {}
    for name, (high, low) in widths.items():
        if high is None:
            base, bit = split_bit(name, None)
            bits.setdefault(base, set()).add(bit)
        else:
            bits.setdefault(name, set()).update(range(min(high, low), max(high, low) + 1))
    return bits


def bits_of(expression, widths):
    """Net bits named by a connection expression, as (net, bit) pairs."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        parts = re.findall(NAME + r"(?:\s*\[\d+(?::\d+)?\])?|\d*'[bdhBDH][\w]+", inner)
        return [bit for part in parts for bit in bits_of(part, widths)]
    match = re.fullmatch(r"(" + NAME + r")\s*\[(\d+)\]", expression)
    if match:
        return [(plain(match.group(1)), int(match.group(2)))]
    match = re.fullmatch(r"(" + NAME + r")\s*\[(\d+):(\d+)\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        return [(plain(match.group(1)), bit) for bit in range(high, low - 1, -1)]
    match = re.fullmatch(NAME, expression)
    if match:
        name = plain(expression)
        high, low = widths.get(name, (None, None))
        if high is None:
            return [(name, None)]
        return [(name, bit) for bit in range(high, low - 1, -1)]
    return []


def read_netlist(path, inject):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as source:
        text = source.read()
    if inject:
        count = text.count("u_slice.chain_out")
        text = text.replace("u_slice.chain_out", DROPPED)
        print(f"injected: {count} references to u_slice.chain_out renamed to {DROPPED}")

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    # Escaped names end at white space, so a ';' inside one is not a statement end
    statements = re.findall(r"(?:\\\S+|[^;\\])+", text)

    widths = {}
    instances = {}
    unread = 0
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split(" ", 1)[0]
        if keyword in ("wire", "input", "output", "inout", "reg"):
            match = re.fullmatch(r"\w+ (?:\[(\d+):(\d+)\] )?(.+)", statement)
            high = int(match.group(1)) if match.group(1) else None
            low = int(match.group(2)) if match.group(2) else None
            for name in re.findall(NAME, match.group(3)):
                widths[plain(name)] = (high, low)
            continue
        if keyword in ("module", "assign", "supply0", "supply1", "parameter", "localparam"):
            continue
        match = re.fullmatch(r"(" + NAME + r") (" + NAME + r") ?\((.*)\)", statement)
        if not match:
            unread += 1
            continue
        connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))
        instances[plain(match.group(2))] = (match.group(1), connections)
    if not instances:
        raise CheckError(f"no cell instances read from {path}")
    return widths, instances, unread


# ==============================================================================
# Check
# ==============================================================================

def check(widths, instances, outputs, groups):
    drivers = {}
    loads = {}
    unknown = set()
    for name, (cell, connections) in instances.items():
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin, expression in connections:
            side = drivers if pin in outputs[cell] else loads
            for net, bit in bits_of(expression, widths):
                side.setdefault(split_bit(net, bit), []).append(f"{name}/{pin}")

    present = net_bits(widths)
    failures = []
    for group in groups:
        controller, count, width = GROUPS[group]
        for bank in range(count):
            slice_name = f"{controller}.g_bank[{bank}].u_slice"
            chain = f"{slice_name}.chain_out"
            macro = f"{slice_name}.u_sram.u_macro"
            problems = []
            if macro not in instances:
                problems.append("no macro instance")
            bits = sorted(present.get(chain, set()), key=lambda bit: -1 if bit is None else bit)
            if not bits:
                problems.append("no chain_out net")
            else:
                if bits != list(range(width)):
                    problems.append(f"chain_out has {len(bits)} bits, not bits 0 to {width - 1}")
                undriven = [bit for bit in bits if (chain, bit) not in drivers]
                multiple = [bit for bit in bits if len(drivers.get((chain, bit), [])) > 1]
                if undriven:
                    problems.append(f"{len(undriven)} chain_out bits driven by no cell")
                if multiple:
                    problems.append(f"{len(multiple)} chain_out bits driven by more than one cell")
                # A kept name on a copy of the logic that drives nothing
                # would pass the checks above
                unloaded = [bit for bit in bits if (chain, bit) not in loads]
                if unloaded:
                    problems.append(f"{len(unloaded)} chain_out bits drive no cell")
            print(f"  {slice_name:40} {'ok' if not problems else '; '.join(problems)}")
            failures += [f"{slice_name}: {problem}" for problem in problems]
    if unknown:
        print(f"cells not in the Liberty files: {', '.join(sorted(unknown))}")
        failures.append("cells of unknown direction")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Bank slice chains and macros in a synthesized netlist")
    parser.add_argument("netlist", nargs="?", default=NETLIST)
    parser.add_argument("--groups", nargs="+", choices=sorted(GROUPS), default=["estimate", "decision"])
    parser.add_argument("--liberty", nargs="+", default=LIBERTY)
    parser.add_argument("--inject", action="store_true",
                        help="rename the chain nets in the netlist text before the check")
    arguments = parser.parse_args()

    started = time.monotonic()
    passed = False
    try:
        outputs = output_pins(arguments.liberty)
        widths, instances, unread = read_netlist(arguments.netlist, arguments.inject)
        print(f"netlist: {arguments.netlist}")
        print(f"read: {len(instances)} instances, {len(widths)} nets")
        if unread:
            raise CheckError(f"{unread} statements not read")
        failures = check(widths, instances, outputs, arguments.groups)
        for failure in failures:
            print(f"failed: {failure}")
        passed = not failures
    except CheckError as error:
        print(f"check cannot run: {error}")
    except Exception as error:
        print(f"check cannot run: {type(error).__name__}: {error}")
    print(f"time: {time.monotonic() - started:.1f} s")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
