import collections
import gzip
import json
import random
import re
import sys

WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1
HELD_LOW = ["scan_en"]
INSERTED_PORTS = ["scan_out"]
# Revision B drops error code 3, so bit 1 of these two registers is constant there; the ECO keeps
# the flops, which stay on the clock tree and the chains, with their functional input tied low.
TIED_LOW = ["u_zero_run/finish_code[1]", "u_zero_run/u_assembly/record_code[1]"]
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# Gate nets of either synthesis and the flow's repair nets share names by chance only.
GENERATED_NET = re.compile(r"(^|/)(_\d+_|net\d+|clknet_\S+|\S*_regs)(\[\d+\])?$")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = text[match.end():text.find("\n  cell", match.end()) if "\n  cell" in text[match.end():] else len(text)]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "state": None, "next": None, "clock_gate": False}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
        pin, text = match.group(1), match.group(2)
        direction = re.search(r"direction\s*:\s*(\w+)", text)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
        if direction and direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction and direction.group(1) == "output":
            cell["outputs"][pin] = function.group(1) if function else None
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
    if flop:
        cell["state"] = (flop.group(1), flop.group(2))
        cell["next"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
    cell["clock_gate"] = "clock_gating_integrated_cell" in body
    return cell


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|[01]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            value = expression()
            position += 1
            result = value
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = f"(MASK ^ {result})"
        return result

    def product():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] not in ("+", "|", ")", "^"):
            if tokens[position] in ("*", "&"):
                position += 1
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def expression():
        nonlocal position
        terms = [exclusive()]
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    return eval("lambda v: " + expression(), {"MASK": MASK})


# NETLISTS
class Netlist:
    def __init__(self, path, cells):
        module = json.load(open(path))["modules"]
        top = next(m for m in module.values() if m.get("attributes", {}).get("top"))
        self.ports = top["ports"]
        self.cells = top["cells"]
        self.library = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell["port_directions"]
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                if entry["direction"] == "input":
                    self.driver[bit] = ("", port, index)
                else:
                    self.loads[bit].append(("", port, index))
        self.names = {}
        for name, entry in top["netnames"].items():
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            for index, bit in enumerate(bits):
                bit_name = name if len(bits) == 1 and not offset and not entry.get("upto") else f"{name}[{index + offset}]"
                if isinstance(bit, int) and (bit not in self.names or self.names[bit].startswith("$") or "$" in self.names[bit]):
                    self.names[bit] = bit_name
        self.by_name = {name: bit for bit, name in self.names.items()}
        self.registers = {}
        for name, cell in self.cells.items():
            if self.library[cell["type"]]["state"]:
                self.registers[REGISTER_SUFFIX.sub("", name)] = name
        self.register_of = {name: register for register, name in self.registers.items()}

    def rename_register(self, register, new):
        name = self.registers.pop(register)
        self.registers[new] = name
        self.register_of[name] = new

    def unread(self, name):
        outputs = [b for p, bits in self.cells[name]["connections"].items()
                   if self.cells[name]["port_directions"][p] == "output" for b in bits]
        return not any(self.loads.get(b) for b in outputs)

    def kind(self, name):
        return self.library[self.cells[name]["type"]]

    def simulate(self, sources, overrides=None):
        overrides = overrides or {}
        value = {"0": 0, "1": MASK, "x": 0, "z": 0}
        order = []

        def evaluate(bit):
            stack = [bit]
            while stack:
                top = stack[-1]
                if top in value:
                    stack.pop()
                    continue
                if top in overrides:
                    value[top] = overrides[top]
                    stack.pop()
                    continue
                driver = self.driver.get(top)
                if driver is None:
                    value[top] = sources(("undriven", top))
                    stack.pop()
                    continue
                name, pin, index = driver
                if name == "":
                    value[top] = sources(("port", pin, index))
                    stack.pop()
                    continue
                cell = self.cells[name]
                kind = self.kind(name)
                if kind["state"]:
                    state = sources(("register", self.register_of[name]))
                    inputs = {kind["state"][0]: state, kind["state"][1]: MASK ^ state}
                    value[top] = compile_cached(kind["outputs"][pin])(inputs)
                    stack.pop()
                    continue
                if kind["clock_gate"] or kind["outputs"].get(pin) is None:
                    value[top] = sources(("macro", name, pin, index))
                    stack.pop()
                    continue
                pending = [b for p in kind["inputs"] for b in cell["connections"].get(p, []) if b not in value]
                if pending:
                    stack.extend(pending)
                    continue
                inputs = {p: value[cell["connections"][p][0]] for p in kind["inputs"] if p in cell["connections"]}
                value[top] = compile_cached(kind["outputs"][pin])(inputs)
                order.append(top)
                stack.pop()

        for bit in list(self.driver) + list(self.loads):
            evaluate(bit)
        self.order = {bit: position for position, bit in enumerate(order)}
        return value

    def next_state(self, name, value):
        cell = self.cells[name]
        kind = self.kind(name)
        inputs = {p: value[cell["connections"][p][0]] for p in kind["inputs"] if p in cell["connections"]}
        return compile_cached(kind["next"])(inputs)

    def compare_points(self, value):
        points = {}
        for register, name in self.registers.items():
            points[("register", register)] = self.next_state(name, value)
        for port, entry in self.ports.items():
            if entry["direction"] == "output" and port not in INSERTED_PORTS:
                for index, bit in enumerate(entry["bits"]):
                    points[("output", port, index)] = value[bit]
        for name, cell in self.cells.items():
            kind = self.kind(name)
            macro = not kind["state"] and any(kind["outputs"].get(p) is None for p, d in cell["port_directions"].items() if d == "output")
            if kind["clock_gate"] or macro:
                for pin, direction in cell["port_directions"].items():
                    if direction != "input" or pin in ("CLK", "clk") or (kind["clock_gate"] and pin == "SE"):
                        continue
                    for index, bit in enumerate(cell["connections"].get(pin, [])):
                        points[("input", name, pin, index)] = value[bit]
        return points

    def cone(self, bit):
        cells = set()
        stack = [bit]
        while stack:
            driver = self.driver.get(stack.pop())
            if not driver or not driver[0] or driver[0] in cells or self.kind(driver[0])["state"]:
                continue
            cells.add(driver[0])
            cell = self.cells[driver[0]]
            stack.extend(b for p in self.kind(driver[0])["inputs"] for b in cell["connections"].get(p, []))
        return cells

    def fanout(self, bits):
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, pin, index in self.loads.get(bit, []):
                if name == "" or self.kind(name)["state"] or self.kind(name)["clock_gate"]:
                    continue
                for output, bits_out in self.cells[name]["connections"].items():
                    if self.cells[name]["port_directions"][output] == "output":
                        stack.extend(bits_out)
        return seen


