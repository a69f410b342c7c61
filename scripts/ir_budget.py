#!/usr/bin/env python3
# Static IR drop shared between the levels

import argparse
import csv
import json
import os
import re
import sys

ENGINE_LIMIT = 0.5
TOP_LIMIT = 1.9
SUM_LIMIT = 2.4
PEAK_FACTOR = 1.25

# Engine supply pins as the top's rails
ENGINE_RAILS = {"VDD": "VDD_SW", "VSS": "VSS"}
TOP_RAILS = ("VDD", "VDD_SW", "VSS")


class Miss(Exception):
    pass


def load_run(folder):
    """Each net's drop (percent, millivolts, worst instance) and the run's power window."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Miss(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Miss(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item["name"])
        if not match:
            continue
        found = re.match(r"([-\d.e+]+) % \(at most [\d.e+]+\), ([-\d.e+]+) mV at (\S+)", item["text"])
        if not found:
            raise Miss(f"{path}: unread ir item {item['name']}: {item['text']}")
        drops[match.group(1)] = (float(found.group(1)), float(found.group(2)), found.group(3))
    if not drops:
        raise Miss(f"{path}: the ir check has no drop per net ({check.get('status')})")
    return report, drops


def check_window(name, report):
    """The power must come from the bench's full-issue window."""
    figures = report.get("figures", {})
    start = figures.get("bench_full_issue_start_ns")
    end = figures.get("bench_full_issue_end_ns")
    workload = figures.get("workload_ns")
    if start is None or end is None or workload is None:
        raise Miss(f"{name}: the report lacks the full-issue window or workload_ns "
                   f"(start {start}, end {end}, workload {workload})")
    window = end - start
    print(f"ir_budget: {name} power over {workload:.1f} ns, full-issue window {start:.1f} to {end:.1f} ns "
          f"({window:.1f} ns)")
    if abs(workload - window) > 0.01 * window:
        raise Miss(f"{name}: power taken over {workload:.1f} ns, not over the full-issue window of {window:.1f} ns")


def draw(run, level, net, drop, out):
    """Draw the drop at every instance of one net as a PNG."""
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    import numpy

    path = os.path.join(run, "ir", re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
    try:
        with open(path) as stream:
            rows = [{key.strip(): value for key, value in row.items()} for row in csv.DictReader(stream)]
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    if not rows:
        raise Miss(f"{path} holds no nodes")
    x = numpy.array([float(row["X location"]) for row in rows])
    y = numpy.array([float(row["Y location"]) for row in rows])
    volts = numpy.array([float(row["Voltage"]) for row in rows])
    percent, millivolts, worst = drop
    ground = net.startswith("VSS")

    # Take the supply from the worst instance, whose drop the report gives
    worst_volts = [float(row["Voltage"]) for row in rows if row["Instance"].replace("\\", "") == worst]
    if not worst_volts:
        raise Miss(f"{path} lacks the worst instance {worst}")
    supply = 0.0 if ground else worst_volts[0] + millivolts / 1000
    drops = 1000 * (volts - supply if ground else supply - volts)
    figure, axes = plot.subplots(figsize=(5, 4), dpi=100)
    size = 2 if len(rows) > 1000 else 80
    shown = axes.scatter(x, y, c=drops, s=size, cmap="inferno", marker="s", linewidths=0)
    figure.colorbar(shown, ax=axes, label="static drop (mV)")
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{level} {net}: worst {millivolts:.2f} mV ({percent:.2f}%)\n{os.path.basename(run)}", fontsize=9)
    figure.tight_layout()
    image = os.path.join(out, f"{level}_{net}.png")
    figure.savefig(image)
    plot.close(figure)
    print(f"ir_budget: map {image}, {len(rows)} nodes, {drops.max():.2f} mV at most")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/ir", help="folder for the maps")
    parser.add_argument("engine_run", help="signoff output folder of the engine")
    parser.add_argument("top_run", help="signoff output folder of the top")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    misses = []

    # Read both runs and their windows
    levels = {}
    for level, run in (("gorai_engine", arguments.engine_run), ("gorai_fftc", arguments.top_run)):
        try:
            report, drops = load_run(run)
            levels[level] = drops
            print(f"ir_budget: {level} from {run}, verdict {report.get('verdict')}")
            check_window(level, report)
        except Miss as miss:
            misses.append(str(miss))
    if len(levels) < 2:
        for miss in misses:
            print(f"ir_budget: missed {miss}")
        print("ir_budget: FAIL")
        sys.exit(1)
    engine, top = levels["gorai_engine"], levels["gorai_fftc"]
    for net in ENGINE_RAILS:
        if net not in engine:
            misses.append(f"gorai_engine: no drop for {net}")
    for net in TOP_RAILS:
        if net not in top:
            misses.append(f"gorai_fftc: no drop for {net}")

    # Hold each level to its share and each rail to the sum
    print(f"ir_budget: {'rail':8} {'engine %':>9} {'top %':>7} {'sum %':>7} {'x1.25 %':>8}  limits "
          f"{ENGINE_LIMIT}, {TOP_LIMIT}, {SUM_LIMIT} ({SUM_LIMIT * PEAK_FACTOR:g} at x{PEAK_FACTOR})")
    for rail in TOP_RAILS:
        own = [net for net, top_rail in ENGINE_RAILS.items() if top_rail == rail]
        engine_drop = engine[own[0]][0] if own and own[0] in engine else 0.0
        top_drop = top[rail][0] if rail in top else float("nan")
        total = engine_drop + top_drop
        print(f"ir_budget: {rail:8} {engine_drop:9.3f} {top_drop:7.3f} {total:7.3f} {total * PEAK_FACTOR:8.3f}")
        if own and engine_drop > ENGINE_LIMIT:
            misses.append(f"engine {own[0]} drops {engine_drop:.3f}%, above {ENGINE_LIMIT}%")
        if top_drop > TOP_LIMIT:
            misses.append(f"top {rail} drops {top_drop:.3f}%, above {TOP_LIMIT}%")
        if not total <= SUM_LIMIT:
            misses.append(f"{rail} drops {total:.3f}% in both levels, above {SUM_LIMIT}%")

    # Draw one map for each net of each level
    for level, run in (("gorai_engine", arguments.engine_run), ("gorai_fftc", arguments.top_run)):
        for net, drop in sorted(levels[level].items()):
            try:
                draw(run, level, net, drop, arguments.out)
            except (Miss, KeyError, ValueError, ImportError) as miss:
                misses.append(f"{level} {net} map: {miss}")

    for miss in misses:
        print(f"ir_budget: missed {miss}")
    print("ir_budget: " + ("FAIL" if misses else "PASS"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
