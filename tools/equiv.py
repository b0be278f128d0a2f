#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

GATESYN = os.environ.get("GATESYN", "gatesyn")
LAYPNR = os.environ.get("LAYPNR", "laypnr")
EQCHECK = os.environ.get("EQCHECK", "eqcheck")

parser = argparse.ArgumentParser(description="Prove a placed netlist equal to its RTL.")
parser.add_argument("--top", required=True)
netlist_source = parser.add_mutually_exclusive_group(required=True)
netlist_source.add_argument("--odb", help="placed database, written out as the netlist")
netlist_source.add_argument("--netlist", help="a netlist to prove in place of the database's")
parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
parser.add_argument("--work", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--ignore-cell", action="append", default=[])
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--wall", type=int, default=600, help="budget in seconds")
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()


def run(command, log, folder=None):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT).returncode


def stop(message, log=None, status=1):
    if log and os.path.isfile(log):
        sys.stderr.writelines(open(log).readlines()[-30:])
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(status)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real work folder and reads everything from inputs/ below it.
work = os.path.realpath(args.work)
inputs = os.path.join(work, "inputs")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)
stages = os.path.realpath(args.stages)
if not os.path.isfile(os.path.join(stages, "hints.lec")):
    stop(f"no hints.lec in {args.stages}")
started = time.monotonic()

# netlist
netlist = os.path.realpath(args.netlist) if args.netlist else os.path.join(work, "placed.v")
if args.odb:
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{os.path.realpath(args.odb)}}}\nwrite_verilog {{{netlist}}}\n")
    log = os.path.join(work, "write_netlist.log")
    if run([LAYPNR, "-exit", "-no_init", script], log) or not os.path.isfile(netlist):
        stop(f"no netlist from {args.odb}", log)

# outputs that the reference lacks become wires
text = open(netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    stop(f"no module {args.top} in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.remove_port if port not in names]
if missing:
    stop(f"{args.top} has no port {' '.join(missing)}")
end = text.index("endmodule", header.end())
body = text[header.end():end]
for port in args.remove_port:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
    if count != 1:
        stop(f"no output declaration of {port} in {args.top}")
ports = ",\n    ".join(name for name in names if name not in args.remove_port)
with open(os.path.join(inputs, "net.v"), "w") as output:
    output.write(text[:header.start(1)] + ports + ");" + body + text[end:])

# reference
command = [GATESYN, "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
           "--findings", os.path.join(inputs, "findings.txt")]
for lib in args.lib:
    command += ["--lib", lib]
for port in args.remove_port:
    command += ["--remove-port", port]
log = os.path.join(work, "reference.log")
if run(command + args.rtl, log):
    stop("no reference from the RTL", log)

# job
held = ", ".join(f"{port}: {value}" for port, value in (item.split("=", 1) for item in args.hold))
lines = [
    "input_paths:",
    "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
    "  - ['inputs/net.v', 'inputs/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
    f"constants: {{{held}}}" if held else None,
    f"ignored_cells: {quoted(args.ignore_cell)}" if args.ignore_cell else None,
    f"hints: {quoted([stages])}",
    "report_json: 'report.json'",
    "log_file: 'equiv.log'",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
]
with open(os.path.join(work, "job.yaml"), "w") as job:
    job.write("".join(line + "\n" for line in lines if line))

# proof
print(f"equiv: proving {args.top} in {work}, at most {args.wall} s", flush=True)
log = os.path.join(work, "run.log")
status = run([EQCHECK, "--config", "job.yaml"], log, work)
elapsed = time.monotonic() - started
if status != 0:
    details = os.path.join(work, "equiv.log")
    stop(f"{args.top} is not proved equal to its RTL (exit {status} after {elapsed:.0f} s)",
         details if os.path.isfile(details) else log, status)
verdicts = [line.strip() for line in open(log) if "Verdict:" in line]
print(verdicts[-1] if verdicts else f"no verdict in {log}")
print(f"equiv: {args.top} proved equal to its RTL in {elapsed:.0f} s")
