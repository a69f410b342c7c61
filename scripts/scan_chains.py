#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys

import netlist

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUTS = re.compile(r"^(rd_out|rdata|dout|Q)$")


def outputs_of(modules):
    """Pin direction: kit cell outputs by name, hardened blocks by their ports."""
    def output(cell, pin):
        if cell in modules:
            return modules[cell].ports[pin][0] == "output"
        return pin in CELL_OUTPUTS or bool(MACRO_OUTPUTS.match(pin))
    return output


def data_pin(graph, clamp, blocks):
    """The clamp input that a hardened block drives, through buffers; the other is the pass enable.

    Placement may swap the two inputs of an AND gate, so the pin is found from the netlist.
    """
    found = []
    for pin, bits in graph.module.instances[clamp][1].items():
        if pin == "Y":
            continue
        net = bits[0]
        for _ in range(12):
            driver = graph.driver.get(net)
            if driver is None:
                break
            cell, pins = graph.module.instances[driver[0]]
            if cell in blocks:
                found.append(pin)
                break
            if not re.match(r"(BUF|HB|CKBUF)", cell):
                break
            net = pins["A"][0]
    return found[0] if len(found) == 1 else None


def scan_clamp_pin(graph, clamp):
    """The data input of an AND gate whose other input is scan_mode through buffers, or None.

    Such a gate holds a top chain's scan output at 0 in function and passes it in test mode.
    """
    pins = graph.module.instances[clamp][1]
    found = [data for data, enable in (("A", "B"), ("B", "A")) if root_of(graph, pins[enable][0]) == ("scan_mode", 0)]
    return found[0] if len(found) == 1 else None


def root_of(graph, net):
    """The net behind a tree of buffers and inverters, with the count of inversions modulo 2."""
    inversions = 0
    for _ in range(24):
        driver = graph.driver.get(net)
        if driver is None:
            break
        cell, pins = graph.module.instances[driver[0]]
        if re.match(r"(INV|CKINV)", cell):
            inversions += 1
        elif not re.match(r"(BUF|HB|CKBUF)", cell):
            break
        net = pins["A"][0]
    return net, inversions % 2


def find_clamps(graph, blocks, least=16):
    """Every AND gate that joins a hardened block's output with an isolation enable.

    Returns (name, enable pin). The layout's repair may rename a clamp, clone
    the enable's gate, or merge a clamp into the gate behind it, so clamps are
    found by structure: an AND gate with one input from a block, whose other
    input comes, through buffers and inverters, from a net that at least
    `least` such gates share. A gate whose other input is a lone functional
    signal is not a clamp.
    """
    candidates = []
    for name, (cell, pins) in sorted(graph.module.instances.items()):
        if cell.startswith("AND2"):
            data = data_pin(graph, name, blocks)
            if data is not None:
                enable = "B" if data == "A" else "A"
                candidates.append((name, enable, root_of(graph, pins[enable][0])))
    roots = [candidate[2] for candidate in candidates]
    return [(name, enable) for name, enable, root in candidates if roots.count(root) >= least]


def follow(graph, start, blocks, limit=12):
    """Find the chain element behind a net, through buffers, inverters and clamps.

    Returns (kind, name, pin_or_port, inversions); kind is flop, block or port.
    """
    found = []
    frontier = [(start, 0)]
    for _ in range(limit):
        ahead = []
        for net, inversions in frontier:
            for direction, port in graph.port_nets.get(net, []):
                if direction == "output" and port.startswith("scan_out["):
                    found.append(("port", port, None, inversions))
            for name, pin, position, width in graph.loads.get(net, []):
                if name == "=":
                    ahead.append((pin, inversions))
                    continue
                cell, pins = graph.module.instances[name]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, None, inversions))
                elif cell in blocks and pin == "scan_in":
                    found.append(("block", name, width - 1 - position, inversions))
                elif re.match(r"(BUF|HB|CKBUF)", cell) and pin == "A":
                    ahead += [(bit, inversions) for bit in pins["Y"]]
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    ahead += [(bit, inversions + 1) for bit in pins["Y"]]
                elif cell.startswith("AND2") and blocks and pin == data_pin(graph, name, blocks):
                    ahead += [(bit, inversions) for bit in pins["Y"]]
                elif cell.startswith("AND2") and pin == scan_clamp_pin(graph, name):
                    ahead += [(bit, inversions) for bit in pins["Y"]]
        frontier = ahead
        if not frontier:
            break
    return found


def trace(graph, index, blocks):
    """Walk one chain from scan_in[index]; return its elements and a fault or None."""
    elements = []
    seen = set()
    net = f"scan_in[{index}]"
    inversions = 0
    while True:
        ahead = follow(graph, net, blocks)
        if len(ahead) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in ahead) or "nothing"
            return elements, f"net {net} leads to {names}"
        kind, name, bit, through = ahead[0]
        inversions += through
        if kind == "port":
            if name != f"scan_out[{index}]":
                return elements, f"ends at {name}"
            return elements + [("port", name, 0, inversions)], None
        if name in seen:
            return elements, f"loops at {name}"
        seen.add(name)
        cell, pins = graph.module.instances[name]
        if kind == "flop":
            inversions += 1
            elements.append(("flop", name, 1, inversions))
            net = pins["QN"][0]
        else:
            length, parity = blocks[cell][bit]
            inversions += parity
            elements.append(("block", f"{name}:{bit}", length, inversions))
            output_bits = pins["scan_out"]
            net = output_bits[len(output_bits) - 1 - bit]


