#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The flat miter comes from Yosys as RTLIL. Each clock-gate cell is folded
# into the enables of the flops that it clocks, so the model has one clock
# and the solvers see plain enables. The latch of the cell samples its enable
# while the clock is low, so the flop loads at exactly the edges that follow
# a cycle with the enable high, as a flop with that enable does.

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
parser.add_argument("--gold", default="u_gold.")
parser.add_argument("--gate", default="u_gate.")
parser.add_argument("--single", action="store_true", help="one copy of the design, no twin flops")
args = parser.parse_args()


def fail(message):
    sys.exit(f"prepare.py: {message}")


class Cell:
    def __init__(self, lines):
        self.lines = lines
        self.kind, self.name = lines[0].split()[1:3]

    def port(self, name):
        for line in self.lines:
            if line.startswith(f"    connect \\{name} "):
                return line[len(f"    connect \\{name} "):]
        return None

    def ports(self):
        return [line.split(" ", 6)[5:] for line in self.lines if line.startswith("    connect ")]


# READ
lines = args.source.read_text().split("\n")
starts = [at for at, line in enumerate(lines) if line.startswith("module ")]
if len(starts) != 1:
    fail("expected exactly one flat module")

items = []
at = 0
while at < len(lines):
    if lines[at].startswith("  cell "):
        end = lines.index("  end", at)
        items.append(Cell(lines[at:end + 1]))
        at = end + 1
    else:
        if lines[at].startswith("  process") or lines[at].startswith("  memory"):
            fail("processes and memories are not expected after proc and flatten")
        items.append(lines[at])
        at += 1

cells = [item for item in items if isinstance(item, Cell)]

# CLOCK GATES
gates = {cell.port("GCLK"): cell for cell in cells if cell.kind == "\\ICGx4_ASAP7_75t_R"}
if not gates:
    fail("no clock-gate cells found")
items = [item for item in items if not (isinstance(item, Cell) and item.kind == "\\ICGx4_ASAP7_75t_R")]
cells = [item for item in items if isinstance(item, Cell)]

added = []
enable_of = {}
for number, (gated, gate) in enumerate(sorted(gates.items())):
    wire = f"\\$prepare$gate_enable${number}"
    enable_of[gated] = (gate.port("CLK"), wire)
    added += [f"  wire {wire}",
              f"  cell $or $prepare$gate_or${number}",
              "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
              "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
              f"    connect \\A {gate.port('ENA')}",
              f"    connect \\B {gate.port('SE')}",
              f"    connect \\Y {wire}",
              "  end"]

# GATED FLOPS
converted = 0
for cell in cells:
    clock = cell.port("CLK")
    for port, signal in cell.ports():
        if signal in enable_of and not (port == "\\CLK" and cell.kind.startswith("$")):
            fail(f"{cell.name} reads the gated clock {signal} at {port}")
    if clock in enable_of:
        if cell.kind != "$dff":
            fail(f"{cell.name} of type {cell.kind} sits behind a clock gate")
        base, wire = enable_of[clock]
        cell.lines[0] = f"  cell $dffe {cell.name}"
        cell.lines[cell.lines.index(f"    connect \\CLK {clock}")] = f"    connect \\CLK {base}"
        cell.lines.insert(1, "    parameter \\EN_POLARITY 1")
        cell.lines.insert(-1, f"    connect \\EN {wire}")
        converted += 1

# TWIN FLOPS
# Both copies must hold the same registers, or the mutation script went wrong.
flops = {cell.port("Q"): cell for cell in cells if cell.kind in ("$dff", "$dffe")}
others = [cell.name for cell in cells if re.match(r"\$(a|s|al)?dff|\$dlatch|\$sr|\$ff", cell.kind) and cell.kind not in ("$dff", "$dffe")]
if others:
    fail(f"flops of other types: {others[:5]}")

pairs = []
for q in flops:
    if q.startswith(f"\\{args.gold}"):
        twin = f"\\{args.gate}" + q[len(args.gold) + 1:]
        if twin not in flops:
            fail(f"flop {q} has no twin in the mutated copy")
        pairs.append((q, twin))
gate_count = sum(1 for q in flops if q.startswith(f"\\{args.gate}"))
if not args.single and (not pairs or gate_count != len(pairs)):
    fail(f"{len(pairs)} flops of the original against {gate_count} of the mutant")


# WRITE
# New wires must be declared before the cells that read them.
first_cell = next(at for at, item in enumerate(items) if isinstance(item, Cell))
out = []
for at, item in enumerate(items):
    if at == first_cell:
        out += added
    out += item.lines if isinstance(item, Cell) else [item]
args.target.write_text("\n".join(out))
print(f"prepare.py: {len(gates)} clock gates folded into {converted} flops; {len(pairs)} flop pairs")
