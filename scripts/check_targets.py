#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import sys

from check_floorplan import EPSILON, SLVT_PCT, SPARE_PCT, SPARE_REACH_UM, TOP_CHANNEL_UM, UTILIZATION, top_channels

# TARGETS
# The final database has its clock tree and hold buffers, so utilization
# must now lie within 2 points of the target on either side.
UTILIZATION_BAND = 2.0
IR_DROP_PCT = {"ddf_top": 2.0, "ddf_bank": 0.5, "ddf_sig": 0.5}
IR_DROP_TOTAL_PCT = 2.5
TOP = "ddf_top"
PARTITIONS = ("ddf_bank", "ddf_sig")
SPARE_CLOCK = "clk"
SAMPLE_STEP_UM = 1.0


class Level:
    def __init__(self, name):
        self.name = name
        self.faults = []
        self.figures = []

    def expect(self, condition, text):
        if not condition:
            self.faults.append(text)


# SPARE REACH
# Every site is sampled along each row, and each kind of spare must lie
# within reach of every sample, because an ECO needs a cell of the kind
# that its change calls for. The tie cell of a cluster is no spare.
def spare_reach(extract):
    blocks = [macro["box"] for macro in extract["macros"]]
    samples = []
    for row in extract["rows"]:
        y = (row[1] + row[3]) / 2.0
        x = row[0] + SAMPLE_STEP_UM / 2.0
        while x < row[2]:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocks):
                samples.append((x, y))
            x += SAMPLE_STEP_UM

    kinds = {}
    for spare in extract["spares"]:
        kind = spare["name"].rsplit("_", 1)[-1]
        if kind != "tie":
            kinds.setdefault(kind, []).append((spare["x"], spare["y"]))

    reach = {}
    for kind, points in kinds.items():
        grid = {}
        for point in points:
            grid.setdefault((int(point[0] // SPARE_REACH_UM), int(point[1] // SPARE_REACH_UM)), []).append(point)
        worst = (0.0, None)
        for x, y in samples:
            column, row = int(x // SPARE_REACH_UM), int(y // SPARE_REACH_UM)
            near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in grid.get((column + dx, row + dy), [])]
            distance = min((math.hypot(x - px, y - py) for px, py in near), default=math.inf)
            if distance > SPARE_REACH_UM:
                distance = min(math.hypot(x - px, y - py) for px, py in points)
            if distance > worst[0]:
                worst = (distance, (x, y))
        reach[kind] = worst
    return reach, len(samples)


def check_level(level, extract):
    name = extract["level"]
    free_area = extract["core_area_um2"] - extract["macro_area_um2"]
    utilization = 100.0 * extract["cell_area_um2"] / free_area
    level.figures.append(f"utilization {utilization:.1f}%")
    if name in UTILIZATION:
        target = UTILIZATION[name]
        level.expect(abs(utilization - target) <= UTILIZATION_BAND + EPSILON,
                     f"utilization {utilization:.1f}% is not within {UTILIZATION_BAND} points of {target}%")

    slvt = 100.0 * extract["slvt_cells"] / extract["cells"]
    level.figures.append(f"SLVT {slvt:.1f}%")
    level.expect(slvt <= SLVT_PCT, f"SLVT share {slvt:.1f}% is over {SLVT_PCT}%")

    if name == TOP:
        widest = max(top_channels(extract), default=0.0)
        level.figures.append(f"widest channel {widest:.2f} um")
        level.expect(widest <= TOP_CHANNEL_UM + EPSILON, f"a channel is {widest:.2f} um wide, over {TOP_CHANNEL_UM} um")

    # spares
    share = 100.0 * extract["spare_area_um2"] / extract["logic_area_um2"]
    level.figures.append(f"spares {share:.2f}%")
    level.expect(SPARE_PCT[0] <= share <= SPARE_PCT[1], f"spares take {share:.2f}% of the cell area, outside {SPARE_PCT}")
    reach, samples = spare_reach(extract)
    level.expect(samples > 0, "no row site to sample")
    level.expect(len(reach) > 0, "no spare cells")
    for kind, (distance, where) in sorted(reach.items()):
        level.expect(distance <= SPARE_REACH_UM,
                     f"the site at ({where[0]:.1f}, {where[1]:.1f}) is {distance:.1f} um from the nearest spare {kind}"
                     if where else f"spare {kind}: no site sampled")
    if reach:
        kind, (distance, _) = max(reach.items(), key=lambda entry: entry[1][0])
        level.figures.append(f"spare reach {distance:.1f} um ({kind})")

    flops = [spare for spare in extract["spares"] if "clock" in spare]
    level.expect(len(flops) > 0, "no spare flops")
    for flop in flops:
        level.expect(flop["clock"] == SPARE_CLOCK,
                     f"{flop['name']} is not on an ungated leaf of {SPARE_CLOCK}"
                     + (f" (reaches {flop['clock']})" if flop["clock"] else ""))
        level.expect(flop["scan_in"] and flop["scan_out"], f"{flop['name']} is on no scan chain")


# IR DROP
# The drops of the levels add, so the top's drop and the worst partition's
# are summed against the whole budget, beside each level's own share.
def ir_drop(signoff, level_names):
    level = Level("ir_drop")
    drops = {}
    for name in (TOP,) + PARTITIONS:
        path = signoff / name / "report.json"
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            level.faults.append(f"{name}: no sign-off report ({error!r})")
            continue
        if report.get("early") or "ir" in report.get("not_run", []):
            level.faults.append(f"{name}: {path} is not from a whole run")
            continue
        value = report.get("figures", {}).get("ir_drop_pct")
        if value is None:
            value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
        if not isinstance(value, (int, float)):
            level.faults.append(f"{name}: {path} gives no ir_drop_pct")
            continue
        drops[name] = value
        level.expect(value <= IR_DROP_PCT[name], f"{name}: drop {value:.2f}% is over its share of {IR_DROP_PCT[name]}%")
    for name in (TOP,) + PARTITIONS:
        level.expect(name in level_names, f"{name}: no extract was given, so the levels are not all judged")
    if TOP in drops and all(name in drops for name in PARTITIONS):
        worst = max(PARTITIONS, key=lambda name: drops[name])
        total = drops[TOP] + drops[worst]
        level.figures.append(f"top {drops[TOP]:.2f}% + {worst} {drops[worst]:.2f}% = {total:.2f}%")
        level.expect(round(total, 3) <= IR_DROP_TOTAL_PCT,
                     f"top {drops[TOP]:.2f}% and {worst} {drops[worst]:.2f}% add up to {total:.2f}%, over {IR_DROP_TOTAL_PCT}%")
    return level


def main():
    parser = argparse.ArgumentParser(description="Hold the final databases to the targets that signoff does not measure.")
    parser.add_argument("extracts", nargs="+", help="JSON extracts of the final databases, written by flow/targets.tcl")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    arguments = parser.parse_args()

    levels = []
    names = set()
    for path in arguments.extracts:
        try:
            extract = json.loads(pathlib.Path(path).read_text())
            level = Level(extract["level"])
            check_level(level, extract)
        except (OSError, ValueError, KeyError, TypeError, ZeroDivisionError) as error:
            level = Level(path)
            level.faults.append(f"unreadable extract ({error!r})")
        names.add(level.name)
        levels.append(level)
    levels.append(ir_drop(pathlib.Path(arguments.signoff), names))

    failed = 0
    for level in levels:
        print(f"{'FAIL' if level.faults else 'PASS'} {level.name}: {', '.join(level.figures) or 'no figures'}")
        for fault in level.faults:
            print(f"FAIL {level.name}: {fault}")
        failed += 1 if level.faults else 0
    print(f"CHECK TARGETS {'FAIL' if failed else 'PASS'}: {failed} of {len(levels)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
