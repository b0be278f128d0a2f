#!/usr/bin/env python3
"""Scan shift through every chain of a gate-level netlist, against the chain's traced length and polarity."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
# bits by which each chain's pattern outruns the chain
MARGIN = 100


class Untraceable(Exception):
    pass


class Design:
    """One module of a netlist, with the loads of each net and the direction of each pin."""

    def __init__(self, module, models, blocks):
        self.module = module
        self.blocks = blocks
        self.models = models
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.loads = {}
        self.drives = {}
        for cell, name, pins in module.instances:
            for pin, direction, net in self.pins_of(cell, pins):
                root = self.find(net)
                if direction == "output":
                    self.drives.setdefault(name, {})[pin] = root
                else:
                    self.loads.setdefault(root, []).append((cell, name, pin))
        self.output_ports = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "output":
                for bit in gate_netlist.bits_of(port, msb, lsb):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pins_of(self, cell, pins):
        if cell in self.blocks:
            block = self.blocks[cell].module
            for port, (direction, msb, lsb) in block.ports.items():
                width = None if msb is None else abs(msb - lsb) + 1
                for pin, net in gate_netlist.pin_bits(pins, port, width).items():
                    yield pin, direction, net
            return
        model = self.models.get(cell) or self.models.get(gate_netlist.threshold_twin(cell, self.models))
        if model is None:
            raise Untraceable(f"no model for cell {cell}")
        directions = dict(model)
        for pin, nets in pins.items():
            if nets:
                yield pin, directions[pin], nets[0]

    def stages(self, net, inverted=False):
        """Chain stages that a net reaches through buffers and inverters: (kind, instance or port, pin, inverted)."""
        root = self.find(net)
        found = [("port", port, None, inverted) for port in self.output_ports.get(root, []) if port.startswith("scan_out")]
        for cell, name, pin in self.loads.get(root, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, pin, inverted))
            elif cell in self.blocks and pin.startswith("scan_in["):
                found.append(("block", name, pin, inverted))
            elif BUFFERS.match(cell) and pin == "A":
                found.extend(self.stages(self.drives[name]["Y"], inverted))
            elif INVERTERS.match(cell) and pin == "A":
                found.extend(self.stages(self.drives[name]["Y"], not inverted))
        return found

    def trace(self, index):
        """Length and polarity of chain index, from scan_in[index] to scan_out[index]."""
        cells = {name: cell for cell, name, _ in self.module.instances}
        net = f"scan_in[{index}]"
        length, inverted, seen, path, own = 0, False, set(), [], 0
        while True:
            found = self.stages(net, inverted)
            if len(found) != 1:
                where = path[-1] if path else f"scan_in[{index}]"
                what = "nothing" if not found else ", ".join(f"{kind} {name}" for kind, name, _, _ in found)
                raise Untraceable(f"chain {index}: after {length} flops ({where}) the chain reaches {what}")
            kind, name, pin, inverted = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise Untraceable(f"chain {index}: ends at {name}")
                blocks = [name for name in path if "/" in name]
                return {"index": index, "length": length, "inverted": inverted, "own": own, "blocks": blocks,
                        "first": path[0] if path else None, "last": path[-1] if path else None}
            stage = name if kind == "flop" else f"{name}/{pin}"
            if stage in seen:
                raise Untraceable(f"chain {index}: loops back to {stage}")
            seen.add(stage)
            if kind == "flop":
                length += 1
                own += 1
                inverted = not inverted
                path.append(name)
                net = self.drives.get(name, {}).get("QN")
                if net is None:
                    raise Untraceable(f"chain {index}: {name} has no QN net")
            else:
                block = self.blocks[cells[name]]
                chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner = block.chains[chain]
                length += inner["length"]
                inverted ^= inner["inverted"]
                path.append(f"{name}/scan_in[{chain}]")
                net = self.drives.get(name, {}).get(f"scan_out[{chain}]")
                if net is None:
                    raise Untraceable(f"chain {index}: {name} has no scan_out[{chain}] net")


def scan_width(module):
    direction, msb, lsb = module.ports["scan_in"]
    return 1 if msb is None else abs(msb - lsb) + 1


def load_design(netlists, top, models):
    modules = {}
    for path in netlists:
        modules.update(gate_netlist.parse_netlist(path))
    if top not in modules:
        raise Untraceable(f"no module {top} in {', '.join(map(str, netlists))}")
    blocks = {}
    for cell in {cell for cell, _, _ in modules[top].instances if cell in modules and cell != top}:
        block = Design(modules[cell], models, {})
        block.chains = [block.trace(index) for index in range(scan_width(modules[cell]))]
        blocks[cell] = block
    return modules, Design(modules[top], models, blocks)


# testbench

def testbench(module, clocks, holds, width, cycles, stimulus, dump):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             f"  localparam int CYCLES = {cycles};", "",
             "  logic clock = 1'b0;",
             f"  logic [{width - 1}:0] scan_in;",
             f"  wire [{width - 1}:0] scan_out;",
             f"  logic [{width - 1}:0] stimulus [CYCLES];",
             "  integer dump;", ""]
    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        else:
            width_of = 1 if msb is None else abs(msb - lsb) + 1
            connections.append(f".{port}({width_of}'d{holds.get(port, 0)})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {text}" for text in connections))
    lines += ["  );", "",
              "  always #5 clock = ~clock;", "",
              "  // scan_in changes 4 ns after an edge; scan_out is read 4 ns after the edge that moved it",
              "  initial begin",
              f"    $readmemb(\"{stimulus}\", stimulus);",
              f"    dump = $fopen(\"{dump}\", \"w\");",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      scan_in = stimulus[cycle];",
              "      @(posedge clock);",
              "      #4;",
              "      $fwrite(dump, \"%b\\n\", scan_out);",
              "    end",
              "    $fclose(dump);",
              "    $display(\"scan shift: %0d cycles dumped\", CYCLES);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("trace.json", "scan_out.dump"):
        (out / stale).unlink(missing_ok=True)
    models = gate_netlist.read_models(gate_netlist.model_files(arguments.platform))
    netlists = [arguments.netlist] + arguments.block
    try:
        modules, design = load_design(netlists, arguments.top, models)
        width = scan_width(design.module)
        chains = [design.trace(index) for index in range(width)]
    except Untraceable as fault:
        write_json(out / "trace.json", {"top": arguments.top, "fault": str(fault)})
        print(f"scan shift: untraceable: {fault}")
        return 1

    # flops that no chain reaches
    total = sum(1 for cell, _, _ in design.module.instances if SCAN_FLOP.match(cell))
    total += sum(sum(1 for cell, _, _ in block.module.instances if SCAN_FLOP.match(cell))
                 * sum(1 for cell, _, _ in design.module.instances if cell == name)
                 for name, block in design.blocks.items())
    chained = sum(chain["length"] for chain in chains)

    random.seed(arguments.seed)
    patterns = [chain["length"] + MARGIN for chain in chains]
    cycles = max(chain["length"] for chain in chains) + max(patterns) + 2
    rows = [[random.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    with open(out / "stimulus.mem", "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    holds = dict(hold.split("=") for hold in arguments.hold)
    holds = {port: int(value) for port, value in holds.items()}
    dump = (out / "scan_out.dump").resolve()
    (out / "scan_shift_tb.sv").write_text(
        "// generated by scripts/scan_shift.py\n" +
        testbench(design.module, arguments.clock, holds, width, cycles, (out / "stimulus.mem").resolve(), dump))

    cells = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    missing = gate_netlist.write_twins(cells, models, out / "cell_twins.v")
    if missing:
        print(f"scan shift: no cell model for {', '.join(missing)}")
        return 1
    files = [str((out / "scan_shift_tb.sv").resolve())] + [str(Path(path).resolve()) for path in netlists]
    files += [f"-v {path}" for path in gate_netlist.model_files(arguments.platform)]
    files.append(f"-v {(out / 'cell_twins.v').resolve()}")
    (out / "files.f").write_text("\n".join(files) + "\n")

    write_json(out / "trace.json", {"top": arguments.top, "netlists": [str(path) for path in netlists],
                                    "seed": arguments.seed, "cycles": cycles, "scan_flops": total,
                                    "chained_flops": chained, "chains": chains, "patterns": patterns})
    for chain in chains:
        print(f"scan shift: chain {chain['index']}: {chain['length']} flops, "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}")
    print(f"scan shift: {chained} of {total} scan flops in {width} chains, {cycles} cycles to simulate")
    return 0


def write_json(path, data):
    Path(path).write_text(json.dumps(data, indent=1) + "\n")


# report

def compare(rows, stimulus, chain, pattern, width, offset, inverted):
    """Bits checked and the first mismatching row of a chain shifted by offset."""
    column = width - 1 - chain
    checked, first = 0, None
    for bit in range(pattern):
        row = bit + offset - 1
        if row < 0 or row >= len(rows):
            break
        seen = rows[row][column]
        wanted = str(int(stimulus[bit][column]) ^ int(inverted))
        checked += 1
        if seen != wanted and first is None:
            first = (row, bit, seen, wanted)
    return checked, first


def report(arguments):
    out = Path(arguments.out)
    trace_file = out / "trace.json"
    if not trace_file.exists():
        print("scan shift: FAIL, no trace")
        return 1
    trace = json.loads(trace_file.read_text())
    if "fault" in trace:
        print(f"scan shift: FAIL, untraceable: {trace['fault']}")
        return 1
    stimulus = (out / "stimulus.mem").read_text().split()
    dump_file = out / "scan_out.dump"
    rows = dump_file.read_text().split() if dump_file.exists() else []
    width = len(trace["chains"])

    failed = arguments.status != 0
    if failed:
        print(f"scan shift: the simulator exited with {arguments.status}")
    if len(rows) != trace["cycles"]:
        print(f"scan shift: {len(rows)} rows dumped, {trace['cycles']} expected")
        failed = True

    print(f"{'chain':>5}  {'length':>6}  {'own flops':>9}  {'block chains':>12}  {'polarity':>13}  {'bits':>6}  result")
    for chain, pattern in zip(trace["chains"], trace["patterns"]):
        index, length, inverted = chain["index"], chain["length"], chain["inverted"]
        checked, first = compare(rows, stimulus, index, pattern, width, length, inverted)
        passed = first is None and checked == pattern
        polarity = "inverting" if inverted else "non-inverting"
        line = (f"{index:>5}  {length:>6}  {chain['own']:>9}  {len(chain['blocks']):>12}  {polarity:>13}  {checked:>6}  "
                f"{'pass' if passed else 'FAIL'}")
        if first is not None:
            row, bit, seen, wanted = first
            line += f", bit {bit} read {seen} after {row + 1} cycles, {wanted} expected"
            line += observed(rows, stimulus, index, pattern, width, length)
        elif checked != pattern:
            line += f", only {checked} of {pattern} bits dumped"
        print(line)
        failed |= not passed
    print(f"scan shift: {'FAIL' if failed else 'PASS'}, {len(trace['chains'])} chains of {trace['top']}")
    return 1 if failed else 0


def observed(rows, stimulus, chain, pattern, width, length):
    """The length and polarity that the dump shows, where a nearby one fits."""
    for delta in range(1, 9):
        for offset in (length - delta, length + delta):
            for inverted in (False, True):
                checked, first = compare(rows, stimulus, chain, pattern, width, offset, inverted)
                if first is None and checked == pattern:
                    return f" (the dump fits {offset} flops, {'inverting' if inverted else 'non-inverting'})"
    for inverted in (False, True):
        checked, first = compare(rows, stimulus, chain, pattern, width, length, inverted)
        if first is None:
            return " (the dump fits the length with the other polarity)"
    return ""


# bad inputs

def mutate(arguments):
    models = gate_netlist.read_models(gate_netlist.model_files(arguments.platform))
    _, design = load_design([arguments.netlist], arguments.top, models)
    order = flop_order(design, arguments.chain)
    victim = order[min(arguments.position, len(order) - 1)]
    text = Path(arguments.netlist).read_text()
    if re.fullmatch(r"[A-Za-z_][\w$]*", victim):
        name = re.escape(victim) + r"\s"
    else:
        name = re.escape("\\" + victim + " ")
    match = re.search(r"\n\s*SDF\w+\s+" + name + r"\s*\(.*?\);", text, re.S)
    if match is None:
        print(f"scan shift: cannot find {victim} in {arguments.netlist}")
        return 1
    block = match.group(0)
    if arguments.kind == "enable":
        changed = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", block)
        what = f"scan enable of {victim} tied low"
    else:
        changed = re.sub(r"\.SI\([^)]*\)", ".SI()", block)
        what = f"scan input of {victim} cut"
    Path(arguments.output).write_text(text[:match.start()] + changed + text[match.end():])
    print(f"scan shift: {arguments.output}: chain {arguments.chain}, flop {order.index(victim) + 1} of "
          f"{len(order)}: {what}")
    return 0


def flop_order(design, index):
    net, order = f"scan_in[{index}]", []
    while True:
        kind, name, pin, _ = design.stages(net)[0]
        if kind != "flop":
            return order
        order.append(name)
        net = design.drives[name]["QN"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    command.add_argument("--top", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--clock", action="append", default=[])
    command.add_argument("--hold", action="append", default=[], help="PORT=VALUE for the whole shift")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)

    command = commands.add_parser("report")
    command.add_argument("--out", required=True)
    command.add_argument("--status", type=int, required=True, help="exit status of the simulator")

    command = commands.add_parser("mutate")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--chain", type=int, default=1)
    command.add_argument("--position", type=int, default=1000)
    command.add_argument("--kind", choices=("enable", "cut"), required=True)
    command.add_argument("--output", required=True)

    arguments = parser.parse_args()
    return {"prepare": prepare, "report": report, "mutate": mutate}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
