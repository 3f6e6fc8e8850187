"""Structural check behind the setup false path from scan_in: every bit reaches registers only at the SI pins of
scan flops whose SE is the scan_enable port.

    python3 scripts/scan_in_cone.py --top bcu/final.v --tile bcu_tile/final.v --out build/checks/scan_in_cone
"""

import argparse
import bisect
import re
import sys
from collections import deque
from pathlib import Path

TOP = "bcu"
TILE = "bcu_tile"
SCAN_IN = "scan_in"
SCAN_ENABLE = "scan_enable"

# ASAP7 cell families by the start of the master name; in each of them the pins in OUTPUTS drive
# and every other pin is a load
FAMILIES = (
    ("buffer", re.compile(r"BUF|HB")),
    ("inverter", re.compile(r"INV|CKINVDC")),
    ("scan flop", re.compile(r"SDF[HL]")),
    ("flop", re.compile(r"DFF|ASYNC_DFF|DHL|DLL")),
    ("clock gate", re.compile(r"ICG")),
    ("tie", re.compile(r"TIE")),
    ("gate", re.compile(r"X?N?AND|X?N?OR|AOI?|OAI?|A2O1A1|O2A1O1|MAJ|FA|HA")),
)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SUMMARY_NAMES = 3


class CannotRun(Exception):
    pass


class Constant(str):
    pass


def count(number, noun, plural=None):
    return f"{number} {noun}" if number == 1 else f"{number} {plural or noun + 's'}"


def family_of(cell):
    for family, pattern in FAMILIES:
        if pattern.match(cell):
            return family
    return None


