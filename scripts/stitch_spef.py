#!/usr/bin/env python3
# Flat SPEF of the cluster and its engines

import argparse
import os
import re
import sys
import time

HEADER_KEYS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
UNIT_SCALES = {
    "*T_UNIT": {"NS": 1e-9, "PS": 1e-12, "US": 1e-6},
    "*C_UNIT": {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9},
    "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "*L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
BLOCK = re.compile(r"^\*D_NET[ \t]+(\S+)[ \t]+(\S+)[ \t]*\n(.*?)^\*END[ \t]*$", re.M | re.S)
FIRST_NET = re.compile(r"^\*D_NET\s", re.M)
NODE_INDEX = re.compile(r"\*(\d+):\d+\s")
NODE_NAME = re.compile(r"(?<=\s)([^\s*]\S*):\d+(?=\s)")
started = time.monotonic()


class StitchError(Exception):
    pass


def say(message):
    print(f"stitch_spef: {message} ({time.monotonic() - started:.1f} s)", flush=True)


class Net:
    __slots__ = ("token", "name", "total", "conn", "caps", "res")

    def __init__(self, token, name, total):
        self.token = token
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    """One SPEF file in memory, with its header, name map and ports.

    Names stay as the file writes them (a name map index or a name), so
    that nets which need no change can be copied as they are.
    """

    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="latin-1") as file:
                self.text = file.read()
        except OSError as error:
            raise StitchError(f"cannot read {path}: {error.strerror}")
        self.header = {}
        self.header_lines = []
        self.supply_lines = []
        self.names = {}
        self.map_lines = []
        self.ports = {}
        self.port_lines = []
        self.read_front()

    def fail(self, message, position=None):
        if position is None:
            raise StitchError(f"{self.path}: {message}")
        raise StitchError(f"{self.path}:{self.text.count(chr(10), 0, position) + 1}: {message}")

    def read_front(self):
        match = FIRST_NET.search(self.text)
        if match is None:
            self.fail("no *D_NET in the file")
        self.body = match.start()
        section = None
        position = 0
        for line in self.text[:self.body].split("\n"):
            here = position
            position += len(line) + 1
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key in HEADER_KEYS:
                self.header[key] = words[1:]
                self.header_lines.append(line.rstrip())
                section = None
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key in ("*POWER_NETS", "*GROUND_NETS"):
                self.supply_lines.append(line.rstrip())
                section = "supply"
            elif section == "map" and len(words) == 2 and key[0] == "*" and key[1:].isdigit():
                self.names[key] = words[1]
                self.map_lines.append(line.rstrip())
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                name = self.names.get(key, key) if key[0] == "*" else key
                if name[0] == "*":
                    self.fail(f"port {key} is not in the name map", here)
                self.ports[name] = words[1]
                self.port_lines.append(" ".join([name] + words[1:]))
            elif section == "supply" and key[0] != "*":
                self.supply_lines.append(line.rstrip())
            elif key in ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE"):
                self.fail(f"{key} is not supported", here)
            else:
                self.fail(f"cannot parse: {line.strip()[:80]}", here)
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                self.fail(f"header has no {key}")
        self.divider = self.header["*DIVIDER"][0]
        self.delimiter = self.header["*DELIMITER"][0]
        self.top_index = max((int(key[1:]) for key in self.names), default=0)

    def blocks(self):
        """Yield every D_NET as a match of BLOCK, and fail on text between them."""
        text = self.text
        position = self.body
        for match in BLOCK.finditer(text, self.body):
            if text[position:match.start()].strip():
                self.fail(f"expected *D_NET: {text[position:match.start()].strip()[:80]}", position)
            if "*D_NET" in match.group(3):
                self.fail(f"D_NET {match.group(1)} has no *END", match.start())
            position = match.end()
            yield match
        rest = text[position:]
        if rest.strip():
            cut = FIRST_NET.search(rest)
            name = rest[cut.start():].split()[1] if cut else rest.strip()[:40]
            self.fail(f"file ends inside D_NET {name}", position)

    def check_references(self, net_tokens):
        """Fail when a node names a net that has no D_NET.

        The coupling caps of the other nets still name the nets of a file
        cut short between two nets, unless none couples to them.
        """
        if self.names:
            bases = {"*" + digits for digits in set(NODE_INDEX.findall(self.text, self.body))}
        else:
            bases = set(NODE_NAME.findall(self.text, self.body))
        lost = sorted(base for base in bases if base not in net_tokens)
        if lost:
            self.fail(f"{len(lost)} nets have nodes but no D_NET, first {self.names.get(lost[0], lost[0])}: "
                      f"the file may be cut short")

    def unit(self, key):
        words = self.header.get(key)
        if words is None:
            return None
        try:
            return float(words[0]) * UNIT_SCALES[key][words[1].upper()]
        except (ValueError, IndexError, KeyError):
            self.fail(f"cannot parse {key} {' '.join(words)}")

    def name(self, token):
        if token[0] != "*":
            return token
        name = self.names.get(token)
        if name is None:
            self.fail(f"{token} is not in the name map")
        return name

    def node(self, token):
        """Split a node into (name token, suffix); the suffix is None for a port."""
        delimiter = self.delimiter
        if token[0] == "*":
            cut = token.find(delimiter)
            if cut < 0:
                return token, None
            return token[:cut], token[cut + 1:]
        cut = token.rfind(delimiter)
        while cut > 0 and token[cut - 1] == "\\":
            cut = token.rfind(delimiter, 0, cut - 1)
        if cut <= 0:
            return token, None
        return token[:cut], token[cut + 1:]

    def read_net(self, match):
        """Parse one D_NET with its nodes split but its names as written."""
        token, total, body = match.groups()
        parse_value(self, total, match.start())
        net = Net(token, self.name(token), total)
        node = self.node
        section = None
        for line in body.split("\n"):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif section == "*CAP" and key.isdigit() and len(words) in (3, 4):
                net.caps.append(([node(word) for word in words[1:-1]], words[-1]))
            elif section == "*RES" and key.isdigit() and len(words) == 4:
                net.res.append((node(words[1]), node(words[2]), words[3]))
            elif section == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                net.conn.append((key, node(words[1]), words[2:]))
            else:
                self.fail(f"cannot parse in {net.name}: {line.strip()[:80]}", self.text.find(line, match.start()))
        for nodes, value in net.caps:
            parse_value(self, value, match.start())
        for first, second, value in net.res:
            parse_value(self, value, match.start())
        return net


