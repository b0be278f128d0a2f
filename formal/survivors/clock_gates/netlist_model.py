#!/usr/bin/env python3
"""Single-clock model of the miter of two copies of a unit, for the solvers."""

import argparse
import re
import sys


def split_modules(lines):
    modules = {}
    order = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("module "):
            name = line.split()[1]
            start = index
            while lines[index] != "end":
                index += 1
            modules[name] = lines[start:index + 1]
            order.append(name)
        index += 1
    return modules, order


def parse_cells(body):
    """Returns the module's lines without its cells, and the cells as dictionaries."""
    other = []
    cells = []
    pending_attributes = []
    index = 0
    while index < len(body):
        line = body[index]
        if line.startswith("  attribute "):
            pending_attributes.append(line)
        elif line.startswith("  cell "):
            _, kind, name = line.split(maxsplit=2)
            cell = {"type": kind, "name": name, "attributes": pending_attributes,
                    "parameters": [], "connections": {}}
            pending_attributes = []
            index += 1
            while body[index] != "  end":
                inner = body[index].strip()
                if inner.startswith("parameter "):
                    cell["parameters"].append(inner)
                elif inner.startswith("connect "):
                    _, port, signal = inner.split(maxsplit=2)
                    cell["connections"][port] = signal
                elif inner.startswith("attribute "):
                    pass
                else:
                    sys.exit(f"netlist_model: unexpected line in cell {name}: {inner}")
                index += 1
            cells.append(cell)
        else:
            other.extend(pending_attributes)
            pending_attributes = []
            other.append(line)
        index += 1
    return other, cells


def parameter(cell, key):
    for entry in cell["parameters"]:
        _, name, value = entry.split(maxsplit=2)
        if name == key:
            return value
    sys.exit(f"netlist_model: cell {cell['name']} has no parameter {key}")


def width_of(cell):
    value = parameter(cell, "\\WIDTH")
    return int(value.split("'")[1], 2) if "'" in value else int(value)


def emit_cell(cell):
    out = list(cell["attributes"])
    out.append(f"  cell {cell['type']} {cell['name']}")
    for entry in cell["parameters"]:
        out.append(f"    {entry}")
    for port, signal in cell["connections"].items():
        out.append(f"    connect {port} {signal}")
    out.append("  end")
    return out


def mux_cell(name, width, select, when_0, when_1, output):
    return {"type": "$mux", "name": name, "attributes": [],
            "parameters": [f"parameter \\WIDTH {width}"],
            "connections": {"\\A": when_0, "\\B": when_1, "\\S": select, "\\Y": output}}


# Invariants that strengthen the miter: each row is a valid flop (or None) and the flops that must
# be equal in both copies whenever it is 1. Both are relative to a copy's prefix.
def rotator_lemmas(prefix):
    rows = [(prefix + "start_valid_q", [prefix + "start_x_q", prefix + "start_z_q", prefix + "start_side_q"])]
    for k in range(21):
        stage = f"{prefix}gen_rotation[{k}].u_stage."
        rows.append((stage + "valid_q", [stage + name for name in ("x_q", "y_q", "z_q", "side_q")]))
    return rows


# the issue front and the current node, each compared while the valid bit of its reader is 1
FRONT_LEMMAS = [
    ("busy_q", ["strike_q", "first_node_q", "last_node_q", "node_uf_q", "node_x0_q", "node_theta_q"]),
    ("issue_valid_q", ["issue_kt_q", "issue_side_q", "node_uf_q", "node_x0_q", "node_theta_q"]),
    ("product_valid_q", ["product_sum_q", "product_carry_q", "product_x0_q", "product_theta_q", "product_side_q"]),
]

LEMMAS = {
    "rotator": rotator_lemmas(""),
    "rotator_front": FRONT_LEMMAS + rotator_lemmas(""),
    "strike_path": rotator_lemmas("u_strike_rot.")
    + [(None, [f"u_strike_acc.gen_strike[{s}].sum_q" for s in range(16)])],
}


