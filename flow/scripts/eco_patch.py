#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py
# Functional patch from the base and ECO netlists
# ==============================================================================

import argparse
import hashlib
import re
import sys
from collections import defaultdict

# Two netlists from one flat synthesis differ far beyond the change, because
# ABC maps the whole design at once. Nets are therefore matched by function,
# from random words given to every register, macro and port by name. A
# third of each word is drawn sparse and a third dense, so that wide decodes
# such as a register address are hit often enough to be told apart. A net
# that reads a new register is never matched at all.
WIDTH = 8192
MASK = (1 << WIDTH) - 1

# A net whose word has fewer ones or zeros than this is never matched, so a
# rare decode is copied rather than taken for another rare decode.
RARE = 64

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TRANSPARENT = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")


# ==============================================================================
# Cell library
# ==============================================================================

def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_functions(path):
    functions = {}
    sequential = set()
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|ff_bank|latch|statetable)\s*\(|\s*clock_gating_integrated_cell", line):
                sequential.add(cell)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    compiled = Functions((key, compile_function(text)) for key, text in functions.items() if key[0] not in sequential)
    compiled.masters = {cell for cell, _ in compiled}
    return compiled


class Functions(dict):
    masters = set()


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\)\s*(?=[v(~])", ")&", expression)
    return eval(f"lambda v: ({expression}) & MASK")


# ==============================================================================
# Netlist
# ==============================================================================

