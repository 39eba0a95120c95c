#!/usr/bin/env python3
"""Places the SLVT cells of a flat netlist by cone: each under the register group, macro, block or output port
that its fan-out reaches first."""

import argparse
import re
import sys

from lefdef import ViewError, lef_macro_body, lef_tokens, read_text

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:=#]|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = ("SDFH", "SDFL", "DFF", "ICG", "DHL", "DLL", "fakeregfile")
BLOCKS = {"ifec_lane": "lane"}
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
INDEX = re.compile(r"\[\d+\]")
SPARE = re.compile(r"^spare_g\d+_")
NO_ENDPOINT = "no endpoint"
ROWS = 15


class Netlist:
    def __init__(self):
        self.module = None
        self.outputs = set()
        self.vectors = {}
        self.aliases = []
        self.instances = []


def tokenize(path):
    text = COMMENT.sub(lambda found: " " + "\n" * found.group().count("\n"), read_text(path))
    return text, TOKEN.findall(text)


def token_line(text, index):
    for count, found in enumerate(TOKEN.finditer(text)):
        if count == index:
            return text.count("\n", 0, found.start()) + 1
    return text.count("\n") + 1


class Parser:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokenize(path)
        self.position = 0
        self.netlist = Netlist()

    def fail(self, message, index=None):
        index = self.position if index is None else index
        line = token_line(self.text, index)
        words = " ".join(self.tokens[index:index + 6])
        raise ViewError(f"{self.path}, line {line}: {message} at '{words}'")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends inside a statement", len(self.tokens) - 1)
        token = self.peek()
        self.position += 1
        return token

    def expect(self, wanted):
        if self.next() != wanted:
            self.fail(f"'{wanted}' expected", self.position - 1)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def name(self):
        token = self.next()
        if not IDENTIFIER.match(token):
            self.fail("a name expected", self.position - 1)
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.next()
        if not token.isdigit():
            self.fail("a number expected", self.position - 1)
        return int(token)

    def parse(self):
        if not self.tokens:
            raise ViewError(f"{self.path}: empty file")
        while self.position < len(self.tokens):
            if self.next() != "module":
                self.fail("'module' expected", self.position - 1)
            if self.netlist.module is not None:
                self.fail(f"a second module after {self.netlist.module}", self.position - 1)
            self.module()
        if self.netlist.module is None:
            raise ViewError(f"{self.path}: no module")
        return self.netlist

    def module(self):
        self.netlist.module = self.name()
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.next()
            self.next()
        self.expect(";")

        while True:
            start = self.position
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in DECLARATIONS:
                self.declaration(keyword)
            elif keyword == "assign":
                self.assign()
            elif IDENTIFIER.match(keyword):
                self.instance(keyword, start)
            else:
                self.fail("cannot read this statement", start)

    def declaration(self, keyword):
        if self.peek() == "signed":
            self.next()
        bits = None
        if self.peek() == "[":
            self.next()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            bits = list(range(high, low - 1, -1) if high >= low else range(high, low + 1))
        while True:
            name = self.name()
            if bits is not None:
                self.netlist.vectors[name] = bits
            if keyword == "output":
                self.netlist.outputs.update(self.expand(name) if bits is not None else [name])
            token = self.next()
            if token == ";":
                return
            if token != ",":
                self.fail("',' or ';' expected", self.position - 1)

    def expand(self, name):
        return [f"{name}[{bit}]" for bit in self.netlist.vectors[name]]

    def expression(self):
        token = self.peek() or ""
        if token == "{":
            self.next()
            bits = []
            while True:
                bits += self.expression()
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    self.fail("',' or '}' expected", self.position - 1)
        if CONSTANT.match(token):
            self.next()
            return [None] * int(token.split("'")[0] or 1)
        name = self.name()
        if self.peek() != "[":
            return self.expand(name) if name in self.netlist.vectors else [name]
        self.next()
        high = self.number()
        if self.peek() == ":":
            self.next()
            low = self.number()
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.expect("]")
        return [f"{name}[{high}]"]

    def assign(self):
        start = self.position
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            self.fail(f"{len(left)} bits assigned from {len(right)}", start)
        self.netlist.aliases += [(target, source) for target, source in zip(left, right)
                                 if target is not None and source is not None]

    def instance(self, master, start):
        if self.peek() == "#":
            self.fail("parameters on an instance", start)
        name = self.name()
        self.expect("(")
        pins = {}
        if self.peek() != ")":
            while True:
                if self.next() != ".":
                    self.fail(f"instance {name} connects by position or cannot be read", start)
                pin = self.name()
                self.expect("(")
                pins[pin] = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                token = self.next()
                if token == ")":
                    break
                if token != ",":
                    self.fail(f"instance {name}: ',' or ')' expected", self.position - 1)
        else:
            self.next()
        self.expect(";")
        self.netlist.instances.append((master, name, pins))


