#!/usr/bin/env python3
# ============================================================
# scan_shift_chains.py  scan chain trace and shift bench setup
# ============================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "logic", "reg", "supply0", "supply1", "tri")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


# ---------------- netlist reading ----------------

def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(match.group(kind))
        position = match.end()
    return tokens


def bit_indices(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def bit_key(name, index):
    return name if index is None else f"{name}[{index}]"


def constant_bits(token):
    width_text, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    width = int(width_text) if width_text else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' near token {self.index} '{token}'")
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"{self.path}: expected 'module', found '{token}'")
            module = self.parse_module()
            modules[module.name] = module
        return modules

    def parse_module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.parse_declaration(module, token)
            elif token == "assign":
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.parse_instance(module, token)

    def parse_declaration(self, module, kind):
        bounds = None
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            bounds = self.parse_range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in DIRECTIONS:
                module.ports[name] = (kind, bounds)
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: unexpected '{token}' in a declaration of {module.name}")

    def parse_expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.path}: unexpected '{token}' in a concatenation")
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                return [bit_key(token, index) for index in bit_indices(first, last)]
            self.take("]")
            return [bit_key(token, first)]
        if token in module.ranges:
            return [bit_key(token, index) for index in bit_indices(*module.ranges[token])]
        return [token]

    def parse_instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).parse_modules()


# ---------------- cell and model pins ----------------