_compiled = {}


def compile_cached(text):
    if text not in _compiled:
        _compiled[text] = compile_function(text)
    return _compiled[text]


# RANDOM STATES
# Each port, register and macro output gets the same value in both netlists. A quarter of the
# patterns is uniform; the rest lean towards 0 or 1, so that compares of wide counters with small
# constants are met.
class Sources:
    def __init__(self, held):
        self.values = {}
        self.held = held

    def __call__(self, key):
        if key[0] == "port" and key[1] in self.held:
            return 0
        if key not in self.values:
            generator = random.Random(repr(key))
            quarter = WIDTH // 4
            uniform = generator.getrandbits(quarter)
            sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
            mixed = generator.getrandbits(quarter) & generator.getrandbits(quarter)
            self.values[key] = uniform | (sparse << quarter) | (dense << 2 * quarter) | (mixed << 3 * quarter)
        return self.values[key]


# RTL MODEL
# Signals of the zero-run decoder and its assembly buffer that the patch is written in, computed
# from the registers as the RTL of either revision defines them.
class Model:
    def __init__(self, sources):
        self.sources = sources
        self.signals = {}
        self.build()

    def register(self, name):
        return MASK ^ self.sources(("register", name))

    def vector(self, name, width):
        return [self.register(f"{name}[{i}]") for i in range(width)]

    def signal(self, name):
        if name.startswith("~"):
            return MASK ^ self.signals[name[1:]]
        return self.signals[name]

    def build(self):
        select = lambda s, a, b: (s & b) | ((MASK ^ s) & a)

        def at_most(bits, value):
            if value < 0:
                return 0
            result = MASK
            for i, bit in enumerate(bits):
                result = ((MASK ^ bit) | result) if value >> i & 1 else ((MASK ^ bit) & result)
            return result

        # TOKEN FIELD
        field_pointer = self.vector("u_zero_run/field_pointer", 7)
        window = self.vector("u_zero_run/window_low", 64) + self.vector("u_zero_run/window_high", 64)
        stage = [select(field_pointer[6], window[k], window[(k + 64) % 128]) for k in range(80)]
        for bit, width, shift in ((5, 48, 32), (4, 32, 16), (3, 24, 8), (2, 20, 4), (1, 18, 2)):
            stage = [select(field_pointer[bit], stage[k], stage[k + shift]) for k in range(width)]
            self.signals.update({f"rotate_{shift}[{k}]": v for k, v in enumerate(stage)})
        token_field = [select(field_pointer[0], stage[k], stage[k + 1]) for k in range(17)]
        index = self.vector("u_zero_run/index", 6)
        carry = MASK
        for i in range(4):
            carry = (index[i] & token_field[i + 2]) | ((index[i] | token_field[i + 2]) & carry)
        self.signals["run_carry_4"] = carry
        self.signals.update({f"field_pointer[{i}]": v for i, v in enumerate(field_pointer)})
        self.signals.update({f"token_field[{k}]": v for k, v in enumerate(token_field)})
        self.signals.update({f"index[{i}]": v for i, v in enumerate(index)})
        remaining = [self.register("u_zero_run/_3576_")] + self.vector("u_zero_run/remaining", 11)[1:]
        self.signals.update({f"remaining[{i}]": v for i, v in enumerate(remaining)})

        # POINTER
        # Revision A's select: pointer + 6 on a run code, the pointer itself on the reserved
        # code, pointer + 17 otherwise.
        pointer = self.vector("u_zero_run/pointer", 7)
        code_first = code_second = 0
        for value in range(128):
            match = MASK
            for i in range(7):
                match &= pointer[i] if value >> i & 1 else MASK ^ pointer[i]
            code_first |= match & window[value]
            code_second |= match & window[(value + 1) % 128]

        def plus(value):
            result, carry = [], 0
            for i, bit in enumerate(pointer):
                constant = MASK if value >> i & 1 else 0
                result.append(bit ^ constant ^ carry)
                carry = (bit & constant) | (bit & carry) | (constant & carry)
            return result

        run = code_first & (MASK ^ code_second)
        for i, (run_sum, literal_sum) in enumerate(zip(plus(6), plus(17))):
            self.signals[f"pointer_next[{i}]"] = ((run & run_sum) | (code_first & code_second & pointer[i])
                                                  | ((MASK ^ code_first) & literal_sum))
        self.signals.update({f"pointer[{i}]": v for i, v in enumerate(pointer)})
        self.signals["code_first"] = code_first
        self.signals["code_second"] = code_second

        # FILL STALL AND LOAD
        pending = self.vector("u_zero_run/u_assembly/pending", 8)
        fill_row = index[3:]
        fill_stall = 0
        for row in range(8):
            for back in range(min(row, 2) + 1):
                fill_stall |= at_most(fill_row, row - back) & (MASK ^ at_most(fill_row, row - back - 1)) & pending[row]
        self.signals["fill_stall_a"] = fill_stall
        decoding = self.register("u_zero_run/decoding")
        finishing = self.register("u_zero_run/finishing")
        finish_take = finishing & (MASK ^ self.register("u_zero_run/u_assembly/record_valid"))
        self.signals["load"] = self.register("u_zero_run/queued") & (
            finish_take | ((MASK ^ decoding) & (MASK ^ finishing)))
        self.signals["decoding"] = decoding
        self.signals["finishing_hold"] = finishing & (MASK ^ finish_take)

        # FILL REGISTER
        self.signals["write_done"] = self.register("u_zero_run/u_assembly/write_done")
        for name, register, width, low in (("write_row", "write_index", 6, 3), ("write_end_row", "write_end_row", 4, 0),
                                           ("pending", "pending", 8, 0), ("clear_rows", "clear_rows", 8, 0)):
            bits = self.vector(f"u_zero_run/u_assembly/{register}", width)[low:]
            self.signals.update({f"{name}[{i}]": v for i, v in enumerate(bits)})


