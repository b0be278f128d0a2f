#!/usr/bin/env python3
"""Reads a hand-off GDS back: its top cell, outline and, at the top, the tiles merged in."""

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", required=True, help="the sign-off run's report, for the outline")
    parser.add_argument("--block", help="a hardened block that must be merged in")
    parser.add_argument("--count", type=int, default=0, help="instances of the block")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0

    def result(ok, item, detail):
        nonlocal failures
        failures += not ok
        lines.append(f"{'PASS' if ok else 'FAIL':5} {item:28} {detail}")

    def finish():
        lines.append(f"hand-off check {args.top} gds: {'FAIL (%d failed)' % failures if failures else 'PASS'}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1 if failures else 0)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        result(False, "read_gds", f"{Path(args.gds).name}: {error}")
        finish()
    result(True, "read_gds", f"{Path(args.gds).name}, {layout.cells()} cells")

    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [args.top], "top_cell", f"{', '.join(tops)}")
    if args.top not in tops:
        finish()
    top = layout.cell(args.top)

    figures = json.loads(Path(args.run).read_text())["figures"]
    box = top.dbbox()
    width, height = figures["die_width_um"], figures["die_height_um"]
    ok = abs(box.width() - width) < 0.001 and abs(box.height() - height) < 0.001
    result(ok, "outline", f"{box.width():.3f} x {box.height():.3f} um, sign-off {width} x {height} um")

    if args.block:
        block = layout.cell(args.block)
        if block is None:
            result(False, "merged_block", f"no cell {args.block}")
            finish()
        instances = sum(1 for instance in top.each_inst() if instance.cell.name == args.block)
        result(instances == args.count, "block_instances", f"{instances} of {args.block} (expected {args.count})")
        shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
        children = block.child_cells()
        result(shapes > 0 and children > 0, "block_content", f"{args.block}: {shapes} shapes, {children} child cells")
    finish()


if __name__ == "__main__":
    main()
