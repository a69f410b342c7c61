#!/usr/bin/env python3
# Hand-off folder

import argparse
import glob
import hashlib
import os
import re
import shutil
import sys

ORIGINS = "origins.tsv"
EARLY_SLACK_PS = 0.01
# The views carry no clock period, so the fastest clock's stands here (core_clk at 850 MHz)
CLOCK_PERIOD_PS = 1176.5
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|(\w+)\s*\(([^()]*)\)\s*\{|\}', re.S)


class Miss(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def origins(arguments):
    """Each file's origin, by its path in the folder; the last record wins."""
    found = {}
    path = os.path.join(arguments.work, ORIGINS)
    if os.path.isfile(path):
        with open(path) as stream:
            for line in stream:
                name, _, origin = line.rstrip("\n").partition("\t")
                found[name] = origin
    return found


def record(arguments, dest, origin):
    name = os.path.relpath(dest, arguments.root)
    if name.startswith(".."):
        raise Miss(f"{dest} is outside {arguments.root}")
    with open(os.path.join(arguments.work, ORIGINS), "a") as stream:
        stream.write(f"{name}\t{origin}\n")


def require(arguments):
    missing = [path for path in arguments.files if not os.path.isfile(path) or not os.path.getsize(path)]
    for path in missing:
        say(f"missing input {path}")
    if missing:
        raise Miss(f"{len(missing)} inputs missing or empty")
    say(f"found {len(arguments.files)} inputs")


def clear(arguments):
    """Empty one subfolder and forget its origins."""
    folder = os.path.join(arguments.root, arguments.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    kept = {name: origin for name, origin in origins(arguments).items()
            if not name.startswith(arguments.folder.rstrip("/") + "/")}
    with open(os.path.join(arguments.work, ORIGINS), "w") as stream:
        stream.writelines(f"{name}\t{origin}\n" for name, origin in kept.items())


def copy(arguments):
    if not os.path.isfile(arguments.source):
        raise Miss(f"missing input {arguments.source}")
    os.makedirs(os.path.dirname(arguments.dest) or ".", exist_ok=True)
    shutil.copyfile(arguments.source, arguments.dest)
    record(arguments, arguments.dest, arguments.origin)
    say(f"copied {arguments.source} to {arguments.dest}")


def origin(arguments):
    for path in arguments.files:
        if not os.path.isfile(path):
            raise Miss(f"no {path}")
        record(arguments, path, arguments.origin)


def instances(path):
    """{instance: master} of a flat netlist, and the names of those without a connection."""
    found = {}
    unconnected = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    modules = 0
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("module "):
                modules += 1
            match = pattern.match(line)
            if not match or match.group(1) in keywords:
                continue
            name = match.group(2)
            found[name] = match.group(1)
            if match.group(3):
                unconnected.add(name)
    if modules != 1:
        raise Miss(f"{path} holds {modules} modules, expected one flat module")
    if not found:
        raise Miss(f"{path} holds no instance")
    return found, unconnected


def netlists(arguments):
    """The netlist with physical-only cells must be the other one plus cells without any connection."""
    full, physical = instances(arguments.physical)
    logic, bare = instances(arguments.logic)
    faults = []
    if bare:
        faults.append(f"{arguments.logic} holds {len(bare)} instances without connections, such as {sorted(bare)[0]}")
    if not physical:
        faults.append(f"{arguments.physical} holds no physical-only cell")
    rest = {name: master for name, master in full.items() if name not in physical}
    for name in sorted(set(rest) ^ set(logic))[:5]:
        faults.append(f"{name} is in only one of the netlists")
    for name in sorted(name for name in set(rest) & set(logic) if rest[name] != logic[name])[:5]:
        faults.append(f"{name} is a {rest[name]} in {arguments.physical} and a {logic[name]} in {arguments.logic}")
    counts = {}
    for name in physical:
        master = full[name]
        counts[master] = counts.get(master, 0) + 1
    say(f"{arguments.physical}: {len(full)} instances, {len(physical)} physical-only "
        f"({', '.join(f'{count} {master}' for master, count in sorted(counts.items()))})")
    say(f"{arguments.logic}: {len(logic)} instances")
    if faults:
        for fault in faults:
            say(f"netlists differ: {fault}")
        raise Miss("the two netlists are not the same design")
    say("netlists: the same design, with and without the physical-only cells")


def liberty_groups(text):
    """Groups of a Liberty file, nested, each with its kind, name and span in the text."""
    root = {"kind": "", "name": "", "start": 0, "body": 0, "end": len(text), "groups": []}
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "start": match.start(),
                     "body": match.end(), "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise Miss("a brace closes no group")
            stack.pop()["end"] = match.end()
    if len(stack) != 1:
        raise Miss(f"group {stack[-1]['kind']}({stack[-1]['name']}) is not closed")
    return root


def liberty_attributes(text, group):
    """Simple attributes of a group, without those of the groups inside it."""
    pieces = []
    at = group["body"]
    for inner in group["groups"]:
        pieces.append(text[at:inner["start"]])
        at = inner["end"]
    pieces.append(text[at:group["end"] - 1])
    return dict(re.findall(r'(\w+)\s*:\s*"?([^";\n]*?)"?\s*;', "".join(pieces)))


def liberty_templates(text, root):
    """Variables and indexes of the library's table templates, by name."""
    templates = {}
    for library in root["groups"]:
        for group in library["groups"]:
            if group["kind"] == "lu_table_template":
                body = text[group["body"]:group["end"]]
                templates[group["name"]] = {
                    "variables": re.findall(r"\bvariable_\d\s*:\s*(\w+)", body),
                    "axes": [[float(value) for value in found.split(",")]
                             for found in re.findall(r'\bindex_\d\s*\(\s*"([^"]*)"', body)]}
    return templates


def liberty_table(text, group, kind, templates):
    """Variables, axes and rows of a table inside a group, or None. Indexes of the table's own
    replace those of its template."""
    for inner in group["groups"]:
        if inner["kind"] == kind:
            body = text[inner["body"]:inner["end"]]
            found = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.S)
            if not found:
                raise Miss(f"{kind} without values")
            template = templates.get(inner["name"], {"variables": [], "axes": []})
            axes = [[float(value) for value in index.split(",")]
                    for index in re.findall(r'\bindex_\d\s*\(\s*"([^"]*)"', body)] or template["axes"]
            return {"group": inner, "variables": template["variables"], "axes": axes,
                    "rows": [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(1))]}
    return None


