#!/usr/bin/env python3
# Power intent check

import argparse
import os
import re
import sys

import netlist
import scan_chains

BUFFER = re.compile(r"(BUF|HB|CKBUF)")
SHOWN = 8

# Spare cells by name, and their supply pins as the kit names them
SPARE = "spare_"
SPARE_SUPPLIES = {"VDD": "power", "VSS": "ground"}

# Commands the UPF may use, with their options and the number of words each takes
SYNTAX = {
    "create_supply_port": {},
    "create_supply_net": {},
    "connect_supply_net": {"-ports": 1},
    "create_supply_set": {"-function": 1},
    "create_power_domain": {"-include_scope": 0, "-supply": 1, "-elements": 1},
    "add_power_state": {"-state": 2},
    "set_isolation": {"-domain": 1, "-elements": 1, "-exclude_elements": 1, "-applies_to": 1,
                      "-clamp_value": 1, "-isolation_supply": 1, "-isolation_signal": 1,
                      "-isolation_sense": 1, "-location": 1},
    "use_interface_cell": {"-strategy": 1, "-domain": 1, "-lib_cells": 1},
}
REPEATED = {"-function", "-supply", "-state"}


class ParseError(Exception):
    pass


def words_of(text, line):
    """Split a command or a brace list into words; a brace group is one word."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            start = position
            while True:
                if position == len(text):
                    raise ParseError(f"line {line}: unbalanced braces")
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                if depth == 0:
                    break
                position += 1
            words.append(text[start + 1:position])
            position += 1
        else:
            match = re.match(r"[^\s{}]+", text[position:])
            if match is None or re.search(r'[\[\]$";\\]', match.group(0)):
                raise ParseError(f"line {line}: cannot parse {text[position:position + 30]!r}")
            words.append(match.group(0))
            position += len(match.group(0))
    return words


def read_upf(path):
    """Return (line, command, name, options) for every command of the file."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    commands = []
    index = 0
    while index < len(lines):
        first = index + 1
        text = lines[index]
        index += 1
        if not text.strip() or text.strip().startswith("#"):
            continue

        # Join continued lines and open braces
        while text.rstrip().endswith("\\") or text.count("{") > text.count("}"):
            if index == len(lines):
                raise ParseError(f"line {first}: command never ends")
            text = re.sub(r"\\\s*$", "", text) + " " + lines[index]
            index += 1
        words = words_of(text, first)
        command = words[0]
        if command not in SYNTAX:
            raise ParseError(f"line {first}: unknown command {command}")

        # Sort the words into the name and the options
        name = None
        options = {}
        position = 1
        while position < len(words):
            word = words[position]
            if word.startswith("-"):
                if word not in SYNTAX[command]:
                    raise ParseError(f"line {first}: {command} has no option {word} here")
                count = SYNTAX[command][word]
                values = words[position + 1:position + 1 + count]
                if len(values) != count:
                    raise ParseError(f"line {first}: {word} needs {count} values")
                if word in options and word not in REPEATED:
                    raise ParseError(f"line {first}: {word} given twice")
                options.setdefault(word, []).append(values)
                position += 1 + count
            elif name is None:
                name = word
                position += 1
            else:
                raise ParseError(f"line {first}: unexpected word {word}")
        if name is None:
            raise ParseError(f"line {first}: {command} without a name")
        commands.append((first, command, name, options))
    return commands


def single(options, option):
    return options[option][0][0] if option in options else None


