#!/usr/bin/env python3
# ==============================================================================
# clock_skew.py
# Clock insertion delay and skew at the port registers
# ==============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "verify", "clock_skew.tcl")
OUTPUT = os.path.join(ROOT, "build", "verify", "clock_skew")

# Corner, Liberty arrival side, RC
CORNERS = [
    ("ss_100C_1v60", "max", "max RC"),
    ("ff_n40C_1v95", "min", "min RC"),
]
SRAM_PORT1_CLOCK = "clk1"

# Port registers stay within 300 ps of their mean arrival
LIMIT = 0.300

GROUPS = [("port", "port registers"), ("register", "all registers"), ("sram", "SRAM clk0")]

# Registers of a unit, by instance name, reported beside the groups
UNITS = [("bank slices", r"^u_(estimate|decision)_memory\.g_bank"),
         ("interpolator", r"^u_frequency_interpolator\."),
         ("canceller", r"^u_interference_canceller\.")]


# ==============================================================================
# One OpenROAD session for each corner
# ==============================================================================

def start_session(arguments, corner, side, spef, stem):
    base = os.path.join(arguments.output, f"{stem}_{corner}")
    table, log = base + ".tsv", base + ".log"
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("BOXELDER_VIEWS", os.path.join(ROOT, "build", "flow", "views"))
    environment.update(BOXELDER_ROOT=ROOT, SKEW_ODB=os.path.abspath(arguments.odb), SKEW_CORNER=corner,
                       SKEW_SIDE=side, SKEW_SPEF=os.path.abspath(spef) if spef else "",
                       SKEW_INJECT=str(arguments.inject), SKEW_OUTPUT=table)
    handle = open(log, "w")
    process = subprocess.Popen(["openroad", "-threads", "1", "-no_init", "-exit", SCRIPT],
                               stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=arguments.output)
    return process, handle, table, log


def read_table(table, log):
    if not os.path.exists(table):
        raise RuntimeError(f"no result table, see {log}")
    with open(table) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[-1] != ["done"]:
        raise RuntimeError(f"result table {table} is cut short, see {log}")
    result = {"clocks": {}, "pins": [], "unclocked": [], "tree": {}, "inject": []}
    for row in rows[:-1]:
        if row[0] == "clock":
            result["clocks"][row[1]] = float(row[2])
        elif row[0] == "pin":
            kind, clock, name, arrival, levels, origin, port = row[1:8]
            result["pins"].append({"kind": kind, "clock": clock, "name": name, "arrival": float(arrival),
                                   "levels": int(levels), "origin": origin, "port": port})
        elif row[0] == "unclocked":
            result["unclocked"].append({"name": row[1], "master": row[2], "source": row[3], "clocks": row[4]})
        elif row[0] == "tree":
            result["tree"][row[1]] = int(row[2])
        elif row[0] == "inject":
            result["inject"].append((row[1], int(row[2])))
        else:
            raise RuntimeError(f"unexpected line in {table}: {row[:3]}")
    return result


