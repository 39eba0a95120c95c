#!/usr/bin/env python3
"""Writes the spare-cell test cases into a build folder: a small lane-like and top-like design with two spare
groups of each level's mix, and damaged copies of them, as DEF and netlist, with the gate-level patch of a
change where spares are taken.

tests/test_spares.sh runs it before the checks, so the cases follow the mix files; none of its output is committed.
"""

import argparse
import copy
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
COLUMNS = 555
ROWS = 56
TIE_CELLS = {"lo": "TIELOx1_ASAP7_75t_R", "hi": "TIEHIx1_ASAP7_75t_R"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
TAP = "TAPCELL_ASAP7_75t_R"
FILLER = "FILLERxp5_ASAP7_75t_R"
GROUP_CENTRES = ((10.0, 7.56), (20.0, 7.56))
NOTE = "written by tests/cases/spares/make_cases.py"


def read_masters(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", block.group(2), re.M)
            pins = {pin.group(1): re.search(r"DIRECTION\s+(\w+)", pin.group(2)).group(1)
                    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", block.group(2), re.M | re.S)}
            masters[block.group(1)] = {"width": round(float(size.group(1)) * UNITS) // SITE_WIDTH, "pins": pins}
    return masters


def read_mix(path):
    mix = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words:
            mix.append((words[0], words[1], int(words[2]), words[3]))
    return mix


class Design:
    def __init__(self, name, masters):
        self.name = name
        self.masters = masters
        self.components = {}
        self.nets = defaultdict(list)
        self.ports = {}
        self.used = [[] for _ in range(ROWS)]
        self.width = COLUMNS * SITE_WIDTH
        self.extra_rows = []

    def place(self, name, master, row, column):
        width = self.masters[master]["width"]
        for start, end in self.used[row]:
            if column < end and start < column + width:
                raise ValueError(f"{name} overlaps row {row} at column {column}")
        if column + width > COLUMNS:
            raise ValueError(f"{name} runs off row {row}")
        self.used[row].append((column, column + width))
        self.components[name] = [master, column * SITE_WIDTH, row * ROW_HEIGHT, "N" if row % 2 else "FS"]

    def connect(self, net, inst, pin):
        self.nets[net].append((inst, pin))

    def disconnect(self, inst, pin):
        for connections in self.nets.values():
            if (inst, pin) in connections:
                connections.remove((inst, pin))

    def remove(self, inst):
        del self.components[inst]
        for connections in self.nets.values():
            connections[:] = [entry for entry in connections if entry[0] != inst]

    def port(self, name, direction):
        self.ports[name] = direction
        self.connect(name, "PIN", name)

    def write_def(self, path):
        height = ROWS * ROW_HEIGHT
        lines = [f"# {NOTE}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {self.width} {height} ) ;"]
        for row in range(ROWS):
            lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {'N' if row % 2 else 'FS'} "
                         f"DO {COLUMNS} BY 1 STEP {SITE_WIDTH} 0 ;")
        for name, x, y, columns in self.extra_rows:
            lines.append(f"ROW {name} asap7sc7p5t {x} {y} FS DO {columns} BY 1 STEP {SITE_WIDTH} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orientation) in self.components.items():
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for index, (name, direction) in enumerate(self.ports.items()):
            x, y = (0, 1000 + 500 * index) if direction == "INPUT" else (self.width, 1000 + 500 * index)
            lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                      "      + PORT", "        + LAYER M4 ( -12 -12 ) ( 12 12 )", f"        + PLACED ( {x} {y} ) N ;"]
        lines += ["END PINS", "SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;",
                  "    - VSS ( * VSS ) + USE GROUND ;", "END SPECIALNETS"]
        nets = {name: connections for name, connections in self.nets.items() if connections}
        lines.append(f"NETS {len(nets)} ;")
        for name, connections in nets.items():
            lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections)
                         + " + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        path.write_text("\n".join(lines) + "\n")

    def write_verilog(self, path):
        def identifier(name):
            return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "

        buses = defaultdict(list)
        for name, direction in self.ports.items():
            base, _, bit = name.partition("[")
            buses[(base, direction)].append(int(bit[:-1]) if bit else None)
        lines = [f"// {NOTE}", f"module {self.name} ({', '.join(base for base, _ in buses)});"]
        for (base, direction), bits in buses.items():
            width = f" [{max(bits)}:0]" if bits[0] is not None else ""
            lines.append(f"  {direction.lower()}{width} {base};")
        for name, connections in self.nets.items():
            if connections and name not in self.ports:
                lines.append(f"  wire {identifier(name)};")
        pins = defaultdict(dict)
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst != "PIN":
                    pins[inst][pin] = net if net in self.ports else identifier(net)
        for name, (master, _, _, _) in self.components.items():
            if master in (TAP, FILLER):
                continue
            wiring = ", ".join(f".{pin}({net})" for pin, net in sorted(pins[name].items()))
            lines.append(f"  {master} {identifier(name)} ({wiring});")
        lines.append("endmodule")
        path.write_text("\n".join(lines) + "\n")


def add_group(design, index, centre, mix):
    """One group as the flow lays it out: the mix's cells on three rows about the centre, wider cells first."""
    prefix = f"spare_g{index:02d}"
    members = []
    for kind, cell, count, tie in mix:
        members += [(f"{prefix}_{kind}_{copy}", cell, tie, None) for copy in range(count)]
    members += [(f"{prefix}_tie{level}", cell, None, level) for level, cell in TIE_CELLS.items()]
    total = sum(design.masters[member[1]]["width"] for member in members)
    left = round(centre[0] * UNITS / SITE_WIDTH - total / 6)
    bottom = round(centre[1] * UNITS / ROW_HEIGHT - 1.5)
    offsets = [0, 0, 0]
    for name, cell, tie, level in sorted(members, key=lambda member: -design.masters[member[1]]["width"]):
        row = offsets.index(min(offsets))
        design.place(name, cell, bottom + row, left + offsets[row])
        offsets[row] += design.masters[cell]["width"]
        for pin, direction in design.masters[cell]["pins"].items():
            if direction == "INPUT":
                design.connect(f"{prefix}_{tie}", name, pin)
            elif direction == "OUTPUT" and level is not None:
                design.connect(f"{prefix}_{level}", name, pin)


def add_chain(design, flops, clock, enable, chain, row, first_column):
    """A scan chain from scan_in[chain] to scan_out[chain], each flop's D from an inverter of its own QN."""
    previous = f"scan_in[{chain}]"
    for position, name in enumerate(flops):
        column = first_column + 50 * position
        design.place(name, SCAN_FLOP, row, column)
        design.place(f"{name}_inv", INVERTER, row, column + design.masters[SCAN_FLOP]["width"] + 2)
        output = f"scan_out[{chain}]" if position == len(flops) - 1 else f"{name}_q"
        design.connect(clock, name, "CLK")
        design.connect(enable, name, "SE")
        design.connect(previous, name, "SI")
        design.connect(output, name, "QN")
        design.connect(output, f"{name}_inv", "A")
        design.connect(f"{name}_d", f"{name}_inv", "Y")
        design.connect(f"{name}_d", name, "D")
        previous = output


def add_taps(design):
    for row in range(0, ROWS, 2):
        design.place(f"TAP_{row}", TAP, row, 0)


def lane_design(masters, mix):
    design = Design("spare_case_lane", masters)
    for name in ("core_clk", "scan_en"):
        design.port(name, "INPUT")
    for chain in range(8):
        design.port(f"scan_in[{chain}]", "INPUT")
    for chain in range(8):
        design.port(f"scan_out[{chain}]", "OUTPUT")
    add_taps(design)
    for half in range(2):
        design.place(f"u_se_buf_{half}", BUFFER, 1, 100 + 100 * half)
        design.connect("scan_en", f"u_se_buf_{half}", "A")
        design.connect(f"se_{half}", f"u_se_buf_{half}", "Y")
    for chain in range(8):
        flops = [f"reg_c{chain}_{position}" for position in range(8)]
        add_chain(design, flops, "core_clk", f"se_{chain // 4}", chain, 3 + 7 * chain, 10)
    for index, centre in enumerate(GROUP_CENTRES):
        add_group(design, index, centre, mix)
    return design


def top_design(masters, mix):
    design = Design("spare_case_top", masters)
    for name in ("core_clk", "hclk", "core_rst_n", "scan_en", "scan_in[0]", "scan_in[1]"):
        design.port(name, "INPUT")
    for name in ("scan_out[0]", "scan_out[1]"):
        design.port(name, "OUTPUT")
    add_taps(design)
    design.place("u_se_buf", BUFFER, 1, 100)
    design.connect("scan_en", "u_se_buf", "A")
    design.connect("se", "u_se_buf", "Y")
    add_chain(design, [f"core_reg_{position}" for position in range(10)], "core_clk", "se", 0, 5, 10)
    add_chain(design, [f"bus_reg_{position}" for position in range(10)], "hclk", "se", 1, 40, 10)

    # the reset synchroniser's two plain flops
    meta, last = "u_core_reset_sync/u_sync.meta", "u_core_reset_sync/u_sync.q"
    design.place(meta, PLAIN_FLOP, 50, 10)
    design.place(last, PLAIN_FLOP, 50, 40)
    design.place("u_core_reset_sync/inv", INVERTER, 50, 70)
    for flop, data, output in ((meta, "core_rst_n", "sync_meta"), (last, "sync_meta", "sync_q")):
        design.connect("core_clk", flop, "CLK")
        design.connect(data, flop, "D")
        design.connect(output, flop, "QN")
    design.connect("sync_q", "u_core_reset_sync/inv", "A")
    design.connect("core_rst_sync", "u_core_reset_sync/inv", "Y")
    for index, centre in enumerate(GROUP_CENTRES):
        add_group(design, index, centre, mix)
    return design


def with_fillers(design):
    final = copy.deepcopy(design)
    for index in range(20):
        final.place(f"FILLER_0_{index}", FILLER, 0, 300 + 2 * index)
    return final


def insert_spare(design, spare, before, chain_net, clock, enable):
    """The spare register wired into a chain ahead of the flop BEFORE, which took CHAIN_NET at its SI. An
    inverter behind it keeps the chain upright, so that the spare is the chain's only fault."""
    for pin in ("CLK", "SE", "SI"):
        design.disconnect(spare, pin)
    design.disconnect(before, "SI")
    design.connect(clock, spare, "CLK")
    design.connect(enable, spare, "SE")
    design.connect(chain_net, spare, "SI")
    design.place("u_case_inv", INVERTER, 54, 10)
    design.connect("case_spare_q", spare, "QN")
    design.connect("case_spare_q", "u_case_inv", "A")
    design.connect("case_chain", "u_case_inv", "Y")
    design.connect("case_chain", before, "SI")


def take_off_chain(design, flop, following, chain_net):
    """FLOP left off its chain: the flop after it takes CHAIN_NET through an inverter, and FLOP's SI goes to a
    tie cell of its own."""
    design.disconnect(flop, "SI")
    design.disconnect(following, "SI")
    design.place("u_case_inv", INVERTER, 54, 10)
    design.connect(chain_net, "u_case_inv", "A")
    design.connect("case_chain", "u_case_inv", "Y")
    design.connect("case_chain", following, "SI")
    design.place("u_case_tie", TIE_CELLS["lo"], 54, 20)
    design.connect("case_lo", "u_case_tie", "L")
    design.connect("case_lo", flop, "SI")


# A change on the top case as a gate-level patch: group 00's register takes the NAND of two bus flops on the
# bus clock, an inverter of the bus chain takes group 01's high tie, and another is left without its input.
TOP_PATCH = (
    ("spare_g00_nand2_0", "A", "bus_reg_0_q"),
    ("spare_g00_nand2_0", "B", "bus_reg_1_q"),
    ("spare_g00_nand2_0", "Y", "case_select_n"),
    ("spare_g00_reg_0", "CLK", "hclk"),
    ("spare_g00_reg_0", "D", "case_select_n"),
    ("spare_g00_reg_0", "SE", "se"),
    ("spare_g00_reg_0", "QN", "case_flag_n"),
    ("bus_reg_3_inv", "A", "spare_g01_hi"),
    ("bus_reg_8_inv", "A", "-"),
)

# the top's spare register on the core chain, as insert_spare wires it
CHAIN_PATCH = (
    ("spare_g00_reg_0", "CLK", "core_clk"),
    ("spare_g00_reg_0", "SE", "se"),
    ("spare_g00_reg_0", "SI", "core_reg_3_q"),
    ("spare_g00_reg_0", "QN", "case_spare_q"),
)


def apply_patch(design, patch):
    for instance, pin, net in patch:
        design.disconnect(instance, pin)
        if net != "-":
            design.connect(net, instance, pin)


def write_patch(path, patch):
    lines = [f"# {NOTE}"] + [f"{instance}  {pin}  {net}" for instance, pin, net in patch]
    path.write_text("\n".join(lines) + "\n")


def write_case(folder, placed, final=None, netlist=True, patch=None):
    folder.mkdir(parents=True, exist_ok=True)
    placed.write_def(folder / "placed.def")
    if final is not None:
        final.write_def(folder / "final.def")
    if netlist:
        placed.write_verilog(folder / "netlist.v")
    if patch is not None:
        write_patch(folder / "patch.txt", patch)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for widths and pin directions")
    parser.add_argument("--lane-mix", required=True)
    parser.add_argument("--top-mix", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    masters = read_masters(arguments.lef)
    out = Path(arguments.out)

    lane = lane_design(masters, read_mix(arguments.lane_mix))
    top = top_design(masters, read_mix(arguments.top_mix))
    write_case(out / "lane" / "good", lane, with_fillers(lane))
    write_case(out / "top" / "good", top, with_fillers(top))

    # spare checks
    damaged = copy.deepcopy(lane)
    damaged.remove("spare_g01_nand2_1")
    write_case(out / "lane" / "missing_cell", damaged, with_fillers(damaged), netlist=False)

    final = with_fillers(lane)
    for name in [name for name in final.components if name.startswith("spare_g01_")]:
        final.remove(name)
    write_case(out / "lane" / "lost_group", lane, final, netlist=False)

    final = with_fillers(lane)
    final.width = 70000
    final.extra_rows.append(("ROW_EAST", 56000, 0, 200))
    write_case(out / "lane" / "out_of_reach", lane, final, netlist=False)

    final = with_fillers(lane)
    final.disconnect("spare_g00_nand2_0", "B")
    final.connect("reg_c0_0_q", "spare_g00_nand2_0", "B")
    write_case(out / "lane" / "untied_input", lane, final, netlist=False)

    final = with_fillers(lane)
    final.connect("eco_net", "spare_g00_inv_0", "Y")
    write_case(out / "lane" / "driven_output", lane, final, netlist=False)

    damaged = copy.deepcopy(lane)
    damaged.place("spare_extra_0", BUFFER, 1, 400)
    write_case(out / "lane" / "stray_name", damaged, with_fillers(damaged), netlist=False)

    # scan checks
    damaged = copy.deepcopy(lane)
    insert_spare(damaged, "spare_g00_reg_0", "reg_c3_4", "reg_c3_3_q", "core_clk", "se_0")
    write_case(out / "lane" / "spare_on_chain", damaged)
    damaged = copy.deepcopy(lane)
    damaged.disconnect("spare_g01_reg_0", "D")
    damaged.connect("reg_c5_2_q", "spare_g01_reg_0", "D")
    write_case(out / "lane" / "spare_untied", damaged)
    damaged = copy.deepcopy(lane)
    take_off_chain(damaged, "reg_c6_5", "reg_c6_6", "reg_c6_4_q")
    write_case(out / "lane" / "register_off_chain", damaged)

    damaged = copy.deepcopy(top)
    insert_spare(damaged, "spare_g00_reg_0", "core_reg_4", "core_reg_3_q", "core_clk", "se")
    write_case(out / "top" / "spare_on_chain", damaged)
    damaged = copy.deepcopy(top)
    damaged.disconnect("spare_g01_reg_0", "CLK")
    damaged.connect("hclk", "spare_g01_reg_0", "CLK")
    write_case(out / "top" / "spare_untied", damaged)
    damaged = copy.deepcopy(top)
    take_off_chain(damaged, "bus_reg_5", "bus_reg_6", "bus_reg_4_q")
    write_case(out / "top" / "register_off_chain", damaged)

    # spares taken by a change, checked against its patch
    final = with_fillers(top)
    apply_patch(final, TOP_PATCH)
    write_case(out / "top" / "taken", top, final, netlist=False, patch=TOP_PATCH)
    write_case(out / "top" / "taken_unpatched", top, final, netlist=False)
    damaged = copy.deepcopy(final)
    apply_patch(damaged, [("spare_g01_inv_0", "A", "bus_reg_2_q")])
    write_case(out / "top" / "taken_unlisted", top, damaged, netlist=False, patch=TOP_PATCH)
    write_case(out / "top" / "taken_not_spare", top, final, netlist=False,
               patch=TOP_PATCH + (("spare_g00_nand2_1", "A", "bus_reg_2_q"),))
    miswired = tuple((instance, pin, "bus_reg_2_q" if net == "bus_reg_1_q" else net)
                     for instance, pin, net in TOP_PATCH)
    write_case(out / "top" / "taken_miswired", top, final, netlist=False, patch=miswired)

    # a spare register on a chain, renamed as taken for the chain trace
    damaged = copy.deepcopy(top)
    insert_spare(damaged, "spare_g00_reg_0", "core_reg_4", "core_reg_3_q", "core_clk", "se")
    write_case(out / "top" / "taken_on_chain", damaged, patch=CHAIN_PATCH)
    write_case(out / "top" / "taken_other_register", damaged,
               patch=tuple(("spare_g01_reg_0", pin, net) for _, pin, net in CHAIN_PATCH))
    write_case(out / "top" / "taken_missing", damaged, patch=CHAIN_PATCH + (("spare_g05_reg_0", "CLK", "hclk"),))

    count = sum(1 for _ in out.glob("*/*/placed.def"))
    print(f"make_cases: {count} cases in {out}, lane {len(lane.components)} and top {len(top.components)} components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