# RECIPES
# Hand patches of nets of revision A, each a few cells in RTL terms. An operand is "old" (the net's
# revision A value), a signal of the model (found among the layout's nets, "~" for the inverse),
# "net:" a net of the layout by name, or "cell:" an earlier cell of a recipe. A target is a net by
# "name:", the layout's net that carries a signal of revision A by "signal:", or the input of a
# register by "pin:". What no recipe covers is copied from revision B's netlist.
# Revision B differs from revision A on escape tokens alone, so most recipes keep revision A's
# value and select revision B's for an escape. The token field and the code bits come out of the
# rotation late in the cycle, so they enter each recipe last, and the cells are LVT.
Z = "u_zero_run/revision_b_"


def local(prefix, operand):
    if operand.startswith("cell:") and "/" not in operand:
        return f"cell:{prefix}{operand[5:]}"
    return operand


def cell(name, master, **pins):
    return (Z + name, master + "_ASAP7_75t_L", {pin: local(Z, v) for pin, v in pins.items()})


# An escape that fails by overrunning the block or by value, otherwise revision A's input.
def on_escape_error(target, name):
    return (target, [cell(name, "AO221x2", A1="cell:escape_token", A2="cell:over", B1="cell:escape_token_n", B2="old",
                          C="cell:escape_token_short")])


def on_escape(target, name, value):
    return (target, [cell(name, "AO22x2", A1="cell:escape_token", A2=value, B1="cell:escape_token_n", B2="old")])


# Bit 4 and up of the payload left take the escape's borrow; the borrow's early part, from the
# registers, enters ahead of the escape and the advance.
def payload_bit(bit, borrow):
    return (f"pin:u_zero_run/remaining[{bit}]", borrow + [
        cell(f"remaining_step_{bit}", "OR3x1", A="cell:escape_payload_n", B="cell:advance_n", C=f"cell:borrow_{bit}"),
        cell(f"remaining_{bit}", "XNOR2x2", A="old", B=f"cell:remaining_step_{bit}")])


# Row r of the assembly buffer is reached by the registered fill when the fill starts at or below
# it and ends above it.
A = "u_zero_run/u_assembly/revision_b_"


def assembly_cell(name, master, **pins):
    return (A + name, master + "_ASAP7_75t_L", {pin: local(A, v) for pin, v in pins.items()})


def held_row(row, starts, ends):
    return assembly_cell(f"held_{row}", "AND5x1", A="write_done", B=starts, C=ends, D="pending[%d]" % row,
                         E="~clear_rows[%d]" % row)


