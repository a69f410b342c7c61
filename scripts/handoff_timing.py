#!/usr/bin/env python3
# Hand-off constraints and timing views

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tomllib

import handoff

LEVELS = ("gorai_engine", "gorai_fftc")
LIMIT_PS = 1.0
TIMEOUT_S = 3600

# Commands that write_sdc emits; any other word at the start of a line is a leftover
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_wire_load_mode", "set_wire_load_model",
}
EARLY_NOTE = "  /* Early times stand in the groups with an sdf_cond. */\n"
CLOCK_EDGES = {"rising_edge": "^", "falling_edge": "v"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
MATCH_PS = 0.01
LEFTOVERS = re.compile(r"/opt/|\bsource\b|\benv\(|::|clock_arrival|mean_arrival|SIGNOFF|\bproc\b|\bexpr\b")


class Miss(Exception):
    pass


def say(text):
    print(f"handoff_timing: {text}", flush=True)


def config_modes(path, outer=()):
    """Modes of a sign-off configuration, with those of the files it includes."""
    if path in outer:
        raise Miss(f"{path} includes itself")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    included = config.get("include", [])
    modes = {}
    for name in [included] if isinstance(included, str) else included:
        modes.update(config_modes(name, outer + (path,)))
    modes.update({mode["name"]: mode["sdc"] for mode in config.get("mode", [])})
    return modes


def level_setup(level, run, arguments):
    """Modes, flow SDC and per-corner libraries of a level, checked against its sign-off run."""
    config = f"signoff/{level}.toml"
    try:
        modes = config_modes(config)
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise Miss(f"cannot read the modes of {config}: {error}")
    if not modes:
        raise Miss(f"{config} names no mode")
    for name, files in modes.items():
        if len(files) != 1:
            raise Miss(f"{config}: mode {name} reads {len(files)} SDC files, expected one")
    needed = [f"{run}/layout/final.odb", f"{run}/layout/final.v"]
    needed += [f"{run}/parasitics/{corner}.spef" for corner in arguments.corners]
    for mode in modes:
        for corner in arguments.corners:
            needed += [f"{run}/timing/{mode}/{corner}/sta.tsv", f"{run}/timing/{mode}/{corner}/sta.tcl"]
    libs = {}
    for corner in arguments.corners:
        libs[corner] = corner_libs(level, run, corner)
        needed += libs[corner]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        raise Miss(f"{level}: missing {', '.join(missing[:5])}" + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
    for mode in modes:
        for corner in arguments.corners:
            compare_libs(level, run, mode, corner, libs[corner])
    return {"run": run, "modes": {name: files[0] for name, files in modes.items()}, "libs": libs}


def corner_libs(level, run, corner):
    """The kit's cells, then the engine's view and the SRAMs. Sign-off times with its own copies of kit files in
    which it mended a fault (a clock gate's arc condition), kept in the run's liberty folder, so those are read instead."""
    libs = []
    for lib in os.environ[f"KIT_LIBS_{corner}"].split():
        mended = os.path.join(run, "liberty", os.path.realpath(lib).lstrip("/"))
        libs.append(mended if os.path.isfile(mended) else lib)
    if level == "gorai_fftc":
        libs.append(os.path.join(os.environ["ENGINE_VIEWS"], f"gorai_engine_{corner}.lib"))
    return libs + os.environ["MACRO_LIBS"].split()


def compare_libs(level, run, mode, corner, libs):
    """The sign-off session must have read the same files, by name."""
    path = f"{run}/timing/{mode}/{corner}/sta.tcl"
    with open(path) as stream:
        found = re.search(r"^set ::so::libs \[list (.*)\]$", stream.read(), re.M)
    if not found:
        raise Miss(f"cannot find the library list in {path}")
    theirs = sorted(os.path.basename(lib) for lib in re.findall(r'"([^"]+)"', found.group(1)))
    ours = sorted(os.path.basename(lib) for lib in libs)
    if theirs != ours:
        raise Miss(f"{level} {mode} {corner}: sign-off read {', '.join(sorted(set(theirs) - set(ours))) or 'no other'}, "
                   f"the hand-off {', '.join(sorted(set(ours) - set(theirs))) or 'no other'}")


def session(command, script, log, environment):
    """Run one tool session, its output in the log; the exit status, or a reason it did not end."""
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command + [script], stdout=stream, stderr=subprocess.STDOUT,
                                  env={**os.environ, **environment}, timeout=TIMEOUT_S)
        return done.returncode
    except subprocess.TimeoutExpired:
        return f"timeout after {TIMEOUT_S} s"
    except OSError as error:
        return str(error)


def openroad(arguments):
    return ["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit"]


def sta():
    return ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit"]


def sdc_path(arguments, level, mode, corner):
    return os.path.join(arguments.sdc_dir, f"{level}_{mode}_{corner}.sdc")


def resolve(level, setup, arguments, mode, corner):
    """Write the level's standalone SDC of one mode and corner from its flow SDC."""
    out = sdc_path(arguments, level, mode, corner)
    log = os.path.join(arguments.work, f"resolve_{level}_{mode}_{corner}.log")
    environment = {"RUN": setup["run"], "MODE": mode, "SDC": setup["modes"][mode], "OUT": out,
                   "CORNERS": corner, f"LIBS_{corner}": " ".join(setup["libs"][corner])}
    if os.path.exists(out):
        os.remove(out)
    say(f"resolving {setup['modes'][mode]} for {level} in {mode} at {corner}, log {log}")
    status = session(openroad(arguments), "scripts/resolve_sdc.tcl", log, environment)
    if status != 0 or not os.path.isfile(out):
        return f"{level} {mode} {corner}: resolving failed ({status}), see {log}"
    return None


def leftovers(path):
    """Lines of a written SDC that are not plain constraints."""
    faults = []
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    clocks = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        word = line.split()[0]
        if word not in SDC_COMMANDS:
            faults.append(f"line {number} starts with {word}")
        elif LEFTOVERS.search(re.sub(r"\{[^{}]*\}", "{}", line)):
            faults.append(f"line {number}: {line[:80]}")
        clocks += word == "create_clock"
    if not clocks:
        faults.append("no clock")
    return faults


def readback(level, setup, arguments, mode, corner):
    """Worst setup and hold of the standalone SDC at one corner, in ps, or the reason there are none."""
    run = setup["run"]
    log = os.path.join(arguments.work, f"readback_{level}_{mode}_{corner}.log")
    environment = {"LEVEL": level, "LIBS": " ".join(setup["libs"][corner]), "NETLIST": f"{run}/layout/final.v",
                   "SDC": sdc_path(arguments, level, mode, corner),
                   "SPEF": f"{run}/parasitics/{corner}.spef"}
    say(f"reading back {level} {mode} at {corner}, log {log}")
    status = session(sta(), "scripts/sdc_readback.tcl", log, environment)
    with open(log, errors="replace") as stream:
        text = stream.read()
    figures = dict(re.findall(r"^readback: (setup|hold) (\S+) ps$", text, re.M))
    if status != 0 or len(figures) != 2:
        return f"readback of {level} {mode} at {corner} failed ({status}), see {log}"
    try:
        values = {side: float(value) for side, value in figures.items()}
    except ValueError:
        return f"readback of {level} {mode} at {corner}: unread figures {figures}, see {log}"
    if any(abs(value) > 1e6 for value in values.values()):
        return f"readback of {level} {mode} at {corner}: no constrained path ({values}), see {log}"
    return values


def signed_off(run, mode, corner):
    """The sign-off session's own worst setup and hold, in ps."""
    path = f"{run}/timing/{mode}/{corner}/sta.tsv"
    found = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise Miss(f"{path}: unread line {line.strip()}")
                found["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1000
    if len(found) != 2:
        raise Miss(f"{path} lacks the worst setup or hold")
    return found


def run_sdc(arguments, levels):
    faults = []
    modes = [(level, mode) for level, setup in levels.items() for mode in setup["modes"]
             if selected(arguments, level, mode)]
    jobs = [(level, mode, corner) for level, mode in modes for corner in arguments.corners
            if selected(arguments, level, mode, corner)]

    # Resolve each mode of each level at each corner, a few sessions at a time
    if arguments.resolve:
        os.makedirs(arguments.sdc_dir, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(arguments.resolve_jobs) as pool:
            for fault in pool.map(lambda job: resolve(job[0], levels[job[0]], arguments, job[1], job[2]), jobs):
                if fault:
                    faults.append(fault)
        if faults:
            return faults

    # Check the text of every file
    for level, mode, corner in jobs:
        path = sdc_path(arguments, level, mode, corner)
        if not os.path.isfile(path):
            faults.append(f"no {path}")
            continue
        found = leftovers(path)
        say(f"{path}: {len(found)} leftovers" + (f": {'; '.join(found[:5])}" if found else ""))
        faults += [f"{path}: {fault}" for fault in found]
    if faults:
        return faults

    # Read each back at its corner and compare with sign-off
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda job: readback(job[0], levels[job[0]], arguments, job[1], job[2]), jobs))
    rows = []
    for (level, mode, corner), ours in zip(jobs, results):
        if isinstance(ours, str):
            faults.append(ours)
            continue
        theirs = signed_off(levels[level]["run"], mode, corner)
        worst = max(abs(ours[side] - theirs[side]) for side in ("setup", "hold"))
        verdict = "ok" if worst <= LIMIT_PS else "DIFFERS"
        if worst > LIMIT_PS:
            faults.append(f"{level} {mode} {corner}: {worst:.3f} ps from sign-off")
        rows.append((level, mode, corner, ours["setup"], theirs["setup"], ours["hold"], theirs["hold"], worst, verdict))

    # Tabulate both
    lines = [f"Worst slack in ps of the standalone SDCs read back on the signed-off netlists, against sign-off (at most {LIMIT_PS:g} ps apart)",
             "",
             f"{'level':13} {'mode':9} {'corner':6} {'setup':>10} {'sign-off':>10} {'hold':>10} {'sign-off':>10} {'apart':>7}  verdict"]
    for level, mode, corner, setup, setup_off, hold, hold_off, worst, verdict in rows:
        lines.append(f"{level:13} {mode:9} {corner:6} {setup:10.3f} {setup_off:10.3f} {hold:10.3f} {hold_off:10.3f} {worst:7.3f}  {verdict}")
    lines.append("")
    lines.append("Runs: " + ", ".join(f"{level} {setup['run']}" for level, setup in levels.items()))
    print("\n".join(lines), flush=True)
    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return faults


def read_arrivals(path):
    """{(output, clock pin, clock edge): {"rise": (early, late), "fall": (early, late)}} in ps."""
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Miss(f"{path}: unread line {line.strip()}")
            try:
                rise_early, rise_late, fall_early, fall_late = (float(value) for value in fields[3:])
            except ValueError:
                raise Miss(f"{path}: no arrival in {line.strip()}")
            found[tuple(fields[:3])] = {"rise": (rise_early, rise_late), "fall": (fall_early, fall_late)}
    if not found:
        raise Miss(f"{path} holds no arrival")
    return found


def add_early_arcs(path, arrivals):
    """Put an early timing group before every late clocked arc of the view. The early table is the late one
    moved by the gap between the output's early and late arrival, both without derates and port loads as the
    view counts them, so it keeps the late table's dependence on the load and its transitions. The late
    arrival must meet the late table at the pin's own capacitance, which shows that both were counted alike."""
    with open(path) as stream:
        text = stream.read()
    edits = []
    faults = []
    apart = 0.0
    for pin, group, arcs in handoff.output_arcs(text):
        capacitance = handoff.liberty_attributes(text, group).get("capacitance")
        if arcs and capacitance is None:
            faults.append(f"{pin} has no capacitance")
            continue
        for (related, kind), sides in arcs.items():
            if sides["early"] or len(sides["late"]) != 1:
                faults.append(f"{pin} from {related} ({kind}): {len(sides['early'])} early and {len(sides['late'])} late arcs written")
                continue
            if kind not in CLOCK_EDGES:
                faults.append(f"{pin} from {related}: no early arrival is measured for a {kind} arc")
                continue
            measured = arrivals.get((pin, related, CLOCK_EDGES[kind]))
            if not measured:
                faults.append(f"{pin} from {related} ({kind}): no arrival measured")
                continue
            late = sides["late"][0]
            start = text.rfind("\n", 0, late["start"]) + 1
            early = text[start:late["end"]]
            shapes = True
            for table, edge in DELAY_TABLES.items():
                found = handoff.liberty_table(text, late, table, {})
                if not found or not found["axes"] or len(found["rows"]) != 1:
                    faults.append(f"{pin} from {related}: the {table} table is not one row over the load")
                    shapes = False
                    continue
                first, last = measured[edge]
                apart = max(apart, abs(handoff.interpolate(found["axes"][0], found["rows"][0], float(capacitance)) - last))
                values = ",".join(f"{value + first - last:.5f}" for value in found["rows"][0])
                body = text[found["group"]["start"]:found["group"]["end"]]
                moved = re.sub(r'(\bvalues\s*\(\s*")[^"]*(")', lambda match: match.group(1) + values + match.group(2), body, count=1)
                early = early.replace(body, moved, 1)
            if shapes:
                early = re.sub(r"(\n(\s*)timing_type\s*:\s*\w+\s*;)",
                               lambda match: f'{match.group(1)}\n{match.group(2)}sdf_cond : "1\'b1";', early, count=1)
                edits.append((start, early + "\n"))
    if apart > MATCH_PS:
        faults.append(f"late arrivals up to {apart:.3f} ps from the late tables, so the early ones cannot be added to them")
    if faults:
        return faults, apart
    for at, early in sorted(edits, reverse=True):
        text = text[:at] + early + text[at:]
    head = text.index("\n", text.index("library")) + 1
    with open(path, "w") as stream:
        stream.write(text[:head] + EARLY_NOTE + text[head:])
    return [], apart


def run_model(arguments, levels):
    """Write the top's timing view of every corner, one session each, with early and late arcs."""
    setup = levels["gorai_fftc"]
    run = setup["run"]
    os.makedirs(arguments.lib_dir, exist_ok=True)

    def model(corner):
        sdc = sdc_path(arguments, "gorai_fftc", arguments.model_mode, corner)
        if not os.path.isfile(sdc):
            return [f"no {sdc}"]
        out = os.path.join(arguments.lib_dir, f"gorai_fftc_{corner}.lib")
        log = os.path.join(arguments.work, f"model_{corner}.log")
        arrivals = os.path.join(arguments.work, f"arrivals_{corner}.tsv")
        for path in (out, arrivals):
            if os.path.exists(path):
                os.remove(path)
        say(f"writing {out} from {sdc}, log {log}")
        status = session(sta(), "scripts/timing_model.tcl", log, {
            "LEVEL": "gorai_fftc", "CORNER": corner, "LIBS": " ".join(setup["libs"][corner]),
            "NETLIST": f"{run}/layout/final.v", "SDC": sdc, "SPEF": f"{run}/parasitics/{corner}.spef", "OUT": out,
            "ARRIVALS": arrivals})
        if status != 0 or not os.path.isfile(out) or not os.path.isfile(arrivals):
            return [f"timing view at {corner} failed ({status}), see {log}"]

        # Add the early arcs and check both kinds
        faults, apart = add_early_arcs(out, read_arrivals(arrivals))
        if faults:
            kept = os.path.join(arguments.work, f"gorai_fftc_{corner}_late.lib")
            os.replace(out, kept)
            return [f"{corner}: {fault}" for fault in faults[:10]] + [f"{corner}: the view without early arcs is in {kept}"]
        say(f"{out}: late arrivals within {apart:.4f} ps of the late tables")
        faults, line = handoff.lib_faults(out)
        say(f"{out}: {line}")
        return [f"{corner}: {fault}" for fault in faults]

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        return [fault for faults in pool.map(model, arguments.corners) for fault in faults]


def selected(arguments, level, mode, corner=None):
    if not arguments.only:
        return True
    for item in arguments.only:
        parts = item.split("/")
        if parts[0] == level and (len(parts) < 2 or parts[1] == mode) and \
                (corner is None or len(parts) < 3 or parts[2] == corner):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("task", choices=("sdc", "model"))
    parser.add_argument("--engine-run", help="sign-off run of the engine")
    parser.add_argument("--top-run", help="sign-off run of the top")
    parser.add_argument("--sdc-dir", required=True, help="folder of the standalone SDCs, LEVEL_MODE_CORNER.sdc")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--resolve", action="store_true", help="write the SDCs before reading them back")
    parser.add_argument("--only", nargs="+", help="LEVEL, LEVEL/MODE or LEVEL/MODE/CORNER")
    parser.add_argument("--table", help="file for the readback table")
    parser.add_argument("--lib-dir", help="folder for the timing views")
    parser.add_argument("--model-mode", default="func")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--resolve-jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    for name in ("engine_run", "top_run", "sdc_dir", "work", "table", "lib_dir"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    os.environ["ENGINE_VIEWS"] = os.path.abspath(os.environ.get("ENGINE_VIEWS", "build/gorai_engine/views"))
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(arguments.work, exist_ok=True)

    runs = {"gorai_engine": arguments.engine_run, "gorai_fftc": arguments.top_run}
    if arguments.task == "model":
        wanted = ["gorai_fftc"]
    else:
        wanted = [level for level in LEVELS if not arguments.only or level in {item.split("/")[0] for item in arguments.only}]
    faults = []
    levels = {}
    for level in wanted:
        if not runs[level]:
            faults.append(f"no sign-off run given for {level}")
            continue
        try:
            levels[level] = level_setup(level, runs[level], arguments)
            say(f"{level}: run {runs[level]}, modes {', '.join(levels[level]['modes'])}")
        except (Miss, OSError, KeyError) as miss:
            faults.append(str(miss))
    if not faults:
        try:
            faults = run_sdc(arguments, levels) if arguments.task == "sdc" else run_model(arguments, levels)
        except (Miss, handoff.Miss, OSError, ValueError) as miss:
            faults.append(str(miss))
    for fault in faults:
        say(f"missed {fault}")
    say("FAIL" if faults else "PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
