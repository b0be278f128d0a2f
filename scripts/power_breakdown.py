#!/usr/bin/env python3
"""Power of the routed tile by unit and by class, with the clock gates' duties and the registers clocked
with D equal to Q, from a gate-level run of the workload and the sign-off's power of each instance."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

UNITS = ("u_node_gen", "u_seq", "u_ctx_rf", "u_cordic", "u_cma", "u_strike_rot", "u_strike_acc", "u_params")
TILE = "tile"
ROWS = UNITS + (TILE,)
UNIT_TITLES = {
    "u_node_gen": "node generator", "u_seq": "sequencer", "u_ctx_rf": "context register file",
    "u_cordic": "CORDIC", "u_cma": "multiply-add", "u_strike_rot": "strike rotator",
    "u_strike_acc": "strike accumulators", "u_params": "parameters", TILE: "tile logic",
}
CLASSES = ("clock_pin", "data", "clock_tree", "combinational", "leakage")
CLASS_TITLES = {
    "clock_pin": "register clock pins", "data": "register data", "clock_tree": "clock tree",
    "combinational": "combinational", "leakage": "leakage",
}

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_PIN = "CLK"
GATE_OUTPUT = "GCLK"
REGISTER_OUTPUTS = ("QN", "Q")


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} is missing or empty: {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# netlist

class Netlist:
    """The routed tile: each instance's cell and nets, the driver and loads of each net."""

    def __init__(self, path, platform):
        modules = gate_netlist.parse_netlist(need(path, "routed netlist"))
        if len(modules) != 1:
            raise Failure(f"{path} holds {len(modules)} modules, expected the flat tile alone")
        self.module = next(iter(modules.values()))
        models = gate_netlist.read_models(gate_netlist.model_files(platform))
        self.parent = {}
        for left, right in self.module.assigns:
            self.join(plain(left), plain(right))
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for cell, name, pins in self.module.instances:
            directions = models.get(cell) or models.get(gate_netlist.threshold_twin(cell, models) or "")
            if directions is None:
                raise Failure(f"no cell model for {cell} ({name})")
            direction_of = dict(directions)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, nets in pins.items():
                if pin not in direction_of:
                    raise Failure(f"{cell} has no pin {pin} ({name})")
                if len(nets) != 1:
                    raise Failure(f"{name}.{pin} connects {len(nets)} nets")
                net = self.find(plain(nets[0]))
                self.pins[name][pin] = net
                if direction_of[pin] == "output":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
        self.inputs = set()
        for port, (direction, msb, lsb) in self.module.ports.items():
            if direction == "input":
                self.inputs.update(self.find(plain(bit)) for bit in gate_netlist.bits_of(port, msb, lsb))

    def driven(self, name):
        """The net of a single-output cell's output."""
        nets = self.outputs.get(name, [])
        return nets[0] if len(nets) == 1 else None

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


def write_registers(arguments):
    netlist = Netlist(arguments.netlist, arguments.platform)
    registers = [name for name, cell in netlist.cells.items() if REGISTER.match(cell)]
    if not registers:
        raise Failure(f"{arguments.netlist} has no register")
    missing = [name for name in registers if CLOCK_PIN not in netlist.pins[name]]
    if missing:
        raise Failure(f"registers without a connected {CLOCK_PIN} pin: {', '.join(missing[:5])}")
    Path(arguments.out).write_text("".join(f"{name}\t{CLOCK_PIN}\n" for name in registers))
    print(f"power breakdown: {len(registers)} registers listed in {arguments.out}")


def write_files(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = need(arguments.netlist, "routed netlist")
    models = gate_netlist.model_files(arguments.platform)
    cells = {cell for module in gate_netlist.parse_netlist(netlist).values() for cell, _, _ in module.instances}
    missing = gate_netlist.write_twins(cells, gate_netlist.read_models(models), out / "cell_twins.v")
    if missing:
        raise Failure(f"no cell model for {', '.join(sorted(missing))}")
    files = [str(Path(path).resolve()) for path in arguments.bench] + [str(netlist.resolve())]
    files += [f"-v {Path(path).resolve()}" for path in models + [out / "cell_twins.v"]]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"power breakdown: {out / 'files.f'} for the workload on {netlist}")


# value changes

def read_timescale(header, vcd):
    match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", header)
    if not match:
        raise Failure(f"{vcd} states no timescale")
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * unit