def parse_value(spef, token, position):
    try:
        return tuple(float(part) for part in token.split(":"))
    except ValueError:
        spef.fail(f"cannot parse value {token}", position)


def format_value(values):
    return ":".join(f"{value:.6g}" for value in values)


def add_values(total, values):
    if total is None:
        return values
    if len(total) != len(values):
        raise StitchError("single values and triplets are mixed in one net")
    return tuple(a + b for a, b in zip(total, values))


def highest_node(net):
    highest = 0
    for nodes, value in net.caps:
        for base, suffix in nodes:
            if base == net.token and suffix is not None and suffix.isdigit():
                highest = max(highest, int(suffix))
    for first, second, value in net.res:
        for base, suffix in (first, second):
            if base == net.token and suffix is not None and suffix.isdigit():
                highest = max(highest, int(suffix))
    return highest


def timer_name(name):
    """Write a SPEF name as the timer prints it, escaping only brackets and dividers."""
    return re.sub(r"\\([^\[\]/\\])", r"\1", name)


def escape(text):
    return text.replace("{", "{{").replace("}", "}}")


class Engine:
    """The engine SPEF, parsed once and copied per instance."""

    def __init__(self, spef):
        self.spef = spef
        self.nets = [spef.read_net(match) for match in spef.blocks()]
        self.by_token = {net.token: net for net in self.nets}
        if len(self.by_token) != len(self.nets):
            spef.fail("a net has two D_NETs")
        spef.check_references(self.by_token)

        # Map every port to its net
        self.port_net = {}
        for net in self.nets:
            for kind, (base, suffix), rest in net.conn:
                if kind == "*P":
                    port = spef.name(base)
                    if port not in spef.ports:
                        spef.fail(f"net {net.name} names port {port} missing from *PORTS")
                    self.port_net[port] = net.token
        self.port_nets = {}
        for port, token in self.port_net.items():
            self.port_nets.setdefault(token, []).append(port)
        self.unescaped = {port.replace("\\", ""): port for port in spef.ports}
        self.highest = {net.token: highest_node(net) for net in self.nets}

    def port(self, name):
        """Find the engine port that a top pin names, escaped or not."""
        if name in self.spef.ports:
            return name
        return self.unescaped.get(name.replace("\\", ""))

    def classify(self, node):
        base, suffix = node
        if suffix is None:
            port = self.spef.name(base)
            if port not in self.port_net:
                raise StitchError(f"{self.spef.path}: node {port} is no port of a net in the file")
            return ("port", port)
        if suffix.isdigit() and base in self.by_token:
            return ("node", base, int(suffix))
        return ("pin", base, suffix)

    def prepare(self, width):
        """Write each net once as a format string for any instance.

        Field 0 is the instance number that leads its name map indices and
        field 1 the instance path for names outside the map. Ports and the
        nodes of port nets take numbered fields, because their names depend
        on how the top connects each copy.
        """
        self.width = width
        delimiter = self.spef.delimiter
        self.templates = []
        for net in self.nets:
            keys = []
            fields = {}

            def place(node):
                kind = self.classify(node)
                if kind[0] == "pin":
                    return self.name_field(kind[1]) + escape(delimiter + kind[2])
                if kind[0] == "node" and kind[1] not in self.port_nets:
                    return self.name_field(kind[1]) + f"{delimiter}{kind[2]}"
                if kind not in fields:
                    keys.append(kind)
                    fields[kind] = "{%d}" % (len(keys) + 1)
                return fields[kind]

            # The timer takes no empty section, so a net without pins
            # inside the engine has no *CONN
            lines = [f"*D_NET {self.name_field(net.token)} {net.total}"]
            conn = [f"*I {place(node)} {escape(' '.join(rest))}" for kind, node, rest in net.conn if kind == "*I"]
            if conn:
                lines += ["*CONN"] + conn
            if net.caps:
                lines.append("*CAP")
            for number, (nodes, value) in enumerate(net.caps, 1):
                lines.append(f"{number} {' '.join(place(node) for node in nodes)} {value}")
            if net.res:
                lines.append("*RES")
            for number, (first, second, value) in enumerate(net.res, 1):
                lines.append(f"{number} {place(first)} {place(second)} {value}")
            lines.append("*END\n\n")
            self.templates.append(("\n".join(lines), keys))

    def name_field(self, base):
        if base[0] == "*":
            return "*{0}" + base[1:].zfill(self.width)
        return "{1}" + escape(base)

    def name_token(self, number, prefix, base):
        if base[0] == "*":
            return f"*{number}{base[1:].zfill(self.width)}"
        return prefix + base


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent
        parent.setdefault(item, item)
        root = item
        while parent[root] != root:
            root = parent[root]
        while parent[item] != root:
            parent[item], item = root, parent[item]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def check_units(top, engine):
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top.header[key] != engine.header[key]:
            raise StitchError(f"{key} differs: top {' '.join(top.header[key])}, engine {' '.join(engine.header[key])}")
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
        top_unit, engine_unit = top.unit(key), engine.unit(key)
        if top_unit is None or engine_unit is None:
            if top_unit != engine_unit:
                raise StitchError(f"{key} is given in one file only")
        elif abs(top_unit - engine_unit) > 1e-9 * abs(top_unit):
            raise StitchError(f"{key} differs: top {' '.join(top.header[key])}, engine {' '.join(engine.header[key])}")