def read_lefs(paths):
    directions = {}
    for path in paths:
        tokens = lef_tokens(read_text(path), path)
        while tokens.peek() is not None:
            if tokens.next() == "MACRO":
                macro = lef_macro_body(tokens, tokens.next())
                directions[macro.name] = {pin.name: pin.direction for pin in macro.pins.values()}
    if not directions:
        raise ViewError("no MACRO in the LEF files given")
    return directions


def register_group(name):
    if SPARE.match(name):
        return "spares"
    return INDEX.sub("[]", TRAILING_INDEX.sub("", FLOP_SUFFIX.sub("", name)))


def endpoint_group(master, name):
    if master in BLOCKS:
        return f"{BLOCKS[master]} {name}"
    return register_group(name)


class Graph:
    def __init__(self, path, netlist, directions):
        self.path = path
        self.groups = []
        self.group_index = {}
        self.instances = netlist.instances
        self.loads = {}
        self.endpoints = {}
        self.outputs = [None] * len(self.instances)
        self.sequential = [False] * len(self.instances)
        parent = {}

        # nets joined by assign
        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in netlist.aliases:
            first, second = root(target), root(source)
            if first != second:
                parent[first] = second
        canonical = root if parent else (lambda net: net)

        # loads and endpoints by net
        for net in netlist.outputs:
            port = TRAILING_INDEX.sub("", net)
            self.endpoints.setdefault(canonical(net), set()).add(self.group(f"port {port}"))
        # Every pin of a register, macro or lane counts as an endpoint, because the macro and the lane have no
        # LEF among the cell LEFs. An output pin of one never shares a net with a cell that drives it.
        for index, (master, name, pins) in enumerate(self.instances):
            if master.startswith(SEQUENTIAL) or master in BLOCKS:
                self.sequential[index] = True
                group = self.group(endpoint_group(master, name))
                for bits in pins.values():
                    for net in bits:
                        if net is not None:
                            self.endpoints.setdefault(canonical(net), set()).add(group)
                continue
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise ViewError(f"{path}: instance {name}: master {master} has no LEF macro")
            driven = []
            for pin, bits in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise ViewError(f"{path}: instance {name}: master {master} has no pin {pin} in its LEF macro")
                for net in bits:
                    if net is None:
                        continue
                    net = canonical(net)
                    if direction == "OUTPUT":
                        driven.append(net)
                    else:
                        self.loads.setdefault(net, []).append(index)
            self.outputs[index] = driven

    def group(self, name):
        if name not in self.group_index:
            self.group_index[name] = len(self.groups)
            self.groups.append(name)
        return self.group_index[name]

    def fanout(self, index):
        cells = []
        groups = set()
        for net in self.outputs[index]:
            cells += self.loads.get(net, ())
            groups |= self.endpoints.get(net, set())
        return cells, groups

    def cones(self, roots):
        """Nearest endpoint (stages, group) and the bit mask of every group reached, for each cell of the cones."""
        nearest = {}
        reached = {}
        for root in roots:
            if root in nearest:
                continue
            visiting = {root}
            cells, groups = self.fanout(root)
            stack = [(root, cells, groups, 0)]
            while stack:
                index, cells, groups, position = stack[-1]
                while position < len(cells) and cells[position] in nearest:
                    position += 1
                if position < len(cells):
                    following = cells[position]
                    stack[-1] = (index, cells, groups, position + 1)
                    if following in visiting:
                        raise ViewError(f"{self.path}: combinational loop through {self.instances[following][1]} and "
                                        f"{self.instances[index][1]}")
                    visiting.add(following)
                    next_cells, next_groups = self.fanout(following)
                    stack.append((following, next_cells, next_groups, 0))
                    continue
                stack.pop()
                visiting.discard(index)
                best = min(((1, self.groups[group]) for group in groups), default=None)
                mask = 0
                for group in groups:
                    mask |= 1 << group
                for cell in cells:
                    mask |= reached[cell]
                    if nearest[cell] is not None:
                        candidate = (nearest[cell][0] + 1, nearest[cell][1])
                        best = candidate if best is None or candidate < best else best
                nearest[index] = best
                reached[index] = mask
        return nearest, reached