def count_changes(vcd, scope, start, end):
    """{net bit: [transitions, rising ones, ns high]} of the signals of one scope within the window, and
    the time of the dump's last step. Only 0-1 transitions count, and a net that changes several times
    in one time step counts once, by its value at the end of the step."""
    scope = scope.split(".")
    names = defaultdict(list)
    path = []
    header = ""
    stream = open(need(vcd, "value change dump"))
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and path == scope:
            width, code, name = int(words[2]), words[3], words[4]
            index = words[5] if len(words) > 6 and words[5].startswith("[") else ""
            if width == 1:
                bits = [name + index]
            else:
                match = re.match(r"\[(\d+):(\d+)\]$", index)
                if not match:
                    raise Failure(f"cannot read the range of {name} in {vcd}: {line.strip()}")
                bits = gate_netlist.bits_of(name, int(match.group(1)), int(match.group(2)))
            names[code].append([plain(bit) for bit in bits])
        elif words[0] == "$timescale":
            header = line
        elif words[0] == "$enddefinitions":
            break
    if not names:
        raise Failure(f"{vcd} has no signal under the scope {'.'.join(scope)}")
    scale = read_timescale(header, vcd)

    width = {code: len(bits[0]) for code, bits in names.items()}
    settled = {code: "x" * width[code] for code in names}
    latest = dict(settled)
    since = {code: [start] * width[code] for code in names}
    counts = {code: [[0, 0, 0.0] for _ in range(width[code])] for code in names}
    changed = set()
    time = 0.0

    def settle(now):
        counted = start < now <= end
        clipped = min(max(now, start), end)
        for code in changed:
            old, new = settled[code], latest[code]
            if old == new:
                continue
            for bit, (before, after) in enumerate(zip(old, new)):
                if before == after:
                    continue
                if before == "1":
                    counts[code][bit][2] += clipped - since[code][bit]
                since[code][bit] = clipped
                if counted and before in "01" and after in "01":
                    counts[code][bit][0] += 1
                    counts[code][bit][1] += after == "1"
            settled[code] = new
        changed.clear()

    for line in stream:
        head = line[:1]
        if head == "#":
            settle(time)
            time = int(line[1:]) * scale
        elif head in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].strip()
            if code in latest:
                latest[code] = head.lower()
                changed.add(code)
        elif head in ("b", "B"):
            value, code = line[1:].split()
            if code in latest:
                value = value.lower()
                latest[code] = value.rjust(width[code], value[0] if value[0] in "xz" else "0")[-width[code]:]
                changed.add(code)
        elif head in ("r", "R", "$", "\n"):
            continue
        else:
            raise Failure(f"{vcd}: cannot read the line {line.strip()[:60]}")
    settle(time)
    stream.close()

    # bits that end high
    stop = min(end, time)
    for code, bits in counts.items():
        for bit, value in enumerate(settled[code]):
            if value == "1":
                bits[bit][2] += stop - since[code][bit]
    result = {}
    for code, aliases in names.items():
        for bits in aliases:
            for bit, name in enumerate(bits):
                result[name] = counts[code][bit]
    return result, time


def write_counts(arguments):
    counts, last = count_changes(arguments.vcd, arguments.scope, 0.0, arguments.to_ns or math.inf)
    end = min(arguments.to_ns or last, last)
    out = Path(arguments.out)
    with open(out, "w") as table:
        table.write(f"window_ns\t0\t{end:.6f}\n")
        for name in sorted(counts):
            toggles, rises, high = counts[name]
            table.write(f"{name}\t{toggles}\t{rises}\t{high:.6f}\n")
    print(f"power breakdown: {len(counts)} nets counted from 0 to {end:g} ns of {arguments.vcd}")


def read_counts(path):
    rows = need(path, "counts of the workload").read_text().splitlines()
    head = rows[0].split("\t")
    if head[0] != "window_ns" or len(head) != 3:
        raise Failure(f"{path}: the first line must give the window")
    window = (float(head[1]), float(head[2]))
    counts = {}
    for number, row in enumerate(rows[1:], 2):
        words = row.split("\t")
        if len(words) != 4:
            raise Failure(f"{path} line {number}: {row[:60]}")
        counts[words[0]] = (int(words[1]), int(words[2]), float(words[3]))
    return window, counts