RECIPES = [
    # FILL HOLD
    # The fill stall gains the hold of a registered fill whose rows are still pending and not
    # being cleared. The hold comes from registers, so it replaces the inverter behind revision
    # A's stall.
    ("name:u_zero_run/fill_stall", [
        assembly_cell("starts_0", "AND3x1", A="~write_row[0]", B="~write_row[1]", C="~write_row[2]"),
        assembly_cell("starts_1", "AND2x2", A="~write_row[1]", B="~write_row[2]"),
        assembly_cell("starts_2", "OA21x2", A1="~write_row[1]", A2="~write_row[0]", B="~write_row[2]"),
        assembly_cell("starts_4", "AO21x2", A1="~write_row[1]", A2="~write_row[0]", B="~write_row[2]"),
        assembly_cell("starts_5", "OR2x2", A="~write_row[2]", B="~write_row[1]"),
        assembly_cell("starts_6", "OR3x1", A="~write_row[2]", B="~write_row[1]", C="~write_row[0]"),
        assembly_cell("ends_low", "NAND2x1", A="~write_end_row[0]", B="~write_end_row[1]"),
        assembly_cell("ends_high", "NAND2x1", A="~write_end_row[2]", B="~write_end_row[3]"),
        assembly_cell("ends_0", "OR2x2", A="cell:ends_low", B="cell:ends_high"),
        assembly_cell("ends_1", "NAND3x1", A="~write_end_row[3]", B="~write_end_row[2]", C="~write_end_row[1]"),
        assembly_cell("ends_2_low", "OR2x2", A="~write_end_row[1]", B="~write_end_row[0]"),
        assembly_cell("ends_2", "NAND3x1", A="~write_end_row[3]", B="~write_end_row[2]", C="cell:ends_2_low"),
        assembly_cell("ends_3", "NAND2x1", A="~write_end_row[3]", B="~write_end_row[2]"),
        assembly_cell("ends_4_low", "AO21x2", A1="~write_end_row[1]", A2="~write_end_row[0]", B="~write_end_row[2]"),
        assembly_cell("ends_4", "NAND2x1", A="~write_end_row[3]", B="cell:ends_4_low"),
        assembly_cell("ends_5_low", "OR2x2", A="~write_end_row[2]", B="~write_end_row[1]"),
        assembly_cell("ends_5", "NAND2x1", A="~write_end_row[3]", B="cell:ends_5_low"),
        assembly_cell("ends_6_low", "OR3x1", A="~write_end_row[2]", B="~write_end_row[1]", C="~write_end_row[0]"),
        assembly_cell("ends_6", "NAND2x1", A="~write_end_row[3]", B="cell:ends_6_low"),
        held_row(0, "cell:starts_0", "cell:ends_0"),
        held_row(1, "cell:starts_1", "cell:ends_1"),
        held_row(2, "cell:starts_2", "cell:ends_2"),
        held_row(3, "~write_row[2]", "cell:ends_3"),
        held_row(4, "cell:starts_4", "cell:ends_4"),
        held_row(5, "cell:starts_5", "cell:ends_5"),
        held_row(6, "cell:starts_6", "cell:ends_6"),
        assembly_cell("held_7", "AND4x1", A="write_done", B="write_end_row[3]", C="pending[7]", D="~clear_rows[7]"),
        assembly_cell("held_low", "OR4x1", A="cell:held_0", B="cell:held_1", C="cell:held_2", D="cell:held_3"),
        assembly_cell("held_high", "OR4x1", A="cell:held_4", B="cell:held_5", C="cell:held_6", D="cell:held_7"),
        assembly_cell("write_held", "OR2x2", A="cell:held_low", B="cell:held_high"),
        assembly_cell("write_held_n", "NOR2x1", A="cell:held_low", B="cell:held_high"),
        assembly_cell("fill_stall", "NAND2x2", A="~fill_stall_a", B="cell:write_held_n"),
    ]),
    # ESCAPE COUNT
    # The count is token field bits 7:2. Revision A's rotation forms bit 7 only gated into the
    # literal value, so its last stage is rebuilt from the rotation's bits 7 and 8. Bit i of the
    # index and the count propagates (exclusive or) and generates a carry. The advance comes late
    # too, behind the stall's wide fanout.
    ("name:u_zero_run/fill_end[4]", [
        # Revision A's advance and code select drive wide or critical nets, so the patch forms
        # its own copies.
        cell("advance_n", "OR2x2", A="~decoding", B="net:u_zero_run/fill_stall"),
        cell("load_reset_n", "NAND2x1", A="~load", B="net:reset_n"),
        cell("short_low", "AND4x1", A="~remaining[3]", B="~remaining[4]", C="~remaining[5]", D="~remaining[6]"),
        cell("short_high", "AND4x1", A="~remaining[7]", B="~remaining[8]", C="~remaining[9]", D="~remaining[10]"),
        cell("short", "AND2x2", A="cell:short_low", B="cell:short_high"),
        cell("short_n", "NAND2x1", A="cell:short_low", B="cell:short_high"),
        cell("fits_good", "NOR2x1", A="cell:advance_n", B="cell:short"),
        cell("escape", "NOR2x1", A="~token_field[0]", B="~token_field[1]"),
        cell("escape_n", "OR2x4", A="~token_field[0]", B="~token_field[1]"),
        cell("escape_payload_n", "OR2x2", A="~token_field[0]", B="~token_field[1]"),
        cell("escape_token", "NOR3x2", A="cell:escape_n", B="cell:advance_n", C="cell:load_reset_n"),
        cell("escape_token_n", "OR3x4", A="cell:escape_n", B="cell:advance_n", C="cell:load_reset_n"),
        cell("escape_load_n", "OR3x1", A="cell:escape_payload_n", B="cell:advance_n", C="load"),
        cell("token_field_7", "AO22x2", A1="field_pointer[0]", A2="rotate_2[8]", B1="~field_pointer[0]", B2="rotate_2[7]"),
        # Each field bit is taken in the polarity that revision A forms, so that no inverter
        # follows the rotation.
        cell("generate_0", "NOR2x1", A="~index[0]", B="~token_field[2]"),
        cell("propagate_1", "XNOR2x2", A="~index[1]", B="token_field[3]"),
        cell("generate_1", "AND2x2", A="index[1]", B="token_field[3]"),
        cell("propagate_2", "XOR2x2", A="~index[2]", B="~token_field[4]"),
        cell("generate_2", "NOR2x1", A="~index[2]", B="~token_field[4]"),
        cell("propagate_3", "XOR2x2", A="~index[3]", B="~token_field[5]"),
        cell("generate_3", "NOR2x1", A="~index[3]", B="~token_field[5]"),
        cell("propagate_4", "XNOR2x2", A="~index[4]", B="token_field[6]"),
        cell("propagate_5", "XNOR2x2", A="~index[5]", B="cell:token_field_7"),
        cell("generate_5", "AND2x2", A="index[5]", B="cell:token_field_7"),
        cell("carry_low_1", "AO21x2", A1="cell:propagate_1", A2="cell:generate_0", B="cell:generate_1"),
        cell("generate_low", "AO21x2", A1="cell:propagate_2", A2="cell:carry_low_1", B="cell:generate_2"),
        cell("generate_3_low", "AO21x2", A1="cell:propagate_3", A2="cell:generate_low", B="cell:generate_3"),
        # Field bits 6 and 7 come last, so bits 4 and 5 carry by majority.
        # The run end's carry into bit 4 is revision A's.
        cell("carry_5", "MAJx2", A="index[4]", B="token_field[6]", C="run_carry_4"),
        cell("carry_6", "MAJx2", A="index[5]", B="cell:token_field_7", C="cell:carry_5"),
        cell("sum_4", "XNOR2x2", A="cell:propagate_4", B="~run_carry_4"),
        cell("sum_5", "XOR2x2", A="cell:propagate_5", B="cell:carry_5"),
        # The carry out of bit 5 is the end of the block: the count overruns the room left (63
        # less the index) or fills it. Without the carry in, it is the overrun alone.
        cell("carry_6_n", "AOI21x1", A1="cell:propagate_5", A2="cell:carry_5", B="cell:generate_5"),
        cell("generate_4_low", "MAJx2", A="index[4]", B="token_field[6]", C="cell:generate_3_low"),
        cell("over", "MAJx2", A="index[5]", B="cell:token_field_7", C="cell:generate_4_low"),
        cell("over_n", "AOI21x1", A1="cell:propagate_5", A2="cell:generate_4_low", B="cell:generate_5"),
        cell("fill_end_4", "AO22x2", A1="cell:escape", A2="cell:sum_4", B1="cell:escape_n", B2="old"),
    ]),
    ("name:u_zero_run/fill_end[5]", [
        cell("fill_end_5", "AO22x2", A1="cell:escape", A2="cell:sum_5", B1="cell:escape_n", B2="old"),
    ]),
    ("name:u_zero_run/fill_end[6]", [
        cell("fill_end_6", "AO22x2", A1="cell:escape", A2="cell:carry_6", B1="cell:escape_n", B2="old"),
    ]),
    # POINTER
    # The escape leg is pointer + 8 where revision A held the pointer, so bits 3 and up of the
    # select's result take the carry of that sum. Bit 5 is formed inverted in revision A, and an
    # exclusive or serves either polarity.
    ("signal:pointer_next[3]", [
        cell("code_escape_n", "NAND2x2", A="code_first", B="code_second"),
        cell("pointer_next_3", "XNOR2x2", A="old", B="cell:code_escape_n"),
    ]),
    ("signal:pointer_next[4]", [
        cell("pointer_step_4", "OR2x2", A="cell:code_escape_n", B="~pointer[3]"),
        cell("pointer_next_4", "XNOR2x2", A="old", B="cell:pointer_step_4"),
    ]),
    ("signal:pointer_next[5]", [
        cell("pointer_step_5", "OR3x1", A="cell:code_escape_n", B="~pointer[3]", C="~pointer[4]"),
        cell("pointer_next_5", "XNOR2x2", A="old", B="cell:pointer_step_5"),
    ]),
    # TOKEN CHECKS
    # An escape fails when it does not fit in the payload (8 bits) or its count overruns the
    # block, and it ends the block when it fails or fills it.
    ("pin:u_zero_run/token_failed", [
        cell("escape_token_short", "AND2x2", A="cell:escape_token", B="cell:short"),
    ] + on_escape_error("", "token_failed")[1]),
    on_escape_error("pin:u_zero_run/finish_error", "finish_error"),
    on_escape_error("pin:u_zero_run/finish_code[2]", "finish_code_2"),
    on_escape("pin:u_zero_run/finish_code[0]", "finish_code_0", "cell:short"),
    ("pin:u_zero_run/decoding", [
        cell("escape_token_fits", "AND2x2", A="cell:escape_token", B="cell:short_n"),
        cell("decoding", "AO22x2", A1="cell:escape_token_fits", A2="cell:carry_6_n", B1="cell:escape_token_n", B2="old"),
    ]),
    ("pin:u_zero_run/finishing", [
        cell("short_hold", "OR2x2", A="cell:short", B="finishing_hold"),
        cell("finishing", "AO222x2", A1="cell:escape_token", A2="cell:carry_6", B1="cell:escape_token", B2="cell:short_hold",
             C1="cell:escape_token_n", C2="old"),
    ]),
    on_escape("pin:u_zero_run/index[4]", "index_4", "cell:sum_4"),
    on_escape("pin:u_zero_run/index[5]", "index_5", "cell:sum_5"),
    # The fill register takes a good token, and a held fill, as done. Revision A's good token
    # stands for every token but an escape, which fits the payload and does not overrun.
    ("pin:u_zero_run/u_assembly/write_done", [
        cell("escape_fits", "AND3x1", A="cell:escape", B="cell:fits_good", C="net:reset_n"),
        cell("other_reset", "AND2x2", A="cell:escape_n", B="net:reset_n"),
        assembly_cell("held_reset", "AND2x2", A="cell:write_held", B="net:reset_n"),
        assembly_cell("write_done", "AO221x2", A1=f"cell:{Z}escape_fits", A2=f"cell:{Z}over_n",
                      B1=f"cell:{Z}other_reset", B2="net:u_zero_run/token_good", C="cell:held_reset"),
    ]),
    # A held fill marks no row; the rows that stay pending keep their mark.
] + [
    (f"pin:u_zero_run/u_assembly/pending[{row}]", [
        assembly_cell(f"keep_{row}", "AND2x2", A=f"pending[{row}]", B=f"~clear_rows[{row}]"),
        assembly_cell(f"pending_{row}", "OA21x2", A1=f"cell:keep_{row}", A2="cell:write_held_n", B="old"),
    ]) for row in range(8)
] + [
    # The pointer bits that revision A's select result reaches only inside their register inputs.
    ("pin:u_zero_run/pointer[3]", [
        cell("pointer_load_3", "OR3x1", A="cell:code_escape_n", B="cell:advance_n", C="cell:load_reset_n"),
        cell("pointer_3", "XNOR2x2", A="old", B="cell:pointer_load_3"),
    ]),
    ("pin:u_zero_run/pointer[4]", [
        cell("pointer_load_4", "OR4x1", A="cell:code_escape_n", B="cell:advance_n", C="cell:load_reset_n", D="~pointer[3]"),
        cell("pointer_4", "XNOR2x2", A="old", B="cell:pointer_load_4"),
    ]),
    ("pin:u_zero_run/pointer[6]", [
        cell("pointer_carry_6", "OR4x1", A="cell:load_reset_n", B="~pointer[3]", C="~pointer[4]", D="~pointer[5]"),
        cell("pointer_load_6", "OR3x1", A="cell:code_escape_n", B="cell:advance_n", C="cell:pointer_carry_6"),
        cell("pointer_6", "XNOR2x2", A="old", B="cell:pointer_load_6"),
    ]),
    ("pin:u_zero_run/field_pointer[6]", [
        cell("field_pointer_carry_6", "OR4x1", A="load", B="~pointer[3]", C="~pointer[4]", D="~pointer[5]"),
        cell("field_pointer_step_6", "OR3x1", A="cell:code_escape_n", B="cell:advance_n", C="cell:field_pointer_carry_6"),
        cell("field_pointer_6", "XNOR2x2", A="old", B="cell:field_pointer_step_6"),
    ]),
    # PAYLOAD LEFT
    # An escape takes 8 bits off the payload left, where revision A kept it: bit 3 flips, and each
    # bit above flips where those below it down to bit 3 are all zero.
    ("pin:u_zero_run/remaining[3]", [
        cell("remaining_3", "XNOR2x2", A="old", B="cell:escape_load_n"),
    ]),
    payload_bit(4, [cell("borrow_4", "NAND2x1", A="~load", B="~remaining[3]")]),
    payload_bit(5, [cell("borrow_5", "NAND3x1", A="~load", B="~remaining[3]", C="~remaining[4]")]),
    payload_bit(6, [cell("zeros_6", "AND3x1", A="~remaining[3]", B="~remaining[4]", C="~remaining[5]"),
                    cell("borrow_6", "NAND2x1", A="~load", B="cell:zeros_6")]),
] + [
    payload_bit(bit, [cell(f"zeros_{bit}", "AND2x2", A=f"cell:zeros_{bit - 1}", B=f"~remaining[{bit - 1}]"),
                      cell(f"borrow_{bit}", "NAND2x1", A="~load", B=f"cell:zeros_{bit}")]) for bit in range(7, 11)
]


