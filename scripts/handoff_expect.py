#!/usr/bin/env python3
"""The sign-off's figures and limits that the hand-off check holds the views to, as Tcl for the layout tool."""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


def load_config(path):
    config = tomllib.loads(Path(path).read_text())
    included = config.get("include")
    if included:
        base = tomllib.loads(Path(included).read_text())
        for key, value in base.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            elif key == "timing" and "timing" in config:
                for sub, entries in value.items():
                    config["timing"].setdefault(sub, [])
                    config["timing"][sub] = entries + config["timing"][sub]
            else:
                config.setdefault(key, value)
    return config


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(part) for part in item) + "}" for item in items) + "}"


def port_slacks(report, corner):
    """Slack items of the main mode whose path starts or ends at a port, in ps."""
    found = []
    for item in report["checks"]["slack"]["items"]:
        kind, _, rest = item["name"].partition("/")
        if rest != f"func/{corner}" or kind not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        match = re.match(r"(-?[0-9.eE+-]+) ns .*?, (\S+) to (\S+)$", item["text"])
        if not match:
            sys.exit(f"slack item {item['name']} not understood: {item['text']}")
        slack_ps = float(match.group(1)) * 1000.0
        start, end = match.group(2), match.group(3)
        check = "max" if kind.endswith("setup") else "min"
        if "/" not in start:
            found.append(("in", start, check, f"{slack_ps:.3f}", item["name"]))
        elif "/" not in end:
            found.append(("out", end, check, f"{slack_ps:.3f}", item["name"]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="signoff/LEVEL.toml")
    parser.add_argument("--run", required=True, help="the sign-off run's report (runs/signoff_LEVEL.json)")
    parser.add_argument("--port-clock", action="append", default=[], help="PATTERN=CLOCK")
    parser.add_argument("--exclude", action="append", default=[], help="ports timed by no budget")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--layout", help="the DEF handed off, which must be the one the sign-off run read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = load_config(args.config)
    if not Path(args.run).is_file():
        sys.exit(f"no sign-off report {args.run}: the hand-off check needs the whole sign-off run of the layout")
    report = json.loads(Path(args.run).read_text())
    if args.layout:
        judged = report.get("inputs", {}).get(args.layout)
        handed = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()
        if judged != handed:
            sys.exit(f"{args.run} judged another layout than {args.layout} ({str(judged)[:8]} against {handed[:8]})")
    figures = report["figures"]
    if report.get("verdict") != "PASS":
        print(f"note: {args.run} has verdict {report.get('verdict')}")

    clocks = []
    for clock in config["timing"]["clock"]:
        if "func" not in clock.get("modes", ["func"]):
            continue
        name = clock["name"]
        arrival = figures.get(f"clock_arrival_{name}_func_{args.corner}_ns")
        if arrival is None:
            sys.exit(f"{args.run} has no mean arrival of {name} at {args.corner}")
        hold, setup = clock["uncertainty_ns"]
        clocks.append((name, clock["period_ns"] * 1000.0, setup * 1000.0, hold * 1000.0, f"{arrival * 1000.0:.3f}"))

    port_clocks = [entry.split("=", 1) for entry in args.port_clock]
    budgets = []
    for port in config["timing"]["port"]:
        if "func" not in port.get("modes", []) or "input_ns" not in port:
            continue
        clock = next((name for pattern, name in port_clocks if pattern == port["name"]), None)
        if clock is None:
            sys.exit(f"no clock given for the ports {port['name']}")
        budgets.append((port["name"], clock, port["input_ns"][1] * 1000.0, port["output_ns"][1] * 1000.0))

    # the port environment that the sign-off's constraints give every mode
    environment = [(port["name"], port.get("driver", "-"), port.get("load_ff", "-"))
                   for port in config["timing"]["port"] if "driver" in port or "load_ff" in port]
    if not environment:
        sys.exit(f"{args.config} gives no driver or load for the ports")

    slacks = [entry for entry in port_slacks(report, args.corner)
              if not any(fnmatch.fnmatchcase(entry[1], pattern) for pattern in args.exclude)]

    routing = config["routing"]
    lines = [
        f"set expect(run) {{{args.run}}}",
        f"set expect(die_um) {{{figures['die_width_um']} {figures['die_height_um']}}}",
        f"set expect(top_layer) {routing['top_layer']}",
        f"set expect(supply_layer) {routing['top_supply_layer']}",
        f"set expect(clocks) {tcl_list(clocks)}",
        f"set expect(budgets) {tcl_list(budgets)}",
        f"set expect(exclude) {{{' '.join(args.exclude)}}}",
        f"set expect(environment) {tcl_list(environment)}",
        f"set expect(slacks) {tcl_list(slacks)}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