TOKEN = re.compile(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][\w$]*)\s*(\[\d+\])?|(\d+'[bh][0-9a-fA-F]+)|([{},])")


def parse_expression(text, widths):
    bits = []
    for match in TOKEN.finditer(text):
        escaped, escaped_bit, plain, plain_bit, constant, symbol = match.groups()
        if symbol:
            continue
        if constant:
            size, value = constant.split("'")
            number = int(value[1:], 16 if value[0] == "h" else 2)
            bits.extend(("const", (number >> index) & 1) for index in reversed(range(int(size))))
            continue
        name = escaped if escaped else plain
        bit = escaped_bit if escaped else plain_bit
        if bit:
            bits.append(("net", name + bit))
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend(("net", f"{name}[{index}]") for index in range(high, low + step, step))
        else:
            bits.append(("net", name))
    return bits


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$", statement)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                name = name.lstrip("\\")
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                names = [f"{name}[{index}]" for index in self.range_of(name)] if high is not None else [name]
                if kind == "input":
                    self.inputs.update(names)
                elif kind == "output":
                    self.outputs.update(names)
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = parse_expression(expression, self.widths)
                if len(bits) == 1 and pin in directions[master]:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[name] = (master, pins)
            for pin, bit in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{path}: {master} has no pin {pin}")
                if bit[0] != "net":
                    continue
                if direction == "OUTPUT":
                    self.driver[bit[1]] = (name, pin)
                else:
                    self.loads[bit[1]].append((name, pin))

    def range_of(self, name):
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return range(high, low + step, step)


# ==============================================================================
# Random simulation
# ==============================================================================

def signature(master, pins, words, directions):
    values = tuple(sorted((pin, words.get(bit[1], 0) if bit[0] == "net" else bit[1])
                          for pin, bit in pins.items() if directions[master][pin] != "OUTPUT"))
    return (re.sub(r"_\d+$", "", master), hash(values))


def random_word(*key):
    seed = hashlib.sha256("/".join(key).encode()).digest()
    word = 0
    for block in range(WIDTH // 256):
        draws = [int.from_bytes(hashlib.sha256(seed + bytes([block, draw])).digest(), "little") for draw in range(3)]
        mode = block % 3
        if mode == 1:
            value = draws[0] & draws[1] & draws[2]
        elif mode == 2:
            value = draws[0] | draws[1] | draws[2]
        else:
            value = draws[1]
        word |= value << (256 * block)
    return word


def key_of(name):
    return SUFFIX.sub("", name)


def is_cut(master, functions):
    return master not in functions.masters


def simulate(netlist, functions, directions, aliases):
    words = {}

    def value(bit):
        if bit[0] == "const":
            return MASK if bit[1] else 0
        return words[bit[1]]

    for net in netlist.inputs:
        words[net] = random_word("port", net)

    order = []
    state = {}
    for start in list(netlist.driver):
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net):
                continue
            state[net] = 1
            stack.append((net, True))
            name, _ = netlist.driver[net]
            master, pins = netlist.instances[name]
            if is_cut(master, functions):
                continue
            for pin, bit in pins.items():
                if directions[master][pin] != "OUTPUT" and bit[0] == "net" and bit[1] in netlist.driver:
                    if state.get(bit[1]) == 1:
                        raise ValueError(f"combinational loop through {bit[1]}")
                    if not state.get(bit[1]):
                        stack.append((bit[1], False))

    for net in order:
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        if is_cut(master, functions):
            words[net] = random_word("cell", aliases.get(key_of(name), key_of(name)), pin)
            continue
        inputs = {input_pin: value(bit) if bit[0] == "const" or bit[1] in words else 0
                  for input_pin, bit in pins.items() if directions[master][input_pin] != "OUTPUT"}
        words[net] = functions[(master, pin)](inputs)
    return words


# ==============================================================================
# Patch
# ==============================================================================

def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Functional patch of the ECO netlist against the base netlist.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--instances", required=True, help="instance names of the database, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base, directions)
    eco = Netlist(arguments.eco, directions)
    with open(arguments.instances) as listing:
        in_database = {line.split()[0].replace("\\", "") for line in listing if line.strip()}

    # Registers by name without Yosys's type suffix
    base_cuts = {key_of(name): name for name, (master, _) in base.instances.items() if is_cut(master, functions)}
    eco_cuts = {key_of(name): name for name, (master, _) in eco.instances.items() if is_cut(master, functions)}
    missing = [key for key in base_cuts if key not in in_database and base_cuts[key] not in in_database]
    if missing:
        raise ValueError(f"{len(missing)} registers or macros of the base netlist are not in the database: {missing[:3]}")

    # Synthesis merges registers with equal inputs, and the two runs need not
    # keep the same one. A register found in one netlist alone takes the word
    # of an equal register, one that both keep or the one that the other kept.
    base_aliases = {}
    eco_aliases = {}
    tried = set()
    for _ in range(4):
        base_words = simulate(base, functions, directions, base_aliases)
        eco_words = simulate(eco, functions, directions, eco_aliases)
        found = 0
        for netlist, words, cuts, others, aliases in ((base, base_words, base_cuts, eco_cuts, base_aliases),
                                                     (eco, eco_words, eco_cuts, base_cuts, eco_aliases)):
            signatures = {}
            for key, name in cuts.items():
                if key not in others:
                    continue
                master, pins = netlist.instances[name]
                signatures.setdefault(signature(master, pins, words, directions), key)
            for key, name in cuts.items():
                if key in others or key in aliases:
                    continue
                master, pins = netlist.instances[name]
                match = signatures.get(signature(master, pins, words, directions))
                if match:
                    aliases[key] = match
                    found += 1
        base_only = defaultdict(list)
        for key, name in base_cuts.items():
            if key not in eco_cuts and key not in base_aliases and key not in eco_aliases.values():
                base_only[re.sub(r"_\d+$", "", base.instances[name][0])].append(key)
        tentative = {}
        for key, name in eco_cuts.items():
            if key in base_cuts or key in eco_aliases or key in tried:
                continue
            tried.add(key)
            candidates = base_only.get(re.sub(r"_\d+$", "", eco.instances[name][0]), [])
            if len(candidates) == 1:
                tentative[key] = candidates[0]
        if tentative:
            trial = simulate(eco, functions, directions, {**eco_aliases, **tentative})
            for key, match in tentative.items():
                eco_master, eco_pins = eco.instances[eco_cuts[key]]
                base_master, base_pins = base.instances[base_cuts[match]]
                if signature(eco_master, eco_pins, trial, directions) == signature(base_master, base_pins, base_words, directions):
                    eco_aliases[key] = match
                    found += 1
        if not found:
            break

    # A word that two different gates of one netlist share stands for a
    # difference that the words missed, so it is never matched
    shared = set()
    for netlist, words in ((base, base_words), (eco, eco_words)):
        seen = set()
        for net, (name, _) in netlist.driver.items():
            if TRANSPARENT.match(netlist.instances[name][0]) or net not in words:
                continue
            if words[net] in seen:
                shared.add(words[net])
            seen.add(words[net])

    # Base nets by word, registers and macros first
    by_word = {}
    for net, word in base_words.items():
        ones = bin(word).count("1")
        if ones < RARE or WIDTH - ones < RARE or net not in base.driver or word in shared:
            continue
        name, pin = base.driver[net]
        if name not in in_database:
            continue
        rank = 0 if is_cut(base.instances[name][0], functions) else 1
        if word not in by_word or rank < by_word[word][0]:
            by_word[word] = (rank, name, pin)

    def base_value(bit):
        if bit[0] == "const":
            return MASK if bit[1] else 0
        return base_words.get(bit[1], 0)

    def eco_value(bit):
        if bit[0] == "const":
            return MASK if bit[1] else 0
        return eco_words.get(bit[1], 0)

    # Endpoints: every input of a register or macro, and the output ports
    changed = []
    new_registers = []
    for key, name in sorted(eco_cuts.items()):
        master, pins = eco.instances[name]
        if key in eco_aliases:
            continue
        if key not in base_cuts:
            new_registers.append(name)
            continue
        base_pins = base.instances[base_cuts[key]][1]
        for pin, bit in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                continue
            if pin not in base_pins or eco_value(bit) != base_value(base_pins[pin]):
                changed.append((base_cuts[key], name, pin))
    # Everything that reads a new register is new logic
    tainted = set()
    stack = [net for net, (name, _) in eco.driver.items() if name in new_registers]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, _ in eco.loads.get(net, []):
            master, pins = eco.instances[name]
            if is_cut(master, functions):
                continue
            stack.extend(bit[1] for pin, bit in pins.items() if directions[master][pin] == "OUTPUT" and bit[0] == "net")
    for key, name in sorted(eco_cuts.items()):
        if key in eco_aliases or key not in base_cuts:
            continue
        master, pins = eco.instances[name]
        for pin, bit in sorted(pins.items()):
            entry = (base_cuts[key], name, pin)
            if bit[0] == "net" and bit[1] in tainted and directions[master][pin] != "OUTPUT" and entry not in changed:
                changed.append(entry)

    for port in sorted(eco.outputs):
        if eco_words.get(port, 0) != base_words.get(port, 0):
            raise ValueError(f"output port {port} changes, which the patch does not handle")

    # Cones, copied back to nets that the database already has
    cells = {}
    nets = {}
    references = {}

    def reference(bit):
        if bit[0] == "const":
            raise ValueError("a constant reaches the patch")
        net = bit[1]
        if net in references:
            return references[net]
        word = eco_words.get(net)
        driver = eco.driver.get(net)
        if driver is None:
            if net in eco.inputs:
                result = ("port", net)
            else:
                raise ValueError(f"{net} has no driver in the ECO netlist")
        elif word in by_word and net not in tainted:
            _, name, pin = by_word[word]
            result = ("pin", db_name(name), pin)
        elif is_cut(eco.instances[driver[0]][0], functions):
            name, pin = driver
            key = eco_aliases.get(key_of(name), key_of(name))
            if name in new_registers:
                result = ("pin", db_name(name), pin)
            elif key in base_cuts:
                result = ("pin", db_name(base_cuts[key]), pin)
            else:
                raise ValueError(f"{name} is neither in the database nor new")
        else:
            name, pin = driver
            master, pins = eco.instances[name]
            copy = f"eco{name}"
            net_name = f"eco_net{name}_{pin}"
            references[net] = ("net", net_name)
            nets[net_name] = copy
            cells[copy] = (master, {})
            for input_pin, input_bit in pins.items():
                if input_pin == pin:
                    continue
                if directions[master][input_pin] == "OUTPUT":
                    raise ValueError(f"{name} has two outputs")
                cells[copy][1][input_pin] = reference(input_bit)
            cells[copy][1][pin] = ("net", net_name)
            return references[net]
        references[net] = result
        return result

    sys.setrecursionlimit(100000)
    rewires = [(name, pin, reference(eco.instances[eco_name][1][pin])) for name, eco_name, pin in changed]
    registers = {}
    for name in new_registers:
        master, pins = eco.instances[name]
        registers[name] = (master, {pin: reference(bit) for pin, bit in pins.items()
                                    if directions[master][pin] != "OUTPUT"})

    def tcl(value):
        return "{" + " ".join("{" + part + "}" for part in value) + "}"

    with open(arguments.out, "w") as patch:
        patch.write("# Written by flow/scripts/eco_patch.py\n\n")
        patch.write("set eco_registers {\n")
        for name, (master, pins) in sorted(registers.items()):
            patch.write(f"    {{{db_name(name)}}} {master} {{{' '.join(f'{pin} {tcl(ref)}' for pin, ref in sorted(pins.items()))}}}\n")
        patch.write("}\n\nset eco_cells {\n")
        for name, (master, pins) in sorted(cells.items()):
            patch.write(f"    {name} {master} {{{' '.join(f'{pin} {tcl(ref)}' for pin, ref in sorted(pins.items()))}}}\n")
        patch.write("}\n\nset eco_rewires {\n")
        for name, pin, ref in rewires:
            patch.write(f"    {{{db_name(name)}}} {pin} {tcl(ref)}\n")
        patch.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"base netlist   {len(base.instances)} instances\n")
        report.write(f"ECO netlist    {len(eco.instances)} instances\n")
        report.write(f"new registers  {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"    {name} {eco.instances[name][0]}\n")
        report.write(f"changed pins   {len(changed)}\n")
        for name, _, pin in changed:
            report.write(f"    {name}/{pin}\n")
        report.write(f"merged         {len(base_aliases)} base and {len(eco_aliases)} ECO registers taken as equal\n")
        report.write(f"copied gates   {len(cells)}\n")
        counts = defaultdict(int)
        for master, _ in cells.values():
            counts[master] += 1
        for master, count in sorted(counts.items()):
            report.write(f"    {count:4d} {master}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