class Intent:
    """The supplies, domains and isolation strategies of a UPF file."""

    def __init__(self, commands, fault):
        self.ports = {}
        self.nets = []
        self.sets = {}
        self.switched = set()
        self.domains = {}
        self.strategies = {}
        for line, command, name, options in commands:
            where = f"line {line}: {command} {name}"
            if command == "create_supply_port":
                self.ports[name] = None
            elif command == "create_supply_net":
                self.nets.append(name)
            elif command == "connect_supply_net":
                if name not in self.nets:
                    fault("upf", f"{where}: no supply net {name}")
                for port in words_of(single(options, "-ports") or "", line):
                    if port not in self.ports:
                        fault("upf", f"{where}: no supply port {port}")
                    self.ports[port] = name
            elif command == "create_supply_set":
                functions = {}
                for (pair,) in options.get("-function", []):
                    parts = words_of(pair, line)
                    if len(parts) != 2 or parts[0] not in ("power", "ground") or parts[1] not in self.nets:
                        fault("upf", f"{where}: bad function {{{pair}}}")
                        continue
                    functions[parts[0]] = parts[1]
                if set(functions) != {"power", "ground"}:
                    fault("upf", f"{where}: needs one power and one ground net")
                self.sets[name] = functions
            elif command == "create_power_domain":
                supplies = {}
                for (pair,) in options.get("-supply", []):
                    parts = words_of(pair, line)
                    if len(parts) != 2 or parts[0] not in ("primary", "default_isolation") or parts[1] not in self.sets:
                        fault("upf", f"{where}: bad supply {{{pair}}}")
                        continue
                    supplies[parts[0]] = parts[1]
                if "primary" not in supplies:
                    fault("upf", f"{where}: no primary supply")
                self.domains[name] = {"scope": "-include_scope" in options, "supplies": supplies,
                                      "elements": words_of(single(options, "-elements") or "", line)}
            elif command == "add_power_state":
                if name not in self.sets:
                    fault("upf", f"{where}: no supply set {name}")
                    continue
                if "-state" not in options:
                    fault("upf", f"{where}: no state")
                for state, body in options.get("-state", []):
                    parts = words_of(body, line)
                    if len(parts) != 2 or parts[0] != "-supply_expr":
                        raise ParseError(f"line {line}: state {state} needs exactly -supply_expr")
                    for term in parts[1].split("&&"):
                        match = re.fullmatch(r"\s*(power|ground)\s*==\s*(FULL_ON|OFF)\s*", term)
                        if match is None:
                            raise ParseError(f"line {line}: cannot parse {term.strip()!r} in state {state}")
                        if match.group(2) == "OFF":
                            self.switched.add(name)
            elif command == "set_isolation":
                strategy = {option.lstrip("-"): single(options, option) for option in SYNTAX[command]}
                strategy["line"] = line
                strategy["cells"] = []
                for option in ("elements", "exclude_elements"):
                    strategy[option] = words_of(strategy[option], line) if strategy[option] is not None else None
                if strategy["domain"] not in self.domains:
                    fault("upf", f"{where}: no power domain {strategy['domain']}")
                if strategy["isolation_supply"] not in self.sets:
                    fault("upf", f"{where}: no supply set {strategy['isolation_supply']}")
                if strategy["isolation_signal"] is None or strategy["isolation_sense"] not in ("low", "high"):
                    fault("upf", f"{where}: needs an isolation signal and a sense of low or high")

                # The check judges only low clamps of outputs placed in the parent
                if strategy["clamp_value"] != "0" or strategy["applies_to"] not in (None, "outputs") \
                        or strategy["location"] != "parent":
                    fault("upf", f"{where}: only -clamp_value 0 on outputs at -location parent can be checked")
                self.strategies[name] = strategy
            elif command == "use_interface_cell":
                strategy = self.strategies.get(single(options, "-strategy"))
                if strategy is None or strategy["domain"] != single(options, "-domain"):
                    fault("upf", f"{where}: no isolation strategy {single(options, '-strategy')} "
                                 f"in domain {single(options, '-domain')}")
                    continue
                cells = words_of(single(options, "-lib_cells") or "", line)
                if not cells or not all(cell.startswith("AND") for cell in cells):
                    fault("upf", f"{where}: clamp cells must be AND gates to clamp low")
                strategy["cells"] += cells

        # Cross references that need the whole file
        for port, net in self.ports.items():
            if net is None:
                fault("upf", f"supply port {port} is connected to no supply net")
        scopes = [name for name, domain in self.domains.items() if domain["scope"]]
        if len(scopes) != 1:
            fault("upf", f"{len(scopes)} domains include the top's scope, expected 1")
        self.top_domain = scopes[0] if scopes else None
        for name, strategy in self.strategies.items():
            if not strategy["cells"]:
                fault("upf", f"isolation strategy {name} has no use_interface_cell")
            supply = strategy["isolation_supply"]
            if supply in self.switched:
                fault("upf", f"isolation strategy {name} runs on {supply}, which can be off")
            if self.top_domain and supply != self.domains[self.top_domain]["supplies"].get("primary"):
                fault("upf", f"isolation strategy {name} runs on {supply}, not on the parent's primary supply")


