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
    verdicts = re.findall(r"^(?:BENCH|POWER_X) (?:PASS|FAIL)$", text, re.M)
    if not any(line.startswith("BENCH") for line in verdicts) or not any(line.startswith("POWER_X") for line in verdicts):
        raise Miss(f"{arguments.log} lacks the bench's or the unknown check's verdict")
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
        {"require": require, "clear": clear, "copy": copy, "origin": origin, "netlists": netlists, "ir": ir,
         "power-cycle": power_cycle, "manifest": manifest}[arguments.task](arguments)
    except (Miss, OSError) as miss:
        say(f"FAIL: {miss}")
        sys.exit(1)


if __name__ == "__main__":
    main()