# Registers that synthesis left unnamed are paired in order within their module.
def pair_registers(layout, synth):
    pairs = []
    only_layout = collections.defaultdict(list)
    only_synth = collections.defaultdict(list)
    for register in layout.registers:
        if register not in synth.registers and register not in TIED_LOW:
            only_layout[register.rsplit("/", 1)[0]].append(register)
    for register, name in synth.registers.items():
        if register not in layout.registers and not synth.unread(name):
            only_synth[register.rsplit("/", 1)[0]].append(register)
    number = lambda register: [int(n) for n in re.findall(r"\d+", register.rsplit("/", 1)[-1])] + [register]
    for module, registers in only_synth.items():
        if len(registers) != len(only_layout.get(module, [])):
            continue
        for register, layout_register in zip(sorted(registers, key=number), sorted(only_layout[module], key=number)):
            synth.rename_register(register, layout_register)
            pairs.append((register, layout_register))
    return pairs


# Nets of the layout by value, either polarity, best first: registers and ports, then gates, then
# buffers.
class Table:
    def __init__(self, layout, value, excluded):
        self.entries = collections.defaultdict(list)
        for bit, signal in value.items():
            if not isinstance(bit, int) or bit in excluded or bit not in layout.driver:
                continue
            driver = layout.driver[bit][0]
            if driver and layout.kind(driver)["clock_gate"]:
                continue
            rank = 0 if driver == "" or layout.kind(driver)["state"] else (
                2 if layout.cells[driver]["type"].startswith("BUF") else 1)
            reference = ("layout", layout.names.get(bit, str(bit)))
            self.entries[signal].append((rank, 0, bit, reference))
            self.entries[MASK ^ signal].append((rank, 1, bit, reference))
        for entries in self.entries.values():
            entries.sort(key=lambda entry: entry[:2])

    def add(self, signal, reference):
        self.entries[signal].insert(0, (0, 0, None, reference))
        self.entries[MASK ^ signal].append((0, 1, None, reference))

    def find(self, signal, forbidden):
        for rank, polarity, bit, reference in self.entries.get(signal, []):
            if bit is None or bit not in forbidden:
                return reference, polarity
        return None, None


