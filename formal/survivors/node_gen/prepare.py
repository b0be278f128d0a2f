#!/usr/bin/env python3
"""Make the flattened miter a single-clock model whose two copies start from one free state.

A register behind a cfp_clock_gate black box becomes an enabled register on the gate's clock, enabled
by enable | test_enable, which is what the ICG passes at a rising edge. Each register of the gold copy
is paired with the mutant's register of the same name, and in the first cycle both read one free
value in place of their stored bits, which start at zero and are not read in that cycle.
"""

import re
import sys


def parse_cells(lines, start, end):
    cells = []
    index = start
    while index < end:
        match = re.match(r"\s*cell (\S+) (\S+)$", lines[index])
        if match:
            first = index
            connects = {}
            params = {}
            while not lines[index].strip() == "end":
                conn = re.match(r"\s*connect (\S+) (.+)$", lines[index])
                if conn:
                    connects[conn.group(1)] = (index, conn.group(2))
                param = re.match(r"\s*parameter (\S+) (.+)$", lines[index])
                if param:
                    params[param.group(1)] = param.group(2)
                index += 1
            cells.append({"type": match.group(1), "name": match.group(2), "first": first,
                          "last": index, "connects": connects, "params": params})
        index += 1
    return cells


def main(source, target, lemmas, top="node_gen_miter"):
    lines = open(source).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.strip() == f"module \\{top}")
    end = next(i for i in range(start, len(lines)) if lines[i] == "end")
    cells = parse_cells(lines, start, end)

    gates = {}
    for cell in cells:
        if cell["type"] == "\\cfp_clock_gate":
            gated = cell["connects"]["\\gated_clk"][1]
            gates[gated] = cell

    added = []
    drop = set()
    converted = 0
    for number, (gated, gate) in enumerate(sorted(gates.items())):
        enable = f"\\formal.gate_enable_{number}"
        gate_enable = gate["connects"]["\\enable"][1]
        gate_test = gate["connects"]["\\test_enable"][1]
        gate_clock = gate["connects"]["\\clk"][1]
        added += [f"  wire {enable}",
                  f"  cell $or \\formal.gate_or_{number}",
                  "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {gate_enable}",
                  f"    connect \\B {gate_test}",
                  f"    connect \\Y {enable}", "  end"]
        drop.update(range(gate["first"], gate["last"] + 1))
        for cell in cells:
            if cell["type"] == "$dff" and cell["connects"]["\\CLK"][1] == gated:
                if cell["params"].get("\\CLK_POLARITY") != "1":
                    sys.exit(f"prepare: {cell['name']} is not on a rising edge")
                line = cell["connects"]["\\CLK"][0]
                lines[cell["first"]] = lines[cell["first"]].replace("cell $dff ", "cell $dffe ")
                lines[line] = f"    connect \\CLK {gate_clock}\n    connect \\EN {enable}"
                lines[cell["first"]] += "\n    parameter \\EN_POLARITY 1"
                converted += 1
    leftover = [c["name"] for c in cells
                if c["type"].startswith("$") and "\\CLK" in c["connects"]
                and c["connects"]["\\CLK"][1] in gates and c["type"] != "$dff"]
    if leftover:
        sys.exit(f"prepare: gated cells of another kind: {leftover}")

    registers = {}
    for cell in cells:
        if cell["type"] == "$dff":
            registers[cell["connects"]["\\Q"][1]] = cell
    added += ["  wire \\formal.initial", "  cell $initstate \\formal.initstate",
              "    connect \\Y \\formal.initial", "  end"]
    pairs = 0
    asserted = 0
    unpaired = []
    for q, cell in sorted(registers.items()):
        if "\\gold." not in q:
            continue
        partner = q.replace("\\gold.", "\\mutant.")
        if partner not in registers:
            unpaired.append(q)
            continue
        width = cell["params"]["\\WIDTH"]
        start_value = f"\\formal.start_{pairs}"
        added += [f"  wire width {width} {start_value}",
                  f"  cell $anyseq \\formal.start_source_{pairs}",
                  f"    parameter \\WIDTH {width}", f"    connect \\Y {start_value}", "  end"]
        for side, register in (("gold", cell), ("mutant", registers[partner])):
            stored = f"\\formal.{side}_stored_{pairs}"
            q_line = register["connects"]["\\Q"][0]
            q_sig = register["connects"]["\\Q"][1]
            lines[q_line] = f"    connect \\Q {stored}"
            added += [f"  attribute \\init {width}'{'0' * int(width)}",
                      f"  wire width {width} {stored}",
                      f"  cell $mux \\formal.{side}_start_{pairs}",
                      f"    parameter \\WIDTH {width}",
                      f"    connect \\A {stored}", f"    connect \\B {start_value}",
                      "    connect \\S \\formal.initial", f"    connect \\Y {q_sig}", "  end"]
        if lemmas is not None and q.replace("\\gold.", "") not in lemmas:
            same = f"\\formal.same_{pairs}"
            added += [f"  wire {same}", f"  cell $eq \\formal.eq_{pairs}",
                      "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                      f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}",
                      "    parameter \\Y_WIDTH 1", f"    connect \\A {q}", f"    connect \\B {partner}",
                      f"    connect \\Y {same}", "  end",
                      f"  cell $assert \\formal.lemma_{pairs}",
                      f"    connect \\A {same}", "    connect \\EN 1'1", "  end"]
            asserted += 1
        pairs += 1
    lone = [q for q in registers if "\\mutant." in q and q.replace("\\mutant.", "\\gold.") not in registers]

    kept = [line for i, line in enumerate(lines) if i not in drop]
    body_end = next(i for i in range(start, len(kept)) if kept[i] == "end")
    wires = []
    for index, line in enumerate(added):
        if line.startswith("  wire "):
            if index > 0 and added[index - 1].startswith("  attribute "):
                wires.append(added[index - 1])
            wires.append(line)
    body = [line for index, line in enumerate(added)
            if not line.startswith("  wire ")
            and not (line.startswith("  attribute ") and added[index + 1].startswith("  wire "))]
    kept[body_end:body_end] = body
    kept[start + 1:start + 1] = wires
    open(target, "w").write("\n".join(kept))
    print(f"prepare: {len(gates)} clock gates, {converted} gated registers made enabled registers, "
          f"{pairs} register pairs with a shared start, {asserted} pairs asserted equal, unpaired gold {unpaired}, unpaired mutant {lone}")


if __name__ == "__main__":
    # with a third argument, every pair but the listed registers is also asserted equal in every cycle
    main(sys.argv[1], sys.argv[2], sys.argv[3].split(",") if len(sys.argv) > 3 else None)
