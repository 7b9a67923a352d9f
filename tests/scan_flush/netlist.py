"""Structural side of the scan shift check: reads the netlists and the cells' Liberty, and traces
the scan chains from each scan_in port to a scan_out port."""
import fnmatch
import gzip
import re
from pathlib import Path


class CheckError(Exception):
    """A check that cannot run: a missing file, or text that cannot be parsed."""


# VERILOG NETLIST
# The subset that OpenROAD's write_verilog uses: port and wire declarations, named port
# connections, concatenations, bit and part selects, constants, and assigns between nets.
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DIRECTIONS = ("input", "output", "inout")


def name_of(token):
    """The net or instance name of an identifier token, with escaped plain names unescaped."""
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE.fullmatch(name) else token
    return token


def plain(name):
    return name[1:] if name.startswith("\\") else name


CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)")


def constant_bits(token):
    size, base, digits = CONSTANT.fullmatch(token).groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "d":
        bits = format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(d * step if d in "xz" else format(int(d, 16), f"0{step}b") for d in digits)
    width = int(size) if size else 32
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # (name, direction, bits) with bits from the most significant
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = []
        self.assigns = []      # (lhs bits, rhs bits)

    def port_bits(self):
        for name, direction, bits in self.ports:
            for bit in bits:
                yield bit, direction, name


class Instance:
    __slots__ = ("name", "token", "cell", "pins")

    def __init__(self, name, token, cell, pins):
        self.name = name
        self.token = token
        self.cell = cell
        self.pins = pins       # pin -> bits from the most significant


