#!/usr/bin/env python3
# ==============================================================================
# four_state.py
# Unknown outputs after reset, RTL in Icarus
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "verify", "four_state_tb.sv")
BUILD = os.path.join(ROOT, "build", "verify", "four_state")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBS = os.path.join(PDK_ROOT, "sky130A", "libs.ref")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_MODEL = os.path.join(LIBS, "sky130_sram_macros", "verilog", f"{SRAM}.v")
CELL_MODELS = [
    os.path.join(LIBS, "sky130_fd_sc_hd", "verilog", "primitives.v"),
    os.path.join(LIBS, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
]
TIMEOUT = 120
ICARUS_MAJOR = 13

# Bad inputs: one reset value taken out of a run-time copy of the RTL.
# threshold_reset applies to the ECO revision's RTL alone.
INJECTIONS = {
    "dm_valid_reset": ("rtl/stream_input.sv", "            dm_valid        <= 1'b0;\n"),
    "ring_valid_reset": ("rtl/ring_node.sv", "            ring_dout_valid <= 1'b0;\n"),
    "position_2_reset": ("rtl/pilot_extractor.sv", "            position_2  <= 1'b0;\n"),
    "threshold_reset": ("rtl/register_file.sv", "            null_threshold <= THRESHOLD_RESET;\n"),
}


class CheckError(Exception):
    pass


# ==============================================================================
# Run-time sources
# ==============================================================================

def sram_model(work):
    """Kit model made readable by Icarus, in the build folder."""
    with open(SRAM_MODEL) as source:
        text = source.read()

    # The kit model declares mem after the blocks that use it and carries no
    # timescale. The declaration is moved up and 1 ns units are given, so the
    # read delay stays 3 ns inside the 6.67 ns half cycle. VERBOSE is cleared
    # only to keep a line per access out of the log.
    declaration = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];\n"
    anchor = "  reg  csb0_reg;\n"
    verbose = "parameter VERBOSE = 1 ;"
    for pattern in (declaration, anchor, verbose):
        if text.count(pattern) != 1:
            raise CheckError(f"SRAM model changed, cannot place the fix at {pattern.strip()!r}")
    text = text.replace(declaration, "")
    text = text.replace(anchor, "  " + declaration + anchor)
    text = text.replace(verbose, "parameter VERBOSE = 0 ;")

    path = os.path.join(work, f"{SRAM}.v")
    with open(path, "w") as target:
        target.write("`timescale 1ns / 1ps\n" + text)
    return path


def design_files(work, description, injection):
    path = os.path.join(ROOT, description)
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as source:
        design = json.load(source)
    if design["top"] != "boxelder":
        raise CheckError(f"{description} names top {design['top']}, the testbench expects boxelder")
    files = [os.path.join(ROOT, name) for name in design["files"]]
    print(f"design: {description}, {len(files)} files from {os.path.relpath(os.path.dirname(files[-1]), ROOT)}")
    if injection is None:
        return files

    relative, line = INJECTIONS[injection]
    matches = [name for name in files if name.endswith(os.sep + relative)]
    if len(matches) != 1:
        raise CheckError(f"{description} names {len(matches)} files {relative}")
    original = matches[0]
    with open(original) as source:
        text = source.read()
    if text.count(line) != 1:
        raise CheckError(f"injection {injection} does not match {relative}")
    copy = os.path.join(work, "rtl", os.path.basename(relative))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as target:
        target.write(text.replace(line, ""))
    print(f"injected: {injection} ({line.strip()} removed from a copy of {os.path.relpath(original, ROOT)})")
    return [copy if name == original else name for name in files]


def probe(work, names):
    """Second top that reports each named register of the design while it is unknown after reset."""
    path = os.path.join(work, "four_state_probe.sv")
    with open(path, "w") as target:
        target.write("`timescale 1ns / 1ps\n\nmodule four_state_probe;\n\n")
        target.write("    always @(negedge four_state_tb.clk) begin\n")
        target.write("        if (four_state_tb.core_released) begin\n")
        for name in names:
            signal = f"four_state_tb.dut.{name}"
            target.write(f"            if ($isunknown({signal})) begin\n")
            target.write(f"                four_state_tb.report($sformatf(\"{name} is %0b\", {signal}));\n")
            target.write("            end\n")
        target.write("        end\n    end\n\nendmodule\n")
    return path


# ==============================================================================
# Compile and run
# ==============================================================================

def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s")
    with open(log, "w") as target:
        target.write(result.stdout)
    return result


