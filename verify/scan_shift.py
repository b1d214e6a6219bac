#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan chains traced and shifted in a gate netlist
# ==============================================================================

import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "verify", "scan_shift_tb.sv")
BUILD = os.path.join(ROOT, "build", "verify", "scan_shift")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBS = os.path.join(PDK_ROOT, "sky130A", "libs.ref")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "sky130hd", "lef")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LEF = os.path.join(ROOT, "build", "flow", "views", f"{SRAM}.lef")
KIT_SRAM_LEF = os.path.join(LIBS, "sky130_sram_macros", "lef", f"{SRAM}.lef")
CELL_LEF = os.path.join(PLATFORM_LEF, "sky130_fd_sc_hd_merged.lef")
TECH_LEF = os.path.join(PLATFORM_LEF, "sky130_fd_sc_hd.tlef")
CELL_MODELS = [
    os.path.join(LIBS, "sky130_fd_sc_hd", "verilog", "primitives.v"),
    os.path.join(LIBS, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
]

# Chains 0 to 7 on clk, chain 8 on ring_clk
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
CHAIN_MAX = 600
EXTRA_CYCLES = 100
SEED = 1
TIMEOUT = {"openroad": 900, "iverilog": 900, "vvp": 1800}

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df\w+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df\w+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")


class CheckError(Exception):
    pass


# ==============================================================================
# Netlist from a database
# ==============================================================================

def write_netlist(database, work):
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    for path in (TECH_LEF, CELL_LEF, SRAM_LEF, database):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    netlist = os.path.join(work, "netlist.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as target:
        target.write(f"read_lef {TECH_LEF}\n")
        target.write(f"read_lef {CELL_LEF}\n")
        target.write(f"read_lef {SRAM_LEF}\n")
        target.write(f"read_db {os.path.abspath(database)}\n")
        target.write(f"write_verilog {netlist}\n")

    log = os.path.join(work, "write_netlist.log")
    result = run(["openroad", "-threads", "1", "-no_init", "-exit", script], log, "openroad")
    if result.returncode != 0 or "[ERROR" in result.stdout or not os.path.isfile(netlist):
        raise CheckError(f"openroad could not write the netlist, see {log}")
    return netlist


def run(command, log, tool):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT[tool])
    except subprocess.TimeoutExpired:
        raise CheckError(f"{tool} timed out after {TIMEOUT[tool]} s")
    with open(log, "w") as target:
        target.write(result.stdout)
    return result


# ==============================================================================
# Pin directions from the LEF
# ==============================================================================

def pin_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = pin = None
    return directions


# ==============================================================================
# Structural Verilog
# ==============================================================================

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
    | (?P<symbol>[()\[\]{}.,;:=])
    | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Netlist:
    """One flat module: instances with pin-to-net-bit connections."""

    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise CheckError(f"unparsed character {match.group()!r} at offset {match.start()}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        self.position = 0
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.masters = {}
        self.spans = {}
        self.assigns = []
        self.parse()

    # Tokens
    def peek(self):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends inside a statement")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, offset = self.peek()
        if expected is not None and value != expected:
            raise CheckError(f"expected {expected!r}, found {value!r} at offset {offset}")
        self.position += 1
        return value

    def take_name(self):
        kind, value, offset = self.peek()
        if kind != "name":
            raise CheckError(f"expected a name, found {value!r} at offset {offset}")
        self.position += 1
        return value

    def take_number(self):
        kind, value, offset = self.peek()
        if kind != "number" or "'" in value:
            raise CheckError(f"expected an index, found {value!r} at offset {offset}")
        self.position += 1
        return int(value)

    # Statements
    def parse(self):
        self.take("module")
        self.module = self.take_name()
        self.take("(")
        while self.peek()[1] != ")":
            self.take_name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                break
            if value in ("input", "output", "inout"):
                self.declaration(value)
            elif value == "wire":
                self.declaration(None)
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                raise CheckError(f"unparsed statement at offset {offset}: {value!r}")
        if self.position != len(self.tokens):
            raise CheckError("text after endmodule; only one flat module is read")

    def declaration(self, direction):
        self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take_number()
            self.take(":")
            low = self.take_number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take_name()
            if bounds:
                self.ranges[name] = bounds
            if direction:
                for bit in self.expand(name):
                    self.ports[bit] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Net bits of a connection, most significant first."""
        kind, value, offset = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", value)
            if not match:
                raise CheckError(f"unsupported constant {value!r} at offset {offset}")
            digits = match.group(2).replace("_", "")
            width = int(match.group(1))
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        name = self.take_name()
        if self.peek()[1] != "[":
            return self.expand(name)
        self.take("[")
        high = self.take_number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_number()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"assign of {len(right)} bits to {len(left)}")
        self.assigns += list(zip(left, right))

    def instance(self):
        start = self.peek()[2]
        master = self.take_name()
        name = self.take_name()
        if name in self.instances:
            raise CheckError(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = pins
        self.masters[name] = master
        self.spans[name] = (start, self.tokens[self.position - 1][2] + 1)


# ==============================================================================
# Chain tracing
# ==============================================================================

class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        for name, pins in netlist.instances.items():
            master = netlist.masters[name]
            if master not in directions:
                raise CheckError(f"cell {master} of {name} is in no LEF")
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin}")
                if direction == "OUTPUT":
                    for bit in bits:
                        self.drive(bit, (name, pin))
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right))

    def drive(self, bit, driver):
        if bit.startswith("1'b"):
            return
        if bit in self.drivers or self.netlist.ports.get(bit) == "input":
            raise CheckError(f"net {bit} has more than one driver")
        self.drivers[bit] = driver

    def pin(self, name, pin):
        bits = self.netlist.instances[name].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def source(self, bit):
        """Scan source of a net: ("flop", name), ("port", port) or ("error", text)."""
        for _ in range(1000):
            if bit is None:
                return ("error", "unconnected")
            if bit.startswith("1'b"):
                return ("error", f"tied to {bit}")
            if self.netlist.ports.get(bit) == "input":
                return ("port", bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return ("error", f"net {bit} is undriven")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            name, pin = driver
            master = self.netlist.masters[name]
            if BUFFER.match(master) and pin == "X":
                bit = self.pin(name, "A")
            elif SCAN_FLOP.match(master) and pin == "Q":
                return ("flop", name)
            else:
                return ("error", f"driven by {master} {name} pin {pin}")
        return ("error", "buffer loop")

    def clock(self, name):
        """Clock port of a flop, through buffers, inverters and clock gates."""
        master = self.netlist.masters[name]
        pin = "CLK_N" if "CLK_N" in self.netlist.instances[name] else "CLK"
        inverted = pin == "CLK_N"
        bit = self.pin(name, pin)
        for _ in range(1000):
            if bit is None or bit.startswith("1'b"):
                return None, f"{master} {name} has no clock"
            if self.netlist.ports.get(bit) == "input" and inverted:
                return None, f"{name} is clocked on the falling edge of {bit}"
            if self.netlist.ports.get(bit) == "input":
                return bit, None
            driver = self.drivers.get(bit)
            if driver is None:
                return None, f"clock net {bit} is undriven"
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell, output = driver
            cell_master = self.netlist.masters[cell]
            if BUFFER.match(cell_master) and output == "X":
                bit = self.pin(cell, "A")
            elif INVERTER.match(cell_master) and output == "Y":
                bit = self.pin(cell, "A")
                inverted = not inverted
            elif CLOCK_GATE.match(cell_master) and output == "GCLK":
                bit = self.pin(cell, "CLK")
            else:
                return None, f"clock of {name} comes from {cell_master} {cell}"
        return None, f"clock of {name} runs in a loop"


def trace(design):
    netlist = design.netlist
    problems = []
    flops = sorted(name for name, master in netlist.masters.items() if SCAN_FLOP.match(master))
    plain = sorted(name for name, master in netlist.masters.items() if PLAIN_FLOP.match(master))
    for name in plain[:5]:
        problems.append(f"flop without a scan input: {netlist.masters[name]} {name}")
    if len(plain) > 5:
        problems.append(f"{len(plain) - 5} more flops without a scan input")

    # Clock of every flop
    clocks = {}
    for name in flops:
        port, problem = design.clock(name)
        if port is None:
            problems.append(problem)
        elif port not in ("clk", "ring_clk"):
            problems.append(f"{name} is clocked from port {port}")
        else:
            clocks[name] = port

    # Scan predecessor of every flop, and the followers of each source
    followers = {}
    for name in flops:
        source = design.source(design.pin(name, "SCD"))
        if source[0] == "error":
            problems.append(f"SCD of {name}: {source[1]}")
            continue
        followers.setdefault(source, []).append(name)
    for source, names in followers.items():
        if len(names) > 1:
            problems.append(f"{source[1]} feeds the scan input of {len(names)} flops")

    # Each chain, from its scan output back to its scan input
    chains = []
    owner = {}
    for index, expected_clock in enumerate(CHAIN_CLOCKS):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
            problems.append(f"chain {index}: ports {scan_in} and {scan_out} are missing")
            chains.append(None)
            continue
        members = []
        source = design.source(scan_out)
        while source[0] == "flop" and source[1] not in members and len(members) <= len(flops):
            members.append(source[1])
            source = design.source(design.pin(source[1], "SCD"))
        members.reverse()
        if source[0] == "error":
            problems.append(f"chain {index} broken after {len(members)} flops from {scan_out}: {source[1]}")
        elif source[0] == "flop":
            problems.append(f"chain {index} runs in a loop through {source[1]}")
        elif source[1] != scan_in:
            problems.append(f"chain {index} reaches {scan_out} from {source[1]}")
        if not members:
            problems.append(f"chain {index} holds no flop")
        if len(members) > CHAIN_MAX:
            problems.append(f"chain {index} holds {len(members)} flops, more than {CHAIN_MAX}")
        domains = sorted({clocks.get(name, "unknown") for name in members})
        if len(domains) > 1:
            problems.append(f"chain {index} mixes flops of {' and '.join(domains)}")
        elif domains and domains[0] != expected_clock:
            problems.append(f"chain {index} is on {domains[0]}, not {expected_clock}")
        for name in members:
            if name in owner:
                problems.append(f"{name} is on chains {owner[name]} and {index}")
            owner[name] = index
        chains.append({"index": index, "members": members,
                       "clock": domains[0] if len(domains) == 1 else ("none" if not domains else "mixed")})

    # Flops that no chain reached
    loose = [name for name in flops if name not in owner]
    for name in loose[:5]:
        problems.append(f"{name} is on no chain")
    if len(loose) > 5:
        problems.append(f"{len(loose) - 5} more flops are on no chain")
    return flops, chains, problems


# ==============================================================================
# Bad inputs
# ==============================================================================

def inject(netlist, chains, name, work):
    """Copy of the netlist with one scan defect, written at run time."""
    def pick(index):
        members = chains[index]["members"]
        return members[len(members) // 2]

    def connection(flop, pin):
        start, end = netlist.spans[flop]
        statement = netlist.text[start:end]
        match = re.search(r"\.%s\s*\(([^()]*)\)" % pin, statement)
        if not match:
            raise CheckError(f"{flop} has no {pin} connection to change")
        return start + match.start(1), start + match.end(1), match.group(1)

    edits = []
    if name == "cut_scd":
        flop = pick(3)
        start, end, _ = connection(flop, "SCD")
        edits.append((start, end, ""))
        description = f"SCD of {flop} (chain 3) left open"
    elif name == "tie_sce":
        flop = pick(5)
        start, end, _ = connection(flop, "SCE")
        edits.append((start, end, "1'b0"))
        description = f"SCE of {flop} (chain 5) tied low"
    elif name == "cross_domains":
        core_flop, ring_flop = pick(0), pick(8)
        core_start, core_end, core_net = connection(core_flop, "SCD")
        ring_start, ring_end, ring_net = connection(ring_flop, "SCD")
        edits += [(core_start, core_end, ring_net), (ring_start, ring_end, core_net)]
        description = f"scan inputs of {core_flop} (chain 0) and {ring_flop} (chain 8) swapped"
    else:
        raise CheckError(f"unknown injection {name}")

    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    path = os.path.join(work, f"netlist_{name}.v")
    with open(path, "w") as target:
        target.write(text)
    print(f"injected: {name}, {description}")
    return path


# ==============================================================================
# Shift simulation
# ==============================================================================

def simulate(netlist_path, chains, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    for path in [BENCH] + CELL_MODELS:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    # Shift mode never reads the macro outputs, so an empty module stands in
    stub = os.path.join(work, f"{SRAM}_stub.v")
    with open(stub, "w") as target:
        target.write(f"module {SRAM} (clk0, csb0, web0, wmask0, addr0, din0, dout0,\n"
                     "    clk1, csb1, addr1, dout1);\n"
                     "    input clk0, csb0, web0, clk1, csb1;\n"
                     "    input [3:0] wmask0;\n"
                     "    input [8:0] addr0, addr1;\n"
                     "    input [31:0] din0;\n"
                     "    output [31:0] dout0, dout1;\n"
                     "endmodule\n")

    longest = max(len(chain["members"]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(SEED)
    pattern = [generator.getrandbits(len(CHAIN_CLOCKS)) for _ in range(cycles)]
    pattern_path = os.path.join(work, "pattern.hex")
    with open(pattern_path, "w") as target:
        target.writelines(f"{word:03x}\n" for word in pattern)
    samples_path = os.path.join(work, "samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)

    image = os.path.join(work, "scan_shift.vvp")
    log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
               "-o", image, BENCH, netlist_path, stub] + CELL_MODELS
    result = run(command, log, "iverilog")
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if "error" in line.lower()]
        raise CheckError("compile failed: " + (errors[0] if errors else f"see {log}"))

    log = os.path.join(work, "simulation.log")
    command = ["vvp", "-n", image, f"+cycles={cycles}", f"+pattern={pattern_path}",
               f"+samples={samples_path}"]
    result = run(command, log, "vvp")
    if result.returncode != 0 or f"shifted {cycles}" not in result.stdout:
        raise CheckError(f"shift simulation did not finish, see {log}")
    with open(samples_path) as source:
        samples = [line.strip() for line in source if line.strip()]
    width = len(CHAIN_CLOCKS)
    if len(samples) != cycles or any(not re.fullmatch(r"[01xXzZ]{%d}" % width, line) for line in samples):
        raise CheckError(f"samples file {samples_path} is malformed")

    # Output bit of cycle k is the input bit of cycle k - length + 1
    print(f"shift: {cycles} cycles of clk and ring_clk at 25 MHz, pattern seed {SEED}")
    failed = False
    for chain in chains:
        index = chain["index"]
        length = len(chain["members"])
        column = width - 1 - index
        mismatches = unknown = 0
        first = None
        for cycle in range(length - 1, cycles):
            expected = "1" if (pattern[cycle - length + 1] >> index) & 1 else "0"
            actual = samples[cycle][column]
            if actual != expected:
                if actual in "01":
                    mismatches += 1
                else:
                    unknown += 1
                first = cycle if first is None else first
        checked = cycles - length + 1
        status = "ok" if first is None else f"first error at cycle {first}"
        print(f"  chain {index}: {checked} bits checked, {mismatches} wrong, {unknown} unknown, {status}")
        failed = failed or first is not None
    return not failed


# ==============================================================================
# Main
# ==============================================================================

def check(netlist_path, work, injection, expected, expected_count):
    directions = pin_directions([CELL_LEF, KIT_SRAM_LEF])
    netlist = Netlist(netlist_path)
    if netlist.module != "boxelder":
        raise CheckError(f"netlist top is {netlist.module}, not boxelder")
    if injection:
        design = Design(netlist, directions)
        flops, chains, problems = trace(design)
        if problems:
            raise CheckError("the netlist fails before the injection: " + problems[0])
        netlist_path = inject(netlist, chains, injection, work)
        netlist = Netlist(netlist_path)

    design = Design(netlist, directions)
    flops, chains, problems = trace(design)
    gates = sum(bool(CLOCK_GATE.match(master)) for master in netlist.masters.values())
    print(f"cells: {len(netlist.instances)}, scan flops {len(flops)}, clock gates {gates}")
    for chain in chains:
        if chain:
            print(f"  chain {chain['index']}: {len(chain['members']):4d} flops on {chain['clock']}")

    # Flops that the revision must hold, such as the ECO's, and their chains
    if expected:
        found = [name for name in flops if fnmatch.fnmatchcase(name, expected)]
        holders = sorted({chain["index"] for chain in chains if chain for name in found if name in chain["members"]})
        print(f"expected: {len(found)} scan flops match {expected}, on chain {', '.join(map(str, holders)) or 'none'}")
        if len(found) != expected_count:
            problems.append(f"{len(found)} scan flops match {expected}, not {expected_count}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("structure: failed, shift not simulated")
        return False
    print(f"structure: {len(chains)} chains, every scan flop on exactly one")
    return simulate(netlist_path, chains, work)


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a netlist")
    parser.add_argument("netlist", help="gate netlist (.v) or placed or routed database (.odb)")
    parser.add_argument("--inject", choices=["cut_scd", "tie_sce", "cross_domains"],
                        help="check a run-time copy of the netlist with one scan defect")
    parser.add_argument("--expect", metavar="PATTERN",
                        help="instance names of scan flops that the netlist must hold, such as 'u_register_file.null_threshold*'")
    parser.add_argument("--expect-count", type=int, default=1, metavar="N",
                        help="number of flops that --expect must match")
    parser.add_argument("--build", default=BUILD, help="folder of the run-time files")
    arguments = parser.parse_args()

    work = os.path.join(arguments.build, arguments.inject or "design")
    started = time.monotonic()
    try:
        os.makedirs(work, exist_ok=True)
        path = arguments.netlist
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
        print(f"input: {path}")
        if path.endswith(".odb"):
            path = write_netlist(path, work)
        passed = check(path, work, arguments.inject, arguments.expect, arguments.expect_count)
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