def read_model_pins(paths):
    masters = {}
    header = re.compile(r"^\s*module\s+(\S+?)\s*[(;#]", re.MULTILINE)
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for direction, bounds, pin in re.findall(
                    r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", body):
                if bounds:
                    msb, lsb = (int(value) for value in re.findall(r"\d+", bounds))
                    pins[pin] = (direction, (msb, lsb))
                else:
                    pins[pin] = (direction, None)
            masters[name] = pins
    return masters


# ---------------- chain trace ----------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.latches = 0
        self.elements = []
        self.error = None
        self.start = None


class Design:
    def __init__(self, module, masters, submodules):
        self.module = module
        self.masters = masters
        self.submodules = submodules
        self.driver = {}
        self.input_bits = set()
        for name, (direction, bounds) in module.ports.items():
            if direction == "input":
                indices = [None] if bounds is None else bit_indices(*bounds)
                for index in indices:
                    self.input_bits.add(bit_key(name, index))
        for instance in module.instances:
            pins = self.pins_of(instance.master)
            if pins is None:
                continue
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{module.name}: {instance.name} connects pin {pin} that {instance.master} lacks")
                direction, bounds = pins[pin]
                if direction != "output":
                    continue
                indices = [None] if bounds is None else bit_indices(*bounds)
                for position, key in enumerate(bits):
                    self.driver[key] = (instance, pin, indices[position] if position < len(indices) else None)
        for left, right in module.assigns:
            self.driver[left] = (None, "assign", right)

    def pins_of(self, master):
        if master in self.submodules:
            return self.submodules[master].module.ports
        return self.masters.get(master)

    def pin_bit(self, instance, pin, index):
        bits = instance.pins.get(pin, [])
        direction, bounds = self.pins_of(instance.master)[pin]
        indices = [None] if bounds is None else bit_indices(*bounds)
        if index not in indices or len(bits) != len(indices):
            return None
        return bits[indices.index(index)]

    def trace(self, chain, key, sub_chains):
        seen = set()
        while True:
            if key in self.input_bits:
                chain.start = key
                chain.elements.reverse()
                return chain
            if key.startswith("1'b"):
                chain.error = f"reaches the constant {key}"
                return chain
            if key in seen:
                chain.error = f"loops back to net {key}"
                return chain
            seen.add(key)
            if key not in self.driver:
                chain.error = f"net {key} has no driver"
                return chain
            instance, pin, index = self.driver[key]
            if instance is None:
                key = index
                continue
            master = instance.master
            if re.match(r"^(BUF|HB\d)", master) and pin == "Y":
                key = self.pin_bit(instance, "A", None)
            elif re.match(r"^INV", master) and pin == "Y":
                chain.inversions += 1
                key = self.pin_bit(instance, "A", None)
            elif re.match(r"^SDFH", master) and pin == "QN":
                chain.flops += 1
                chain.inversions += 1
                chain.elements.append(("flop", instance.name))
                key = self.pin_bit(instance, "SI", None)
                if key is None:
                    chain.error = f"flop {instance.name} has no scan input"
                    return chain
            elif re.match(r"^DLL", master) and pin == "Q":
                chain.latches += 1
                chain.elements.append(("latch", instance.name))
                key = self.pin_bit(instance, "D", None)
            elif master in sub_chains and pin == "scan_out":
                inner = sub_chains[master].get(index)
                if inner is None or inner.error is not None:
                    chain.error = f"enters {instance.name} at scan_out[{index}], whose own chain is broken"
                    return chain
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                chain.latches += inner.latches
                chain.elements.append(("block", f"{instance.name} chain {index}"))
                start_index = int(inner.start.split("[")[1].rstrip("]"))
                key = self.pin_bit(instance, "scan_in", start_index)
            else:
                chain.error = f"reaches {master} {instance.name} pin {pin}, which is no scan element"
                return chain
            if key is None:
                chain.error = f"{master} {instance.name} has an unconnected input on the chain"
                return chain

    def scan_flops(self):
        return [instance for instance in self.module.instances if re.match(r"^SDFH", instance.master)]


def port_width(module, name):
    if name not in module.ports:
        raise NetlistError(f"{module.name} has no port {name}")
    bounds = module.ports[name][1]
    return 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1


def trace_level(design, chain_count, scan_in, scan_out, sub_chains):
    chains = {}
    for index in range(chain_count):
        chain = design.trace(Chain(index), bit_key(scan_out, index), sub_chains)
        expected_start = bit_key(scan_in, index)
        if chain.error is None and chain.start != expected_start:
            chain.error = f"starts at {chain.start}, not at {expected_start}"
        if chain.error is None and chain.flops == 0:
            chain.error = "holds no scan flop"
        chains[index] = chain
    return chains


# A scan flop left out of every chain is reported with the chain that its scan input hangs from, because
# a bypass would otherwise leave a shorter chain that still shifts cleanly.
def unchained_flops(design, chains, scan_in):
    on_chain = {}
    for chain in chains.values():
        for kind, name in chain.elements:
            if kind == "flop":
                on_chain[name] = chain.index
    problems = []
    for instance in design.scan_flops():
        if instance.name in on_chain:
            continue
        key = design.pin_bit(instance, "SI", None)
        if key is None:
            problems.append(f"scan flop {instance.name} is on no chain, and its scan input is unconnected")
            continue
        owner = None
        steps = 0
        while steps < 64:
            steps += 1
            if key in design.input_bits:
                match = re.match(rf"^{re.escape(scan_in)}\[(\d+)\]$", key)
                owner = f"chain {match.group(1)}" if match else None
                break
            if key not in design.driver or design.driver[key][0] is None:
                break
            source, pin, _ = design.driver[key]
            if source.name in on_chain:
                owner = f"chain {on_chain[source.name]}"
                break
            if not re.match(r"^(BUF|HB\d|INV)", source.master):
                break
            key = design.pin_bit(source, "A", None)
            if key is None:
                break
        if owner is None:
            problems.append(f"scan flop {instance.name} is on no chain, and its scan input comes from none")
        else:
            problems.append(f"{owner}: scan flop {instance.name} is on no chain")
    return problems


# ---------------- bench setup ----------------

def write_clock_gates(path, masters_used):
    lines = []
    for master in sorted(masters_used):
        lines += [
            f"module {master} (",
            "  output logic GCLK,",
            "  input  logic ENA,",
            "  input  logic SE,",
            "  input  logic CLK",
            ");",
            "",
            "  logic enable_latched;",
            "",
            "  always_latch begin",
            "    if (!CLK)",
            "      enable_latched = ENA | SE;",
            "  end",
            "",
            "  assign GCLK = CLK & enable_latched;",
            "",
            "endmodule",
            "",
        ]
    Path(path).write_text("\n".join(lines))


def write_bench_setup(directory, top, chains, options):
    functional = []
    connections = []
    for name in top.port_order:
        direction, bounds = top.ports[name]
        width = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
        if name == options.clock:
            value = "shift_clock"
        elif name == options.scan_enable:
            value = "scan_enable"
        elif name == options.test_mode:
            value = "1'b1"
        elif name == options.scan_in:
            value = "scan_in"
        elif name == options.scan_out:
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in options.quiet_clock):
            value = f"{width}'d0"
        else:
            offset = sum(item[1] for item in functional)
            functional.append((name, width))
            value = f"functional_inputs[{offset + width - 1}:{offset}]"
        connections.append(f"    .{name}({value})")
    functional_width = max(1, sum(item[1] for item in functional))

    longest = max(chain.flops for chain in chains.values())
    cycles = 2 * longest + options.margin
    count = len(chains)
    lengths = ", ".join(str(chains[index].flops) for index in range(count))
    parities = ", ".join(str(chains[index].inversions % 2) for index in range(count))
    known = ", ".join("1" if chains[index].error is None else "0" for index in range(count))

    setup = [
        f"localparam int CHAIN_COUNT      = {count};",
        f"localparam int SHIFT_CYCLES     = {cycles};",
        f"localparam int FUNCTIONAL_WIDTH = {functional_width};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};",
        f"localparam bit CHAIN_PARITY [CHAIN_COUNT] = '{{{parities}}};",
        f"localparam bit CHAIN_KNOWN  [CHAIN_COUNT] = '{{{known}}};",
        "",
    ]
    Path(directory, "scan_shift_setup.svh").write_text("\n".join(setup))
    instance = [f"{top.name} dut ("] + [",\n".join(connections)] + [");", ""]
    Path(directory, "scan_shift_dut.svh").write_text("\n".join(instance))
    return cycles