def table(title, counts, slvt, reached=None):
    rows = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    shown, rest = rows[:ROWS], rows[ROWS:]
    if rest:
        shown.append((f"other ({len(rest)} groups)", sum(count for _, count in rest)))
    width = max([len(title)] + [len(name) for name, _ in shown])
    header = f"{title:<{width}}  {'SLVT':>6}  {'of SLVT':>7}"
    if reached is not None:
        header += f"  {'in cone':>7}"
    lines = [header]
    for name, count in shown:
        line = f"{name:<{width}}  {count:>6}  {100 * count / slvt:>6.1f}%"
        if reached is not None:
            line += f"  {reached.get(name, '-'):>7}"
        lines.append(line)
    return lines


def report(path, netlist, graph):
    flavours = {"L": 0, "R": 0, "SL": 0}
    slvt_cells = []
    slvt_registers = {}
    for index, (master, name, _) in enumerate(netlist.instances):
        if PHYSICAL_ONLY.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            continue
        flavours[flavour.group(1)] += 1
        if flavour.group(1) != "SL":
            continue
        if graph.sequential[index]:
            group = endpoint_group(master, name)
            slvt_registers[group] = slvt_registers.get(group, 0) + 1
        else:
            slvt_cells.append(index)
    total = sum(flavours.values())
    if total == 0:
        raise ViewError(f"{path}: no cell with an LVT, RVT or SLVT master in module {netlist.module}")

    nearest, reached = graph.cones(slvt_cells)
    counts = {}
    for index in slvt_cells:
        group = nearest[index][1] if nearest[index] is not None else NO_ENDPOINT
        counts[group] = counts.get(group, 0) + 1

    # cells whose cone reaches each group at all, nearest or not
    in_cone = {}
    for group, position in graph.group_index.items():
        if group in counts:
            bit = 1 << position
            in_cone[group] = sum(1 for index in slvt_cells if reached[index] & bit)
    rows = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    if len(rows) > ROWS:
        rest = 0
        for group, _ in rows[ROWS:]:
            if group != NO_ENDPOINT:
                rest |= 1 << graph.group_index[group]
        in_cone[f"other ({len(rows) - ROWS} groups)"] = sum(1 for index in slvt_cells if reached[index] & rest)

    slvt = flavours["SL"]
    lines = [f"slvt_cones: {path}, module {netlist.module}"]
    if slvt_cells:
        lines += table("combinational SLVT by nearest endpoint", counts, slvt, in_cone)
        lines.append("")
    if slvt_registers:
        lines += table("SLVT registers, macros and clock gates", slvt_registers, slvt)
        lines.append("")
    lines.append(f"combinational SLVT cells {len(slvt_cells)}, sequential {sum(slvt_registers.values())}")
    lines.append(f"SLVT {slvt} of {total} cells ({100 * slvt / total:.1f}%), LVT {flavours['L']}, "
                 f"RVT {flavours['R']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="flat gate-level Verilog, one module")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the pin directions")
    args = parser.parse_args()

    try:
        directions = read_lefs(args.lef)
        for number, path in enumerate(args.netlist):
            netlist = Parser(path).parse()
            graph = Graph(path, netlist, directions)
            if number:
                print()
            print("\n".join(report(path, netlist, graph)))
    except ViewError as error:
        print(f"slvt_cones: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
