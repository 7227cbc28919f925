#!/usr/bin/env python3
"""Count the top's synthesized cells and flops by unit.

Usage: unit_cells.py NETLIST LIBERTY...

Reads the flat synthesized netlist of dcu_top and the Liberty files of its
cells. A cell whose instance name starts with a unit's name (u_buffer, u_stop1
and so on) belongs to that unit. A cell that synthesis named itself belongs to
the unit whose registers, latches, clock gates or memories it feeds through
other such cells. A cell that feeds only output ports or slice pins counts as
port logic; one that feeds the registers of more than one unit is listed as
shared. Prints a table in reStructuredText; the specification's table of unit
shares is generated with it (make doc-unit-cells).
"""
import re
import sys
from collections import defaultdict

GROUPS = [
    ("output buffer (``u_buffer``)", ("u_buffer",)),
    ("result chain stops 1 to 3 (``u_stop1`` to ``u_stop3``)", ("u_stop1", "u_stop2", "u_stop3")),
    ("result chain stop 0 (``u_stop0``)", ("u_stop0",)),
    ("registers and counters (``u_regs``)", ("u_regs",)),
    ("March C- engine, BIST control, TAP, register bridge and reset synchronizers",
     ("u_march", "u_bist", "u_tap", "u_bridge", "u_core_reset", "u_link_reset", "u_reg_reset",
      "u_stream_reset0", "u_stream_reset1", "u_stream_reset2", "u_stream_reset3")),
]
PORTS = "ports"


def read_liberty(paths):
    """Return {cell: (set of output pins, is_sequential)}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as f:
            for line in f:
                m = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if m:
                    cell = m.group(1)
                    cells.setdefault(cell, [set(), False])
                    continue
                if cell is None:
                    continue
                m = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if m:
                    pin = m.group(2)
                    continue
                if re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                    cells[cell][1] = True
                m = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if m and pin is not None and m.group(1) == "output":
                    cells[cell][0].add(pin)
    return cells


def read_netlist(path):
    """Return a list of (cell, instance, {pin: [nets]})."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    insts = []
    pat = re.compile(r'^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_\[\]]*)\s*\((.*?)\);', re.S | re.M)
    for m in pat.finditer(body):
        cell, name, conns = m.group(1), m.group(2), m.group(3)
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pm in re.finditer(r'\.(\w+)\s*\((.*?)\)\s*(?:,|$)', conns, re.S):
            nets = [n.strip() for n in pm.group(2).strip().strip("{}").split(",") if n.strip()]
            pins[pm.group(1)] = nets
        insts.append((cell, name.lstrip("\\"), pins))
    return insts


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else None


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    lib = read_liberty(sys.argv[2:])
    insts = read_netlist(sys.argv[1])
    if not insts:
        sys.exit("unit_cells: no instance read from " + sys.argv[1])
    loads = defaultdict(list)           # net -> instance indices that read it
    outputs = {}                        # comb instance index -> its output nets
    kind = {}                           # index -> 'comb', 'seq', 'macro' or 'slice'
    for i, (cell, name, pins) in enumerate(insts):
        if cell.startswith("dcu_slice"):
            kind[i] = "slice"
        elif cell not in lib:
            sys.exit("unit_cells: cell %s of %s is in no Liberty file" % (cell, name))
        elif cell.startswith("fakeram"):
            kind[i] = "macro"
        elif lib[cell][1]:
            kind[i] = "seq"
        else:
            kind[i] = "comb"
        outs = lib[cell][0] if cell in lib else set()
        for pin, nets in pins.items():
            if kind[i] == "comb" and pin in outs:
                outputs.setdefault(i, []).extend(nets)
            elif pin not in outs:
                for n in nets:
                    loads[n].append(i)
    sink_unit = {}
    for i, (cell, name, pins) in enumerate(insts):
        if kind[i] == "slice":
            sink_unit[i] = PORTS
        elif kind[i] != "comb" or unit_of(name):
            u = unit_of(name)
            if u is None:
                sys.exit("unit_cells: %s %s has no unit prefix" % (cell, name))
            sink_unit[i] = u
    memo = {}

    def reach(i):
        if i in sink_unit:
            return frozenset([sink_unit[i]])
        if i in memo:
            return memo[i]
        memo[i] = frozenset()           # a combinational loop adds nothing
        acc = set()
        for n in outputs.get(i, []):
            if not loads.get(n):
                acc.add(PORTS)          # an output port, or a net read by nothing
            for j in loads.get(n, []):
                acc |= reach(j)
        memo[i] = frozenset(acc)
        return memo[i]

    sys.setrecursionlimit(1000000)
    cells = defaultdict(int)
    flops = defaultdict(int)
    shared = 0
    for i, (cell, name, pins) in enumerate(insts):
        if kind[i] in ("slice", "macro"):
            continue
        if i in sink_unit:
            u = sink_unit[i]
            if kind[i] == "seq" and (cell.startswith("DFF") or cell.startswith("SDF")):
                flops[u] += 1
        else:
            r = reach(i) - {PORTS}
            if not r:
                u = PORTS
            elif len(r) == 1:
                u = next(iter(r))
            else:
                shared += 1
                u = "shared"
        cells[u] += 1
    rows = []
    seen = set()
    for title, units in GROUPS:
        rows.append((title, sum(cells[u] for u in units), sum(flops[u] for u in units)))
        seen |= set(units)
    rows.append(("port buffers and logic between the ports and the units", cells[PORTS], flops[PORTS]))
    seen.add(PORTS)
    if shared:
        rows.append(("logic that feeds the registers of more than one unit", shared, 0))
    seen.add("shared")
    left = sorted(u for u in cells if u not in seen)
    if left:
        sys.exit("unit_cells: units in no group: " + " ".join(left))
    total = sum(r[1] for r in rows)
    macros = sum(1 for k in kind.values() if k == "macro")
    slices = sum(1 for k in kind.values() if k == "slice")
    print(".. generated by scripts/unit_cells.py from the top's synthesized netlist (make doc-unit-cells)")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit\n     - Cells\n     - Flops")
    for title, c, f in rows:
        print("   * - %s\n     - %s\n     - %s" % (title, format(c, ","), format(f, ",")))
    print()
    print("In all %s standard cells, of them %s flops, with %d SRAMs and %d slices." % (
        format(total, ","), format(sum(flops.values()), ","), macros, slices))


if __name__ == "__main__":
    main()
