#!/usr/bin/env python3
"""Replace every cfp_clock_gate instance of a flattened Yosys JSON netlist by clock enables.

Each flip-flop clocked by a gate's gated_clk is clocked by the gate's clk instead and loads only when
enable | test_enable is 1. The kit's gate latches the enable while the clock is low, so a register
behind it loads at a rising edge exactly when the enable before that edge is 1, as a $dffe does.
"""
import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    design = json.load(handle)


def binary(value, width=32):
    return format(value, f"0{width}b")


for name, module in design["modules"].items():
    cells = module.get("cells", {})
    gates = {key: cell for key, cell in cells.items() if cell["type"] == "cfp_clock_gate"}
    if not gates:
        continue
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for cell in cells.values():
        for bits in cell["connections"].values():
            next_bit = max([next_bit] + [bit + 1 for bit in bits if isinstance(bit, int)])

    gated = {}
    for key, gate in gates.items():
        connections = gate["connections"]
        enable_bit = next_bit
        next_bit += 1
        cells[f"$formal_gate_enable${key}"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["enable"], "B": connections["test_enable"], "Y": [enable_bit]},
        }
        module["netnames"][f"{key}.formal_enable"] = {"hide_name": 0, "bits": [enable_bit], "attributes": {}}
        gated[connections["gated_clk"][0]] = (connections["clk"], enable_bit)
        del cells[key]

    # follow buffers on the gated clocks
    changed = True
    while changed:
        changed = False
        for key, cell in list(cells.items()):
            if cell["type"] == "$buf" and cell["connections"]["A"][0] in gated:
                for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    gated[y] = gated[a]
                del cells[key]
                changed = True

    moved = 0
    for cell in cells.values():
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gated:
            continue
        clk, enable_bit = gated[clock]
        if cell["type"] == "$dffe":
            raise SystemExit(f"{name}: a $dffe behind a clock gate is not handled")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = binary(1, 1)
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = clk
        cell["connections"]["EN"] = [enable_bit]
        moved += 1

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if port != "CLK" and any(bit in gated for bit in bits):
                raise SystemExit(f"{name}: a gated clock reaches {cell['type']} port {port}")
    print(f"{name}: {len(gates)} clock gates, {moved} registers moved to clock enables")

with open(target, "w") as handle:
    json.dump(design, handle)