def chain_ports(module):
    bits = module.ports.get("scan_in", ("input", []))[1]
    return sorted(int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block whose chains the top passes through")
    parser.add_argument("--out", required=True, help="folder for the testbench include scan_chains.svh")
    parser.add_argument("--probe", action="append", default=[], metavar="NAME=VALUE",
                        help="flop name pattern and the value that the load must leave in it")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    # Trace the blocks first, then the level that uses them
    blocks = {}
    modules = {}
    for path in arguments.block:
        for name, module in netlist.read(path).items():
            modules[name] = module
    for name, module in modules.items():
        graph = netlist.Graph(module, outputs_of(modules))
        table = {}
        for index in chain_ports(module):
            elements, fault = trace(graph, index, {})
            if fault:
                print(f"chains: block {name} chain {index} broken after {len(elements)} elements: {fault}")
                sys.exit(1)
            table[index] = (sum(element[2] for element in elements), elements[-1][3] % 2)
            print(f"chains: block {name} chain {index}: {table[index][0]} flops, "
                  f"{elements[-1][3]} inversions")
        blocks[name] = table

    level_modules = netlist.read(arguments.netlist)
    tops = [module for name, module in level_modules.items() if name not in modules]
    if len(tops) != 1:
        print(f"chains: expected one top module in {arguments.netlist}, found {len(tops)}")
        sys.exit(1)
    top = tops[0]
    graph = netlist.Graph(top, outputs_of(modules))

    # Trace every chain of the level
    os.makedirs(arguments.out, exist_ok=True)
    faults = 0
    rows = []
    flops = []
    for index in chain_ports(top):
        elements, fault = trace(graph, index, blocks)
        if fault:
            print(f"chains: {top.name} chain {index} broken after {len(elements)} elements: {fault}")
            faults += 1
            continue
        length = 0
        for kind, name, count, inversions in elements:
            length += count
            if kind == "flop":
                flops.append((name, index, length, inversions))
        parity = elements[-1][3] % 2
        hops = sum(1 for element in elements if element[0] == "block")
        print(f"chains: {top.name} chain {index}: {length} flops, {elements[-1][3]} inversions, "
              f"{hops} block chains")
        rows.append((index, length, parity))

    # Check that every scan flop lies on exactly one chain, and no spare flop
    # on any. Spare flops are scan flops too, with their inputs tied.
    scan_flops = {name for name, (cell, _) in top.instances.items() if cell.startswith("SDF")}
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops
    on_chains = [flop[0] for flop in flops]
    spares_on_chains = sorted(spare_flops.intersection(on_chains))
    if len(on_chains) != len(set(on_chains)) or set(on_chains) - spare_flops != scan_flops:
        print(f"chains: {len(set(on_chains) - spare_flops)} flops on chains, {len(scan_flops)} scan flops in {top.name}")
        faults += 1
    print(f"chains: {len(spare_flops)} spare flops in {top.name}, {len(spares_on_chains)} of them on a chain")
    if spares_on_chains:
        print(f"chains: spare flops on a chain: {', '.join(spares_on_chains[:5])}")
        faults += 1

    # Locate the flops that the load must set
    probes = []
    for probe in arguments.probe:
        pattern, value = probe.rsplit("=", 1)
        matches = [flop for flop in flops if re.fullmatch(pattern, flop[0])]
        if not matches:
            print(f"chains: no chain flop matches {pattern}")
            faults += 1
        for name, index, position, inversions in matches:
            probes.append((name, index, position, inversions, int(value)))
            print(f"chains: {name} at position {position} of chain {index}, to hold {value}")

    # Find the isolation clamps, whose pass input must stay high in test mode
    clamps = find_clamps(graph, blocks)
    if arguments.probe:
        renamed = sum(1 for clamp in clamps if not clamp[0].endswith("u_clamp.u_and"))
        print(f"chains: {len(clamps)} clamps, {sum(1 for clamp in clamps if clamp[1] == 'A')} with swapped inputs, "
              f"{renamed} renamed by the layout")
        if not clamps:
            faults += 1

    # Write the chains, probes and clamps for the testbench
    def array(kind, name, values):
        return f"localparam {kind} {name} [{len(values)}] = '{{{', '.join(str(value) for value in values)}}};\n"

    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as stream:
        stream.write(f"// Generated by scripts/scan_chains.py from {arguments.netlist}\n")
        stream.write(f"localparam int CHAINS = {len(rows)};\n")
        stream.write(f"localparam int MAX_LENGTH = {max((row[1] for row in rows), default=0)};\n")
        stream.write(array("int", "CHAIN_PORT", [row[0] for row in rows]))
        stream.write(array("int", "CHAIN_LENGTH", [row[1] for row in rows]))
        stream.write(array("bit", "CHAIN_INVERTS", [row[2] for row in rows]))
        if arguments.probe:
            chain_of = {row[0]: position for position, row in enumerate(rows)}
            stream.write(f"localparam int PROBES = {len(probes)};\n")
            stream.write(array("int", "PROBE_CHAIN", [chain_of.get(probe[1], 0) for probe in probes]))
            stream.write(array("int", "PROBE_POSITION", [probe[2] for probe in probes]))
            stream.write(array("bit", "PROBE_INVERTS", [probe[3] % 2 for probe in probes]))
            stream.write(array("bit", "PROBE_VALUE", [probe[4] for probe in probes]))
            stream.write("wire [PROBES-1:0] probe_qn;\n")
            for position, probe in enumerate(probes):
                stream.write(f"assign probe_qn[{position}] = dut.\\{probe[0]} .QN;\n")
            stream.write(f"localparam int CLAMPS = {len(clamps)};\n")
            stream.write("wire [CLAMPS-1:0] clamp_pass;\n")
            for position, (name, pin) in enumerate(clamps):
                stream.write(f"assign clamp_pass[{position}] = dut.\\{name} .{pin};\n")
    if faults:
        print(f"chains: {faults} faults")
        sys.exit(1)


if __name__ == "__main__":
    main()