def add_lemmas(rows, flops, new_wires, new_cells, next_port, report, quiet):
    """Adds the output lemma_bad: 1 when a listed flop differs between the copies while its valid flop is 1,
    and while the harness's input assumption (its wire quiet) holds, where it has one."""
    q_names = {flop["connections"]["\\Q"] for flop in flops}
    terms = []

    def cell(kind, inputs, width, parameters):
        name = f"\\formal_lemma_{len(new_cells)}"
        connections = dict(inputs)
        connections["\\Y"] = name
        new_wires.append(f"  wire width {width} {name}" if width > 1 else f"  wire {name}")
        new_cells.append({"type": kind, "name": name + "_cell", "attributes": [],
                          "parameters": parameters, "connections": connections})
        return name

    def binary(kind, a, b, a_width, b_width):
        return cell(kind, {"\\A": a, "\\B": b}, 1,
                    [f"parameter \\A_SIGNED 0", f"parameter \\A_WIDTH {a_width}", f"parameter \\B_SIGNED 0",
                     f"parameter \\B_WIDTH {b_width}", "parameter \\Y_WIDTH 1"])

    widths = {flop["connections"]["\\Q"]: width_of(flop) for flop in flops}
    for valid, fields in rows:
        for field in ([valid] if valid else []) + fields:
            reference, mutant = f"\\reference.{field}", f"\\mutant.{field}"
            if reference not in q_names or mutant not in q_names:
                report.append(f"lemma: no flop pair {field}, left out")
                continue
            differs = binary("$ne", reference, mutant, widths[reference], widths[mutant])
            if valid and field != valid:
                differs = binary("$and", f"\\reference.{valid}", differs, 1, 1)
            terms.append(differs)
    report.append(f"lemma terms: {len(terms)}")
    joined = "{ " + " ".join(terms) + " }"
    any_term = cell("$reduce_or", {"\\A": joined}, 1,
                    ["parameter \\A_SIGNED 0", f"parameter \\A_WIDTH {len(terms)}", "parameter \\Y_WIDTH 1"])
    new_wires.append(f"  wire output {next_port} \\lemma_bad")
    new_cells.append({"type": "$and", "name": "\\formal_lemma_out", "attributes": [],
                      "parameters": ["parameter \\A_SIGNED 0", "parameter \\A_WIDTH 1", "parameter \\B_SIGNED 0",
                                     "parameter \\B_WIDTH 1", "parameter \\Y_WIDTH 1"],
                      "connections": {"\\A": any_term, "\\B": "\\formal_lemma_check", "\\Y": "\\lemma_bad"}})
    check = "\\formal_not_start"
    if quiet:
        check = binary("$and", "\\formal_not_start", "\\quiet", 1, 1)
        report.append("lemma terms checked while quiet is 1")
    new_wires.append("  wire \\formal_lemma_check")
    new_cells.append({"type": "$pos", "name": "\\formal_lemma_check_cell", "attributes": [],
                      "parameters": ["parameter \\A_SIGNED 0", "parameter \\A_WIDTH 1", "parameter \\Y_WIDTH 1"],
                      "connections": {"\\A": check, "\\Y": "\\formal_lemma_check"}})
    new_wires.append("  wire \\formal_not_start")
    new_cells.append({"type": "$not", "name": "\\formal_not_start_cell", "attributes": [],
                      "parameters": ["parameter \\A_SIGNED 0", "parameter \\A_WIDTH 1", "parameter \\Y_WIDTH 1"],
                      "connections": {"\\A": "\\start_cycle", "\\Y": "\\formal_not_start"}})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lemmas", choices=sorted(LEMMAS), help="invariants added to the miter's output")
    args = parser.parse_args()

    lines = open(args.input).read().split("\n")
    modules, _ = split_modules(lines)
    top = "\\" + args.top
    if top not in modules:
        sys.exit(f"netlist_model: no module {args.top}")
    other, cells = parse_cells(modules[top][1:-1])
    clock = "\\" + args.clock

    flop_kinds = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff",
                  "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
                  "$ff", "$anyinit", "$mem", "$mem_v2"}
    flops = [c for c in cells if c["type"] == "$dff"]
    unexpected = sorted({c["type"] for c in cells if c["type"] in flop_kinds and c["type"] != "$dff"})
    if unexpected:
        sys.exit(f"netlist_model: storage cells other than $dff: {unexpected}")
    for flop in flops:
        if parameter(flop, "\\CLK_POLARITY") not in ("1'1", "1"):
            sys.exit(f"netlist_model: {flop['name']} is clocked on the falling edge")

    ports = [int(m.group(1)) for line in other for m in [re.search(r" (?:input|output|inout) (\d+) ", line)] if m]
    next_port = max(ports) + 1
    new_wires = []
    new_cells = []
    report = []

    # clock gates: the ICG latches enable | test_enable while clk is low, and both come from flops
    # of the same edge or from ports held for the cycle, so a gated flop loads exactly when that
    # value of the current cycle is 1
    gates = [c for c in cells if c["type"] == "\\cfp_clock_gate"]
    gated = {}
    for number, gate in enumerate(gates):
        connections = gate["connections"]
        load = f"\\formal_gate_load_{number}"
        new_wires.append(f"  wire {load}")
        new_cells.append({"type": "$or", "name": f"\\formal_gate_or_{number}", "attributes": [],
                          "parameters": ["parameter \\A_SIGNED 0", "parameter \\A_WIDTH 1",
                                         "parameter \\B_SIGNED 0", "parameter \\B_WIDTH 1",
                                         "parameter \\Y_WIDTH 1"],
                          "connections": {"\\A": connections["\\enable"], "\\B": connections["\\test_enable"],
                                          "\\Y": load}})
        gated[connections["\\gated_clk"]] = (gate["name"], connections["\\clk"], load)

    # one-bit aliases that flattening left as module-level connections
    parent = {}

    def find(signal):
        while parent.get(signal, signal) != signal:
            signal = parent[signal]
        return signal

    simple = r"(\S+(?: \[\d+\])?)"
    for line in other:
        match = re.fullmatch(r"  connect " + simple + " " + simple, line)
        if match:
            parent[find(match.group(1))] = find(match.group(2))
    gated = {find(signal): entry for signal, entry in gated.items()}

    uses = {}
    for cell in cells:
        if cell["type"] == "\\cfp_clock_gate":
            continue
        for port, signal in cell["connections"].items():
            if find(signal) in gated and not (cell["type"] == "$dff" and port == "\\CLK"):
                sys.exit(f"netlist_model: gated clock {signal} reaches {cell['name']} port {port}")

    for number, flop in enumerate(flops):
        clk = find(flop["connections"]["\\CLK"])
        if clk in gated:
            gate_name, root, load = gated[clk]
            width = width_of(flop)
            held = f"\\formal_gated_d_{number}"
            new_wires.append(f"  wire width {width} {held}")
            new_cells.append(mux_cell(f"\\formal_gated_mux_{number}", width, load,
                                      flop["connections"]["\\Q"], flop["connections"]["\\D"], held))
            flop["connections"]["\\D"] = held
            flop["connections"]["\\CLK"] = root
            uses[gate_name] = uses.get(gate_name, 0) + width
        if find(flop["connections"]["\\CLK"]) != find(clock):
            sys.exit("netlist_model: %s is clocked by %s" % (flop["name"], flop["connections"]["\\CLK"]))
    for gate in gates:
        report.append(f"gate {gate['name']}: {uses.get(gate['name'], 0)} flop bits")
    cells = [c for c in cells if c["type"] != "\\cfp_clock_gate"]

    # shared start state: in cycle 0 each reference flop and its namesake in the mutant load the
    # same free value, because flops without a reset keep their start value through reset
    start = "\\start_cycle"
    by_q = {}
    for flop in flops:
        by_q[flop["connections"]["\\Q"]] = flop
    paired = 0
    unpaired = []
    for flop in flops:
        q = flop["connections"]["\\Q"]
        if any(q.startswith(f"\\{unit}.") or q.startswith("$") and f"{unit}." in q for unit in ("u_reset", "u_quiet")):
            continue
        if "\\reference." in q and "\\mutant." not in q:
            partner = by_q.get(q.replace("\\reference.", "\\mutant."))
        elif "\\mutant." in q and "\\reference." not in q:
            if q.replace("\\mutant.", "\\reference.") in by_q:
                continue
            partner = None
        else:
            sys.exit(f"netlist_model: flop {flop['name']} (Q {q}) belongs to neither copy")
        width = width_of(flop)
        value = f"\\formal_start_{len(new_cells)}"
        new_wires.append(f"  wire width {width} input {next_port} {value}")
        next_port += 1
        group = [flop] if partner is None else [flop, partner]
        if partner is None:
            unpaired.append(q)
        else:
            if width_of(partner) != width:
                sys.exit(f"netlist_model: {q} has another width in the mutant")
            paired += 1
        for member in group:
            loaded = f"\\formal_start_d_{len(new_cells)}"
            new_wires.append(f"  wire width {width} {loaded}")
            new_cells.append(mux_cell(f"\\formal_start_mux_{len(new_cells)}", width, start,
                                      member["connections"]["\\D"], value, loaded))
            member["connections"]["\\D"] = loaded
    report.append(f"flops sharing a start value: {paired} pairs")
    report.append(f"flops with a start value of their own: {len(unpaired)}")
    report.extend(f"  own start value: {q}" for q in unpaired)

    # lemmas read the flops' outputs, so they are added after every D input has been rewired
    if args.lemmas:
        quiet = any(re.fullmatch(r"  wire (width \d+ )?\\quiet", line) for line in other)
        add_lemmas(LEMMAS[args.lemmas], flops, new_wires, new_cells, next_port, report, quiet)

    body = [modules[top][0]]
    body.extend(line for line in other if line.startswith("  attribute ") or line.startswith("  wire "))
    body.extend(new_wires)
    for cell in cells + new_cells:
        body.extend(emit_cell(cell))
    body.extend(line for line in other if not (line.startswith("  attribute ") or line.startswith("  wire ")))
    body.append("end")
    open(args.output, "w").write("\n".join(body) + "\n")
    open(args.report, "w").write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