def connected(net_name, conn, res):
    """Fail unless the resistors join every pin of a merged net."""
    links = UnionFind()
    for first, second in res:
        links.union(first, second)
    roots = {links.find(pin) for pin in conn}
    if len(roots) > 1:
        raise StitchError(f"merged net {net_name} falls apart into {len(roots)} pieces")


def main():
    parser = argparse.ArgumentParser(description="Stitch the engine SPEF into the top SPEF for flat timing.")
    parser.add_argument("top", help="top SPEF")
    parser.add_argument("engine", help="engine SPEF")
    parser.add_argument("output", help="flat SPEF to write")
    parser.add_argument("--cell", help="engine cell name (default: *DESIGN of the engine SPEF)")
    parser.add_argument("--instances", help="comma-separated engine instances (default: every *D cell in the top)")
    parser.add_argument("--expect", type=int, help="number of engine instances that must be found")
    arguments = parser.parse_args()

    # Read the engine
    engine = Engine(Spef(arguments.engine))
    say(f"engine {arguments.engine}: {len(engine.nets)} nets, {len(engine.port_net)} of "
        f"{len(engine.spef.ports)} ports on nets")
    cell = arguments.cell or engine.spef.header.get("*DESIGN", [""])[0].strip('"')
    if not cell:
        raise StitchError("no engine cell name, give --cell")

    # Find the top nets that touch an engine pin and parse only those
    top = Spef(arguments.top)
    check_units(top, engine.spef)
    delimiter = top.delimiter
    divider = top.divider
    marker = re.compile(r"\*D[ \t]+" + re.escape(cell) + r"(?=\s)")
    spans = []
    boundary = {}
    pins = {}
    for match in top.blocks():
        spans.append((match.group(1), match.start(), match.end()))
        if marker.search(match.group(3)):
            net = top.read_net(match)
            touches = []
            for kind, node, rest in net.conn:
                if kind == "*I" and "*D" in rest and rest[rest.index("*D") + 1:][:1] == [cell]:
                    touches.append(node)
            if touches:
                boundary[net.token] = net
                pins[net.token] = touches
    net_tokens = {token for token, start, end in spans}
    if len(net_tokens) != len(spans):
        top.fail("a net has two D_NETs")
    top.check_references(net_tokens)
    found = {}
    for touches in pins.values():
        for base, suffix in touches:
            found[top.name(base)] = base
    if arguments.instances:
        listed = arguments.instances.split(",")
        for name in found:
            if name not in listed:
                top.fail(f"{name} is a {cell} but not in the instance list")
        for name in listed:
            if name not in found:
                top.fail(f"no {cell} instance {name}")
    instances = sorted(found)
    if not instances:
        top.fail(f"no instance of {cell}")
    if arguments.expect is not None and len(instances) != arguments.expect:
        top.fail(f"{len(instances)} instances of {cell}, expected {arguments.expect}")
    say(f"top {arguments.top}: {len(spans)} nets, {len(boundary)} touch {len(instances)} instances of {cell}")
    number_of = {found[name]: number for number, name in enumerate(instances, 1)}
    width = len(str(max(top.top_index, engine.spef.top_index, 1)))
    engine.prepare(width)

    # Join each boundary net with the engine nets behind its engine pins
    links = UnionFind()
    bare = {}
    for token, touches in pins.items():
        links.find(("", token))
        for base, suffix in touches:
            port = engine.port(suffix)
            if port is None:
                top.fail(f"net {boundary[token].name} connects {top.name(base)}{delimiter}{suffix}, "
                         f"which is no port of {cell}")
            if port in engine.port_net:
                links.union(("", token), (base, engine.port_net[port]))
            else:
                bare.setdefault(token, []).append((base, port))
    groups = {}
    for member in list(links.parent):
        groups.setdefault(links.find(member), []).append(member)

    # Name each merged net after the top net that the timer keys it by, the
    # first by name, and number its nodes: the head keeps its own, every
    # other member moves past them and each engine port gets a junction
    merged = {}
    shift = {}
    junction = {}
    for members in groups.values():
        tops = sorted((timer_name(boundary[token].name), token) for instance, token in members if not instance)
        engines = sorted((number_of[instance], token, instance) for instance, token in members if instance)
        head = tops[0][1]
        order = [("", token) for name, token in tops] + [(instance, token) for number, token, instance in engines]
        merged[head] = order
        following = highest_node(boundary[head]) + 1
        shift[order[0]] = (head, 0)
        for member in order[1:]:
            shift[member] = (head, following)
            highest = engine.highest[member[1]] if member[0] else highest_node(boundary[member[1]])
            following += highest + 1
        for instance, token in order:
            keys = [(instance, port) for port in engine.port_nets[token]] if instance else bare.get(token, [])
            for key in keys:
                junction[key] = f"{head}{delimiter}{following}"
                following += 1
    moved = {member[1]: place for member, place in shift.items() if not member[0] and place[1]}

    def engine_token(instance, base):
        return engine.name_token(number_of[instance], top.name(instance) + divider, base)

    # Give the ports of engine nets that stay on their own a node of that net
    for instance in number_of:
        for token, ports in engine.port_nets.items():
            if (instance, token) not in shift:
                following = engine.highest[token] + 1
                for port in ports:
                    junction[(instance, port)] = f"{engine_token(instance, token)}{delimiter}{following}"
                    following += 1

    def engine_node(instance, kind):
        if kind[0] == "port":
            return junction[(instance, kind[1])]
        if kind[0] == "pin":
            return f"{engine_token(instance, kind[1])}{delimiter}{kind[2]}"
        place = shift.get((instance, kind[1]))
        if place is None:
            return f"{engine_token(instance, kind[1])}{delimiter}{kind[2]}"
        return f"{place[0]}{delimiter}{kind[2] + place[1]}"

    def top_node(node):
        base, suffix = node
        if suffix is None:
            return base
        if base in number_of:
            port = engine.port(suffix)
            place = junction.get((base, port))
            if place is None:
                top.fail(f"{top.name(base)}{delimiter}{suffix} names no engine port on a boundary net")
            return place
        if base in moved and suffix.isdigit():
            head, offset = moved[base]
            return f"{head}{delimiter}{int(suffix) + offset}"
        return base + delimiter + suffix

    def write_net(output, token, total, conn, caps, res):
        output.write(f"*D_NET {token} {total}\n")
        if conn:
            output.write("*CONN\n" + "".join(line + "\n" for line in conn))
        if caps:
            output.write("*CAP\n" + "".join(f"{number} {line}\n" for number, line in enumerate(caps, 1)))
        if res:
            output.write("*RES\n" + "".join(f"{number} {line}\n" for number, line in enumerate(res, 1)))
        output.write("*END\n\n")

    def write_merged(output, members):
        head = members[0][1]
        total = None
        conn = []
        caps = []
        res = []
        for instance, token in members:
            if instance:
                net = engine.by_token[token]

                def place(node):
                    return engine_node(instance, engine.classify(node))
            else:
                net = boundary[token]
                place = top_node
            total = add_values(total, parse_value(top, net.total, None))
            for kind, node, rest in net.conn:
                if kind == "*I" and not instance and node[0] in number_of:
                    continue
                if kind == "*P" and instance:
                    continue
                conn.append((kind, place(node), " ".join(rest)))
            for nodes, value in net.caps:
                caps.append(([place(node) for node in nodes], parse_value(top, value, None)))
            for first, second, value in net.res:
                res.append((place(first), place(second), value))
        connected(boundary[head].name, [pin for kind, pin, rest in conn], [(first, second) for first, second, value in res])

        # Sum the ground caps of each junction and keep once a coupling cap
        # that the merged net lists twice, once from each former net
        pins = {pin for kind, pin, rest in conn}
        prefix = head + delimiter

        def inside(node):
            return node in pins or (node.startswith(prefix) and node[len(prefix):].isdigit())
        ground = {}
        lines = []
        seen = set()
        for nodes, value in caps:
            if len(nodes) == 1:
                if nodes[0] in ground:
                    ground[nodes[0]][1] = add_values(ground[nodes[0]][1], value)
                else:
                    ground[nodes[0]] = [len(lines), value]
                    lines.append(None)
                continue
            if inside(nodes[0]) and inside(nodes[1]):
                key = (min(nodes), max(nodes), value)
                if key in seen:
                    stats["internal"] += 1
                    continue
                seen.add(key)
            lines.append(f"{nodes[0]} {nodes[1]} {format_value(value)}")
        for node, (index, value) in ground.items():
            lines[index] = f"{node} {format_value(value)}"
        write_net(output, head, format_value(total), [f"{kind} {pin} {rest}" for kind, pin, rest in conn],
                  lines, [f"{first} {second} {value}" for first, second, value in res])

    # Nets of the top that name an engine pin or a merged-away net only in
    # a coupling cap must be rewritten too
    renamed = [re.escape(token) for token in list(number_of) + list(moved)]
    reference = re.compile(r"(?<!\S)(?:" + "|".join(renamed) + r")" + re.escape(delimiter))

    stats = {"top": 0, "rewritten": 0, "merged": 0, "joined": 0, "engine": 0, "internal": 0}

    def write_flat(output):
        # Write the header, the name map and the top's ports. An engine copy's
        # indices are the engine's led by the copy's number, past the top's.
        output.write(f"// Stitched by scripts/stitch_spef.py from {arguments.top} and {arguments.engine}\n")
        output.write("\n".join(top.header_lines) + "\n\n")
        if top.names or engine.spef.names:
            output.write("*NAME_MAP\n" + "".join(line + "\n" for line in top.map_lines))
            for instance in instances:
                number = number_of[found[instance]]
                prefix = instance + divider
                output.write("".join(f"*{number}{key[1:].zfill(width)} {prefix}{name}\n"
                                     for key, name in engine.spef.names.items()))
            output.write("\n")
        if top.supply_lines:
            output.write("\n".join(top.supply_lines) + "\n\n")
        output.write("*PORTS\n" + "".join(line + "\n" for line in top.port_lines) + "\n")

        # Copy the top nets, each merged net in place of its head
        text = top.text
        for token, start, end in spans:
            if token in merged:
                write_merged(output, merged[token])
                stats["merged"] += 1
                stats["joined"] += len(merged[token])
            elif ("", token) in shift:
                continue
            elif reference.search(text, start, end):
                net = top.read_net(BLOCK.match(text, start))
                conn = [f"{kind} {top_node(node)} {' '.join(rest)}" for kind, node, rest in net.conn]
                caps = [f"{' '.join(top_node(node) for node in nodes)} {value}" for nodes, value in net.caps]
                res = [f"{top_node(first)} {top_node(second)} {value}" for first, second, value in net.res]
                write_net(output, token, net.total, conn, caps, res)
                stats["rewritten"] += 1
            else:
                output.write(text[start:end])
                output.write("\n\n")
                stats["top"] += 1
        say(f"{stats['top']} top nets copied, {stats['rewritten']} rewritten for their coupling to an engine pin, "
            f"{stats['merged']} boundary nets merged from {stats['joined']} top and engine nets")
        top.text = None

        # Copy the engine nets of every instance that stay on their own
        for instance in instances:
            base = found[instance]
            number = number_of[base]
            prefix = instance + divider
            copied = 0
            for net, (template, keys) in zip(engine.nets, engine.templates):
                if (base, net.token) in shift:
                    continue
                output.write(template.format(number, prefix, *(engine_node(base, key) for key in keys)))
                copied += 1
            stats["engine"] += copied
        say(f"{len(instances)} engine copies: {stats['engine']} nets")

    partial = arguments.output + ".partial"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    try:
        with open(partial, "w", encoding="latin-1", buffering=1 << 22) as output:
            write_flat(output)
    except BaseException:
        if os.path.exists(partial):
            os.remove(partial)
        raise
    os.replace(partial, arguments.output)
    if stats["internal"]:
        say(f"{stats['internal']} coupling caps inside a merged net were listed twice and are kept once")
    say(f"wrote {arguments.output}: {len(instances)} engine copies, {stats['top'] + stats['rewritten']} top nets, "
        f"{stats['engine']} engine nets, {stats['merged']} merged boundary nets")


if __name__ == "__main__":
    try:
        main()
    except StitchError as error:
        print(f"stitch_spef: {error}", file=sys.stderr)
        print("stitch_spef: FAIL", file=sys.stderr)
        sys.exit(1)
