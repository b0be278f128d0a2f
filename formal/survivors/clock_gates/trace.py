#!/usr/bin/env python3
"""Print the miter's top-level signals of a VCD trace, one line per clock cycle."""

import argparse
import sys


def read_vcd(path):
    scope = []
    names = {}
    widths = {}
    changes = []
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                names.setdefault(name, words[3])
                widths[words[3]] = int(words[2])
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                changes.append((time, words[0][1:], words[0][0]))
            elif words[0][0] == "b":
                changes.append((time, words[1], words[0][1:]))
    return names, widths, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--signals", nargs="+", required=True)
    parser.add_argument("--from-cycle", type=int, default=0)
    parser.add_argument("--only-changes", action="store_true")
    args = parser.parse_args()

    names, widths, changes = read_vcd(args.vcd)
    missing = [name for name in args.signals if name not in names]
    if missing:
        sys.exit(f"trace: not in the VCD: {missing}")
    clock = names["clk_core"]

    values = {}
    cycle = -1
    rows = []
    times = sorted({t for t, _, _ in changes})
    by_time = {}
    for t, code, value in changes:
        by_time.setdefault(t, []).append((code, value))
    for t in times:
        for code, value in by_time[t]:
            values[code] = value
        if t == times[0] or (values.get(clock) == "1" and any(code == clock for code, _ in by_time[t])):
            cycle += 1
            rows.append((cycle, {name: values.get(names[name], "?") for name in args.signals}))
    previous = None
    for cycle, row in rows:
        if cycle < args.from_cycle:
            continue
        if args.only_changes and row == previous:
            continue
        previous = row
        fields = []
        for name in args.signals:
            value = row[name]
            code = names[name]
            if widths[code] > 4 and set(value) <= set("01"):
                value = f"{int(value, 2):0{(widths[code] + 3) // 4}x}"
            fields.append(f"{name}={value}")
        print(f"cycle {cycle:3d}: " + " ".join(fields))


if __name__ == "__main__":
    main()