# sign-off's power

def read_instances(path):
    rows = need(path, "power of each instance").read_text().splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        raise Failure(f"{path}: no header line")
    power = {}
    for number, row in enumerate(rows[1:], 2):
        words = row.split("\t")
        try:
            values = tuple(float(word) for word in words[2:6])
        except ValueError:
            values = ()
        if len(words) != 6 or len(values) != 4 or not all(map(math.isfinite, values)):
            raise Failure(f"{path} line {number}: {row[:80]}")
        power[words[0]] = (words[1],) + values
    if not power:
        raise Failure(f"{path} lists no instance")
    return power


def read_figures(path):
    report = json.loads(need(path, "sign-off report").read_text())
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise Failure(f"{path}: the power item did not pass")
    figures = {name: figure["value"] for name, figure in check["figures"].items()}
    for name in ("power_mw", "workload_ns", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path}: no figure {name}")
    return figures


# clock network

class Clocks:
    """Every net that carries the clock, the cells that drive them, and the gate and net of each register."""

    def __init__(self, netlist, port):
        root = netlist.find(port)
        if root not in netlist.inputs:
            raise Failure(f"the tile has no input {port}")
        self.root = root
        self.cells = set()
        self.gates = {}           # gate: (clock net in, gated net out, enclosing gate)
        self.register_net = {}
        self.register_gate = {}
        self.loads = defaultdict(list)  # clock net: [(kind, instance, net below)]
        stray = []
        queue = [(root, None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cells[name]
                if REGISTER.match(cell) and pin == CLOCK_PIN:
                    self.register_net[name] = net
                    self.register_gate[name] = gate
                    self.loads[net].append(("register", name, None))
                elif GATE.match(cell) and pin == CLOCK_PIN:
                    below = netlist.pins[name].get(GATE_OUTPUT)
                    self.cells.add(name)
                    self.gates[name] = (net, below, gate)
                    self.loads[net].append(("gate", name, below))
                    if below:
                        queue.append((below, name))
                elif BUFFER.match(cell) and netlist.driven(name):
                    below = netlist.driven(name)
                    self.cells.add(name)
                    self.loads[net].append(("buffer", name, below))
                    queue.append((below, gate))
                else:
                    stray.append(f"{name}.{pin}")
        if stray:
            raise Failure(f"the clock reaches pins that are neither a clock pin nor a buffer: {', '.join(stray[:5])}")
        unclocked = [name for name, cell in netlist.cells.items() if REGISTER.match(cell) and name not in self.register_net]
        if unclocked:
            raise Failure(f"{len(unclocked)} registers are not reached from {port}, such as {unclocked[0]}")

    def sinks(self, net, unit_of, memo):
        """Clock pins of registers and gates below a net, counted by unit; a gate ends the walk."""
        if net not in memo:
            found = Counter()
            for kind, name, below in self.loads.get(net, []):
                if kind == "buffer":
                    found.update(self.sinks(below, unit_of, memo))
                else:
                    found[unit_of[name]] += 1
            memo[net] = found
        return memo[net]


# units

def unit_of_name(name):
    prefix = name.split(".")[0]
    return prefix if prefix in UNITS else None


def assign_units(netlist, clocks, synthesized):
    """{instance: {unit: share}}. Named cells go to their unit, the tile's own synthesized cells to the
    tile, clock buffers in proportion to the clock pins below them, and other cells that the layout added
    to the unit that drives their inputs, else the one that their outputs feed."""
    unit = {}
    created = []
    for name in netlist.cells:
        named = unit_of_name(name)
        if named:
            unit[name] = named
        elif name in synthesized:
            unit[name] = TILE
        elif name not in clocks.cells:
            created.append(name)

    def net_unit(net):
        if net in netlist.driver:
            return unit.get(netlist.driver[net][0])
        return None

    for direction in ("inputs", "outputs"):
        changed = True
        while changed:
            changed = False
            for name in created:
                if name in unit:
                    continue
                votes = Counter()
                for pin, net in netlist.pins[name].items():
                    if direction == "inputs" and netlist.driver.get(net, (None,))[0] != name:
                        votes[net_unit(net)] += 1
                    elif direction == "outputs" and netlist.driver.get(net, (None,))[0] == name:
                        votes.update(unit.get(load) for load, _ in netlist.loads.get(net, []))
                votes.pop(None, None)
                if votes:
                    best = max(votes.values())
                    unit[name] = next(row for row in ROWS if votes[row] == best)
                    changed = True
    for name in created:
        unit.setdefault(name, TILE)

    shares = {name: {value: 1.0} for name, value in unit.items()}
    memo = {}
    for name in clocks.cells:
        if name in clocks.gates:
            shares[name] = {unit_of_name(name) or TILE: 1.0}
            continue
        below = clocks.sinks(netlist.driven(name), {**unit, **{gate: unit_of_name(gate) or TILE for gate in clocks.gates}}, memo)
        total = sum(below.values())
        if total == 0:
            raise Failure(f"clock buffer {name} reaches no clock pin")
        shares[name] = {row: count / total for row, count in below.items()}
    return shares, len(created)


# report

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def family(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", name))


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def report(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    netlist = Netlist(arguments.netlist, arguments.platform)
    synthesized = {name for module in gate_netlist.parse_netlist(need(arguments.synth, "synthesized netlist")).values()
                   for _, name, _ in module.instances}
    figures = read_figures(arguments.signoff_report)
    signoff = read_instances(arguments.signoff_instances)
    session = read_instances(arguments.session)
    clock_pins = read_instances(arguments.clock_pins)
    (start, end), counts = read_counts(arguments.counts)
    clocks = Clocks(netlist, arguments.clock)
    shares, created = assign_units(netlist, clocks, synthesized)

    # window
    window = end - start
    if abs(window - figures["workload_ns"]) > arguments.window_tolerance_ns:
        failures.append(f"the counted window of {window:g} ns is not the sign-off's workload of {figures['workload_ns']:g} ns")
    cycles = counts[clocks.root][1] if clocks.root in counts else 0
    if cycles == 0:
        raise Failure(f"no rising edge of {arguments.clock} in the counts")

    def count(net):
        if net not in counts:
            raise Failure(f"no counts for net {net}")
        return counts[net]

    # instances of the layout that the netlist does not list: fill, tap and decap cells
    missing = [name for name in netlist.cells if name not in signoff]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist have no sign-off power, such as {missing[0]}")
    physical = [name for name in signoff if name not in netlist.cells]
    registers = [name for name, cell in netlist.cells.items() if REGISTER.match(cell)]
    if set(clock_pins) != set(registers):
        raise Failure(f"the clock pin session lists {len(clock_pins)} instances for {len(registers)} registers")

    table = {row: dict.fromkeys(CLASSES, 0.0) for row in ROWS}
    tree = {row: Counter() for row in ROWS}
    negative = []
    for name, (cell, internal, switching, leakage, total) in signoff.items():
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise Failure(f"{name}: its internal, switching and leakage power do not add up to its total")
        if name in clocks.cells:
            parts = {"clock_tree": internal + switching}
        elif name in clock_pins:
            clock_pin = clock_pins[name][1]
            data = internal + switching - clock_pin
            if data < 0:
                negative.append(data)
            parts = {"clock_pin": clock_pin, "data": data}
        else:
            parts = {"combinational": internal + switching}
        parts["leakage"] = leakage
        for row, share in shares.get(name, {TILE: 1.0}).items():
            if name in clocks.cells:
                kind = "gate" if name in clocks.gates else "buffer"
                tree[row][kind] += share
                tree[row][kind + "_mw"] += (internal + switching) * share * 1e3
            for part, watts in parts.items():
                table[row][part] += watts * share * 1e3
    total_mw = sum(sum(row.values()) for row in table.values())

    # checks against the sign-off
    if abs(total_mw - figures["power_mw"]) > arguments.tolerance_mw:
        failures.append(f"the table adds up to {total_mw:.4f} mW, the sign-off gives {figures['power_mw']:.4f} mW")
    groups = {
        "clock_power_mw": sum(signoff[name][4] for name in clocks.cells) * 1e3,
        "sequential_power_mw": sum(signoff[name][4] for name in registers) * 1e3,
    }
    groups["combinational_power_mw"] = figures["power_mw"] - groups["clock_power_mw"] - groups["sequential_power_mw"]
    for name, value in groups.items():
        if abs(value - figures[name]) > arguments.tolerance_mw:
            failures.append(f"the cells taken for {name} draw {value:.4f} mW, the sign-off gives {figures[name]:.4f} mW")
    session_mw = sum(row[4] for row in session.values()) * 1e3
    if abs(percent(session_mw - figures["power_mw"], figures["power_mw"])) > arguments.session_tolerance_pct:
        failures.append(f"the session's own activity gives {session_mw:.3f} mW against the sign-off's {figures['power_mw']:.3f} mW")
    negative_mw = -sum(negative) * 1e3
    clock_pin_mw = sum(row["clock_pin"] for row in table.values())
    if negative_mw > 0.01 * clock_pin_mw:
        failures.append(f"{len(negative)} registers draw less than their clock pin alone, {negative_mw:.4f} mW in all")

    # clock gates
    gate_rows = defaultdict(list)
    behind = Counter(gate for gate in clocks.register_gate.values() if gate)
    for gate, (_, below, _) in clocks.gates.items():
        edges = count(below)[1] if below else 0
        gate_rows[family(gate)].append((edges / cycles, behind[gate]))

    # registers, their edges and their output changes
    unit_registers = defaultdict(lambda: Counter())
    register_families = defaultdict(lambda: Counter())
    unknown = []
    impossible = []
    for name in registers:
        row = unit_of_name(name) or TILE
        edges = count(clocks.register_net[name])[1]
        output = next((netlist.pins[name][pin] for pin in REGISTER_OUTPUTS if pin in netlist.pins[name]), None)
        if output is None or output not in counts:
            unknown.append(name)
            continue
        changes = count(output)[0]
        if changes > edges:
            impossible.append(name)
        power = signoff[name][4] * 1e3
        for tally in (unit_registers[row], register_families[family(name)]):
            tally["registers"] += 1
            tally["edges"] += edges
            tally["same"] += max(edges - changes, 0)
            tally["power"] += power
            tally["clock_pin"] += clock_pins[name][1] * 1e3
            if clocks.register_gate[name] is None:
                tally["ungated"] += 1
                tally["ungated_power"] += power
                tally["ungated_clock_pin"] += clock_pins[name][1] * 1e3
                tally["ungated_edges"] += edges
                tally["ungated_same"] += max(edges - changes, 0)
    if unknown:
        failures.append(f"{len(unknown)} registers have no counted output, such as {unknown[0]}")
    if impossible:
        failures.append(f"{len(impossible)} registers change their output more often than they are clocked, such as {impossible[0]}")

    # text
    lines = []
    header = ["unit"] + [CLASS_TITLES[part] + " (mW)" for part in CLASSES] + ["total (mW)", "share"]
    rows = []
    for row in ROWS:
        values = table[row]
        rows.append([f"{UNIT_TITLES[row]} (``{row}``)" if row != TILE else UNIT_TITLES[row]]
                    + [f"{values[part]:.3f}" for part in CLASSES]
                    + [f"{sum(values.values()):.3f}", f"{percent(sum(values.values()), total_mw):.1f}%"])
    sums = {part: sum(table[row][part] for row in ROWS) for part in CLASSES}
    rows.append(["total"] + [f"{sums[part]:.3f}" for part in CLASSES] + [f"{total_mw:.3f}", "100.0%"])
    rows.append(["share"] + [f"{percent(sums[part], total_mw):.1f}%" for part in CLASSES] + ["100.0%", ""])
    lines.append(list_table("Power by unit and class (mW)", header, rows))

    rows = []
    for row in ROWS:
        rows.append([UNIT_TITLES[row], str(round(tree[row]["gate"])), f"{tree[row]['gate_mw']:.3f}",
                     f"{tree[row]['buffer']:.1f}", f"{tree[row]['buffer_mw']:.3f}"])
    rows.append(["total", str(round(sum(tree[row]["gate"] for row in ROWS))),
                 f"{sum(tree[row]['gate_mw'] for row in ROWS):.3f}", f"{sum(tree[row]['buffer'] for row in ROWS):.1f}",
                 f"{sum(tree[row]['buffer_mw'] for row in ROWS):.3f}"])
    lines.append(list_table("Clock tree by unit, without leakage (buffers shared by their clock pins below)",
                            ["unit", "clock gates", "their power (mW)", "buffers and inverters", "their power (mW)"], rows))

    rows = []
    for name, gates in sorted(gate_rows.items(), key=lambda item: (unit_of_name(item[0]) or TILE, item[0])):
        duties = [duty for duty, _ in gates]
        rows.append([f"``{name}``", str(len(gates)), str(sum(registers for _, registers in gates)),
                     f"{100 * min(duties):.1f}%", f"{100 * sum(duties) / len(duties):.1f}%", f"{100 * max(duties):.1f}%"])
    lines.append(list_table("Clock gates: share of cycles in which each passes the clock",
                            ["gate", "gates", "registers behind", "least", "mean", "most"], rows))

    rows = []
    for row in ROWS:
        tally = unit_registers[row]
        rows.append([UNIT_TITLES[row], str(tally["registers"]), str(tally["ungated"]),
                     f"{tally['ungated_power']:.3f}", f"{tally['ungated_clock_pin']:.3f}",
                     f"{tally['ungated_edges'] / cycles:.1f}",
                     f"{percent(tally['ungated_same'], tally['ungated_edges']):.1f}%" if tally["ungated_edges"] else "-"])
    lines.append(list_table("Registers behind no clock gate",
                            ["unit", "registers", "ungated", "their power (mW)", "of it clock pins (mW)",
                             "clocked edges per cycle", "with D equal to Q"], rows))

    rows = []
    for row in ROWS:
        tally = unit_registers[row]
        rows.append([UNIT_TITLES[row], str(tally["registers"]), f"{tally['edges'] / cycles:.1f}",
                     f"{tally['edges'] / cycles / max(tally['registers'], 1):.3f}",
                     f"{percent(tally['same'], tally['edges']):.1f}%", f"{tally['clock_pin']:.3f}"])
    every = Counter()
    for tally in unit_registers.values():
        every.update(tally)
    rows.append(["total", str(every["registers"]), f"{every['edges'] / cycles:.1f}",
                 f"{every['edges'] / cycles / max(every['registers'], 1):.3f}",
                 f"{percent(every['same'], every['edges']):.1f}%", f"{every['clock_pin']:.3f}"])
    lines.append(list_table("Registers clocked with D equal to Q, by unit",
                            ["unit", "registers", "clocked edges per cycle", "per register", "with D equal to Q",
                             "clock pins (mW)"], rows))

    largest = sorted(register_families.items(), key=lambda item: -item[1]["edges"])[:arguments.groups]
    rows = []
    for name, tally in largest:
        rows.append([f"``{name}``", str(tally["registers"]), "no" if tally["ungated"] == tally["registers"] else
                     "yes" if tally["ungated"] == 0 else "partly",
                     f"{tally['edges'] / cycles:.1f}", f"{percent(tally['same'], tally['edges']):.1f}%",
                     f"{tally['clock_pin']:.3f}"])
    lines.append(list_table(f"The {len(largest)} register groups with the most clocked edges",
                            ["registers", "bits", "gated", "clocked edges per cycle", "with D equal to Q",
                             "clock pins (mW)"], rows))
    (out / "breakdown.rst").write_text("\n".join(lines))

    with open(out / "units.tsv", "w") as units:
        units.write("unit\t" + "\t".join(f"{part}_mw" for part in CLASSES) + "\ttotal_mw\n")
        for row in ROWS:
            units.write(row + "".join(f"\t{table[row][part]:.6f}" for part in CLASSES)
                        + f"\t{sum(table[row].values()):.6f}\n")
    with open(out / "gates.tsv", "w") as gates:
        gates.write("gate\tduty\tregisters\n")
        for gate, (above, below, _) in sorted(clocks.gates.items()):
            edges = count(below)[1] if below else 0
            gates.write(f"{gate}\t{edges / cycles:.4f}\t{behind[gate]}\n")

    summary = [
        f"window 0 to {end:g} ns ({window:g} ns, sign-off {figures['workload_ns']:g} ns), {cycles} cycles of {arguments.clock}",
        f"table {total_mw:.4f} mW, sign-off power_mw {figures['power_mw']:.4f} mW (tolerance {arguments.tolerance_mw} mW)",
        "groups " + ", ".join(f"{name} {value:.4f} (sign-off {figures[name]:.4f})" for name, value in groups.items()),
        f"session with the simulated activity {session_mw:.4f} mW ({percent(session_mw - figures['power_mw'], figures['power_mw']):+.2f}%)",
        f"{len(registers)} registers, {len(clocks.gates)} clock gates, {len(clocks.cells) - len(clocks.gates)} clock buffers, "
        f"{created} other cells placed by their connections, {len(physical)} cells without signal pins",
        f"{len(negative)} registers below their clock pin alone ({negative_mw:.4f} mW in all)",
    ]
    (out / "checks.txt").write_text("\n".join(summary + failures) + "\n")
    for line in summary:
        print(f"power breakdown: {line}")
    for failure in failures:
        print(f"power breakdown: {failure}")
    if failures:
        raise Failure(f"{len(failures)} checks failed")
    print(f"power breakdown: PASS, table in {out / 'breakdown.rst'}")


def estimate(arguments):
    """Power of a layout before routing, from the session alone: by unit and by group."""
    netlist = Netlist(arguments.netlist, arguments.platform)
    synthesized = {name for module in gate_netlist.parse_netlist(need(arguments.synth, "synthesized netlist")).values()
                   for _, name, _ in module.instances}
    session = read_instances(arguments.session)
    (start, end), counts = read_counts(arguments.counts)
    clocks = Clocks(netlist, arguments.clock)
    shares, _ = assign_units(netlist, clocks, synthesized)
    missing = [name for name in netlist.cells if name not in session]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist have no power in the session, such as {missing[0]}")

    groups = ("clock_tree", "registers", "combinational")
    table = {row: dict.fromkeys(groups, 0.0) for row in ROWS}
    for name, cell in netlist.cells.items():
        total = session[name][4]
        group = "clock_tree" if name in clocks.cells else "registers" if REGISTER.match(cell) else "combinational"
        for row, share in shares.get(name, {TILE: 1.0}).items():
            table[row][group] += total * share * 1e3
    total_mw = sum(sum(row.values()) for row in table.values())
    window = end - start

    rows = [[UNIT_TITLES[row]] + [f"{table[row][group]:.3f}" for group in groups]
            + [f"{sum(table[row].values()):.3f}"] for row in ROWS]
    rows.append(["total"] + [f"{sum(table[row][group] for row in ROWS):.3f}" for group in groups] + [f"{total_mw:.3f}"])
    text = [f"Estimate of {arguments.netlist} over {window:g} ns: {total_mw:.3f} mW, {total_mw * window * 1e-3:.2f} nJ", "",
            list_table("Power by unit (mW)", ["unit", "clock tree", "registers", "combinational", "total"], rows)]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text))
    print(f"power estimate: {total_mw:.3f} mW, {total_mw * window * 1e-3:.2f} nJ over {window:g} ns; table in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare", help="the file list of the gate-level workload run")
    command.add_argument("--netlist", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--bench", action="append", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("count", help="transitions and time high of every net in the workload")
    command.add_argument("--vcd", required=True)
    command.add_argument("--scope", default="cfp_tile_tb.dut")
    command.add_argument("--to-ns", type=float, help="end of the window; default the end of the run")
    command.add_argument("--out", required=True)
    command = commands.add_parser("registers", help="the registers and their clock pins")
    command.add_argument("--netlist", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("report", help="the tables, checked against the sign-off's figures")
    command.add_argument("--netlist", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--synth", required=True, help="the synthesized netlist, whose names are the tile's own")
    command.add_argument("--counts", required=True)
    command.add_argument("--signoff-instances", required=True)
    command.add_argument("--signoff-report", required=True)
    command.add_argument("--session", required=True, help="each instance's power with the simulated activity")
    command.add_argument("--clock-pins", required=True, help="each register's power with its clock pin alone")
    command.add_argument("--clock", default="clk_core")
    command.add_argument("--tolerance-mw", type=float, default=0.001)
    command.add_argument("--window-tolerance-ns", type=float, default=0.01)
    command.add_argument("--session-tolerance-pct", type=float, default=2.0)
    command.add_argument("--groups", type=int, default=15)
    command.add_argument("--out", required=True)
    command = commands.add_parser("estimate", help="a layout's power before routing, from the session alone")
    command.add_argument("--netlist", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--synth", required=True)
    command.add_argument("--counts", required=True)
    command.add_argument("--session", required=True)
    command.add_argument("--clock", default="clk_core")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    commands_run = {"prepare": write_files, "count": write_counts, "registers": write_registers, "report": report,
                    "estimate": estimate}
    try:
        commands_run[arguments.command](arguments)
    except Failure as failure:
        print(f"power breakdown: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
