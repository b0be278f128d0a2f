#!/usr/bin/env python3
"""A damaged copy of one hand-off view: a Liberty with a pin dropped, or a file cut short."""

import argparse
import re
import sys
from pathlib import Path


def drop_pin(text, pin):
    match = re.search(r'^(\s*)pin\("?%s"?\)\s*\{' % re.escape(pin), text, re.MULTILINE)
    if not match:
        sys.exit(f"no pin {pin} in the Liberty")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:match.start()] + text[index + 1:]
    sys.exit(f"pin {pin} is not closed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--drop-pin", help="a Liberty pin to remove")
    parser.add_argument("--cut", type=float, help="the share of a file to keep")
    args = parser.parse_args()

    data = Path(args.view).read_bytes()
    if args.drop_pin:
        damaged = drop_pin(data.decode(), args.drop_pin).encode()
    elif args.cut:
        damaged = data[:int(len(data) * args.cut)]
    else:
        sys.exit("give --drop-pin or --cut")
    if damaged == data:
        sys.exit("the copy is not damaged")
    Path(args.output).write_bytes(damaged)
    print(f"{args.output}: {len(data)} bytes became {len(damaged)}")


if __name__ == "__main__":
    main()
