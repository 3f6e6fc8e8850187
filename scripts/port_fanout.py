"""Structural bound on the registers that an input port reaches through combinational logic."""

import argparse
import re
import sys
import traceback
from collections import deque
from pathlib import Path

from scan_in_cone import OUTPUTS, TILE, CannotRun, Constant, bind, count, family_of, read_netlist

# hardened blocks and SRAM macros, which stay black boxes in a flat netlist
BLOCKS = re.compile(rf"fakeram\w*|{TILE}")
DATA = re.compile(r"D\d*")
DRIVEN = re.compile(r"QN?\d+")
ASYNCHRONOUS = {"SET", "SETN", "RESET", "RESETN"}


class Cone:
    def __init__(self, port):
        self.port = port
        self.registers = []
        self.scan = []
        self.findings = []
        self.cells = set()


def pin_kind(instance, pin, blocks):
    if instance.cell in blocks or BLOCKS.fullmatch(instance.cell):
        return "block"
    family = family_of(instance.cell)
    if family is None:
        return None
    if pin in OUTPUTS or DRIVEN.fullmatch(pin):
        return "driver"
    if family in ("buffer", "inverter", "gate"):
        return "gate"
    if pin == "CLK" and family in ("flop", "scan flop", "clock gate"):
        return "clock"
    if DATA.fullmatch(pin) and family in ("flop", "scan flop"):
        return "register"
    if pin == "ENA" and family == "clock gate":
        return "register"
    if pin in ("SI", "SE") and family in ("scan flop", "clock gate"):
        return "scan"
    if pin in ASYNCHRONOUS and family == "flop":
        return "asynchronous"
    return None


def output_net(instance):
    for pin in ("Q", "QN", "GCLK"):
        bit = instance.pins.get(pin)
        if bit is not None and not isinstance(bit, Constant):
            return bit
    return None


def trace(module, port, blocks):
    cone = Cone(port)
    bits = module.port_bits(port)
    starts = {module.find(bit): bit for bit in bits}
    came_from = {net: (None, bit, (None, bit)) for net, bit in starts.items()}
    queue = deque(starts)

    def path(net, end=None):
        steps = [] if end is None else [end]
        while net is not None:
            net, step, _ = came_from[net]
            steps.append(step)
        return " > ".join(reversed(steps))

    if not any(module.pins_on_net.get(net) or len(module.ports_on_net.get(net, [])) > 1 for net in starts):
        cone.findings.append((f"{port} has no load", port))

    while queue:
        net = queue.popleft()
        source = came_from[net][2]

        # the net itself
        if net in module.constants:
            cone.findings.append((f"net {net} is also tied to {module.constants[net]}", path(net)))
        for other in module.ports_on_net.get(net, []):
            direction = module.directions[other]
            if direction == "input" and (None, other) != source:
                cone.findings.append((f"net {net} is also driven by input port {other}", path(net)))
            elif direction != "input":
                cone.findings.append((f"reaches {direction} port {other}", path(net)))

        # loads
        for instance, pin in module.pins_on_net.get(net, []):
            where = f"{instance.name}/{pin}"
            kind = pin_kind(instance, pin, blocks)
            if kind is None:
                family = family_of(instance.cell)
                what = f"a pin that no {family} has" if family else "a cell of unknown family"
                raise CannotRun(f"{module.path}:{instance.line}: {port} reaches {where} ({instance.cell}), {what}")
            if kind == "gate":
                cone.cells.add(instance.name)
                for output, bit in instance.pins.items():
                    if output not in OUTPUTS or isinstance(bit, Constant):
                        continue
                    following = module.find(bit)
                    if following not in came_from:
                        came_from[following] = (net, instance.name, (instance.name, output))
                        queue.append(following)
            elif kind == "driver":
                if (instance.name, pin) != source:
                    cone.findings.append((f"net {net} is also driven by {where} ({instance.cell})", path(net)))
            elif kind == "register":
                cone.registers.append((where, instance.cell, output_net(instance), path(net, where)))
            elif kind == "scan":
                cone.scan.append((where, instance.cell, output_net(instance), path(net, where)))
            elif kind == "clock":
                cone.findings.append((f"reaches clock pin {where} ({instance.cell})", path(net, where)))
            elif kind == "asynchronous":
                cone.findings.append((f"reaches asynchronous {pin} pin {where} ({instance.cell})",
                                      path(net, where)))
            else:
                cone.findings.append((f"reaches pin {where} of block {instance.cell}", path(net, where)))
    return cone


def verdict(cone, bound):
    reached = count(len(cone.registers), "register input")
    findings = count(len(cone.findings), "finding")
    if len(cone.registers) > bound:
        more = f" and {findings}" if cone.findings else ""
        return f"{cone.port} fan-out: FAIL, {reached} over the bound of {bound}{more}"
    if cone.findings:
        return f"{cone.port} fan-out: FAIL, {findings}, {reached} within the bound of {bound}"
    return f"{cone.port} fan-out: pass, {reached} within the bound of {bound}"


def read_design(paths, top_name):
    modules = {}
    for path in paths:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CannotRun(f"module {name} is defined in both {modules[name].path} and {path}")
            modules[name] = module
    if top_name not in modules:
        raise CannotRun(f"no module {top_name} in {', '.join(paths)}")
    top = modules.pop(top_name)
    tile = modules.get(TILE)
    bind(top, tile)
    return top, set(modules)


def run(args):
    top, blocks = read_design(args.netlist, args.top_module)
    bits = top.port_bits(args.port)
    if not bits or any(top.directions[bit] != "input" for bit in bits):
        raise CannotRun(f"{args.top_module} in {top.path} has no input port {args.port}")

    cone = trace(top, args.port, blocks)
    cone.registers.sort()
    cone.scan.sort()
    result = verdict(cone, args.max_registers)

    report = [f"{args.port} of {args.top_module} in {top.path}: {count(len(top.instances), 'instance')}",
              f"through {count(len(cone.cells), 'buffer, inverter or gate', 'buffers, inverters and gates')}",
              ""]
    report.append(f"register inputs: {len(cone.registers)} (bound {args.max_registers})")
    for where, cell, output, route in cone.registers:
        report.append(f"  {where} ({cell}, output {output})")
        report.append(f"    path: {route}")
    report.append(f"scan pins, not counted: {len(cone.scan)}")
    for where, cell, output, route in cone.scan:
        report.append(f"  {where} ({cell}, output {output})")
        report.append(f"    path: {route}")
    report.append(f"findings: {len(cone.findings)}")
    for finding, route in cone.findings:
        report.append(f"  {finding}")
        report.append(f"    path: {route}")
    report += ["", result]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").write_text("\n".join(report) + "\n")

    if cone.scan:
        print(f"{args.port}: {count(len(cone.scan), 'scan pin')} reached, not counted "
              f"({', '.join(where for where, *_ in cone.scan)})")
    for finding, _ in cone.findings:
        print(f"{args.port}: {finding}")
    print(result)
    return 1 if cone.findings or len(cone.registers) > args.max_registers else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist, given again for each further file")
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--port", required=True, help="input port, every bit of it for a bus")
    parser.add_argument("--max-registers", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.max_registers < 0:
        parser.error("--max-registers must not be negative")
    try:
        return run(args)
    except CannotRun as error:
        print(f"port fan-out: cannot run: {error}")
        return 2
    except Exception:
        # a crash must not read as a miss, whose exit status is 1
        traceback.print_exc()
        print("port fan-out: cannot run: the script failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