def full(scope, name):
    return name if scope is None else f"{scope}/{name}"


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>\S)
""", re.X | re.S)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "assign"}


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end

    def is_word(self, word):
        return self.kind == "name" and self.text == word

    def is_symbol(self, symbol):
        return self.kind == "symbol" and self.text == symbol

    @property
    def identifier(self):
        if self.kind == "escaped":
            return self.text[1:]
        if self.kind == "name" and self.text not in KEYWORDS:
            return self.text
        return None


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append(Token(kind, match.group(), match.start(), match.end()))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "d":
        binary = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        binary = "".join(digit * size if digit in "xz?" else bin(int(digit, 16))[2:].zfill(size)
                         for digit in digits)
    if width:
        binary = binary.zfill(int(width))[-int(width):]
    return [Constant(f"1'b{digit.replace('?', 'z')}") for digit in binary]


class Instance:
    def __init__(self, name, cell, connections, line):
        self.name = name
        self.cell = cell
        self.connections = connections
        self.line = line
        self.pins = {}


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parent = {}
        self.constants = {}
        self.pins_on_net = {}
        self.ports_on_net = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        left, right = self.ranges[name]
        step = -1 if left >= right else 1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, name):
        if name in self.ranges or name in self.directions:
            return [bit for bit in self.bits(name) if bit in self.directions]
        # ports written bit by bit as escaped names
        pattern = re.compile(rf"{re.escape(name)}\[(\d+)\]")
        indices = [int(match.group(1)) for match in map(pattern.fullmatch, self.directions) if match]
        return [f"{name}[{index}]" for index in sorted(indices, reverse=True)]


class Reader:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text(errors="replace")
        self.newlines = [index for index, character in enumerate(self.text) if character == "\n"]
        self.tokens = tokenize(self.text)

    def line(self, token):
        return bisect.bisect_left(self.newlines, token.start) + 1

    def failure(self, statement, reason="cannot read"):
        first, last = statement[0], statement[-1]
        text = " ".join(self.text[first.start:last.end].split())
        if len(text) > 120:
            text = text[:117] + "..."
        return CannotRun(f"{self.path}:{self.line(first)}: {reason} '{text}'")

    def statements(self):
        statement = []
        for token in self.tokens:
            if not statement and token.is_word("endmodule"):
                yield [token]
                continue
            statement.append(token)
            if token.is_symbol(";"):
                yield statement
                statement = []
        if statement:
            raise self.failure(statement, "no closing semicolon in")

    def read(self):
        modules = {}
        module = None
        for statement in self.statements():
            first = statement[0]
            if module is None:
                if not first.is_word("module"):
                    raise self.failure(statement)
                module = self.header(statement)
                if module.name in modules:
                    raise self.failure(statement, "second definition of the module in")
                modules[module.name] = module
            elif first.is_word("endmodule"):
                self.check_ports(module, statement)
                module = None
            else:
                self.body(module, statement)
        if module is not None:
            raise CannotRun(f"{self.path}: module {module.name} has no endmodule")
        return modules

    def header(self, statement):
        name = statement[1].identifier if len(statement) > 2 else None
        if name is None:
            raise self.failure(statement)
        module = Module(name, self.path, self.line(statement[0]))
        rest = statement[2:-1]
        if not rest:
            return module
        if not (rest[0].is_symbol("(") and rest[-1].is_symbol(")")) or len(rest) % 2 == 0:
            raise self.failure(statement)
        for position, token in enumerate(rest[1:-1]):
            if position % 2 == 0 and token.identifier is not None:
                module.ports.append(token.identifier)
            elif position % 2 == 1 and token.is_symbol(","):
                continue
            else:
                raise self.failure(statement)
        return module

    def check_ports(self, module, statement):
        for port in module.ports:
            if not module.port_bits(port):
                raise self.failure(statement, f"port {port} of {module.name} has no direction before")

    def body(self, module, statement):
        first = statement[0]
        try:
            if first.kind == "name" and first.text in ("input", "output", "inout"):
                self.declaration(module, statement[1:-1], first.text)
            elif first.is_word("wire") or first.is_word("tri"):
                self.declaration(module, statement[1:-1], None)
            elif first.is_word("assign"):
                self.assignment(module, statement[1:-1])
            elif first.identifier is not None:
                self.instance(module, statement[:-1])
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise self.failure(statement) from None

    def declaration(self, module, tokens, direction):
        if tokens and tokens[0].is_word("wire"):
            tokens = tokens[1:]
        span = None
        if tokens and tokens[0].is_symbol("["):
            if not (tokens[2].is_symbol(":") and tokens[4].is_symbol("]")):
                raise ValueError
            span = (int(tokens[1].text), int(tokens[3].text))
            tokens = tokens[5:]
        if not tokens:
            raise ValueError
        for position, token in enumerate(tokens):
            if position % 2 == 1:
                if not token.is_symbol(","):
                    raise ValueError
                continue
            name = token.identifier
            if name is None:
                raise ValueError
            if span is not None:
                module.ranges[name] = span
            if direction is not None:
                for bit in module.bits(name):
                    module.directions[bit] = direction

    def expression(self, module, tokens, position):
        token = tokens[position]
        if token.is_symbol("{"):
            bits = []
            position += 1
            while True:
                more, position = self.expression(module, tokens, position)
                bits += more
                if tokens[position].is_symbol(","):
                    position += 1
                    continue
                if not tokens[position].is_symbol("}"):
                    raise ValueError
                return bits, position + 1
        if token.kind == "constant":
            return constant_bits(token.text), position + 1
        if token.kind == "number":
            return [Constant(f"1'b{int(token.text) & 1}")], position + 1
        name = token.identifier
        if name is None:
            raise ValueError
        position += 1
        if position < len(tokens) and tokens[position].is_symbol("["):
            left = int(tokens[position + 1].text)
            right = left
            if tokens[position + 2].is_symbol(":"):
                right = int(tokens[position + 3].text)
                position += 2
            if not tokens[position + 2].is_symbol("]"):
                raise ValueError
            step = -1 if left >= right else 1
            return [f"{name}[{index}]" for index in range(left, right + step, step)], position + 3
        return module.bits(name), position

    def assignment(self, module, tokens):
        position = 0
        while True:
            left, position = self.expression(module, tokens, position)
            if not tokens[position].is_symbol("="):
                raise ValueError
            right, position = self.expression(module, tokens, position + 1)
            if len(left) != len(right) or any(isinstance(bit, Constant) for bit in left):
                raise ValueError
            module.assigns.append((left, right))
            if position == len(tokens):
                return
            if not tokens[position].is_symbol(","):
                raise ValueError
            position += 1

    def instance(self, module, tokens):
        cell, name = tokens[0].identifier, tokens[1].identifier
        if name is None or not tokens[2].is_symbol("(") or not tokens[-1].is_symbol(")"):
            raise ValueError
        connections = []
        position = 3
        end = len(tokens) - 1
        while position < end:
            if not tokens[position].is_symbol("."):
                raise ValueError
            pin = tokens[position + 1].identifier
            if pin is None or not tokens[position + 2].is_symbol("("):
                raise ValueError
            position += 3
            bits = []
            if not tokens[position].is_symbol(")"):
                bits, position = self.expression(module, tokens, position)
            if not tokens[position].is_symbol(")"):
                raise ValueError
            connections.append((pin, bits))
            position += 1
            if position < end:
                if not tokens[position].is_symbol(",") or position + 1 == end:
                    raise ValueError
                position += 1
        if name in module.instances:
            raise ValueError
        module.instances[name] = Instance(name, cell, connections, self.line(tokens[0]))


def read_netlist(path):
    if not Path(path).is_file():
        raise CannotRun(f"no netlist at {path}")
    return Reader(path).read()


# connectivity

def bind(module, tile=None):
    # without the tile's netlist a tile instance is bound like a macro
    for instance in module.instances.values():
        tiled = tile is not None and instance.cell == TILE
        for pin, bits in instance.connections:
            if not bits:
                continue
            if tiled and pin not in tile.directions:
                names = tile.port_bits(pin)
            elif len(bits) == 1:
                names = [pin]
            elif family_of(instance.cell) is None:
                # a macro's bus (an SRAM's address or data): bits named from the left, as the concatenation or
                # the range lists them, down to [0]; every pin of such a cell is of unknown direction, so
                # reaching any of its bits fails the cone
                names = [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
            else:
                raise CannotRun(f"{module.path}:{instance.line}: {count(len(bits), 'bit')} on pin {pin} "
                                f"of {instance.name} ({instance.cell}), which is one bit wide")
            if len(names) != len(bits):
                raise CannotRun(f"{module.path}:{instance.line}: {count(len(bits), 'bit')} on pin {pin} "
                                f"of {instance.name}, which {TILE} declares {len(names)} bits wide")
            for name, bit in zip(names, bits):
                instance.pins[name] = bit
        if tiled:
            for pin in instance.pins:
                if pin not in tile.directions:
                    raise CannotRun(f"{module.path}:{instance.line}: {instance.name} connects {pin}, "
                                    f"which is no port of {TILE} in {tile.path}")

    tied = []
    for left, right in module.assigns:
        for target, source in zip(left, right):
            if isinstance(source, Constant):
                tied.append((target, source))
            else:
                module.union(target, source)
    for net, value in tied:
        module.constants[module.find(net)] = value

    for instance in module.instances.values():
        for pin, bit in instance.pins.items():
            if not isinstance(bit, Constant):
                module.pins_on_net.setdefault(module.find(bit), []).append((instance, pin))
    for bit in module.directions:
        module.ports_on_net.setdefault(module.find(bit), []).append(bit)


class Design:
    def __init__(self, top, tile):
        self.top = top
        self.tile = tile

    def module(self, scope):
        return self.top if scope is None else self.tile

    def direction(self, module, instance, pin):
        if instance.cell == TILE and module is self.top:
            return self.tile.directions.get(pin)
        if family_of(instance.cell) is None:
            return None
        return "output" if pin in OUTPUTS else "input"

    def drivers(self, scope, net):
        """Output pins and input ports on a net, and the pins whose direction is unknown."""
        module = self.module(scope)
        drivers, unknown = [], []
        for instance, pin in module.pins_on_net.get(net, []):
            direction = self.direction(module, instance, pin)
            if direction is None:
                unknown.append((instance, pin))
            elif direction != "input":
                drivers.append((instance, pin))
        for port in module.ports_on_net.get(net, []):
            if module.directions[port] != "output":
                drivers.append((None, port))
        return drivers, unknown


def pin_name(scope, instance, pin):
    return full(scope, pin if instance is None else f"{instance.name}/{pin}")


# scan enable of one scan flop, back to the port

class Enable:
    def __init__(self):
        self.problem = None
        self.steps = []
        self.buffers = 0
        self.inverters = []


def trace_enable(design, scope, flop, cache):
    bit = flop.pins.get("SE")
    if bit is None or isinstance(bit, Constant):
        enable = Enable()
        enable.problem = f"is tied to {bit}" if bit else "is unconnected"
        return enable
    key = (scope, design.module(scope).find(bit))
    if key not in cache:
        cache[key] = follow_enable(design, scope, bit)
    return cache[key]


def follow_enable(design, scope, bit):
    enable = Enable()
    seen = set()
    while True:
        module = design.module(scope)
        net = module.find(bit)
        if (scope, net) in seen:
            enable.problem = f"has a driver loop at net {full(scope, net)}"
            return enable
        seen.add((scope, net))
        if net in module.constants:
            enable.problem = f"is tied to {module.constants[net]} at net {full(scope, net)}"
            return enable

        drivers, unknown = design.drivers(scope, net)
        if unknown:
            instance, pin = unknown[0]
            enable.problem = f"meets {pin_name(scope, instance, pin)}, a cell of unknown family ({instance.cell})"
            return enable
        if len(drivers) != 1:
            names = ", ".join(pin_name(scope, instance, pin) for instance, pin in drivers) or "nothing"
            enable.problem = f"has net {full(scope, net)} driven by {names}"
            return enable
        instance, pin = drivers[0]

        # a port: the top's scan_enable ends the chain, the tile's continues at its pin in the top
        if instance is None:
            enable.steps.append(full(scope, pin))
            if pin != SCAN_ENABLE:
                enable.problem = f"comes from port {full(scope, pin)}, not {SCAN_ENABLE}"
                return enable
            if scope is None:
                if len(enable.inverters) % 2:
                    enable.problem = f"comes from {SCAN_ENABLE} inverted, through " \
                                     f"{count(len(enable.inverters), 'inverter')} ({', '.join(enable.inverters)})"
                return enable
            bit = design.top.instances[scope].pins.get(pin)
            if bit is None or isinstance(bit, Constant):
                enable.problem = f"comes from {full(scope, pin)}, which is {TOP} " \
                                 f"{'tied to ' + bit if bit else 'leaves unconnected'}"
                return enable
            scope = None
            continue

        family = TILE if instance.cell == TILE else family_of(instance.cell)
        if family in ("buffer", "inverter") and pin == "Y" and "A" in instance.pins:
            name = full(scope, instance.name)
            enable.steps.append(name)
            if family == "buffer":
                enable.buffers += 1
            else:
                enable.inverters.append(name)
            bit = instance.pins["A"]
            if isinstance(bit, Constant):
                enable.problem = f"is tied to {bit} at {pin_name(scope, instance, 'A')}"
                return enable
            continue
        enable.problem = f"is driven by {pin_name(scope, instance, pin)} ({instance.cell}, {family})"
        return enable


# fan-out of one scan_in bit

class Cone:
    def __init__(self, port):
        self.port = port
        self.ends = []
        self.problems = []
        self.buffers = set()
        self.inverters = set()
        self.tiles = set()


def trace_port(design, port, enable_cache):
    top = design.top
    cone = Cone(port)
    start = (None, top.find(port))
    came_from = {start: (None, port, (None, port))}
    queue = deque([start])

    def path(node):
        names = []
        while node is not None:
            node, step, _ = came_from[node]
            names.append(step)
        return " > ".join(reversed(names))

    def visit(node, step, source, previous):
        if node not in came_from:
            came_from[node] = (previous, step, source)
            queue.append(node)

    while queue:
        node = queue.popleft()
        scope, net = node
        module = design.module(scope)
        source = came_from[node][2]
        route = path(node)

        # the net itself
        if net in module.constants:
            cone.problems.append((f"net {full(scope, net)} is also tied to {module.constants[net]}", route))
        drivers, unknown = design.drivers(scope, net)
        for instance, pin in drivers:
            if (instance.name if instance else None, pin) != source:
                cone.problems.append((f"net {full(scope, net)} is also driven by {pin_name(scope, instance, pin)}",
                                      route))
        for instance, pin in unknown:
            cone.problems.append((f"reaches {pin_name(scope, instance, pin)}, a cell of unknown family "
                                  f"({instance.cell})", route))

        # ports of this level
        for port_bit in module.ports_on_net.get(net, []):
            direction = module.directions[port_bit]
            if direction == "input":
                continue
            if scope is None or direction != "output":
                cone.problems.append((f"reaches {direction} port {full(scope, port_bit)}", route))
                continue
            bit = top.instances[scope].pins.get(port_bit)
            if bit is not None and not isinstance(bit, Constant):
                visit((None, top.find(bit)), full(scope, port_bit), (scope, port_bit), node)

        # loads
        for instance, pin in module.pins_on_net.get(net, []):
            if design.direction(module, instance, pin) != "input":
                continue
            where = pin_name(scope, instance, pin)
            step = f"{route} > {where}"

            if instance.cell == TILE and module is top:
                if re.fullmatch(rf"{SCAN_IN}(\[\d+\])?", pin):
                    cone.tiles.add(instance.name)
                    visit((instance.name, design.tile.find(pin)), where, (None, pin), node)
                else:
                    cone.problems.append((f"reaches {TILE} pin {where}", step))
                continue

            family = family_of(instance.cell)
            if family in ("buffer", "inverter") and pin == "A":
                (cone.buffers if family == "buffer" else cone.inverters).add(full(scope, instance.name))
                bit = instance.pins.get("Y")
                if bit is not None and not isinstance(bit, Constant):
                    visit((scope, module.find(bit)), where, (instance.name, "Y"), node)
                continue
            if family == "scan flop" and pin == "SI":
                enable = trace_enable(design, scope, instance, enable_cache)
                cone.ends.append((full(scope, instance.name), instance.cell, step, enable))
                if enable.problem:
                    cone.problems.append((f"{pin_name(scope, instance, 'SE')} {enable.problem}", step))
                continue
            cone.problems.append((f"reaches {where} ({instance.cell}, {family})", step))

    if not cone.ends and not cone.problems:
        loads = top.pins_on_net.get(start[1], []) + top.ports_on_net.get(start[1], [])
        cone.problems.append((f"{port} has no load" if len(loads) == 1 else f"{port} reaches no scan flop", None))
    return cone


# results

def summary_line(cone):
    if cone.problems:
        more = f" (and {count(len(cone.problems) - 1, 'more problem')})" if len(cone.problems) > 1 else ""
        return f"{cone.port} FAIL: {cone.problems[0][0]}{more}"
    names = [name for name, *_ in cone.ends]
    shown = ", ".join(names[:SUMMARY_NAMES])
    if len(names) > SUMMARY_NAMES:
        shown += f" and {len(names) - SUMMARY_NAMES} more"
    passed = count(len(cone.buffers), "buffer")
    if cone.inverters:
        passed += f", {count(len(cone.inverters), 'inverter')}"
    return f"{cone.port} pass: {count(len(names), 'scan flop')} at SI ({shown}), {passed}"


def report_lines(cone):
    lines = [cone.port]
    if cone.tiles:
        lines.append(f"  enters {', '.join(sorted(cone.tiles))}")
    for name, cell, step, enable in cone.ends:
        lines.append(f"  SI of {name} ({cell})")
        lines.append(f"    path: {step}")
        chain = " < ".join([f"{name}/SE"] + enable.steps)
        state = f"FAIL, {enable.problem}" if enable.problem else "pass"
        lines.append(f"    SE {state}: {chain} ({count(enable.buffers, 'buffer')}, "
                     f"{count(len(enable.inverters), 'inverter')})")
    for problem, route in cone.problems:
        lines.append(f"  problem: {problem}")
        if route:
            lines.append(f"    path: {route}")
    return lines


def run(args):
    top_modules = read_netlist(args.top)
    tile_modules = read_netlist(args.tile)
    if TOP not in top_modules:
        raise CannotRun(f"{args.top} holds no module {TOP}")
    if TILE not in tile_modules:
        raise CannotRun(f"{args.tile} holds no module {TILE}")
    top, tile = top_modules[TOP], tile_modules[TILE]
    ports = sorted(top.port_bits(SCAN_IN), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    if not ports or any(top.directions[bit] != "input" for bit in ports):
        raise CannotRun(f"{TOP} in {args.top} has no input port {SCAN_IN}")
    if top.directions.get(SCAN_ENABLE) != "input":
        raise CannotRun(f"{TOP} in {args.top} has no input port {SCAN_ENABLE}")

    bind(tile, tile)
    bind(top, tile)
    design = Design(top, tile)
    enable_cache = {}
    cones = [trace_port(design, port, enable_cache) for port in ports]
    problems = sum(len(cone.problems) for cone in cones)
    verdict = f"scan-in cone: FAIL ({count(problems, 'problem')})" if problems else "scan-in cone: pass"

    tiles = sorted(name for name, instance in top.instances.items() if instance.cell == TILE)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = [summary_line(cone) for cone in cones] + [verdict]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    report = [f"top {args.top}: {count(len(top.instances), 'instance')}, {count(len(tiles), TILE + ' instance')}",
              f"tile {args.tile}: {count(len(tile.instances), 'instance')}", ""]
    for cone in cones:
        report += report_lines(cone) + [""]
    report.append(verdict)
    (out / "report.txt").write_text("\n".join(report) + "\n")

    print("\n".join(summary[:-1]))
    for cone in cones:
        for problem, _ in cone.problems[1:]:
            print(f"{cone.port} FAIL: {problem}")
    print(verdict)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help=f"gate-level netlist holding module {TOP}")
    parser.add_argument("--tile", required=True, help=f"gate-level netlist holding module {TILE}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return run(args)
    except CannotRun as error:
        print(f"scan-in cone: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
