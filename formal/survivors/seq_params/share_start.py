#!/usr/bin/env python3
"""Give every register of a prepared copy a start value from an input port of its own name.

Usage: share_start.py IN_JSON OUT_JSON MODULE

In the first cycle (input first = 1) each register bit reads as its port start_NAME instead of its
flip-flop, so that the miter can give the registers of gold and gate that carry the same name the
same free start value. Registers without a counterpart keep a start value of their own.
"""
import json
import re
import sys

source, target, name = sys.argv[1:4]
design = json.load(open(source))
design["modules"] = {name: design["modules"][name]}
module = design["modules"][name]
cells = module["cells"]
netnames = module["netnames"]

best = {}
for wire, net in netnames.items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            label = wire if len(net["bits"]) == 1 else f"{wire}[{index}]"
            if bit not in best or len(label) < len(best[bit]):
                best[bit] = label

next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))
for cell in cells.values():
    for bits in cell["connections"].values():
        next_bit = max([next_bit] + [bit + 1 for bit in bits if isinstance(bit, int)])


def fresh(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


first = fresh(1)
module["ports"]["first"] = {"direction": "input", "bits": first}
netnames["first"] = {"hide_name": 0, "bits": first, "attributes": {}}

used = set()
count = 0
for key, cell in list(cells.items()):
    if not re.fullmatch(r"\$(a|s|)(dff|ff)(e|ce)?", cell["type"]):
        continue
    q = cell["connections"]["Q"]
    start = []
    for index, bit in enumerate(q):
        label = best.get(bit, f"{key}[{index}]")
        port = "start_" + re.sub(r"[^A-Za-z0-9_]", "_", label)
        while port in used:
            port += "_"
        used.add(port)
        port_bits = fresh(1)
        module["ports"][port] = {"direction": "input", "bits": port_bits}
        netnames[port] = {"hide_name": 0, "bits": port_bits, "attributes": {}}
        start += port_bits
    # the flip-flop itself starts at 0 in both copies, so that their registers can be matched from the
    # first cycle on; that value is never read, because the start port stands in for it then
    raw = fresh(len(q))
    cell["connections"]["Q"] = raw
    netnames[f"$start_raw${key}"] = {"hide_name": 1, "bits": raw, "attributes": {"init": "0" * len(raw)}}
    width = format(len(q), "032b")
    cells[f"$start_mux${key}"] = {
        "hide_name": 1,
        "type": "$mux",
        "parameters": {"WIDTH": width},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": raw, "B": start, "S": first, "Y": q},
    }
    count += len(q)

json.dump(design, open(target, "w"))
print(f"{name}: {count} register bits with a start port")