# ---------------- main ----------------

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift bench setup.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--clock", required=True)
    parser.add_argument("--quiet-clock", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    failures = []
    report = []
    masters = read_model_pins(options.models)

    # Clock gate models for the gates that the netlists use
    modules = read_netlist(options.netlist)
    if options.top not in modules:
        raise NetlistError(f"{options.netlist} holds no module {options.top}")
    block_modules = {}
    for path in options.block_netlist:
        block_modules.update(read_netlist(path))
    gates = set()
    for module in list(modules.values()) + list(block_modules.values()):
        gates.update(instance.master for instance in module.instances if re.match(r"^ICG", instance.master))
    write_clock_gates(Path(options.out, "scan_shift_gates.v"), gates)
    masters.update(read_model_pins([Path(options.out, "scan_shift_gates.v")]))

    # Block chains first, so the level's chains can pass through them
    sub_chains = {}
    designs = {}
    for name in options.block:
        if name not in block_modules:
            raise NetlistError(f"no block netlist holds module {name}")
        design = Design(block_modules[name], masters, {})
        designs[name] = design
        width_in = port_width(design.module, options.scan_in)
        width_out = port_width(design.module, options.scan_out)
        if width_in != options.block_chains or width_out != options.block_chains:
            failures.append(f"block {name}: {width_in} scan inputs and {width_out} scan outputs, "
                            f"expected {options.block_chains}")
        sub_chains[name] = trace_level(design, min(width_in, width_out), options.scan_in, options.scan_out, {})

    top_design = Design(modules[options.top], masters, designs)
    designs[options.top] = top_design
    width_in = port_width(top_design.module, options.scan_in)
    width_out = port_width(top_design.module, options.scan_out)
    if width_in != options.chains or width_out != options.chains:
        failures.append(f"level {options.top}: {width_in} scan inputs and {width_out} scan outputs, "
                        f"expected {options.chains}")
    chains = trace_level(top_design, options.chains, options.scan_in, options.scan_out, sub_chains)

    # Every instance needs a model
    for design in designs.values():
        missing = sorted({instance.master for instance in design.module.instances
                          if design.pins_of(instance.master) is None})
        for master in missing:
            failures.append(f"{design.module.name}: no simulation model for {master}")

    # Chain faults and scan flops left out
    for name in options.block:
        for chain in sub_chains[name].values():
            if chain.error is not None:
                failures.append(f"block {name} chain {chain.index}: {chain.error}")
        for problem in unchained_flops(designs[name], sub_chains[name], options.scan_in):
            failures.append(f"block {name} {problem}")
        used = {}
        for chain in chains.values():
            for kind, element in chain.elements:
                if kind == "block":
                    used[element] = used.get(element, 0) + 1
        for instance in top_design.module.instances:
            if instance.master != name:
                continue
            for index in range(len(sub_chains[name])):
                element = f"{instance.name} chain {index}"
                if used.get(element, 0) != 1:
                    failures.append(f"{element} is on {used.get(element, 0)} level chains, expected 1")
    for chain in chains.values():
        if chain.error is not None:
            failures.append(f"chain {chain.index}: {chain.error}")
    failures.extend(unchained_flops(top_design, chains, options.scan_in))

    # Chain table
    for name in options.block:
        for chain in sub_chains[name].values():
            report.append(f"block {name} chain {chain.index}: {chain.flops} flops, {chain.latches} latches, "
                          f"{chain.inversions} inversions")
    for chain in chains.values():
        blocks = [element for kind, element in chain.elements if kind == "block"]
        through = f" through {', '.join(blocks)}" if blocks else ""
        report.append(f"chain {chain.index}: {chain.flops} flops, {chain.latches} latches, "
                      f"{chain.inversions} inversions, parity {chain.inversions % 2}{through}")
    with open(Path(options.out, "scan_shift_chains.txt"), "w") as listing:
        for chain in chains.values():
            listing.write(f"chain {chain.index} {chain.flops} {chain.inversions % 2}"
                          f" {'ok' if chain.error is None else 'broken'}\n")
            for kind, element in chain.elements:
                listing.write(f"  {kind} {element}\n")
        for name in options.block:
            for chain in sub_chains[name].values():
                listing.write(f"block {name} chain {chain.index} {chain.flops} {chain.inversions % 2}"
                              f" {'ok' if chain.error is None else 'broken'}\n")
                for kind, element in chain.elements:
                    listing.write(f"  {kind} {element}\n")

    cycles = write_bench_setup(options.out, top_design.module, chains, options)
    counts = ", ".join(f"{len(design.scan_flops())} in {name}" for name, design in designs.items())
    report.append(f"{len(chains)} chains, scan flops {counts}, {cycles} shift cycles")
    for line in report:
        print(f"INFO  {line}")
    for line in failures:
        print(f"FAIL  {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"FAIL  netlist: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL  chain trace: {type(error).__name__}: {error}")
        sys.exit(2)