class Parser:
    def __init__(self, path):
        self.path = path
        text = COMMENT.sub(" ", Path(path).read_text())
        self.tokens = TOKEN.findall(text)
        self.at = 0

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.at - 8):self.at + 4])
        raise CheckError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ""

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.at += 1
        return token

    def identifier(self):
        token = self.take()
        if not (token.startswith("\\") or SIMPLE.fullmatch(token)):
            self.fail(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.at < len(self.tokens):
            if self.take() != "module":
                self.fail("expected 'module'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(name_of(self.identifier()))
        order = []
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                order.append(name_of(self.identifier()))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        declared = {}
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in DIRECTIONS or token == "wire":
                bus = self.range() if self.peek() == "[" else None
                while True:
                    name = name_of(self.identifier())
                    if bus:
                        module.ranges[name] = bus
                    if token != "wire":
                        declared[name] = (token, self.expand(name, bus))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    self.fail("assign of unequal widths")
                module.assigns.append((lhs, rhs))
            elif token.startswith("\\") or SIMPLE.fullmatch(token):
                module.instances.append(self.instance(module, token))
            else:
                self.fail(f"unexpected '{token}'")
        for name in order:
            if name not in declared:
                raise CheckError(f"{self.path}: port {name} of {module.name} has no direction")
            direction, bits = declared[name]
            module.ports.append((name, direction, bits))
        return module

    @staticmethod
    def expand(name, bus):
        if bus is None:
            return [name]
        msb, lsb = bus
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def instance(self, module, cell):
        if self.peek() == "#":
            self.fail("parameterized instance")
        token = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = name_of(self.identifier())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if bits:
                pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return Instance(plain(name_of(token)), token, name_of(cell), pins)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit():
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = name_of(self.identifier())
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return self.expand(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.expand(name, module.ranges.get(name))


def read_netlist(path):
    if not Path(path).is_file():
        raise CheckError(f"netlist not found: {path}")
    return Parser(path).modules()


# LIBERTY
# Only what the trace needs: pin directions and functions, flip-flop and latch groups, and the
# clock gate's pin roles. Functions are evaluated to tell buffers, inverters and scan polarity.
CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', re.M)
LIBERTY_ITEM = re.compile(
    r'^\s*(?:(pin|bus|ff|latch|statetable|test_cell)\s*\(([^)]*)\)'
    r'|(direction|function|next_state|clocked_on|clock_gating_integrated_cell|clock_gate_clock_pin'
    r'|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)\s*:\s*"?([^;"]*)"?\s*;)', re.M)
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
STD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.direction = {}
        self.function = {}
        self.flags = {}        # pin -> clock_gate_* attributes
        self.ff = None         # (state, inverse state, next_state, clocked_on)
        self.latch = False
        self.icg = False
        self.kind = "logic"
        self.input = self.output = None
        self.clock = None
        self.scan_outputs = {}  # scan flop output pin -> 1 where it inverts SI

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def read_liberty(path, wanted):
    """Cells of one Liberty file whose names are in wanted."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    headers = list(CELL_HEADER.finditer(text))
    if not headers:
        raise CheckError(f"{path}: no cell groups")
    cells = {}
    for number, header in enumerate(headers):
        name = header.group(1)
        if name not in wanted:
            continue
        end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
        cell = Cell(name, path)
        context = None
        for item in LIBERTY_ITEM.finditer(text, header.end(), end):
            group, argument, attribute, value = item.groups()
            if group == "test_cell":
                raise CheckError(f"{path}: {name} has a test_cell group, which this check does not read")
            if group in ("pin", "bus"):
                context = ("pin", argument.strip().strip('"'))
            elif group == "ff":
                state, inverse = (part.strip() for part in argument.split(","))
                cell.ff = [state, inverse, None, None]
                context = ("ff",)
            elif group in ("latch", "statetable"):
                cell.latch = True
                context = None
            elif attribute == "clock_gating_integrated_cell":
                cell.icg = True
            elif context and context[0] == "pin" and attribute == "direction":
                cell.direction[context[1]] = value.strip()
            elif context and context[0] == "pin" and attribute == "function":
                cell.function[context[1]] = value.strip()
            elif context and context[0] == "pin" and attribute.startswith("clock_gate_"):
                cell.flags.setdefault(context[1], set()).add(attribute)
            elif context and context[0] == "ff" and attribute == "next_state":
                cell.ff[2] = value.strip()
            elif context and context[0] == "ff" and attribute == "clocked_on":
                cell.ff[3] = value.strip()
        classify(cell)
        cells[name] = cell
    return cells


def liberty_files(lib_dir, vt):
    files = []
    for group in LIB_GROUPS:
        found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_{VT_TAGS[vt]}_TT_nldm_*.lib*"))
        if len(found) != 1:
            raise CheckError(f"expected one {group} {VT_TAGS[vt]} TT Liberty file in {lib_dir}, found {len(found)}")
        files.append(found[0])
    return files


def read_cells(lib_dir, names):
    """Liberty views of the standard cells and macros in names; names without one are returned."""
    cells = {}
    by_vt = {}
    others = []
    for name in names:
        match = STD_CELL.match(name)
        if match:
            by_vt.setdefault(match.group(1), set()).add(name)
        else:
            others.append(name)
    for vt, wanted in sorted(by_vt.items()):
        for path in liberty_files(lib_dir, vt):
            cells.update(read_liberty(path, wanted))
    missing = sorted(set(names) - set(cells) - set(others))
    if missing:
        raise CheckError(f"no Liberty view for {', '.join(missing[:5])}")
    unknown = []
    for name in others:
        path = Path(lib_dir) / f"{name}.lib"
        if path.is_file():
            found = read_liberty(path, {name})
            if name in found:
                found[name].kind = "macro"
                cells.update(found)
                continue
        unknown.append(name)
    return cells, unknown


# BOOLEAN FUNCTIONS
# Liberty operators from the highest precedence: ' and !, ^, & * and juxtaposition, | and +.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'^&*|+()])")


def evaluate(expression, values):
    tokens = FUNCTION_TOKEN.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise CheckError(f"cannot read the function '{expression}'")
    at = 0

    def primary():
        nonlocal at
        token = tokens[at]
        at += 1
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            if tokens[at] != ")":
                raise CheckError(f"unbalanced function '{expression}'")
            at += 1
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"unknown name {token} in '{expression}'")
        while at < len(tokens) and tokens[at] == "'":
            at += 1
            value = 1 - value
        return value

    def exclusive():
        nonlocal at
        value = primary()
        while at < len(tokens) and tokens[at] == "^":
            at += 1
            value ^= primary()
        return value

    def both():
        nonlocal at
        value = exclusive()
        while at < len(tokens) and tokens[at] not in ("|", "+", ")"):
            if tokens[at] in ("&", "*"):
                at += 1
            value &= exclusive()
        return value

    def either():
        nonlocal at
        value = both()
        while at < len(tokens) and tokens[at] in ("|", "+"):
            at += 1
            value |= both()
        return value

    result = either()
    if at != len(tokens):
        raise CheckError(f"cannot read the function '{expression}'")
    return result


def classify(cell):
    inputs, outputs = cell.inputs(), cell.outputs()
    if cell.icg:
        roles = {flag: pin for pin, flags in cell.flags.items() for flag in flags}
        cell.kind = "icg"
        cell.clock = roles.get("clock_gate_clock_pin")
        cell.output = roles.get("clock_gate_out_pin")
        cell.input = roles.get("clock_gate_enable_pin")
        cell.test = roles.get("clock_gate_test_pin")
        if None in (cell.clock, cell.output, cell.input, cell.test):
            raise CheckError(f"{cell.name}: clock gate pins not all marked")
    elif cell.ff:
        state, inverse, next_state, clocked_on = cell.ff
        if not (next_state and clocked_on):
            raise CheckError(f"{cell.name}: ff group without next_state or clocked_on")
        if clocked_on not in inputs:
            raise CheckError(f"{cell.name}: clocked on '{clocked_on}', not on the rising edge of a pin")
        cell.clock = clocked_on
        cell.kind = "flop"
        if "SI" in inputs and "SE" in inputs:
            cell.kind = "scan_flop"
            cell.scan_outputs = scan_polarity(cell, inputs, outputs)
    elif cell.latch:
        cell.kind = "latch"
    elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.function:
        pin = inputs[0]
        table = tuple(evaluate(cell.function[outputs[0]], {pin: value}) for value in (0, 1))
        if table in ((0, 1), (1, 0)):
            cell.kind = "buffer" if table == (0, 1) else "inverter"
            cell.input, cell.output = pin, outputs[0]


def scan_polarity(cell, inputs, outputs):
    """Output pins that carry the state, each with 1 where it is the inverse of SI in shift."""
    state, inverse, next_state, _ = cell.ff
    flips = set()
    others = [pin for pin in inputs if pin not in ("SE", "SI", cell.clock)]
    for si in (0, 1):
        for combination in range(1 << len(others)):
            values = {pin: (combination >> bit) & 1 for bit, pin in enumerate(others)}
            values.update({"SE": 1, "SI": si, cell.clock: 0})
            flips.add(evaluate(next_state, values) ^ si)
    if len(flips) != 1:
        raise CheckError(f"{cell.name}: with SE high the next state does not follow SI alone")
    flip = flips.pop()
    polarity = {}
    for pin in outputs:
        if pin not in cell.function:
            continue
        table = [evaluate(cell.function[pin], {state: value, inverse: 1 - value}) ^ value for value in (0, 1)]
        if table[0] == table[1]:
            polarity[pin] = flip ^ table[0]
    if not polarity:
        raise CheckError(f"{cell.name}: no output carries the state")
    return polarity


# CHAINS
PORT = -1


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []     # ("flop", instance) or ("block", instance, its chain)
        self.length = 0
        self.parity = 0        # 1 where scan_out is the inverse of the bit shifted in
        self.domains = set()
        self.end = None
        self.problems = []

    def ok(self):
        return not self.problems

    def summary(self):
        blocks = [f"{element[1].name} chain {element[2].index}" for element in self.elements if element[0] == "block"]
        return ", ".join(blocks)


class Level:
    """One module's connectivity, its scan chains and its design-wide scan checks. Blocks are
    instances of modules that were traced before (the hardened slice at the top)."""

    def __init__(self, module, cells, blocks=None, keep=(), expected=None, scan_ports=("scan_in", "scan_out")):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        self.keep = list(keep)
        self.expected = expected or {}
        self.scan_in, self.scan_out = scan_ports
        self.problems = []
        self.connect()
        self.chains = self.trace_all()
        self.check_design()

    # CONNECTIVITY
    def connect(self):
        module = self.module
        parent = {}

        def find(key):
            root = key
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(key, key) != root:
                parent[key], key = root, parent[key]
            return root

        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                a, b = find(left), find(right)
                if a != b:
                    # A port or a constant names the net it joins.
                    if b.startswith("1'b") or self.is_port_bit(a):
                        a, b = b, a
                    parent[a] = b
        self.find = find
        self.drivers = {}
        self.loads = {}
        self.port_net = {}
        self.pin_nets = []
        for bit, direction, _ in module.port_bits():
            net = find(bit)
            self.port_net[bit] = net
            side = self.drivers if direction == "input" else self.loads
            side.setdefault(net, []).append((PORT, bit))
        for number, instance in enumerate(module.instances):
            nets = {}
            directions = self.pin_directions(instance)
            for pin, bits in instance.pins.items():
                names = self.pin_bit_names(instance, pin, len(bits))
                for name, bit in zip(names, bits):
                    net = find(bit)
                    nets[name] = net
                    direction = directions.get(pin) or directions.get(name)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((number, name))
                    elif direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((number, name))
                    else:
                        raise CheckError(f"{instance.name}: pin {pin} of {instance.cell} has no direction")
            self.pin_nets.append(nets)

    def is_port_bit(self, key):
        return any(key in bits for _, _, bits in self.module.ports)

    def pin_directions(self, instance):
        if instance.cell in self.blocks:
            return {name: direction for name, direction, _ in self.blocks[instance.cell].module.ports}
        return self.cells[instance.cell].direction

    def pin_bit_names(self, instance, pin, width):
        if instance.cell in self.blocks:
            for name, _, bits in self.blocks[instance.cell].module.ports:
                if name == pin:
                    if len(bits) != width:
                        raise CheckError(f"{instance.name}: pin {pin} connects {width} bits, the block has {len(bits)}")
                    return bits
            raise CheckError(f"{instance.name}: {instance.cell} has no port {pin}")
        if width == 1 and pin in self.cells[instance.cell].direction:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def kind(self, number):
        cell = self.module.instances[number].cell
        return "block" if cell in self.blocks else self.cells[cell].kind

    def cell(self, number):
        return self.cells.get(self.module.instances[number].cell)

    # TRACING
    def source(self, net, through_gates=False):
        """The port or cell behind a net, through buffers and inverters (and clock gates), with
        the number of inversions on the way modulo 2."""
        parity = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.startswith("1'b"):
                return f"constant {net}", parity
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven net " if not drivers else "multiply driven net ") + plain(net), parity
            number, pin = drivers[0]
            if number == PORT:
                return pin, parity
            kind = self.kind(number)
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = self.pin_nets[number][self.cell(number).input]
            elif through_gates and kind == "icg" and pin == self.cell(number).output:
                net = self.pin_nets[number][self.cell(number).clock]
            else:
                instance = self.module.instances[number]
                return f"{instance.cell} {instance.name}/{pin}", parity
        return f"a loop at {plain(net)}", parity

    def sinks(self, net, parity):
        """Scan inputs reached from a net through buffers and inverters: SI pins, blocks' scan
        inputs and scan_out ports, each with its parity."""
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for number, pin in self.loads.get(net, []):
                if number == PORT:
                    if pin.startswith(self.scan_out + "["):
                        found.append(("port", pin, parity))
                    continue
                kind = self.kind(number)
                if kind in ("buffer", "inverter"):
                    output = self.pin_nets[number].get(self.cell(number).output)
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", number, parity))
                elif kind == "block" and pin in self.block_chains(number):
                    found.append(("block", (number, pin), parity))
        return found

    def block_chains(self, number):
        block = self.blocks[self.module.instances[number].cell]
        return {chain.start: chain for chain in block.chains}

    def trace_all(self):
        names = [bits for name, direction, bits in self.module.ports if name == self.scan_in and direction == "input"]
        outs = [bits for name, direction, bits in self.module.ports if name == self.scan_out and direction == "output"]
        if not names or not outs:
            raise CheckError(f"{self.module.name} has no {self.scan_in} input or {self.scan_out} output")
        chains = []
        self.owner = {}
        for bit in reversed(names[0]):
            index = int(bit[bit.index("[") + 1:-1])
            chain = Chain(index)
            chain.start = bit
            self.trace(chain)
            chains.append(chain)
        reached = {chain.end for chain in chains if chain.end}
        for bit in outs[0]:
            if bit not in reached:
                self.problems.append(f"{bit} is reached by no chain")
        return chains

    def trace(self, chain):
        net = self.port_net[chain.start]
        parity = 0
        where = chain.start
        while True:
            found = self.sinks(net, 0)
            if not found:
                chain.problems.append(f"broken after {where}: its output reaches no SI pin and no {self.scan_out} port")
                return
            if len(found) > 1:
                names = ", ".join(self.describe(item) for item in found[:4])
                chain.problems.append(f"forks after {where} into {len(found)} scan inputs: {names}")
                return
            kind, item, step = found[0]
            parity ^= step
            if kind == "port":
                chain.end = item
                chain.parity = parity
                if item != f"{self.scan_out}[{chain.index}]":
                    chain.problems.append(f"ends at {item}")
                return
            if kind == "flop":
                number = item
                instance = self.module.instances[number]
                if number in self.owner:
                    chain.problems.append(f"runs into {instance.name}, already in chain {self.owner[number]}")
                    return
                self.owner[number] = chain.index
                chain.elements.append(("flop", instance))
                chain.length += 1
                cell = self.cell(number)
                chain.domains.add(self.clock_domain(self.pin_nets[number][cell.clock]))
                outputs = [(pin, polarity) for pin, polarity in cell.scan_outputs.items() if pin in self.pin_nets[number]]
                where = instance.name
            else:
                number, pin = item
                instance = self.module.instances[number]
                inner = self.block_chains(number)[pin]
                key = (number, pin)
                if key in self.owner:
                    chain.problems.append(f"runs into {instance.name} {pin} twice")
                    return
                self.owner[key] = chain.index
                chain.elements.append(("block", instance, inner))
                chain.length += inner.length
                for domain in inner.domains:
                    pin = domain.lstrip("~")
                    if pin not in self.pin_nets[number]:
                        chain.problems.append(f"{instance.name} chain {inner.index} is clocked by {pin}, a pin left open")
                        return
                    chain.domains.add(self.clock_domain(self.pin_nets[number][pin], invert=domain.startswith("~")))
                if not inner.ok() or inner.end is None:
                    chain.problems.append(f"{instance.name} chain {inner.index} fails inside the block")
                    return
                outputs = [(inner.end, inner.parity)]
                where = f"{instance.name}/{inner.end}"
            nets = [(self.pin_nets[number][pin], polarity) for pin, polarity in outputs
                    if pin in self.pin_nets[number]]
            if len(nets) != 1:
                chain.problems.append(f"broken after {where}: {len(nets)} connected scan outputs")
                return
            net, polarity = nets[0]
            parity ^= polarity

    def describe(self, item):
        kind, value, _ = item
        if kind == "port":
            return value
        if kind == "flop":
            return self.module.instances[value].name + "/SI"
        return f"{self.module.instances[value[0]].name}/{value[1]}"

    def clock_domain(self, net, invert=False):
        if not hasattr(self, "clock_memo"):
            self.clock_memo = {}
        if net not in self.clock_memo:
            self.clock_memo[net] = self.source(net, through_gates=True)
        root, parity = self.clock_memo[net]
        return ("~" if parity ^ invert else "") + root

    # DESIGN CHECKS
    def check_design(self):
        instances = self.module.instances
        scan = [n for n in range(len(instances)) if self.kind(n) == "scan_flop"]
        plain_flops = [n for n in range(len(instances)) if self.kind(n) == "flop"]
        latches = [n for n in range(len(instances)) if self.kind(n) == "latch"]
        gates = [n for n in range(len(instances)) if self.kind(n) == "icg"]
        macros = [n for n in range(len(instances)) if self.kind(n) == "macro"]
        self.counts = {"scan flops": len(scan), "plain flops": len(plain_flops), "clock gates": len(gates),
                       "macros": len(macros)}

        def kept(number):
            return any(fnmatch.fnmatchcase(instances[number].name, pattern) for pattern in self.keep)

        def sample(numbers):
            return ", ".join(instances[n].name for n in numbers[:3]) + (", ..." if len(numbers) > 3 else "")

        outside = [n for n in scan if n not in self.owner]
        if outside:
            self.problems.append(f"{len(outside)} scan flops in no chain ({sample(outside)})")
        scan_kept = [n for n in scan if kept(n)]
        if scan_kept:
            self.problems.append(f"{len(scan_kept)} synchronizer flops are scan flops ({sample(scan_kept)})")
        unscanned = [n for n in plain_flops if not kept(n)]
        if unscanned:
            self.problems.append(f"{len(unscanned)} plain flops outside the synchronizers ({sample(unscanned)})")
        if latches:
            self.problems.append(f"{len(latches)} latches outside the chains ({sample(latches)})")
        self.synchronizers = len(plain_flops) - len(unscanned)
        for chain in self.chains:
            synchronizers = [element[1].name for element in chain.elements
                             if element[0] == "flop" and any(fnmatch.fnmatchcase(element[1].name, p) for p in self.keep)]
            if synchronizers:
                chain.problems.append(f"includes synchronizer {synchronizers[0]}")
            if len(chain.domains) > 1:
                chain.problems.append(f"crosses clock domains {', '.join(sorted(chain.domains))}")
            bad = [domain for domain in chain.domains if domain.lstrip("~") not in self.port_names()]
            if bad:
                chain.problems.append(f"clock not traced to a port: {bad[0]}")
            expected = self.expected.get(chain.index)
            if expected and chain.domains and chain.domains != {expected}:
                chain.problems.append(f"on {', '.join(sorted(chain.domains))}, where the flow puts it on {expected}")

        # Scan enables: every chain flop's SE and every clock gate's test pin come from scan_en.
        wrong = {}
        for number in scan + gates:
            cell = self.cell(number)
            pin = "SE" if cell.kind == "scan_flop" else cell.test
            net = self.pin_nets[number].get(pin)
            root, parity = self.source(net) if net else ("nothing", 0)
            if (root, parity) != ("scan_en", 0):
                wrong.setdefault(("~" if parity else "") + root, []).append(number)
        for number in range(len(instances)):
            if self.kind(number) != "block":
                continue
            for pin in ("scan_en", "scan_mode"):
                net = self.pin_nets[number].get(pin)
                root, parity = self.source(net) if net else ("nothing", 0)
                if (root, parity) != (pin, 0):
                    self.problems.append(f"{instances[number].name}/{pin} comes from {root}")
        for root, numbers in wrong.items():
            self.problems.append(f"{len(numbers)} scan enable pins come from {root}, not scan_en ({sample(numbers)})")

    def port_names(self):
        return {bit for bit, _, _ in self.module.port_bits()}