def interpolate(axis, values, point):
    """Linear between the two nearest index points, and beyond the ends as the timer extrapolates."""
    if len(axis) == 1:
        return values[0]
    upper = next((position for position in range(1, len(axis) - 1) if point <= axis[position]), len(axis) - 1)
    share = (point - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def table_value(table, point):
    if len(table["axes"]) < 2:
        return interpolate(table["axes"][0] if table["axes"] else [0.0], table["rows"][0], point[0] if point else 0.0)
    return interpolate(table["axes"][0], [interpolate(table["axes"][1], row, point[1]) for row in table["rows"]], point[0])


def table_points(table):
    """Index points of every value of a table, in the order of its rows."""
    if len(table["axes"]) < 2:
        return [(value,) for value in (table["axes"][0] if table["axes"] else [0.0])][:len(table["rows"][0])]
    return [(first, second) for first in table["axes"][0] for second in table["axes"][1]]


def output_arcs(text):
    """Every output pin with its delay arcs, {(related pin, timing type): {"early": [...], "late": [...]}}.
    An early arc is a timing group with an sdf_cond, as the router writes them."""
    found = []

    def walk(group):
        for inner in group["groups"]:
            if inner["kind"] != "pin":
                walk(inner)
                continue
            if liberty_attributes(text, inner).get("direction") != "output":
                continue
            arcs = {}
            for timing in inner["groups"]:
                if timing["kind"] != "timing" or not {table["kind"] for table in timing["groups"]} & {"cell_rise", "cell_fall"}:
                    continue
                values = liberty_attributes(text, timing)
                key = (values.get("related_pin", ""), values.get("timing_type", "combinational"))
                arcs.setdefault(key, {"early": [], "late": []})["early" if "sdf_cond" in values else "late"].append(timing)
            found.append((inner["name"], inner, arcs))

    walk(liberty_groups(text))
    return found


def clock_tree_faults(text, templates):
    """Faults of the clock pins' insertion delays: a pin with one clock-tree-path table needs both, the early
    (min) one may nowhere be later than the late (max) one, and in each the falling edge's latency may nowhere
    differ from the rising edge's by more than a quarter of the clock period."""
    faults = []

    def walk(group):
        for inner in group["groups"]:
            if inner["kind"] != "pin":
                walk(inner)
                continue
            kinds = {}
            for timing in inner["groups"]:
                if timing["kind"] == "timing":
                    kind = liberty_attributes(text, timing).get("timing_type", "")
                    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        kinds.setdefault(kind, []).append(timing)
            if not kinds:
                continue
            if sorted(kinds) != ["max_clock_tree_path", "min_clock_tree_path"] or any(len(v) != 1 for v in kinds.values()):
                faults.append(f"clock pin {inner['name']} has "
                              + ", ".join(f"{len(kinds.get(kind, []))} {kind}" for kind in ("min_clock_tree_path", "max_clock_tree_path")))
                continue
            for table in ("cell_rise", "cell_fall"):
                early = liberty_table(text, kinds["min_clock_tree_path"][0], table, templates)
                late = liberty_table(text, kinds["max_clock_tree_path"][0], table, templates)
                if early is None or late is None:
                    faults.append(f"clock pin {inner['name']}: {table} in {'neither' if early is late else 'only one'} of its clock tree paths")
                    continue
                gaps = [value - table_value(early, point)
                        for point, value in zip(table_points(late), [value for row in late["rows"] for value in row])]
                if min(gaps) < 0:
                    faults.append(f"clock pin {inner['name']}: min_clock_tree_path {table} up to {-min(gaps):.3f} ps "
                                  "above max_clock_tree_path")

            # Compare the edges. A latency counted from the wrong edge is half a period off, where the tree's
            # buffers part rise from fall by a few ps.
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                rise = liberty_table(text, kinds[kind][0], "cell_rise", templates)
                fall = liberty_table(text, kinds[kind][0], "cell_fall", templates)
                if rise is None or fall is None:
                    continue
                gaps = [value - table_value(rise, point)
                        for point, value in zip(table_points(fall), [value for row in fall["rows"] for value in row])]
                worst = max(gaps, key=abs)
                if abs(worst) > CLOCK_PERIOD_PS / 4:
                    faults.append(f"clock pin {inner['name']}: {kind} cell_fall up to {worst:+.3f} ps from cell_rise, "
                                  f"more than a quarter of the {CLOCK_PERIOD_PS} ps clock period")

    walk(liberty_groups(text))
    return faults


def lib_faults(path):
    """Faults of a timing view's output arcs and clock pins, and a line on the arcs. Every arc needs one early and
    one late timing group, and the early one may nowhere be later than the late one at the late one's index
    points. Clock pins are checked by clock_tree_faults."""
    with open(path, errors="replace") as stream:
        text = stream.read()
    templates = liberty_templates(text, liberty_groups(text))
    faults = []
    paired = 0
    bare = 0
    spreads = []
    for pin, _, arcs in output_arcs(text):
        bare += not arcs
        for (related, kind), sides in sorted(arcs.items()):
            name = f"{pin} from {related or 'no pin'} ({kind})"
            if len(sides["early"]) != 1 or len(sides["late"]) != 1:
                faults.append(f"{name} has {len(sides['early'])} early and {len(sides['late'])} late arcs")
                continue
            for table in ("cell_rise", "cell_fall"):
                early = liberty_table(text, sides["early"][0], table, templates)
                late = liberty_table(text, sides["late"][0], table, templates)
                if (early is None) != (late is None):
                    faults.append(f"{name}: {table} in only one of the early and late arcs")
                    continue
                if early is None:
                    continue
                if early["variables"] != late["variables"]:
                    faults.append(f"{name}: the early and late {table} tables have other variables")
                    continue
                gaps = [value - table_value(early, point)
                        for point, value in zip(table_points(late), [value for row in late["rows"] for value in row])]
                if min(gaps) < -EARLY_SLACK_PS:
                    faults.append(f"{name}: early {table} up to {-min(gaps):.3f} ps after the late one")
                spreads += gaps
            paired += 1
    if not paired:
        faults.append("no output arc")
    clocks = clock_tree_faults(text, templates)
    faults += clocks
    line = f"{paired} output arcs with early and late groups, {bare} outputs without arcs"
    if spreads:
        line += f", early {min(spreads):.2f} to {max(spreads):.2f} ps ahead of late"
    return faults, line


def lib(arguments):
    failed = 0
    for path in arguments.files:
        faults, line = lib_faults(path)
        say(f"{path}: {line}")
        for fault in faults[:10]:
            say(f"{path}: {fault}")
        if len(faults) > 10:
            say(f"{path}: and {len(faults) - 10} more faults")
        failed += bool(faults)
    if failed:
        raise Miss(f"{failed} timing views lack an early or a late arc, or hold a clock pin's insertion delays wrong")


def ir_report(path):
    """Figures of the drop report in a sign-off IR log."""
    with open(path, errors="replace") as stream:
        text = stream.read()
    block = re.search(r"#+ IR report #+\n(.*?)\n#+", text, re.S)
    if not block:
        raise Miss(f"{path} holds no IR report")
    figures = {}
    for line in block.group(1).splitlines():
        key, _, value = line.partition(":")
        figures[key.strip()] = value.strip()
    wanted = ("Net", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop", "Percentage drop",
              "Total power")
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise Miss(f"{path}: the IR report lacks {', '.join(missing)}")
    try:
        return {"net": figures["Net"],
                "supply": float(figures["Supply voltage"].split()[0]),
                "worst": float(figures["Worstcase IR drop"].split()[0]) * 1000,
                "average": float(figures["Average IR drop"].split()[0]) * 1000,
                "percent": float(figures["Percentage drop"].split()[0]),
                "power": float(figures["Total power"].split()[0]) * 1000}
    except (ValueError, IndexError):
        raise Miss(f"{path}: unread IR report {figures}")


def ir(arguments):
    """Copy the drop map of every rail that a sign-off run analyzed, and tabulate its figures."""
    lines = ["Static IR drop per rail from the sign-off runs' drop analysis", "",
             f"{'level':13} {'rail':7} {'supply (V)':>10} {'worst (mV)':>10} {'mean (mV)':>10} {'worst (%)':>9} "
             f"{'power (mW)':>10}  map"]
    runs = []
    for item in arguments.runs:
        level, _, run = item.partition("=")
        logs = sorted(path for path in glob.glob(os.path.join(run, "ir", "*.log")))
        if not logs:
            raise Miss(f"no drop analysis in {run}/ir")
        runs.append(f"{level} {run}")
        for log in logs:
            figures = ir_report(log)
            rail = figures["net"]
            name = f"{level}_{rail}.png"
            source = os.path.join(arguments.maps, name)
            if not os.path.isfile(source):
                raise Miss(f"missing map {source} of {level} {rail}")
            dest = os.path.join(arguments.root, "ir", name)
            shutil.copyfile(source, dest)
            record(arguments, dest, arguments.maps)
            lines.append(f"{level:13} {rail:7} {figures['supply']:10.3f} {figures['worst']:10.2f} "
                         f"{figures['average']:10.2f} {figures['percent']:9.2f} {figures['power']:10.1f}  {name}")
            say(f"{level} {rail}: {figures['worst']:.2f} mV ({figures['percent']:.2f}%), map {name}")
    lines += ["", "Runs: " + ", ".join(runs)]
    dest = os.path.join(arguments.root, "ir", "drop.txt")
    with open(dest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    record(arguments, dest, ",".join(item.partition("=")[2] for item in arguments.runs))
    say(f"wrote {dest}")


def power_cycle(arguments):
    """Copy the power cycle's log and list its verdict lines."""
    with open(arguments.log, errors="replace") as stream:
        text = stream.read()
    verdicts = re.findall(r"^(?:BENCH|POWER_X|POWER_X SPARES) (?:PASS|FAIL)$", text, re.M)
    if (not any(line.startswith("BENCH ") for line in verdicts)
            or not any(re.match(r"POWER_X (?:PASS|FAIL)$", line) for line in verdicts)
            or not any(line.startswith("POWER_X SPARES ") for line in verdicts)):
        raise Miss(f"{arguments.log} lacks the bench's, the unknown check's or the spare cells' verdict")
    findings = re.findall(r"^power_x: .*$", text, re.M)
    passed = all(line.endswith("PASS") for line in verdicts) and "BENCH FAIL" not in text
    folder = os.path.join(arguments.root, "power_cycle")
    dest = os.path.join(folder, "power_cycle.log")
    shutil.copyfile(arguments.log, dest)
    record(arguments, dest, os.path.dirname(arguments.log))
    summary = os.path.join(folder, "verdict.txt")
    with open(summary, "w") as stream:
        stream.write(f"Four-state power cycle of check-power-cycle: {'PASS' if passed else 'FAIL'}\n\n")
        stream.write("\n".join(verdicts + findings) + "\n")
    record(arguments, summary, os.path.dirname(arguments.log))
    for line in verdicts:
        say(f"power cycle {line}")
    say(f"wrote {summary}, power cycle {'PASS' if passed else 'FAIL'}")


def manifest(arguments):
    """Every file of the folder with its size, checksum and origin."""
    known = origins(arguments)
    rows = []
    unknown = []
    for folder, _, files in sorted(os.walk(arguments.root)):
        for file in sorted(files):
            path = os.path.join(folder, file)
            name = os.path.relpath(path, arguments.root)
            if name == "MANIFEST.txt":
                continue
            if name not in known:
                unknown.append(name)
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
            rows.append((name, os.path.getsize(path), digest.hexdigest(), known[name]))
    if unknown:
        raise Miss(f"files of unknown origin: {', '.join(unknown)}")
    if not rows:
        raise Miss(f"{arguments.root} holds no file")
    width = max(len(row[0]) for row in rows)
    lines = [f"{'file':{width}}  {'bytes':>11}  {'sha256':64}  origin"]
    lines += [f"{name:{width}}  {size:11d}  {digest}  {source}" for name, size, digest, source in rows]
    with open(os.path.join(arguments.root, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.root}/MANIFEST.txt, {len(rows)} files, {sum(row[1] for row in rows) / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True, help="folder for logs and the origin records")
    tasks = parser.add_subparsers(dest="task", required=True)
    task = tasks.add_parser("require")
    task.add_argument("files", nargs="+")
    task = tasks.add_parser("clear")
    task.add_argument("folder")
    task = tasks.add_parser("copy")
    task.add_argument("source")
    task.add_argument("dest")
    task.add_argument("--origin", required=True)
    task = tasks.add_parser("origin")
    task.add_argument("files", nargs="+")
    task.add_argument("--origin", required=True)
    task = tasks.add_parser("netlists")
    task.add_argument("--physical", required=True, help="netlist with the physical-only cells")
    task.add_argument("--logic", required=True, help="netlist without them")
    task = tasks.add_parser("lib")
    task.add_argument("files", nargs="+", help="timing views")
    task = tasks.add_parser("ir")
    task.add_argument("--maps", required=True, help="folder of the drop maps")
    task.add_argument("runs", nargs="+", help="LEVEL=RUN")
    task = tasks.add_parser("power-cycle")
    task.add_argument("log")
    tasks.add_parser("manifest")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    os.makedirs(arguments.root, exist_ok=True)
    try:
        {"require": require, "clear": clear, "copy": copy, "origin": origin, "netlists": netlists, "lib": lib, "ir": ir,
         "power-cycle": power_cycle, "manifest": manifest}[arguments.task](arguments)
    except (Miss, OSError) as miss:
        say(f"FAIL: {miss}")
        sys.exit(1)


if __name__ == "__main__":
    main()