def read_lef(path):
    """Pins of every macro by base name, with direction, use and bus width."""
    macros = {}
    macro = pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = macros.setdefault(words[1], {})
            elif words[:1] == ["PIN"] and macro is not None:
                match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", words[1])
                pin = macro.setdefault(match.group(1), {"direction": None, "use": "SIGNAL", "width": None})
                if match.group(2) is not None:
                    pin["width"] = max(pin["width"] or 0, int(match.group(2)) + 1)
            elif words[:1] == ["DIRECTION"] and pin is not None:
                pin["direction"] = words[1]
            elif words[:1] == ["USE"] and pin is not None:
                pin["use"] = words[1]
            elif words[:1] == ["END"] and pin is not None and len(words) > 1:
                pin = None
    return macros


def read_def(path, supply_nets):
    """Components, pins, and the connections of special nets and of regular nets named like supplies."""
    components = {}
    pins = {}
    nets = {"SPECIALNETS": {}, "NETS": {}}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = current = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    components[words[1]] = words[2]
                continue
            if words[0] == "-":
                name = words[1]
                words = words[2:]
                if section == "PINS":
                    current = pins.setdefault(name, {"net": None, "use": None})
                elif section == "SPECIALNETS" or name in supply_nets:
                    current = nets[section].setdefault(name, {"use": None, "connections": [], "open": True})
                else:
                    current = None
            if current is None:
                continue
            for position, word in enumerate(words):
                if word in ("NET", "USE") and position > 0 and words[position - 1] == "+" \
                        and position + 1 < len(words):
                    current[word.lower()] = words[position + 1]
                if section == "PINS":
                    continue
                if word == "+":
                    current["open"] = False
                elif word == "(" and current["open"] and words[position + 3:position + 4] == [")"]:
                    current["connections"].append((words[position + 1], words[position + 2]))
    return components, pins, nets["SPECIALNETS"], nets["NETS"]


def design_of(path):
    """The DESIGN name of a DEF file."""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) > 1:
                return words[1]
            if words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    return None


def supplies_of(explicit, wildcard, instance, pin):
    """The nets that a DEF puts an instance's supply pin on."""
    return explicit.get((instance, pin), set()) | wildcard.get(pin, set())