def main():
    layout_path, synth_path, patch_path, report_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    layout = Netlist(layout_path, library)
    synth = Netlist(synth_path, library)
    sources = Sources(HELD_LOW)
    report = []

    def note(line):
        report.append(line)
        print(line, flush=True)

    # SIGNATURES
    note(f"registers paired in order: {pair_registers(layout, synth)}")
    layout_value = layout.simulate(sources)
    layout_order = layout.order
    synth_value = synth.simulate(sources)
    layout_points = layout.compare_points(layout_value)
    synth_points = synth.compare_points(synth_value)
    note(f"compare points: revision B {len(synth_points)}, layout {len(layout_points)}")
    unread = [p[1] for p in synth_points if p not in layout_points]
    note(f"registers of revision B that the layout lacks (unread): {len(unread)}")
    changed = sorted(p for p in synth_points if p in layout_points and synth_points[p] != layout_points[p])
    note(f"changed compare points: {len(changed)}")
    for point in changed:
        name = synth.registers.get(point[1]) if point[0] == "register" else None
        size = len(synth.cone(synth.cells[name]["connections"]["D"][0])) if name else 0
        note(f"  {point} revision B cone {size} cells")
    model = Model(sources)

    # RECIPE TARGETS
    held_bits = [b for port in HELD_LOW for b in layout.ports[port]["bits"]]
    base_forbidden = layout.fanout(held_bits)
    for name in TIED_LOW:
        base_forbidden |= layout.fanout(layout.cells[layout.registers[name]]["connections"]["QN"])
    original = Table(layout, layout_value, base_forbidden)
    targets = []
    for target, recipe in RECIPES:
        kind, name = target.split(":", 1)
        if kind == "name":
            bit = layout.by_name[name]
        elif kind == "pin":
            bit = layout.cells[layout.registers[name]]["connections"]["D"][0]
            if len(layout.loads[bit]) != 1:
                raise SystemExit(f"the input of {name} is shared")
        else:
            reference, polarity = original.find(model.signal(name), set())
            if reference is None:
                raise SystemExit(f"no net of the layout carries {name}")
            bit = layout.by_name[reference[1]]
        targets.append({"bit": bit, "name": layout.names[bit], "recipe": recipe, "kind": kind})
    cell_value = {}
    overrides = {}
    current = layout_value
    reached = set()
    for target in targets:
        if target["bit"] in reached:
            current = layout.simulate(sources, overrides)
            reached = set()
        for cell_name, master, pins in target["recipe"]:
            inputs = {}
            for pin, operand in pins.items():
                if operand == "old":
                    inputs[pin] = current[target["bit"]]
                elif operand.startswith("cell:"):
                    inputs[pin] = cell_value[operand[5:]]
                elif operand.startswith("net:"):
                    bit = layout.by_name[operand[4:]]
                    inputs[pin] = overrides.get(bit, current[bit])
                else:
                    inputs[pin] = model.signal(operand.split(":")[-1])
            cell_value[cell_name] = compile_cached(library[master]["outputs"]["Y"])(inputs)
        target["value"] = cell_value[target["recipe"][-1][0]]
        synth_bit = synth.by_name.get(target["name"]) if target["kind"] == "name" else None
        if synth_bit is not None and synth_value[synth_bit] != target["value"]:
            note(f"recipe for {target['name']} differs from revision B's net")
        overrides[target["bit"]] = target["value"]
        reached |= layout.fanout([target["bit"]])
    patched_value = layout.simulate(sources, overrides)

    # NAMED NETS
    # A named net that reaches no register, output or macro any more needs no patch.
    live = set()
    stack = [b for name in layout.registers.values() for b in layout.cells[name]["connections"]["D"]]
    stack += [b for entry in layout.ports.values() if entry["direction"] == "output" for b in entry["bits"]]
    stack += [b for name, cell in layout.cells.items() if layout.kind(name)["clock_gate"] or cell["type"].startswith("fakeram")
              for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input" for b in bits]
    while stack:
        bit = stack.pop()
        if bit in live:
            continue
        live.add(bit)
        driver = layout.driver.get(bit)
        if bit in overrides or not driver or not driver[0] or layout.kind(driver[0])["state"]:
            continue
        stack.extend(b for p in layout.kind(driver[0])["inputs"] for b in layout.cells[driver[0]]["connections"].get(p, []))
    candidates = []
    for bit, name in synth.names.items():
        if ("$" in name or GENERATED_NET.search(name) or name not in layout.by_name
                or name.split("[")[0] in INSERTED_PORTS):
            continue
        layout_bit = layout.by_name[name]
        driver = layout.driver.get(layout_bit, ("",))[0]
        if (driver and not layout.kind(driver)["state"] and layout_bit in live
                and synth_value[bit] != patched_value[layout_bit]):
            candidates.append((layout_order.get(layout_bit, 0), name, layout_bit, bit))
    for _, name, layout_bit, synth_bit in sorted(candidates):
        if patched_value[layout_bit] != synth_value[synth_bit]:
            overrides[layout_bit] = synth_value[synth_bit]
            targets.append({"bit": layout_bit, "name": name, "synth": synth_bit})
            patched_value = layout.simulate(sources, overrides)
    note(f"nets redefined: {[t['name'] for t in targets]}")

    # REGISTER INPUTS
    patched_points = layout.compare_points(patched_value)
    for point in sorted(synth_points):
        if point not in layout_points or synth_points[point] == patched_points[point]:
            continue
        if point[0] == "register" and point[1] in TIED_LOW:
            continue
        if point[0] != "register":
            raise SystemExit(f"unpatched compare point {point}")
        cell = synth.cells[synth.registers[point[1]]]
        targets.append({"pin": layout.registers[point[1]], "name": point[1], "synth": cell["connections"]["D"][0]})
    note(f"register inputs redefined: {[t['name'] for t in targets if 'pin' in t]}")

    # CUTS
    # A target's logic may read what earlier targets drive, never what it or a later one drives,
    # and nets behind the held scan enable are constant here only.
    table = Table(layout, patched_value, base_forbidden)
    later = set()
    for target in reversed(targets):
        if "bit" in target:
            later |= layout.fanout([target["bit"]])
        target["forbidden"] = set(later) if "bit" in target else set()

    cells = []
    counter = collections.Counter()
    cuts = {}
    made = {}
    inverted = {}

    def add_cell(name, master, connections):
        cells.append((name, master, connections))
        counter[master] += 1

    def layout_net(signal, module, forbidden):
        reference, polarity = table.find(signal, forbidden)
        if reference is None:
            return None
        if polarity:
            if reference not in inverted:
                name = f"{module}revision_b_inverter_{len(cells)}"
                inverted[reference] = ("new", name)
                add_cell(name, "INVx1_ASAP7_75t_R", {"A": reference, "Y": ("new", name)})
            return inverted[reference]
        return reference

    def net_for(bit, module, forbidden):
        if bit in made:
            return made[bit]
        signal = synth_value[bit]
        reference, polarity = table.find(signal, forbidden)
        driver = synth.driver.get(bit)
        if reference is not None and (polarity == 0 or driver is None or driver[0] == ""
                                      or synth.kind(driver[0])["state"]
                                      or synth.cells[driver[0]]["type"].startswith(("INV", "BUF"))):
            made[bit] = layout_net(signal, module, forbidden)
            return made[bit]
        if driver is None or driver[0] == "" or synth.kind(driver[0])["state"]:
            raise SystemExit(f"no net of the layout for {synth.names.get(bit, bit)}")
        name = driver[0]
        if synth.cells[name]["type"].startswith("BUF"):
            made[bit] = net_for(synth.cells[name]["connections"]["A"][0], module, forbidden)
            return made[bit]
        cell = synth.cells[name]
        prefix = name.rsplit("/", 1)[0] + "/" if "/" in name else module
        output = ("new", f"{prefix}revision_b_net_{len(made)}")
        made[bit] = output
        connections = {}
        for pin in synth.kind(name)["inputs"]:
            if pin in cell["connections"]:
                connections[pin] = net_for(cell["connections"][pin][0], prefix, forbidden)
        connections[driver[1]] = output
        add_cell(f"{prefix}revision_b_{len(cells)}", cell["type"], connections)
        return output

    # CELLS
    for target in targets:
        module = target["name"].rsplit("/", 1)[0] + "/" if "/" in target["name"] else ""
        before = len(cells)
        if "recipe" in target:
            for cell_name, master, pins in target["recipe"]:
                connections = {"Y": ("new", cell_name)}
                for pin, operand in pins.items():
                    if operand == "old":
                        connections[pin] = ("old", target["name"])
                    elif operand.startswith("cell:"):
                        connections[pin] = ("new", operand[5:])
                    elif operand.startswith("net:"):
                        connections[pin] = ("layout", operand[4:])
                    else:
                        connections[pin] = layout_net(model.signal(operand), module, target["forbidden"])
                        if connections[pin] is None:
                            raise SystemExit(f"no net of the layout carries {operand}")
                        cuts[operand] = table.find(model.signal(operand), target["forbidden"])
                add_cell(cell_name, master, connections)
                table.add(cell_value[cell_name], ("new", cell_name))
            target["source"] = ("new", target["recipe"][-1][0])
        else:
            target["source"] = net_for(target["synth"], module, target["forbidden"])
        if "bit" in target:
            table.add(target["value"] if "value" in target else synth_value[target["synth"]],
                      ("layout", target["name"]))
        note(f"  {target['name']}: {len(cells) - before} cells")
    note(f"cells added: {len(cells)} {dict(sorted(counter.items()))}")
    note("signals read from the layout (net, inverted):")
    for operand, (reference, polarity) in sorted(cuts.items()):
        note(f"  {operand}: {reference[1]}{' inverted' if polarity else ''}")
    for target in targets:
        if target.get("kind") == "signal":
            note(f"  target {target['name']} carries a signal of revision A")

    # CHECK
    final_points = layout.compare_points(layout.simulate(sources, overrides))
    for point in final_points:
        if point[0] == "register" and "pin" in next((t for t in targets if t["name"] == point[1]), {}):
            continue
        if point in synth_points and final_points[point] != synth_points[point]:
            if not (point[0] == "register" and point[1] in TIED_LOW):
                raise SystemExit(f"patched layout differs at {point}")

    # PATCH
    with open(patch_path, "w") as patch:
        for target in targets:
            if "bit" in target:
                patch.write(f"patch_split {{{target['name']}}}\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {{{kind} {net}}}" for pin, (kind, net) in sorted(connections.items()))
            # Verilog keeps cells and nets in one name space.
            if ("new", name) in connections.values():
                name += "_gate"
            patch.write(f"patch_cell {{{name}}} {master} {{{pins}}}\n")
        for target in targets:
            kind, source = target["source"]
            if "bit" in target:
                patch.write(f"patch_net {{{target['name']}}} {{{kind} {source}}}\n")
            else:
                patch.write(f"patch_pin {{{target['pin']}}} D {{{kind} {source}}}\n")
        for register in TIED_LOW:
            patch.write(f"tie_low {{{layout.registers[register]}}} D\n")
    with open(report_path, "w") as output:
        output.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
