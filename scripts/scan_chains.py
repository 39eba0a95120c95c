#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes their lengths for the scan shift testbench.

Exit status 0 means every chain asked for runs from its scan_in to its scan_out, 1 that one does not, and
2 that an input could not be read.
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
TIE_CELL = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_(L|R|SL)$")
SPARE_PREFIX = "spare_"


class InputError(Exception):
    pass


class ChainFault(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.driver = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def expression_bits(module, tokens):
    """Bits of a net expression, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            bits.extend([f"<constant {token}>"] * width)
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            close = tokens.index("]", position)
            inside = tokens[position + 1:close]
            position = close + 1
            if len(inside) == 1:
                bits.append(f"{name}[{inside[0]}]")
            elif len(inside) == 3 and inside[1] == ":":
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            else:
                raise InputError(f"{module.name}: cannot read the select {' '.join(inside)} of {name}")
        else:
            bits.extend(module.bits(name))
    return bits


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1).lstrip("\\"))
            body = match.group(2)
            for declaration in PORT_DECLARATION.finditer(body):
                direction, msb, lsb, names = declaration.groups()
                for name in re.split(r"[,\s]+", names.strip()):
                    if not re.fullmatch(r"\\?\S+", name or "") or name in ("wire", "logic", "reg"):
                        continue
                    name = name.rstrip(",")
                    module.ports[name] = direction
                    if msb is not None:
                        module.ranges[name] = (int(msb), int(lsb))
            for declaration in re.finditer(r"\bwire\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]*);", body):
                for name in re.split(r"[,\s]+", declaration.group(3).strip()):
                    if name:
                        module.ranges[name] = (int(declaration.group(1)), int(declaration.group(2)))
            modules[module.name] = (module, body)
    return modules


def parse_netlist(module, body):
    """Instances and assigns of a structural module."""
    statement = []
    for token in tokens_of(body):
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "assign":
            equals = statement.index("=")
            module.assigns.append((statement[1:equals], statement[equals + 1:]))
        elif (len(statement) >= 3 and statement[0] not in ("input", "output", "inout", "wire", "assign")
              and statement[2] == "("):
            cell = statement[0].lstrip("\\")
            name = statement[1]
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] != ".":
                    position += 1
                    continue
                pin = statement[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = statement[position + 3:end]
                position = end + 1
            module.instances.append((cell, name, pins))
        statement = []


def build_drivers(module, library):
    for port, direction in module.ports.items():
        if direction == "input":
            for bit in module.bits(port):
                module.driver[bit] = ("port", bit, None)
    for left, right in module.assigns:
        left_bits = expression_bits(module, left)
        right_bits = expression_bits(module, right)
        if len(left_bits) != len(right_bits):
            raise InputError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
        for target, source in zip(left_bits, right_bits):
            module.driver[target] = ("assign", source, None)
    for cell, name, pins in module.instances:
        if cell not in library:
            raise InputError(f"{module.name}: no model of {cell} (instance {name})")
        master = library[cell]
        for pin, expression in pins.items():
            if master.ports.get(pin) != "output" or not expression:
                continue
            pin_bits = master.bits(pin)
            net_bits = expression_bits(module, expression)
            if len(pin_bits) != len(net_bits):
                raise InputError(f"{module.name}: {name}.{pin} has {len(pin_bits)} bits, its net {len(net_bits)}")
            for pin_bit, net_bit in zip(pin_bits, net_bits):
                if net_bit in module.driver:
                    raise InputError(f"{module.name}: net {net_bit} has two drivers")
                module.driver[net_bit] = ("cell", (cell, name, pins), pin_bit)


def input_net(module, instance, pin_bit):
    cell, name, pins = instance
    pin = pin_bit.split("[")[0]
    if pin not in pins:
        return None
    master_bits = LIBRARY[cell].bits(pin)
    net_bits = expression_bits(module, pins[pin])
    if len(master_bits) != len(net_bits):
        return None
    return net_bits[master_bits.index(pin_bit)]


LIBRARY = {}
SUBCHAINS = {}


def trace(module, out_port, in_port):
    """Walks back from the output port to the input port and returns the flops (count, inversions, flop names)."""
    net = out_port
    flops = []
    inversions = 0
    seen = set()
    while True:
        back = f"{len(flops)} flops back from {out_port}"
        if net in seen:
            raise ChainFault(f"a loop through net {net}, {back}")
        seen.add(net)
        kind, what, pin = module.driver.get(net, (None, None, None))
        if kind is None:
            raise ChainFault(f"net {net} has no driver, {back}")
        if kind == "port":
            if what != in_port:
                raise ChainFault(f"{out_port} starts at {what}, not at {in_port}")
            return len(flops), inversions, flops
        if kind == "assign":
            if what.startswith("<constant"):
                raise ChainFault(f"a constant, {back}")
            net = what
            continue
        cell, name, pins = what
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(("", name))
            inversions += 1
            following = "SI"
        elif BUFFER.match(cell) and pin == "Y":
            following = "A"
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            following = "A"
        elif cell in SUBCHAINS and pin.startswith("scan_out["):
            index = pin[len("scan_out["):-1]
            count, inverted, inner = SUBCHAINS[cell][int(index)]
            flops.extend((f"{name}/{part}" if part else name, flop) for part, flop in inner)
            inversions += inverted
            following = f"scan_in[{index}]"
        else:
            raise ChainFault(f"{cell} {name} pin {pin}, {back}")
        net = input_net(module, what, following)
        if net is None:
            raise ChainFault(f"nothing on {name} pin {following}, {back}")
        if net.startswith("<constant"):
            raise ChainFault(f"{name} pin {following} tied to a constant, {back}")


def unescaped(name):
    return name.lstrip("\\")


def is_spare(name):
    return unescaped(name).startswith(SPARE_PREFIX)


def spare_registers(module):
    return [instance for instance in module.instances if SCAN_FLOP.match(instance[0]) and is_spare(instance[1])]


def untied_pins(module, instance):
    """Input pins of a spare register that a tie cell alone does not drive, through assigns."""
    cell, name, pins = instance
    untied = []
    for port, direction in sorted(LIBRARY[cell].ports.items()):
        if direction != "input":
            continue
        for pin_bit in LIBRARY[cell].bits(port):
            net = input_net(module, instance, pin_bit)
            seen = set()
            while net is not None and net not in seen and module.driver.get(net, (None,))[0] == "assign":
                seen.add(net)
                net = module.driver[net][1]
            driver = module.driver.get(net) if net is not None else None
            if driver is None or driver[0] != "cell" or not TIE_CELL.match(driver[1][0]):
                untied.append(f"{unescaped(name)} pin {pin_bit} not on a tie net")
    return untied


def describe(count, inversions):
    polarity = "inverting" if inversions % 2 else "upright"
    inverters = inversions - count
    return f"length {count}, {inverters} inverter{'' if inverters == 1 else 's'} on the way, {polarity}"


def chain_range(text, width):
    chains = set()
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            chains.update(range(int(first), int(last) + 1))
        elif part:
            chains.add(int(part))
    if not chains or max(chains) >= width:
        raise InputError(f"chains {text} do not fit {width} scan outputs")
    return sorted(chains)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="top netlist first, then its blocks' netlists")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chains to trace, such as 2-33; all by default")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        for name, (module, _) in read_modules(arguments.cells).items():
            LIBRARY[name] = module
        netlists = read_modules(arguments.netlist)
        if arguments.top not in netlists:
            raise InputError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        for module, body in netlists.values():
            parse_netlist(module, body)
            LIBRARY[module.name] = module
        for module, _ in netlists.values():
            build_drivers(module, LIBRARY)
        top = netlists[arguments.top][0]
        if top.ports.get("scan_out") != "output" or top.ports.get("scan_in") != "input":
            raise InputError(f"{top.name} has no scan_in and scan_out ports")
        width = len(top.bits("scan_out"))
        selected = chain_range(arguments.chains, width) if arguments.chains else list(range(width))
    except InputError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2

    lines = []
    faults = 0

    # spare registers of every module: on no chain, every input on a tie net
    spares = {}
    for name, (module, _) in netlists.items():
        spares[name] = spare_registers(module)
        untied = [fault for instance in spares[name] for fault in untied_pins(module, instance)]
        faults += len(untied)
        lines.extend(f"{name} spare register {fault}" for fault in untied)
        lines.append(f"{name} spare registers {len(spares[name])}, {len(untied)} inputs untied")

    # blocks first, each chain of a block once
    for name, (module, _) in netlists.items():
        if name == arguments.top:
            continue
        chains = {}
        for index in range(len(module.bits("scan_out"))):
            try:
                chains[index] = trace(module, f"scan_out[{index}]", f"scan_in[{index}]")
            except ChainFault as fault:
                chains[index] = None
                faults += 1
                lines.append(f"{name} chain {index} broken: {fault}")
                continue
            lines.append(f"{name} chain {index} " + describe(*chains[index][:2]))
            for _, flop in chains[index][2]:
                if is_spare(flop):
                    faults += 1
                    lines.append(f"{name} spare register {unescaped(flop)} on chain {index}")
        if all(chains.values()):
            SUBCHAINS[name] = chains

    # top chains, through the blocks
    traced = {}
    plusargs = []
    for index in selected:
        try:
            count, inverted, flops = trace(top, f"scan_out[{index}]", f"scan_in[{index}]")
        except ChainFault as fault:
            faults += 1
            lines.append(f"{top.name} chain {index} broken: {fault}")
            continue
        if count == 0:
            faults += 1
            lines.append(f"{top.name} chain {index} holds no flop")
            continue
        traced[index] = flops
        for part, flop in flops:
            if not part and is_spare(flop):
                faults += 1
                lines.append(f"{top.name} spare register {unescaped(flop)} on chain {index}")
        parts = sorted({part or top.name for part, _ in flops})
        lines.append(f"{top.name} chain {index} " + describe(count, inverted) + f", through {' '.join(parts)}")
        plusargs.append(f"+scan_length_{index}={count} +scan_invert_{index}={inverted % 2}")

    # every scan flop but the spares on exactly one chain, once all chains are traced
    if len(selected) == width and not faults:
        on_chains = [flop for flops in traced.values() for flop in flops]
        scan_flops = sum(1 for cell, name, _ in top.instances if SCAN_FLOP.match(cell) and not is_spare(name))
        spare_count = len(spares[top.name])
        for cell, _, _ in top.instances:
            if cell in SUBCHAINS:
                scan_flops += sum(1 for inner, name, _ in LIBRARY[cell].instances
                                  if SCAN_FLOP.match(inner) and not is_spare(name))
                spare_count += len(spares[cell])
        if len(set(on_chains)) != len(on_chains) or len(on_chains) != scan_flops:
            faults += 1
            lines.append(f"{len(on_chains)} places on chains for {scan_flops} scan flops")
        else:
            lines.append(f"every one of {scan_flops} scan flops is on exactly one chain, and none of "
                         f"{spare_count} spare registers")
    else:
        lines.append(f"chains traced: {len(traced)} of {width}; flop coverage not checked")
    for name, (module, _) in netlists.items():
        plain = sum(1 for cell, _, _ in module.instances if PLAIN_FLOP.match(cell))
        lines.append(f"{name} plain flops {plain}")

    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        Path(arguments.plusargs).unlink(missing_ok=True)
        return 1
    Path(arguments.plusargs).write_text("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
