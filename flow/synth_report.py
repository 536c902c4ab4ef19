#!/usr/bin/env python3

import argparse
import json
import re
import sys

CELL_AREA = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*area\s*:\s*([0-9.eE+-]+)", re.MULTILINE | re.DOTALL)
SLVT = re.compile(r"_ASAP7_75t_SL$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER_OR_TIE = re.compile(r"^(BUF|HB|TIE)")


def library_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        for name, _, area in CELL_AREA.findall(text):
            areas.setdefault(name, float(area))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stat", required=True, help="yosys stat -json output")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    with open(args.stat) as stat_file:
        stat = json.load(stat_file)
    modules = stat["modules"]
    top = "\\" + args.level
    if top not in modules:
        sys.exit(f"synth_report: {args.level} not in {args.stat}")
    counts = modules[top]["num_cells_by_type"]
    areas = library_areas(args.liberty)

    # CELL CLASSES
    kit_cells = {name: count for name, count in counts.items() if "_ASAP7_" in name}
    blocks = {name: count for name, count in counts.items() if name not in kit_cells}
    unknown = sorted(name for name in kit_cells if name not in areas)
    if unknown:
        sys.exit(f"synth_report: no Liberty area for {', '.join(unknown)}")

    cells = sum(kit_cells.values())
    flops = sum(count for name, count in kit_cells.items() if FLOP.match(name))
    gates = sum(count for name, count in kit_cells.items() if CLOCK_GATE.match(name))
    buffers = sum(count for name, count in kit_cells.items() if BUFFER_OR_TIE.match(name))
    slvt = sum(count for name, count in kit_cells.items() if SLVT.search(name))
    area = sum(count * areas[name] for name, count in kit_cells.items())
    flop_area = sum(count * areas[name] for name, count in kit_cells.items() if FLOP.match(name))

    lines = [
        f"level            {args.level}",
        f"cells            {cells}",
        f"logic_cells      {cells - buffers}",
        f"flops            {flops}",
        f"clock_gates      {gates}",
        f"buffers_ties     {buffers}",
        f"slvt_cells       {slvt} ({100.0 * slvt / max(cells, 1):.1f}%)",
        f"cell_area_um2    {area:.2f}",
        f"flop_area_um2    {flop_area:.2f}",
        f"macros_blocks    {sum(blocks.values())}",
        "",
        f"{'cell':<32} {'count':>7} {'area_um2':>10}",
    ]
    for name in sorted(kit_cells):
        lines.append(f"{name:<32} {kit_cells[name]:>7} {kit_cells[name] * areas[name]:>10.3f}")
    for name in sorted(blocks):
        lines.append(f"{name:<32} {blocks[name]:>7} {'-':>10}")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
