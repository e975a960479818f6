#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path


class ChainError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# liberty functions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function '{text}' not understood")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def both():
        factors = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def exclusive():
        factors = [single()]
        while peek() == "^":
            take()
            factors.append(single())
        return ("xor", factors) if len(factors) > 1 else factors[0]

    def single():
        token = take()
        if token == "!":
            node = ("not", single())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"function '{text}' has an open parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise ValueError(f"function '{text}' not understood")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise ValueError(f"function '{text}' not understood")
    return tree


def evaluate(tree, values):
    kind, argument = tree
    if kind == "const":
        return argument
    if kind == "var":
        return values[argument]
    if kind == "not":
        return 1 - evaluate(argument, values)
    results = [evaluate(node, values) for node in argument]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


# liberty cells
LIBERTY_TOKEN = re.compile(
    r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)'
    r'|\bnext_state\s*:\s*"([^"]*)"'
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.link = None
        self.scan_outputs = {}

    def classify(self):
        # a buffer or inverter passes the chain on
        if self.state is None and len(self.inputs) == 1 and len(self.outputs) == 1:
            (output, function), = self.outputs.items()
            if function is not None:
                values = tuple(evaluate(function, {self.inputs[0]: bit}) for bit in (0, 1))
                if values in ((0, 1), (1, 0)):
                    self.link = (self.inputs[0], output, values == (1, 0))

        # a scan flop stores SI while SE is high, whatever the other inputs
        if self.state is None or "SI" not in self.inputs or "SE" not in self.inputs:
            return
        others = [pin for pin in self.inputs if pin not in ("SI", "SE")]
        for output, function in self.outputs.items():
            if function is None:
                continue
            seen = set()
            for others_value in (0, 1):
                values = tuple(
                    self.output_value(function, dict({pin: others_value for pin in others}, SE=1, SI=bit))
                    for bit in (0, 1)
                )
                seen.add(values)
            if seen in ({(0, 1)}, {(1, 0)}):
                self.scan_outputs[output] = seen == {(1, 0)}

    def output_value(self, function, inputs):
        stored = evaluate(self.next_state, inputs)
        return evaluate(function, {self.state[0]: stored, self.state[1]: 1 - stored})


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(read_text(path)):
            name, pin_name, direction, function, state, state_inverse, next_state = match.groups()
            if name:
                cell = cells[name] = Cell(name)
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction and pin:
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
            elif function is not None and pin:
                cell.outputs[pin] = parse_function(function)
            elif state:
                cell.state = (state, state_inverse)
                pin = None
            elif next_state is not None:
                cell.next_state = parse_function(next_state)
    if not cells:
        raise ChainError("no cells in the Liberty files")
    for cell in cells.values():
        cell.classify()
    return cells


# structural verilog as openroad writes it
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path), flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ChainError(f"{self.path}: expected '{expected}', found '{token}' at token {self.index}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
            raise ChainError(f"{self.path}: expected a name, found '{token}' at token {self.index}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ChainError(f"{self.path}: expected a number, found '{token}' at token {self.index}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            constant = re.fullmatch(r"(\d*)'[sS]?[bB]([01xXzZ_]+)", token)
            if not constant:
                raise ChainError(f"{self.path}: constant {token} not understood")
            width, value = constant.groups()
            return ["constant"] * int(width or len(value.replace("_", "")))
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]


def read_netlist(path, modules):
    reader = Reader(path)
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.name())
        modules[module.name] = module
        reader.take("(")
        while reader.peek() != ")":
            reader.name()
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")

        while reader.peek() != "endmodule":
            keyword = reader.peek()
            if keyword in ("input", "output", "inout", "wire"):
                reader.take()
                width = reader.range()
                names = [reader.name()]
                while reader.peek() == ",":
                    reader.take(",")
                    names.append(reader.name())
                reader.take(";")
                for name in names:
                    if width:
                        module.ranges[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                reader.take()
                target = reader.expression(module)
                reader.take("=")
                source = reader.expression(module)
                reader.take(";")
                if len(target) != len(source):
                    raise ChainError(f"{path}: assign of {len(source)} bits to {len(target)}")
                module.assigns += zip(target, source)
            else:
                master = reader.name()
                name = reader.name()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.name()
                    reader.take("(")
                    pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, pins))
        reader.take("endmodule")
    return modules