def family(cell):
    """The cell's function, without drive strength and threshold voltage."""
    match = re.match(r"([A-Z]+\d*)x", cell)
    return match.group(1) if match else cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the hardened blocks")
    parser.add_argument("--sequencer", default="u_power_sequencer",
                        help="instance of the power sequencer, whose flops drive internal isolation signals")
    parser.add_argument("--out", help="folder for the list of every fault")
    parser.add_argument("--engine-def", help="layout of the hardened block, for the supply pins of its spare cells")
    parser.add_argument("upf")
    parser.add_argument("netlist")
    parser.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()

    faults = []

    def fault(kind, message):
        faults.append((kind, message))

    def finish():
        kinds = {}
        for kind, message in faults:
            kinds.setdefault(kind, []).append(message)
        for kind, messages in kinds.items():
            for message in messages[:SHOWN]:
                print(f"upf: fault: {kind}: {message}")
            if len(messages) > SHOWN:
                print(f"upf: fault: {kind}: {len(messages) - SHOWN} more, {len(messages)} in all")
        if arguments.out:
            os.makedirs(arguments.out, exist_ok=True)
            with open(os.path.join(arguments.out, "faults.txt"), "w") as stream:
                stream.writelines(f"{kind}: {message}\n" for kind, message in faults)
        print(f"upf: {len(faults)} faults")
        print("upf: FAIL" if faults else "upf: PASS")
        sys.exit(1 if faults else 0)

    for path in (arguments.upf, arguments.netlist, arguments.def_file, arguments.lef) + \
            ((arguments.engine_def,) if arguments.engine_def is not None else ()):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault("input", f"no file {path}")
    if faults:
        finish()

    # Read the power intent
    print(f"upf: reading {arguments.upf}")
    try:
        intent = Intent(read_upf(arguments.upf), fault)
    except ParseError as error:
        fault("upf", f"{arguments.upf}: {error}")
        finish()
    print(f"upf: {len(intent.ports)} supply ports, {len(intent.nets)} supply nets, {len(intent.sets)} supply sets, "
          f"{len(intent.domains)} domains, {len(intent.strategies)} isolation strategies")

    # Read the netlist, with the blocks' pin directions from their abstract
    macros = read_lef(arguments.lef)
    print(f"upf: {len(macros)} blocks in {arguments.lef}: {' '.join(sorted(macros))}")
    print(f"upf: reading {arguments.netlist}")
    try:
        modules = netlist.read(arguments.netlist)
    except (ValueError, IndexError) as error:
        fault("input", str(error))
        finish()
    tops = [module for name, module in modules.items() if name not in macros]
    if len(tops) != 1:
        fault("input", f"expected one top module in {arguments.netlist}, found {len(tops)}")
        finish()
    top = tops[0]

    def output(cell, pin):
        if cell in macros:
            return macros[cell].get(pin, {}).get("direction") == "OUTPUT"
        return pin in scan_chains.CELL_OUTPUTS

    graph = netlist.Graph(top, output)
    blocks = sorted(name for name, (cell, _) in top.instances.items() if cell in macros)
    print(f"upf: top {top.name} with {len(top.instances)} instances, {len(blocks)} of them blocks")

    # Read the layout
    print(f"upf: reading {arguments.def_file}")
    components, pins, nets, regular = read_def(arguments.def_file, set(intent.nets))
    print(f"upf: {len(components)} components, {len(pins)} pins, {len(nets)} special nets")

    # Check the supply ports and nets
    uses = {}
    for name, functions in intent.sets.items():
        for function, net in functions.items():
            uses.setdefault(net, set()).add({"power": "POWER", "ground": "GROUND"}[function])
    for net in intent.nets:
        special = nets.get(net)
        if special is None:
            fault("supply", f"supply net {net} is no special net of the layout")
        elif uses.get(net) and special["use"] not in uses[net]:
            fault("supply", f"special net {net} has USE {special['use']}, expected {' or '.join(uses[net])}")
    for port, net in intent.ports.items():
        pin = pins.get(port)
        if pin is None:
            fault("supply", f"supply port {port} is no pin of the layout")
        elif net is not None and pin["net"] != net:
            fault("supply", f"pin {port} is on net {pin['net']}, the UPF connects it to {net}")
        elif uses.get(net) and pin["use"] not in uses[net]:
            fault("supply", f"pin {port} has USE {pin['use']}, expected {' or '.join(uses[net])}")
    print(f"upf: supply ports {' '.join(intent.ports)} and nets {' '.join(intent.nets)} checked in the layout")

    # Check the domains' elements and their supply pins
    domain_of = {}
    for name, domain in intent.domains.items():
        for element in domain["elements"]:
            if element in domain_of:
                fault("domain", f"{element} is in domains {domain_of[element]} and {name}")
            domain_of[element] = name
            cell = top.instances.get(element, (None,))[0]
            if cell not in macros:
                fault("domain", f"element {element} of {name} is no block instance of the netlist")
            elif components.get(element) != cell:
                fault("domain", f"element {element} of {name} is no {cell} component of the layout")
    for name in blocks:
        if name not in domain_of:
            fault("domain", f"block {name} is in no power domain")
    wildcard = {}
    explicit = {}
    for net, data in list(nets.items()) + list(regular.items()):
        for instance, pin in data["connections"]:
            if instance == "*":
                wildcard.setdefault(pin, set()).add(net)
            elif instance != "PIN":
                explicit.setdefault((instance, pin), set()).add(net)
    top_set = intent.sets.get(intent.domains.get(intent.top_domain, {}).get("supplies", {}).get("primary"), {})
    for (instance, pin), on in explicit.items():
        if instance not in domain_of and not on <= set(top_set.values()):
            fault("supply", f"{instance}/{pin} of the top's domain is on {' '.join(sorted(on))}")
    for element, name in sorted(domain_of.items()):
        functions = intent.sets.get(intent.domains[name]["supplies"].get("primary"), {})
        cell = top.instances.get(element, (None,))[0]
        for pin, data in macros.get(cell, {}).items():
            function = {"POWER": "power", "GROUND": "ground"}.get(data["use"])
            if function is None:
                continue
            on = explicit.get((element, pin), set()) | wildcard.get(pin, set())
            if on != {functions.get(function)}:
                fault("supply", f"{element}/{pin} is on {' '.join(sorted(on)) or 'no net'}, "
                                f"the {function} of domain {name} is {functions.get(function)}")
    for name, domain in intent.domains.items():
        functions = intent.sets.get(domain["supplies"].get("primary"), {})
        if domain["elements"]:
            print(f"upf: domain {name}: {len(domain['elements'])} elements, "
                  f"supply pins checked against {functions.get('power')} and {functions.get('ground')}")
        else:
            print(f"upf: domain {name}: the top's scope on {functions.get('power')} and {functions.get('ground')}")

    # Find the top's spare cells in the layout and the netlist
    top_power, top_ground = top_set.get("power"), top_set.get("ground")
    spares = sorted(name for name in components if name.startswith(SPARE))
    listed = sorted(name for name in top.instances if name.startswith(SPARE))
    for name in sorted(set(spares) - set(listed)):
        fault("spare", f"spare {name} of the layout is not in the netlist")
    for name in sorted(set(listed) - set(spares)):
        fault("spare", f"spare {name} of the netlist is not in the layout")
    for name in sorted(set(spares) & set(listed)):
        if components[name] != top.instances[name][0]:
            fault("spare", f"spare {name} is {components[name]} in the layout, {top.instances[name][0]} in the netlist")
    print(f"upf: spares: {len(spares)} top cells in the layout, {len(listed)} in the netlist")

    # Check that every top spare is on the always-on rail. A DEF lists a
    # supply net's pins as ( * VDD ) only while every instance's VDD pin is on
    # that net, and one by one otherwise, so a wildcard holds for every spare.
    wild = sorted(f"( * {pin} )" for pin in SPARE_SUPPLIES if wildcard.get(pin))
    top_good = 0
    for name in spares:
        good = True
        for pin, function in SPARE_SUPPLIES.items():
            on = supplies_of(explicit, wildcard, name, pin)
            expected = top_set.get(function)
            if on != {expected}:
                good = False
                fault("spare", f"top spare {name}/{pin} is on {' '.join(sorted(on)) or 'no net'}, "
                               f"expected {expected}")
        top_good += good
    if wild:
        print(f"upf: spares: the top's layout has {' '.join(wild)}, which puts every instance's pin of that name on it")

    # Find the switched rail that the engines, and the spares inside them, are on
    engine_power = {}
    engine_ground = {}
    for element in domain_of:
        cell = top.instances.get(element, (None,))[0]
        for pin, data in macros.get(cell, {}).items():
            target = {"POWER": engine_power, "GROUND": engine_ground}.get(data["use"])
            if target is not None:
                target.setdefault(pin, set()).update(supplies_of(explicit, wildcard, element, pin))
    switched_nets = {intent.sets[name]["power"] for name in intent.switched
                     if "power" in intent.sets.get(name, {})}
    engine_rails = set().union(*engine_power.values()) if engine_power else set()
    if not engine_power:
        fault("spare", "no block in a domain has a power pin")
    elif len(engine_rails) != 1 or not engine_rails <= switched_nets:
        fault("spare", f"the blocks' power pins are on {' '.join(sorted(engine_rails)) or 'no net'}, "
                       f"expected one switched rail of {' '.join(sorted(switched_nets))}")
    engine_rail = " ".join(sorted(engine_rails)) or "no net"
    print(f"upf: spares: {len(domain_of)} engines, with their own spares inside, have "
          f"{' '.join(sorted(engine_power))} on {engine_rail}")

    # Check the engine's own spares against the pins that the cluster joins
    engine_spares = 0
    engine_good = 0
    if arguments.engine_def is not None:
        print(f"upf: reading {arguments.engine_def}")
        cells = {top.instances[element][0] for element in domain_of if element in top.instances}
        design = design_of(arguments.engine_def)
        if design not in cells:
            fault("spare", f"{arguments.engine_def} holds design {design}, not {' or '.join(sorted(cells))}")
        pin_uses = {pin: data["use"] for cell in cells for pin, data in macros.get(cell, {}).items()
                    if data["use"] in ("POWER", "GROUND")}
        inner, inner_pins, inner_special, inner_regular = read_def(arguments.engine_def, set(pin_uses))
        inner_explicit = {}
        inner_wildcard = {}
        for net, data in list(inner_special.items()) + list(inner_regular.items()):
            for instance, pin in data["connections"]:
                if instance == "*":
                    inner_wildcard.setdefault(pin, set()).add(net)
                elif instance != "PIN":
                    inner_explicit.setdefault((instance, pin), set()).add(net)

        # The net on each of the engine's supply pins is what its spares must be on
        inner_nets = {}
        for pin, use in pin_uses.items():
            net = inner_pins.get(pin, {}).get("net")
            if net is None:
                fault("spare", f"the engine's supply pin {pin} is on no net of {arguments.engine_def}")
            inner_nets[{"POWER": "power", "GROUND": "ground"}[use]] = (pin, net)
        for name in sorted(inner):
            if not name.startswith(SPARE):
                continue
            engine_spares += 1
            good = True
            for pin, function in SPARE_SUPPLIES.items():
                port, net = inner_nets.get(function, (None, None))
                on = supplies_of(inner_explicit, inner_wildcard, name, pin)
                if net is None or on != {net}:
                    good = False
                    fault("spare", f"engine spare {name}/{pin} is on {' '.join(sorted(on)) or 'no net'}, "
                                   f"expected {net}, the net of the engine's pin {port}")
            engine_good += good
        print(f"upf: spares: {len(inner)} components in the engine's layout, {engine_spares} of them spares")
        if engine_spares == 0:
            fault("spare", f"no spare cells ({SPARE}*) in {arguments.engine_def}")
    else:
        print("upf: spares: no engine layout given, the engine's own spares are not checked")

    # Report the rails of the spares
    if not spares and not listed:
        fault("spare", f"no spare cells ({SPARE}*) at the top")
    summary = f"upf: spares: {top_good} of {len(spares)} top cells on {top_power}/{top_ground}"
    if arguments.engine_def is not None:
        power_pin, power_net = inner_nets.get("power", (None, None))
        ground_pin, ground_net = inner_nets.get("ground", (None, None))
        cluster = "/".join(" ".join(sorted(rails.get(pin, []))) or "no net"
                           for rails, pin in ((engine_power, power_pin), (engine_ground, ground_pin)))
        summary += (f", {engine_good} of {engine_spares} engine cells on the engine's {power_net}/{ground_net} "
                    f"(pins {power_pin}/{ground_pin}), which are {cluster} at the cluster, in each of "
                    f"{len(domain_of)} engines")
    print(summary)

    # Give every output bit of a switched domain's elements its strategy
    def bits_of(element, domain, line):
        instance, _, port = element.partition("/")
        cell = top.instances.get(instance, (None,))[0]
        if domain_of.get(instance) != domain or cell not in macros:
            fault("upf", f"line {line}: {element} is not in domain {domain}")
            return set()
        match = re.fullmatch(r"([^\[]*)(?:\[(\d+)\])?", port)
        chosen = [match.group(1)] if port else sorted(macros[cell])
        found = set()
        for name in chosen:
            data = macros[cell].get(name)
            if data is None:
                fault("upf", f"line {line}: {cell} has no port {name}")
                continue
            if data["direction"] != "OUTPUT":
                if port:
                    fault("upf", f"line {line}: {element} is not an output")
                continue
            indices = [int(match.group(2))] if port and match.group(2) else range(data["width"] or 1)
            found |= {(instance, name, index if data["width"] else None) for index in indices}
        return found

    strategy_of = {}
    for name, strategy in intent.strategies.items():
        domain = strategy["domain"]
        chosen = set()
        for element in strategy["elements"] or intent.domains.get(domain, {}).get("elements", []):
            chosen |= bits_of(element, domain, strategy["line"])
        for element in strategy["exclude_elements"] or []:
            chosen -= bits_of(element, domain, strategy["line"])
        for bit in chosen:
            strategy_of.setdefault(bit, []).append(name)
        strategy["bits"] = len(chosen)
    outputs = []
    for element, domain in sorted(domain_of.items()):
        primary = intent.domains[domain]["supplies"].get("primary")
        cell = top.instances.get(element, (None,))[0]
        if primary not in intent.switched or cell not in macros:
            continue
        for port, data in sorted(macros[cell].items()):
            if data["direction"] != "OUTPUT":
                continue
            for index in (range(data["width"]) if data["width"] else [None]):
                bit = (element, port, index)
                label = f"{element}/{port}" + ("" if index is None else f"[{index}]")
                owners = strategy_of.get(bit, [])
                if len(owners) != 1:
                    fault("coverage", f"{label} is isolated by {len(owners)} strategies {' '.join(owners)}")
                else:
                    outputs.append((bit, label, owners[0]))
    for name, strategy in intent.strategies.items():
        print(f"upf: strategy {name}: {strategy['bits']} output bits, signal {strategy['isolation_signal']} "
              f"sense {strategy['isolation_sense']}, cells {' '.join(strategy['cells'])}")

    # Resolve an isolation enable: a top port through buffers and inverters,
    # or an internal net through the always-on gates that form it
    resolved = {}

    def resolve(net, strategy):
        key = (net, strategy["isolation_signal"], strategy["isolation_sense"])
        if key in resolved:
            return resolved[key]
        root, parity = scan_chains.root_of(graph, net)
        signal = strategy["isolation_signal"]
        driver = graph.driver.get(root)
        driver_name = driver[0] if driver else None
        if driver:
            source = f"{driver[0]} ({top.instances[driver[0]][0]})"
        else:
            source = f"port {root}" if root in top.ports else f"net {root}"
        result = None
        if signal in top.ports:
            if top.ports[signal] != ("input", [signal]) or root != signal:
                result = f"comes from {source}, not from port {signal}"
        elif driver is None:
            result = f"comes from {source}, not from {arguments.sequencer}"
        else:
            flops, inputs, others = set(), set(), set()
            frontier = [(root, 0)]
            visited = 0
            while frontier and not others:
                current, gates = frontier.pop()
                visited += 1
                driver = graph.driver.get(current)
                if driver is None:
                    if current in top.ports and top.ports[current][0] == "input":
                        inputs.add(current)
                    elif not re.fullmatch(r"1'b[01]", current):
                        others.add(f"undriven net {current}")
                    continue
                cell, cell_pins = top.instances[driver[0]]
                if cell in macros:
                    others.add(f"block pin {driver[0]}/{driver[1]}")
                elif "CLK" in cell_pins:
                    flops.add(driver[0])
                elif gates > 4 or visited > 64:
                    others.add(f"logic deeper than {driver[0]}")
                else:
                    through = gates if re.match(r"(BUF|HB|CKBUF|INV|CKINV)", cell) else gates + 1
                    frontier += [(bit, through) for pin, bits in cell_pins.items()
                                 if not output(cell, pin) for bit in bits]
            strangers = sorted(flop for flop in flops if not flop.startswith(arguments.sequencer + "."))
            if others or strangers or not flops:
                reasons = sorted(others) + [f"flop {flop}" for flop in strangers if flop != driver_name]
                behind = f" behind {', '.join(reasons)}" if reasons else " behind no flop" if not flops else ""
                result = f"comes from {source}{behind}, not from {arguments.sequencer} alone"
            else:
                source += f" behind {' '.join(sorted(flops))}" + \
                          (f" and port {' '.join(sorted(inputs))}" if inputs else "")

        # An AND clamp passes while its enable is high, so a low sense needs
        # the signal itself at the pin and a high sense its inverse
        if result is None and parity != (0 if strategy["isolation_sense"] == "low" else 1):
            result = f"comes from {source} with the wrong sense"
        resolved[key] = (result, source)
        return resolved[key]

    # Follow every engine output bit to its loads, which must be clamps alone
    clamps = 0
    unread = []
    cells = {}
    sources = {}
    for (instance, port, index), label, name in outputs:
        strategy = intent.strategies[name]
        families = {family(cell) for cell in strategy["cells"]}
        bits = top.instances[instance][1].get(port, [])
        width = macros[top.instances[instance][0]][port]["width"] or 1
        if bits and len(bits) != width:
            fault("input", f"{instance}/{port} has {len(bits)} bits in the netlist, {width} in the abstract")
            continue
        if not bits:
            unread.append(label)
            continue
        net = bits[width - 1 - (index or 0)]
        loads = []
        nets = [net]
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for direction, top_port in graph.port_nets.get(current, []):
                if direction == "output":
                    fault("unclamped", f"{label} reaches output port {top_port}")
                    loads.append(top_port)
            for load, pin, _, _ in graph.loads.get(current, []):
                if load == "=":
                    nets.append(pin)
                    continue
                cell, cell_pins = top.instances[load]
                # A buffer ahead of the clamp sits on the always-on rail with
                # its input floating while the engine is off
                if BUFFER.match(cell) and pin == "A":
                    fault("unclamped", f"{label} reaches buffer {load} ({cell}) ahead of its clamp")
                    nets += cell_pins["Y"]
                    continue
                loads.append(load)
                enables = [other for other in cell_pins if other != pin and not output(cell, other)]
                if family(cell) not in families or len(enables) != 1:
                    fault("unclamped", f"{label} reaches {load} ({cell}) pin {pin}, not a clamp")
                    continue
                clamps += 1
                cells[cell] = cells.get(cell, 0) + 1
                if cell not in strategy["cells"]:
                    fault("cell", f"clamp {load} of {label} is {cell}, not {' or '.join(strategy['cells'])}")
                problem, source = resolve(cell_pins[enables[0]][0], strategy)
                if problem:
                    fault("enable", f"clamp {load} of {label}: enable {problem}, "
                                    f"expected {strategy['isolation_signal']}")
                else:
                    sources.setdefault(name, {}).setdefault(source, 0)
                    sources[name][source] += 1
        if not loads:
            unread.append(label)

    # Report the counts
    for name, found in sources.items():
        for source, count in sorted(found.items()):
            print(f"upf: strategy {name}: {count} clamps enabled from {source}")
    print(f"upf: {len(outputs)} engine output bits, {clamps} clamps, {len(unread)} outputs read by nothing")
    print("upf: clamp cells " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "unread.txt"), "w") as stream:
            stream.writelines(f"{label}\n" for label in unread)
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"upf: fault: check stopped: {type(error).__name__}: {error}")
        print("upf: FAIL")
        sys.exit(1)
