#!/usr/bin/env python3
# Spare cells of one level

import argparse
import collections
import re
import sys

REQUIRED_KINDS = [
    ("inv",), ("buf",), ("nand2",), ("nor2",), ("and2",), ("or2",), ("xor2", "xnor2"),
    ("aoi21", "oai21"), ("dff",), ("tiehi",), ("tielo",),
]
TIE_KINDS = ("tiehi", "tielo")
EXCLUDED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO|fake|gorai_engine)")
KIND_OF_MASTER = [
    (re.compile(r"^INVx"), "inv"),
    (re.compile(r"^BUFx"), "buf"),
    (re.compile(r"^NAND2x"), "nand2"),
    (re.compile(r"^NOR2x"), "nor2"),
    (re.compile(r"^AND2x"), "and2"),
    (re.compile(r"^OR2x"), "or2"),
    (re.compile(r"^XOR2x"), "xor2"),
    (re.compile(r"^XNOR2x"), "xnor2"),
    (re.compile(r"^AOI21x"), "aoi21"),
    (re.compile(r"^OAI21x"), "oai21"),
    (re.compile(r"^(SDF|DFF)"), "dff"),
    (re.compile(r"^TIEHIx"), "tiehi"),
    (re.compile(r"^TIELOx"), "tielo"),
]
GROUP_NAME = re.compile(r"^spare_g(\d+)_")


class CheckError(Exception):
    pass


def say(text):
    print(f"Spares: {text}", flush=True)


def kind_of(master):
    for pattern, kind in KIND_OF_MASTER:
        if pattern.match(master):
            return kind
    return "other"


# Read cell sizes and pin directions from LEF
def read_lef(path, macros):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    found = 0
    macro = pin = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
                pin = None
                found += 1
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if macros[macro]["size"] is None:
                    raise CheckError(f"{path}:{number}: macro {macro} has no SIZE")
                macro = pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macros[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                try:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: cannot read the size of {macro}")
    if macro is not None:
        raise CheckError(f"{path}: macro {macro} has no END")
    if found == 0:
        raise CheckError(f"{path}: no macros")
    return found


# Split a DEF section into statements, each a list of words
def statements(header, lines, section, path):
    number, words = header
    try:
        declared = int(words[1])
    except ValueError:
        raise CheckError(f"{path}:{number}: cannot parse the {section} header")
    found = 0
    statement = []
    for number, words in lines:
        if not statement and words[:2] == ["END", section]:
            if found != declared:
                raise CheckError(f"{path}:{number}: {section} declares {declared} and holds {found}")
            return
        if not statement and words[0] != "-":
            raise CheckError(f"{path}:{number}: cannot parse a {section} line: {' '.join(words)[:80]}")
        for word in words:
            if word == ";":
                found += 1
                yield number, statement
                statement = []
            elif word.endswith(";"):
                statement.append(word[:-1])
                found += 1
                yield number, statement
                statement = []
            else:
                statement.append(word)
    raise CheckError(f"{path}: {section} has no END")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    design = {"units": None, "die": None, "components": {}, "nets": {}}
    seen = set()
    with handle:
        lines = ((number, line.split()) for number, line in enumerate(handle, 1))
        lines = ((number, words) for number, words in lines if words)
        for item in lines:
            number, words = item
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(points) != 4:
                    raise CheckError(f"{path}:{number}: cannot parse DIEAREA")
                design["die"] = points
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                seen.add(section)
                body = statements(item, lines, section, path)
                if section == "COMPONENTS":
                    read_components(body, design["components"], path)
                else:
                    read_nets(body, design["nets"], design["components"], path)
    for needed, key in (("UNITS", design["units"]), ("DIEAREA", design["die"])):
        if key is None:
            raise CheckError(f"{path}: no {needed}")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise CheckError(f"{path}: no {section} section")
    return design


def read_components(body, components, path):
    for number, words in body:
        if len(words) < 3:
            raise CheckError(f"{path}:{number}: cannot parse component {' '.join(words)}")
        name, master = words[1], words[2]
        status, where = "UNPLACED", None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                try:
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: cannot parse the location of {name}")
                status, where = word, (x, y, orient)
        components[name] = {"master": master, "status": status, "at": where, "pins": {}}


def read_nets(body, nets, components, path):
    for number, words in body:
        if len(words) < 2:
            raise CheckError(f"{path}:{number}: cannot parse a net")
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"{path}:{number}: cannot parse a connection of net {name}")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        if index < len(words) and words[index] != "+":
            raise CheckError(f"{path}:{number}: cannot parse net {name} at {words[index]}")
        if any(instance.startswith("spare_") for instance, _ in pins):
            nets[name] = pins
        for instance, pin in pins:
            if instance in components:
                components[instance]["pins"][pin] = name