def run_sessions(arguments, stem):
    spefs = arguments.spef or []
    sessions = []
    for index, (corner, side, rc) in enumerate(CORNERS):
        spef = spefs[min(index, len(spefs) - 1)] if spefs else None
        sessions.append((corner, side, rc, spef) + start_session(arguments, corner, side, spef, stem))

    deadline = time.monotonic() + arguments.timeout
    results = {}
    errors = []
    try:
        for corner, side, rc, spef, process, handle, table, log in sessions:
            try:
                code = process.wait(timeout=max(1, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                code = "a time-out"
            handle.close()
            if code != 0:
                errors.append(f"{corner}: OpenROAD ended with {code}, see {log}")
                continue
            parasitics = f"SPEF {spef}" if spef else f"setRC.tcl placement estimate in place of {rc}"
            try:
                results[corner] = (read_table(table, log), parasitics, side)
            except (RuntimeError, ValueError, IndexError) as error:
                errors.append(f"{corner}: {error}")
    finally:
        for session in sessions:
            if session[4].poll() is None:
                session[4].kill()
    if errors:
        raise RuntimeError("; ".join(errors))
    return results


# ==============================================================================
# Statistics and limits
# ==============================================================================

def statistics(pins):
    arrivals = [pin["arrival"] for pin in pins]
    mean = sum(arrivals) / len(arrivals)
    worst = max(pins, key=lambda pin: abs(pin["arrival"] - mean))
    return {"count": len(pins), "min": min(arrivals), "max": max(arrivals), "mean": mean,
            "skew": max(arrivals) - min(arrivals), "deviation": abs(worst["arrival"] - mean), "worst": worst}


def judge_corner(corner, result, parasitics, side, expected, expected_count):
    failures = []
    print(f"Corner {corner}, {'late' if side == 'max' else 'early'} arrival, {parasitics}")
    print(f"{'clock':<9} {'group':<15} {'pins':>5} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7} "
          f"{'dev':>7} {'limit':>7}   (ns)")
    if not result["clocks"]:
        failures.append(f"{corner}: the mode defines no clock")
    for clock, period in result["clocks"].items():
        limit = LIMIT
        pins = [pin for pin in result["pins"] if pin["clock"] == clock]
        if not pins:
            failures.append(f"{corner} {clock}: the clock reaches no register")
        for group, label in GROUPS:
            members = [pin for pin in pins if pin["kind"] == group or (group == "register" and pin["kind"] == "port")]
            if not members:
                print(f"{clock:<9} {label:<15} {0:>5}")
                continue
            figures = statistics(members)
            bound = f"{limit:>7.3f}" if group == "port" else f"{'':>7}"
            print(f"{clock:<9} {label:<15} {figures['count']:>5} {figures['min']:>7.3f} {figures['max']:>7.3f} "
                  f"{figures['mean']:>7.3f} {figures['skew']:>7.3f} {figures['deviation']:>7.3f} {bound}")
            if group == "port" and figures["deviation"] > limit:
                worst = figures["worst"]
                failures.append(f"{corner} {clock}: port register {worst['name']} ({worst['port']}) arrives at "
                                f"{worst['arrival']:.3f} ns, {figures['deviation']:.3f} ns from the mean "
                                f"{figures['mean']:.3f} ns, limit {limit:.3f} ns")

        for label, pattern in UNITS:
            members = [pin for pin in pins if pin["kind"] != "sram" and re.match(pattern, pin["name"])]
            if members:
                figures = statistics(members)
                print(f"{clock:<9} {label:<15} {figures['count']:>5} {figures['min']:>7.3f} {figures['max']:>7.3f} "
                      f"{figures['mean']:>7.3f} {figures['skew']:>7.3f} {figures['deviation']:>7.3f}")

        ports = [pin for pin in pins if pin["kind"] == "port"]
        if ports:
            worst = statistics(ports)["worst"]
            print(f"{'':<9} farthest port register: {worst['name']} ({worst['port']}), {worst['arrival']:.3f} ns")
        else:
            failures.append(f"{corner} {clock}: no port registers found")
        buffers = result["tree"].get(clock, 0)
        levels = max((pin["levels"] for pin in pins), default=0)
        print(f"{'':<9} tree: {buffers} buffers and inverters, up to {levels} levels")
        if buffers == 0:
            failures.append(f"{corner} {clock}: no clock tree (no buffer between the port and any register)")
        if pins and all(abs(pin["arrival"]) < 1e-3 for pin in pins):
            failures.append(f"{corner} {clock}: no clock tree (arrival zero at every register)")
        elsewhere = [pin for pin in pins if pin["origin"] != "port"]
        if elsewhere:
            print(f"{'':<9} note: {len(elsewhere)} clock pins are not traced back to the port through buffers "
                  f"and clock gates ({elsewhere[0]['name']} from {elsewhere[0]['origin']})")

    tied = [pin for pin in result["unclocked"]
            if pin["source"] == "tied" and pin["name"].endswith("/" + SRAM_PORT1_CLOCK)]
    loose = [pin for pin in result["unclocked"] if pin not in tied]
    if tied:
        print(f"{'':<9} note: {len(tied)} SRAM port-1 clock pins are tied off and carry no clock")
    for pin in loose:
        failures.append(f"{corner}: register clock pin {pin['name']} ({pin['master']}) is "
                        f"{'clocked by ' + pin['clocks'] if pin['clocks'] else 'unclocked, ' + pin['source']}")

    # Registers that the revision must hold, such as the ECO's
    if expected:
        found = [pin for pin in result["pins"] if fnmatch.fnmatchcase(pin["name"].rsplit("/", 1)[0], expected)]
        arrivals = [pin["arrival"] for pin in found]
        span = f", {min(arrivals):.3f} to {max(arrivals):.3f} ns on {', '.join(sorted({pin['clock'] for pin in found}))}" if found else ""
        print(f"{'':<9} expected: {len(found)} clock pins match {expected}{span}")
        if len(found) != expected_count:
            failures.append(f"{corner}: {len(found)} clocked registers match {expected}, not {expected_count}")
    for pin, count in result["inject"]:
        print(f"{'':<9} injected: {count} delay buffers before {pin}")
    print()
    return failures


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at the port registers.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", nargs="+", metavar="SPEF",
                        help="parasitics, max RC then min RC; one file serves both corners")
    parser.add_argument("--inject", type=int, nargs="?", const=8, default=0,
                        help="delay buffers put before the clock pin of one port register of each clock")
    parser.add_argument("--expect", metavar="PATTERN",
                        help="instance names of registers that the database must hold, such as 'u_register_file.null_threshold*'")
    parser.add_argument("--expect-count", type=int, default=1, metavar="N",
                        help="number of clocked registers that --expect must match")
    parser.add_argument("--output", default=OUTPUT, help="folder of the sessions' tables and logs")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.output = os.path.abspath(arguments.output)

    try:
        for path in [arguments.odb, SCRIPT] + (arguments.spef or []):
            if not os.path.exists(path):
                raise RuntimeError(f"no file {path}")
        if arguments.spef and len(arguments.spef) > 2:
            raise RuntimeError("at most two SPEF files, max RC then min RC")
        os.makedirs(arguments.output, exist_ok=True)
        stem = os.path.splitext(os.path.basename(arguments.odb))[0] + ("_inject" if arguments.inject else "")
        results = run_sessions(arguments, stem)
        failures = []
        for corner, _, _ in CORNERS:
            failures += judge_corner(corner, *results[corner], arguments.expect, arguments.expect_count)
    except Exception as error:
        print(f"the check could not run: {type(error).__name__}: {error}")
        print("FAIL")
        return 1

    for failure in failures:
        print(f"fail: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
