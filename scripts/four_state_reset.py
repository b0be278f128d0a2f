#!/usr/bin/env python3
"""Control outputs after reset, in a four-state simulation that starts with every register unknown."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

SAMPLE_DELAY_PS = 7


def rtl_ports(files, top):
    """{port: (direction, width)} in header order, from an ANSI module header."""
    for path in files:
        text = gate_netlist.COMMENT.sub(" ", Path(path).read_text())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?);", text, re.S)
        if match is None:
            continue
        header = match.group(1)
        header = re.sub(r"^\s*#\s*\(.*?\)\s*(?=\()", "", header, flags=re.S)
        ports = {}
        for direction, msb, lsb, name in re.findall(
                r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", header):
            ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
        return ports
    raise SystemExit(f"four-state: no module {top} in the sources")


def netlist_ports(path, top):
    module = gate_netlist.parse_netlist(path)[top]
    return {name: (direction, 1 if msb is None else abs(msb - lsb) + 1)
            for name, (direction, msb, lsb) in ((name, module.ports[name]) for name in module.order)}


def testbench(top, ports, clocks, resets, reset_ps, holds, controls, data, cycles, results):
    first_clock = clocks[0][0]
    lines = ["`timescale 1ps/1fs", "", "module four_state_tb;", ""]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif any(name == clock for clock, _, _ in clocks):
            lines.append(f"  logic {name} = 1'b0;")
        elif name in resets:
            lines.append(f"  logic {name} = 1'b0;")
        else:
            lines.append(f"  logic {vector}{name} = {width}'d{holds.get(name, 0)};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]

    for clock, period_ps, offset_ps in clocks:
        half = period_ps / 2
        if offset_ps:
            lines.append(f"  initial begin #({offset_ps}); forever #({half}) {clock} = ~{clock}; end")
        else:
            lines.append(f"  always #({half}) {clock} = ~{clock};")
    lines.append("")

    watched = [(name, "control", None) for name in controls] + [(name, "data", valid) for name, valid in data]
    count = len(watched)
    lines += ["  bit checking = 1'b0;",
              f"  int samples [{count}];",
              f"  int unknown [{count}];",
              f"  realtime first [{count}];", "",
              "  function automatic void note(int index, bit counted, bit is_unknown);",
              "    if (!counted) return;",
              "    samples[index]++;",
              "    if (is_unknown) begin",
              "      if (unknown[index] == 0) first[index] = $realtime;",
              "      unknown[index]++;",
              "    end",
              "  endfunction", "",
              "  function automatic void sample();",
              "    if (!checking) return;"]
    for index, (name, kind, valid) in enumerate(watched):
        counted = "1'b1" if valid is None else f"({valid} === 1'b1)"
        lines.append(f"    note({index}, {counted}, $isunknown({name}));")
    lines += ["  endfunction", ""]
    for clock, _, _ in clocks:
        lines.append(f"  always @(posedge {clock} or negedge {clock}) begin #({SAMPLE_DELAY_PS}); sample(); end")
    lines.append("")

    lines += ["  integer report;", "",
              "  initial begin",
              f"    #({reset_ps});"]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += ["    checking = 1'b1;",
              f"    repeat ({cycles}) @(posedge {first_clock});",
              f"    #({SAMPLE_DELAY_PS});",
              f"    report = $fopen(\"{results}\", \"w\");"]
    for index, (name, kind, valid) in enumerate(watched):
        lines.append(f"    $fwrite(report, \"{name} {kind} {valid or '-'} %0d %0d %0.1f %b\\n\", "
                     f"samples[{index}], unknown[{index}], first[{index}], {name});")
    lines += ["    $fclose(report);",
              f"    $display(\"four-state: {top}, reset released at {reset_ps / 1000:g} ns, "
              f"{cycles} cycles of {first_clock} after it\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def parse_clock(text):
    name, rest = text.split("=")
    period, _, offset = rest.partition("@")
    return name, round(float(period) * 1000, 3), round(float(offset or 0) * 1000, 3)


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "results.txt").unlink(missing_ok=True)
    models = gate_netlist.model_files(arguments.platform)
    if arguments.netlist:
        ports = netlist_ports(arguments.netlist, arguments.top)
        cells = {cell for module in gate_netlist.parse_netlist(arguments.netlist).values()
                 for cell, _, _ in module.instances}
        missing = gate_netlist.write_twins(cells, gate_netlist.read_models(models), out / "cell_twins.v")
        if missing:
            print(f"four-state: no cell model for {', '.join(missing)}")
            return 1
        sources = [arguments.netlist]
        libraries = models + [out / "cell_twins.v"]
    else:
        ports = rtl_ports(arguments.sources, arguments.top)
        sources = arguments.sources
        libraries = [path for path in models if "SEQ" in path.name]

    clocks = [parse_clock(text) for text in arguments.clock]
    periods = {name: period for name, period, _ in clocks}
    minimum = dict(text.split("=") for text in arguments.reset_cycles)
    reset_ps = max(int(cycles) * periods[clock] for clock, cycles in minimum.items())
    holds = {port: int(value) for port, value in (text.split("=") for text in arguments.hold)}
    data = [tuple(text.split("=")) for text in arguments.data]
    for name in arguments.control + [name for name, _ in data] + [valid for _, valid in data] + arguments.reset:
        if name not in ports:
            print(f"four-state: {arguments.top} has no port {name}")
            return 1

    results = (out / "results.txt").resolve()
    (out / "four_state_tb.sv").write_text(
        "// generated by scripts/four_state_reset.py\n" +
        testbench(arguments.top, ports, clocks, arguments.reset, reset_ps, holds, arguments.control, data,
                  arguments.cycles, results))
    files = [str((out / "four_state_tb.sv").resolve())] + [str(Path(path).resolve()) for path in sources]
    files += [f"-v {Path(path).resolve()}" for path in libraries]
    (out / "files.f").write_text("\n".join(files) + "\n")
    held = ", ".join(f"{reset}" for reset in arguments.reset)
    print(f"four-state: {arguments.top}: {held} asserted for {reset_ps / 1000:g} ns from the start, "
          f"then {arguments.cycles} cycles of {clocks[0][0]}")
    return 0


def report(arguments):
    results = Path(arguments.out) / "results.txt"
    failed = arguments.status != 0
    if failed:
        print(f"four-state: the simulator exited with {arguments.status}")
    if not results.exists():
        print("four-state: FAIL, the testbench wrote no results")
        return 1
    rows = [line.split() for line in results.read_text().splitlines() if line.strip()]
    print(f"{'output':<16} {'kind':<8} {'checked while':<14} {'samples':>7} {'unknown':>7}  {'first unknown':>14}  "
          f"{'final':<6} result")
    for name, kind, valid, samples, unknown, first, final in rows:
        samples, unknown = int(samples), int(unknown)
        passed = unknown == 0 and (samples > 0 or kind == "data")
        when = "always" if valid == "-" else f"{valid} = 1"
        first_text = f"{float(first) / 1000:.3f} ns" if unknown else "-"
        final_text = final if len(final) <= 6 else f"{len(final)} bits"
        if kind == "data" and re.fullmatch(r"[01]+", final) is None:
            final_text = "unknown" if set(final) <= set("xz") else "partly x"
        print(f"{name:<16} {kind:<8} {when:<14} {samples:>7} {unknown:>7}  {first_text:>14}  {final_text:<6} "
              f"{'pass' if passed else 'FAIL'}")
        failed |= not passed
    print(f"four-state: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("sources", nargs="*", help="RTL sources")
    command.add_argument("--netlist", help="a gate-level netlist instead of RTL")
    command.add_argument("--top", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS[@OFFSET_NS]")
    command.add_argument("--reset", action="append", required=True, help="an active-low reset port")
    command.add_argument("--reset-cycles", action="append", required=True,
                         help="CLOCK=N: the reset lasts at least N cycles of CLOCK")
    command.add_argument("--hold", action="append", default=[], help="PORT=VALUE for the whole run")
    command.add_argument("--control", action="append", default=[])
    command.add_argument("--data", action="append", default=[], help="PORT=VALID")
    command.add_argument("--cycles", type=int, default=256)
    command.add_argument("--out", required=True)

    command = commands.add_parser("report")
    command.add_argument("--out", required=True)
    command.add_argument("--status", type=int, required=True, help="exit status of the simulator")

    arguments = parser.parse_args()
    return {"prepare": prepare, "report": report}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
