#!/usr/bin/env python3
"""Print chosen signals of a counterexample VCD, one line per cycle.

Usage: trace.py TRACE_VCD FIRST_CYCLE PATTERN...   (a pattern matches the end of a signal's full name)
"""
import re
import sys

path, first = sys.argv[1], int(sys.argv[2])
patterns = sys.argv[3:]
names = {}
step_code = None
scope = []
values = {}
times = []
current = {}
with open(path) as handle:
    tokens = handle.read().split()
index = 0
time = None
while index < len(tokens):
    token = tokens[index]
    if token == "$scope":
        scope.append(tokens[index + 2])
        index += 4
    elif token == "$upscope":
        scope.pop()
        index += 2
    elif token == "$var":
        code, name = tokens[index + 3], tokens[index + 4]
        full = ".".join(scope + [name])
        if name == "smt_step":
            step_code = code
            names.setdefault(code, []).append(full)
        elif any(full.endswith(p) for p in patterns):
            names.setdefault(code, []).append(full)
        end = tokens.index("$end", index)
        index = end + 1
    elif token.startswith("#"):
        if time is not None:
            values[time] = dict(current)
        time = int(token[1:])
        times.append(time)
        index += 1
    elif token[0] in "bB":
        if tokens[index + 1] in names:
            current[tokens[index + 1]] = token[1:]
        index += 2
    elif token[0] in "01xXzZ" and len(token) > 1:
        if token[1:] in names:
            current[token[1:]] = token[0]
        index += 1
    else:
        index += 1
if time is not None:
    values[time] = dict(current)

by_step = {}
for time in sorted(values):
    row = values[time]
    if step_code is not None and step_code in row:
        by_step[int(row[step_code], 2)] = row
codes = sorted((c for c in names if c != step_code), key=lambda c: names[c][0])
for step in sorted(by_step):
    if step < first:
        continue
    row = by_step[step]
    cells = []
    for code in codes:
        value = row.get(code, "?")
        if len(value) > 4 and set(value) <= set("01"):
            value = hex(int(value, 2))
        cells.append(f"{names[code][0].split('.')[-1]}={value}")
    print(f"cycle {step}: " + " ".join(cells))