def centre(component, macros, units):
    x, y, orient = component["at"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def check(arguments):
    macros = {}
    for lef in arguments.lef:
        say(f"read {read_lef(lef, macros)} macros from {lef}")
    design = read_def(arguments.def_file)
    units = design["units"]
    components = design["components"]
    say(f"read {len(components)} components and {len(design['nets'])} nets on spare cells from {arguments.def_file}")

    def sized(name):
        master = components[name]["master"]
        if master not in macros:
            raise CheckError(f"no LEF gives the size of {master} ({name})")
        return master

    # Sort the placed components into spares and logic
    spares, logic = [], []
    for name, component in components.items():
        if name.startswith("spare_"):
            spares.append(name)
        elif component["status"] in ("PLACED", "FIXED") and not EXCLUDED_MASTERS.match(component["master"]):
            logic.append(name)
    say(f"{len(logic)} placed logic cells, {len(spares)} spare cells with ties")
    if not logic:
        raise CheckError("no placed logic cells")
    if not spares:
        raise CheckError("no spare cells (no component named spare_*)")

    # Count the spares by kind and master
    by_kind = collections.Counter(kind_of(components[name]["master"]) for name in spares)
    by_master = collections.Counter(components[name]["master"] for name in spares)
    say(f"{len(spares)} spare cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    for master, count in sorted(by_master.items()):
        say(f"  {master:24s} {count:5d}")
    spare_logic = sum(count for kind, count in by_kind.items() if kind not in TIE_KINDS)

    # Gather the groups
    groups = collections.defaultdict(list)
    ungrouped = []
    for name in spares:
        match = GROUP_NAME.match(name)
        if match:
            groups[match.group(1)].append(name)
        else:
            ungrouped.append(name)
    if ungrouped:
        say(f"{len(ungrouped)} spare cells in no group, first {ungrouped[0]}")
    say(f"{len(groups)} groups: {', '.join('g' + label for label in sorted(groups, key=int))}")
    signatures = {label: frozenset(collections.Counter(components[name]["master"] for name in members).items())
                  for label, members in groups.items()}
    reference = collections.Counter(signatures.values()).most_common(1)[0][0] if groups else frozenset()
    say("most common group: " + ", ".join(f"{master} x{count}" for master, count in sorted(reference)))

    # Judge each group
    whole = {}
    broken = {}
    spreads = []
    flops = 0
    for label in sorted(groups, key=int):
        members = groups[label]
        faults = []
        reasons = []
        group_flops = 0
        kinds = collections.Counter(kind_of(components[name]["master"]) for name in members)
        missing = [" or ".join(choice) for choice in REQUIRED_KINDS if not any(kinds[kind] for kind in choice)]
        if missing:
            faults.append("lacks " + ", ".join(missing))
            reasons.append("lacks " + ", ".join(missing))
        if signatures[label] != reference:
            have = collections.Counter(dict(signatures[label]))
            want = collections.Counter(dict(reference))
            extra, short = have - want, want - have
            faults.append("differs from the most common group ("
                          + ", ".join([f"+{m} x{n}" for m, n in extra.items()] + [f"-{m} x{n}" for m, n in short.items()])
                          + ")")
            reasons.append("differs from the others")
        ties = {name for name in members if kind_of(components[name]["master"]) in TIE_KINDS}
        tie_nets = set()
        for tie in ties:
            for pin, net in components[tie]["pins"].items():
                if macros.get(components[tie]["master"], {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                    tie_nets.add(net)
        for name in members:
            component = components[name]
            master = sized(name)
            if component["status"] not in ("PLACED", "FIXED"):
                faults.append(f"{name} is not placed")
                reasons.append("a cell not placed")
            if name in ties:
                continue
            if kind_of(master) == "dff":
                group_flops += 1
            for pin, info in macros[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = component["pins"].get(pin)
                if info["direction"] == "INPUT":
                    if net is None:
                        faults.append(f"{name}/{pin} is on no net")
                        reasons.append("an input on no net")
                    elif net not in tie_nets and kind_of(master) == "dff":
                        faults.append(f"flop {name}/{pin} is on {net}, not on a tie of its own group")
                        reasons.append("a flop on a clock or scan net")
                    elif net not in tie_nets:
                        faults.append(f"{name}/{pin} is on {net}, not on a tie of its own group")
                        reasons.append("an input off its ties")
                elif net is not None and len(design["nets"].get(net, [])) > 1:
                    faults.append(f"{name}/{pin} drives {net}")
                    reasons.append("an output in use")
        for net in tie_nets:
            foreign = [instance for instance, _ in design["nets"].get(net, []) if instance not in members]
            if foreign:
                faults.append(f"tie net {net} also reaches {foreign[0]}")
                reasons.append("a tie shared")
        if faults:
            broken[label] = list(dict.fromkeys(reasons))
            say(f"group g{label}: {len(members)} cells, not whole: " + "; ".join(faults[:4])
                + (f"; {len(faults) - 4} more" if len(faults) > 4 else ""))
            continue
        flops += group_flops
        points = [centre(components[name], macros, units) for name in members]
        gx, gy = sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)
        whole[label] = (gx, gy)
        spread, outlier = max((abs(x - gx) + abs(y - gy), name) for name, (x, y) in zip(members, points))
        spreads.append((spread, label, outlier))
        say(f"group g{label}: {len(members)} cells, whole, centre ({gx:.2f}, {gy:.2f}), "
            f"farthest cell {spread:.1f} um from it")
    say(f"{len(whole)} of {len(groups)} groups whole; only whole groups count for distance")
    if spreads:
        spread, label, outlier = max(spreads)
        say(f"widest group g{label}: {outlier} {spread:.1f} um from the group's centre")
    if flops:
        say(f"every input of the {flops} spare flops in whole groups is on its group's tie nets, "
            f"so none is on a clock net or a scan chain")
    if not whole:
        raise CheckError("no whole group")

    # Measure the share of the logic cells
    share = spare_logic / len(logic)
    say(f"share {100 * share:.2f}%, {spare_logic} spare cells other than ties over {len(logic)} logic cells")

    # Measure each logic cell's distance to the nearest whole group
    centres = list(whole.items())
    distances = []
    for name in logic:
        sized(name)
        x, y = centre(components[name], macros, units)
        best, nearest = min((abs(x - gx) + abs(y - gy), label) for label, (gx, gy) in centres)
        distances.append((best, name, x, y, nearest))
    distances.sort(reverse=True)
    values = [entry[0] for entry in distances]
    worst, worst_name, worst_x, worst_y, worst_group = distances[0]
    say(f"distance to the nearest whole group: median {percentile(values, 0.5):.1f} um, "
        f"90% {percentile(values, 0.9):.1f} um, 99% {percentile(values, 0.99):.1f} um, worst {worst:.1f} um")
    say(f"worst cell {worst_name} ({components[worst_name]['master']}) at ({worst_x:.2f}, {worst_y:.2f}), "
        f"{worst:.2f} um from group g{worst_group}")
    step = 5.0
    bins = collections.Counter(int(value // step) for value in values)
    for index in range(int(worst // step) + 1):
        say(f"  {index * step:5.0f} to {(index + 1) * step:3.0f} um {bins[index]:7d}")
    if arguments.max_distance is not None:
        far = [entry for entry in distances if entry[0] > arguments.max_distance]
        if far:
            xs = [entry[2] for entry in far]
            ys = [entry[3] for entry in far]
            say(f"{len(far)} logic cells beyond {arguments.max_distance:g} um, within "
                f"({min(xs):.1f}, {min(ys):.1f}) to ({max(xs):.1f}, {max(ys):.1f})")
            for distance, name, x, y, nearest in far[:10]:
                say(f"  {distance:6.2f} um {name} at ({x:.2f}, {y:.2f}), nearest g{nearest}")

    # Judge the targets
    verdicts = []
    text = f"groups: {len(whole)} of {len(groups)} whole"
    if broken:
        text += ", not " + ", ".join(f"g{label} ({'; '.join(broken[label])})" for label in sorted(broken, key=int))
    if ungrouped:
        text += f", {len(ungrouped)} spare cells in no group ({ungrouped[0]} first)"
    if arguments.allow_used_groups:
        say(f"{text}: REPORT ONLY (--allow-used-groups)")
    else:
        verdicts.append((text, not broken and not ungrouped))
    if arguments.min_count is not None:
        verdicts.append((f"count {spare_logic} other than ties, at least {arguments.min_count}",
                         spare_logic >= arguments.min_count))
    if arguments.min_share is not None or arguments.max_share is not None:
        low = arguments.min_share if arguments.min_share is not None else 0.0
        high = arguments.max_share if arguments.max_share is not None else 1.0
        verdicts.append((f"share {100 * share:.2f}% of logic cells, {100 * low:g}% to {100 * high:g}%",
                         low <= share <= high))
    if arguments.max_distance is not None:
        verdicts.append((f"distance {worst:.2f} um at worst, at most {arguments.max_distance:g} um",
                         worst <= arguments.max_distance))
    for text, passed in verdicts:
        say(f"{text}: {'PASS' if passed else 'FAIL'}")
    return all(passed for _, passed in verdicts)


def main():
    parser = argparse.ArgumentParser(
        description="Spare-cell groups, share and reach of one level's DEF. Every group must be whole: "
                    "every kind present, the same cells as the other groups, every input on its own "
                    "group's ties, no output driving a net, and so no flop on a clock or scan net. "
                    "Only whole groups count for the distance.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef", metavar="LEF", nargs="+", help="LEFs of every logic and spare cell")
    parser.add_argument("--min-count", type=int)
    parser.add_argument("--min-share", type=float)
    parser.add_argument("--max-share", type=float)
    parser.add_argument("--max-distance", type=float, metavar="UM")
    parser.add_argument("--allow-used-groups", action="store_true",
                        help="report groups that are not whole without failing, for a layout "
                             "after a metal-only ECO that has used spares; a release must not use it")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except CheckError as error:
        say(str(error))
        passed = False
    print(f"Spare cells of {arguments.def_file}: {'PASS' if passed else 'FAIL'}", flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