# chains
def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.blocks = blocks
        self.sinks = {}
        self.flop_outputs = {}
        self.block_outputs = {}
        self.orders = {}
        self.inversions = {}
        self.errors = {}
        self.scan_flops = 0

        for master, name, pins in module.instances:
            if master in cells:
                cell = cells[master]
                if cell.link:
                    source, target, inverted = cell.link
                    if pins.get(source) and pins.get(target):
                        self.sink(pins[source][0], ("link", pins[target][0], inverted))
                if cell.scan_outputs:
                    self.scan_flops += 1
                if cell.scan_outputs and pins.get("SI"):
                    self.sink(pins["SI"][0], ("flop", name))
                    self.flop_outputs[name] = [
                        (pins[pin][0], inverted) for pin, inverted in cell.scan_outputs.items() if pins.get(pin)
                    ]
            elif master in blocks:
                block = blocks[master].module
                for port, net in zip(block.bits("scan_in"), pins.get("scan_in", [])):
                    self.sink(net, ("block", name, master, bit_index(port)))
                self.block_outputs[name] = {
                    bit_index(port): net for port, net in zip(block.bits("scan_out"), pins.get("scan_out", []))
                }
        for target, source in module.assigns:
            self.sink(source, ("link", target, False))

    def sink(self, net, item):
        if net != "constant":
            self.sinks.setdefault(net, []).append(item)

    def reach(self, seeds):
        # every scan input that the seeds drive through buffers, inverters and assigns
        reached = []
        seen = set()
        while seeds:
            net, inverted = seeds.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port and self.module.ports.get("scan_out") == "output":
                reached.append((("port", int(port.group(1))), inverted))
            for item in self.sinks.get(net, []):
                if item[0] == "link":
                    seeds.append((item[1], inverted ^ item[2]))
                else:
                    reached.append((item, inverted))
        return reached

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        seeds = [(start, False)]
        order = []
        seen = set()
        while True:
            reached = self.reach(list(seeds))
            where = f"after {len(order)} flops" if order else f"from {start}"
            if not reached:
                raise ChainError(f"{where}, {' '.join(net for net, _ in seeds)} drives no scan input")
            if len(reached) > 1:
                raise ChainError(f"{where}, the chain forks into {len(reached)} scan inputs")
            (kind, *target), inverted = reached[0]
            if kind == "port":
                if target[0] != chain:
                    raise ChainError(f"{where}, the chain ends on scan_out[{target[0]}]")
                return order, inverted
            if kind == "flop":
                name = target[0]
                if name in seen:
                    raise ChainError(f"{where}, the chain loops back to {name}")
                seen.add(name)
                order.append(name)
                seeds = [(net, inverted ^ flips) for net, flips in self.flop_outputs[name]]
            else:
                name, master, inner = target
                block = self.blocks[master]
                if inner not in block.orders:
                    raise ChainError(f"{where}, chain {inner} of {name} has no length: {block.errors[inner]}")
                if inner not in self.block_outputs[name]:
                    raise ChainError(f"{where}, scan_out[{inner}] of {name} is open")
                order += [f"{name}/{flop}" for flop in block.orders[inner]]
                seeds = [(self.block_outputs[name][inner], inverted ^ block.inversions[inner])]


def trace_level(module, cells, blocks):
    level = Level(module, cells, blocks)
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise ChainError(f"{module.name} has no scan_in or scan_out port")
    for chain in sorted(bit_index(port) for port in module.bits("scan_in")):
        try:
            level.orders[chain], level.inversions[chain] = level.trace(chain)
        except ChainError as error:
            level.errors[chain] = str(error)
    return level


NOISE_BITS = 4096


# the level under test, with its scan pins on the bench, test pins high, functional clocks low and every other
# input on the bench's noise, which changes in every shift cycle: no data input may reach a chain. The resets are
# noise too, since in test mode they bypass their synchronizers and the shift constraints give them no hold check
def write_hookup(module, path):
    chains = len(module.bits("scan_in"))
    lines = [
        "module svu_scan_dut (",
        "  input  logic scan_clk,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  input  logic [{NOISE_BITS - 1}:0] noise,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_dut (",
    ]
    connections = []
    noise = 0
    for port, direction in module.ports.items():
        width = len(module.bits(port))
        if port in ("scan_clk", "scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in ("test_mode", "scan_en"):
            value = f"{{{width}{{1'b1}}}}"
        elif "clk" in port:
            value = f"{{{width}{{1'b0}}}}"
        else:
            value = f"noise[{noise + width - 1}:{noise}]"
            noise += width
        connections.append(f"    .{port}({value})")
    if noise > NOISE_BITS:
        raise ChainError(f"{module.name} has {noise} data input bits, more than the bench's {NOISE_BITS}")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="module of a block that carries chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        for path in arguments.liberty + arguments.netlists:
            if not Path(path).is_file():
                raise ChainError(f"{path} is missing")
        cells = read_liberty(arguments.liberty)
        modules = {}
        for path in arguments.netlists:
            read_netlist(path, modules)
        for name in arguments.block + [arguments.top]:
            if name not in modules:
                raise ChainError(f"no module {name} in {' '.join(arguments.netlists)}")

        blocks = {}
        for name in arguments.block:
            blocks[name] = trace_level(modules[name], cells, {})
        level = trace_level(modules[arguments.top], cells, blocks)
    except (ChainError, ValueError, OSError) as error:
        sys.exit(f"chains: {error}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as chains, open(out / "order.txt", "w") as order:
        for chain in sorted(level.orders.keys() | level.errors.keys()):
            if chain in level.errors:
                chains.write(f"{chain} unknown {level.errors[chain]}\n")
                print(f"chains: {arguments.top} chain {chain}: {level.errors[chain]}")
                continue
            length = len(level.orders[chain])
            chains.write(f"{chain} {length} {int(level.inversions[chain])}\n")
            order.writelines(f"{chain} {flop}\n" for flop in level.orders[chain])
            print(f"chains: {arguments.top} chain {chain}: {length} flops, "
                  f"{'inverted' if level.inversions[chain] else 'not inverted'}")
    own = sum(1 for flops in level.orders.values() for flop in flops if flop in level.flop_outputs)
    print(f"chains: {arguments.top} has {level.scan_flops} scan flops of its own, {own} of them on whole chains")
    write_hookup(modules[arguments.top], out / "svu_scan_dut.sv")


if __name__ == "__main__":
    main()