def simulate(work, files, known):
    # Icarus 12 elaborates the RTL but never leaves time zero
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
        banner = subprocess.run([tool, "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=60).stdout
        version = re.search(r"version (\d+)\.", banner)
        if not version or int(version.group(1)) < ICARUS_MAJOR:
            raise CheckError(f"{tool} is not Icarus Verilog {ICARUS_MAJOR} or later")
    for path in [BENCH, SRAM_MODEL] + CELL_MODELS + files:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    # The clock gate wrapper needs the kit's sdlclkp model. A name given to
    # --known that the design lacks stops the compile.
    sources = [BENCH] + files + [sram_model(work)] + CELL_MODELS
    tops = ["-s", "four_state_tb"]
    if known:
        sources.insert(1, probe(work, known))
        tops += ["-s", "four_state_probe"]
        print("known after reset: " + ", ".join(known))
    image = os.path.join(work, "four_state.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1"] + tops + ["-o", image] + sources
    result = run(command, compile_log, TIMEOUT)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if "error" in line.lower()]
        raise CheckError("compile failed: " + (errors[0] if errors else f"see {compile_log}"))
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    sorry = sum(": sorry: constant selects in always_* processes" in line for line in lines)
    warnings = sum(": warning: " in line for line in lines)
    others = len(lines) - sorry - warnings
    print(f"compiled: {len(sources)} files, {sorry} whole-vector sensitivity notes, "
          f"{warnings} warnings, {others} other messages")

    result = run(["vvp", "-n", image], os.path.join(work, "simulation.log"), TIMEOUT)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}")
    return result.stdout


# ==============================================================================
# Result
# ==============================================================================

SUMMARY = {
    "samples": re.compile(r"^samples core (\d+) ring (\d+)$"),
    "traffic": re.compile(r"^traffic carriers_in (\d+) carriers_out (\d+) ring_bytes (\d+)$"),
    "errors": re.compile(r"^errors (\d+)$"),
}


def judge(output):
    found = {}
    first = {}
    count = {}
    unparsed = []
    for line in output.splitlines():
        match = re.match(r"^ERROR (\d+) ps: (.*)$", line)
        if match:
            message = match.group(2)
            first.setdefault(message, int(match.group(1)))
            count[message] = count.get(message, 0) + 1
            continue
        for key, pattern in SUMMARY.items():
            match = pattern.match(line)
            if match:
                found[key] = [int(value) for value in match.groups()]
                break
        else:
            if not re.match(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$", line):
                unparsed.append(line)
    if unparsed:
        raise CheckError(f"unexpected simulator output: {unparsed[0]}")
    missing = [key for key in SUMMARY if key not in found]
    if missing:
        raise CheckError("simulation ended without its summary (" + ", ".join(missing) + ")")

    core_samples, ring_samples = found["samples"]
    carriers_in, carriers_out, ring_bytes = found["traffic"]
    errors = found["errors"][0]
    print(f"samples: {core_samples} clk, {ring_samples} ring_clk after reset release")
    print(f"traffic: {carriers_in} carriers in, {carriers_out} out, {ring_bytes} ring bytes out")
    for message in sorted(first, key=first.get):
        print(f"  {message}: {count[message]} samples from {first[message] / 1000:.1f} ns")
    print(f"errors: {errors}")

    failures = []
    if errors or sum(count.values()) != errors:
        failures.append("unknown or wrong values at the outputs or in the sampled registers")
    # A run that moved no carrier or ring byte has not checked the outputs
    # it was meant to
    if min(carriers_in, carriers_out, ring_bytes) == 0:
        failures.append("no traffic reached the outputs")
    for failure in failures:
        print(f"failed: {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the RTL after reset")
    parser.add_argument("--design", default="design.json",
                        help="design description, relative to the project's root")
    parser.add_argument("--known", action="append", default=[], metavar="NAME",
                        help="register below the top that must be known after reset, such as u_register_file.null_threshold")
    parser.add_argument("--build", default=BUILD, help="folder of the run-time files")
    parser.add_argument("--inject", choices=sorted(INJECTIONS),
                        help="remove one reset from a run-time copy of the RTL")
    arguments = parser.parse_args()

    work = os.path.join(arguments.build, arguments.inject or "design")
    started = time.monotonic()
    try:
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        files = design_files(work, arguments.design, arguments.inject)
        passed = judge(simulate(work, files, arguments.known))
    except CheckError as error:
        print(f"check cannot run: {error}")
        passed = False
    except Exception as error:
        print(f"check cannot run: {type(error).__name__}: {error}")
        passed = False
    print(f"time: {time.monotonic() - started:.1f} s")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
