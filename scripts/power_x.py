#!/usr/bin/env python3
# Power-cycle probes from the netlists

import argparse
import glob
import os
import re
import sys

import netlist
import scan_chains

MEMORY_WORDS = {"fakeram_256x64": 256, "fakeregfile_128x64": 128, "fakeram7_64x28": 64}
MEMORY_OUTPUTS = {"fakeram_256x64": "rd_out", "fakeregfile_128x64": "rdata_out", "fakeram7_64x28": "rd_out"}
SPARE = "spare_"

# Judge the spares at every falling clock edge: the top's gates and ties on
# the always-on rail must stay known, the engines' gates must be unknown
# while their rail is down and known while it is up. The first falling edge
# after a change of the rail is not judged, since the rail and the ties move
# in the same time step. Spare flops are never clocked, so they are counted
# and not judged.
SPARE_CHECK = """\
int spare_cycles = 0;
int spare_off_cycles = 0;
int spare_rail_steady = 0;
int top_spare_unknown = 0;
int engine_spare_off = 0;
int engine_spare_on = 0;
int engine_spare_held = 0;
int engine_spare_lost = 0;
int top_spare_flops_known = 0;
int engine_spare_flops_known = 0;
string top_spare_first = "";
always @(gorai_power_x.rail_up) spare_rail_steady = 0;
always @(negedge gorai_fftc_tb.dut.core_clk) begin
  spare_rail_steady++;
  spare_cycles++;
  if (spare_cycles > 1) begin
    if (gorai_power_x.rail_up !== 1'b1 && gorai_power_x.rail_drops > 0) spare_off_cycles++;
    if ($isunknown(top_spare_gates)) begin
      top_spare_unknown++;
      if (top_spare_first == "") begin
        for (int s = 0; s < TOP_SPARE_GATES; s++) begin
          if ($isunknown(top_spare_gates[s]) && top_spare_first == "") begin
            top_spare_first = $sformatf("%s at %0t", top_spare_names[s], $time);
          end
        end
      end
    end
    if (TOP_SPARE_FLOPS > 0 && $countbits(top_spare_flops, 1'b0, 1'b1) != 0) top_spare_flops_known++;
    if (ENGINE_SPARE_FLOPS > 0 && $countbits(engine_spare_flops, 1'b0, 1'b1) != 0) engine_spare_flops_known++;
  end
  if (spare_rail_steady > 1) begin
    if (gorai_power_x.rail_up === 1'b1) begin
      engine_spare_on++;
      if ($isunknown(engine_spare_gates)) engine_spare_lost++;
    end else begin
      engine_spare_off++;
      if (ENGINE_SPARE_GATES > 0 && $countbits(engine_spare_gates, 1'b0, 1'b1) != 0) engine_spare_held++;
    end
  end
end
final begin
  $display("power_x: spares: %0d top gate and tie outputs, %0d cycles judged, %0d with the engines' rail down after a drop, %0d with an unknown",
           TOP_SPARE_GATES, spare_cycles - 1, spare_off_cycles, top_spare_unknown);
  if (top_spare_first != "") $display("power_x: spares: first unknown top spare %s", top_spare_first);
  $display("power_x: spares: %0d engine gate outputs in 8 engines, %0d cycles with the rail down and %0d of them with a known output, %0d with the rail up and %0d of them with an unknown",
           ENGINE_SPARE_GATES, engine_spare_off, engine_spare_held, engine_spare_on, engine_spare_lost);
  $display("power_x: spares: %0d top and %0d engine flop outputs, never clocked, known in %0d and %0d cycles",
           TOP_SPARE_FLOPS, ENGINE_SPARE_FLOPS, top_spare_flops_known, engine_spare_flops_known);
  if (TOP_SPARE_GATES == 0) $display("power_x: spares: no spare gates or ties found at the top");
  if (ENGINE_SPARE_GATES == 0) $display("power_x: spares: no spare gates found in the engine");
  if (TOP_SPARE_GATES == 0 || ENGINE_SPARE_GATES == 0 || spare_off_cycles == 0 || engine_spare_off == 0
      || engine_spare_on == 0 || top_spare_unknown != 0 || engine_spare_held != 0 || engine_spare_lost != 0) begin
    $display("POWER_X SPARES FAIL");
  end else begin
    $display("POWER_X SPARES PASS");
  end
end
"""


def escaped(name):
    return f"\\{name} "


def source_of(graph, clamp, data, blocks):
    """The engine output pin behind a clamp's data input, through buffers."""
    net = graph.module.instances[clamp][1][data][0]
    while True:
        name, pin, position, _ = graph.driver[net]
        cell, pins = graph.module.instances[name]
        if cell in blocks:
            return f"{name}/{blocks[cell].ports[pin][1][position]}"
        net = pins["A"][0]


def model_outputs(folder, cells):
    """The output ports of the given cells, from the kit's cell models."""
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)endmodule", text, re.S):
            if match.group(1) in cells and match.group(1) not in found:
                found[match.group(1)] = re.findall(r"^\s*output\s+(\w+)\s*;", match.group(2), re.M)
    return found


def spares_of(module, outputs, graph):
    """Split a module's spare cells into flops, ties and gates, with their output pins and the other cells
    that read them."""
    spares = {"flop": [], "tie": [], "gate": []}
    read = []
    for name, (cell, pins) in sorted(module.instances.items()):
        if not name.startswith(SPARE):
            continue
        kind = "flop" if cell.startswith(("SDF", "DFF")) else "tie" if cell.startswith("TIE") else "gate"
        for pin in outputs.get(cell, []):
            spares[kind].append((name, pin))
            for net in pins.get(pin, []):
                read += [f"{name}/{pin} to {load}/{load_pin}" for load, load_pin, _, _ in graph.loads.get(net, [])
                         if not load.startswith(SPARE)]
                read += [f"{name}/{pin} to port {port}" for _, port in graph.port_nets.get(net, [])]
    return spares, read


def write_probes(stream, name, paths):
    """A vector of probes, one bit wide at least, and its width."""
    stream.write(f"localparam int {name.upper()} = {len(paths)};\n")
    stream.write(f"wire [{max(len(paths), 1) - 1}:0] {name};\n")
    if not paths:
        stream.write(f"assign {name} = 1'b0;\n")
    for position, path in enumerate(paths):
        stream.write(f"assign {name}[{position}] = {path};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for power_x.svh and engine_x.svh")
    parser.add_argument("--cells", help="folder of the kit's cell models, for the spare cells' outputs "
                                        "(default: cells in the output folder)")
    parser.add_argument("engine")
    parser.add_argument("top")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read both levels
    blocks = netlist.read(arguments.engine)
    if "gorai_engine" not in blocks:
        print(f"power_x: no gorai_engine in {arguments.engine}")
        sys.exit(1)
    engine = blocks["gorai_engine"]
    tops = [module for name, module in netlist.read(arguments.top).items() if name not in blocks]
    if len(tops) != 1:
        print(f"power_x: expected one top module in {arguments.top}, found {len(tops)}")
        sys.exit(1)
    top = tops[0]
    graph = netlist.Graph(top, scan_chains.outputs_of(blocks))

    # List the engine's flops and memories
    flops = sorted(name for name, (cell, _) in engine.instances.items() if cell.startswith(("SDF", "DFF")))
    memories = sorted((name, cell) for name, (cell, _) in engine.instances.items() if cell in MEMORY_WORDS)
    engines = sorted(name for name, (cell, _) in top.instances.items() if cell == "gorai_engine")
    print(f"power_x: engine with {len(flops)} flops and {len(memories)} memories, {len(engines)} engines at the top")
    scan_flops = [name for name in flops if engine.instances[name][0].startswith("SDF")]
    if len(scan_flops) != len(flops) or len(memories) != 4 or len(engines) != 8:
        print("power_x: the engine needs only scan flops and four memories, and the top eight engines")
        sys.exit(1)

    # Find the spare cells of both levels and their output pins
    engine_graph = netlist.Graph(engine, scan_chains.outputs_of({}))
    cells = {cell for module in (top, engine) for name, (cell, _) in module.instances.items()
             if name.startswith(SPARE)}
    outputs = model_outputs(arguments.cells or os.path.join(arguments.out, "cells"), cells)
    unmodelled = sorted(cell for cell in cells if not outputs.get(cell))
    if unmodelled:
        print(f"power_x: no cell model with outputs for the spare cells {' '.join(unmodelled)}")
        sys.exit(1)
    top_spares, top_read = spares_of(top, outputs, graph)
    engine_spares, engine_read = spares_of(engine, outputs, engine_graph)
    for level, spares in (("top", top_spares), ("engine", engine_spares)):
        print(f"power_x: spares: {level} with {len(spares['gate'])} gate, {len(spares['tie'])} tie and "
              f"{len(spares['flop'])} flop outputs")
    for reader in top_read + [f"engine {reader}" for reader in engine_read]:
        print(f"power_x: spares: spare output read by {reader}")
    print(f"power_x: spares: {len(top_read) + len(engine_read)} spare outputs read by a cell or port other than a spare")

    # Check that the spare flops are clocked from their own ties
    for level, module, module_graph, spares in (("top", top, graph, top_spares),
                                                ("engine", engine, engine_graph, engine_spares)):
        flops = sorted({name for name, _ in spares["flop"]})
        tied = 0
        for name in flops:
            clock = module.instances[name][1].get("CLK", [])
            driver = module_graph.driver.get(clock[0]) if clock else None
            if driver and driver[0].startswith(SPARE) and module.instances[driver[0]][0].startswith("TIE"):
                tied += 1
            else:
                print(f"power_x: spares: {level} spare flop {name} is clocked from "
                      f"{driver[0] if driver else 'net ' + (clock[0] if clock else 'none')}, not a spare tie")
        print(f"power_x: spares: {tied} of {len(flops)} {level} spare flops clocked from a spare tie")

    # Write the engine's memory loss: each word and output register is
    # forced unknown and released, which leaves it unknown
    longest = 0
    for index in scan_chains.chain_ports(engine):
        elements, fault = scan_chains.trace(netlist.Graph(engine, scan_chains.outputs_of({})), index, {})
        if fault:
            print(f"power_x: engine chain {index} broken: {fault}")
            sys.exit(1)
        longest = max(longest, sum(element[2] for element in elements))
    with open(os.path.join(arguments.out, "engine_x.svh"), "w") as stream:
        stream.write(f"// Generated by scripts/power_x.py from {arguments.engine}\n")
        stream.write(f"localparam int LONGEST_CHAIN = {longest};\n")
        stream.write("task automatic lose_memories();\n")
        for name, cell in memories:
            stream.write(f"  force u_netlist.{escaped(name)}.{MEMORY_OUTPUTS[cell]} = 'x;\n")
            for word in range(MEMORY_WORDS[cell]):
                stream.write(f"  force u_netlist.{escaped(name)}.mem[{word}] = 'x;\n")
        stream.write("  #0.001;\n")
        for name, cell in memories:
            stream.write(f"  release u_netlist.{escaped(name)}.{MEMORY_OUTPUTS[cell]};\n")
            for word in range(MEMORY_WORDS[cell]):
                stream.write(f"  release u_netlist.{escaped(name)}.mem[{word}];\n")
        stream.write("endtask\n")

        # The cell models have no supply pins, so the spare ties, which sit on
        # the engine's rail, are forced unknown while it is down and released
        # as it comes up. The spare gates that they drive follow.
        stream.write("initial begin\n  forever begin\n")
        for name, pin in engine_spares["tie"]:
            stream.write(f"    force u_netlist.{escaped(name)}.{pin} = 1'bx;\n")
        stream.write("    wait (gorai_power_x.rail_up === 1'b1);\n")
        for name, pin in engine_spares["tie"]:
            stream.write(f"    release u_netlist.{escaped(name)}.{pin};\n")
        stream.write("    wait (gorai_power_x.rail_up !== 1'b1);\n  end\nend\n")

    # Write the clamp outputs that must stay known
    clamps = []
    for name, pass_pin in scan_chains.find_clamps(graph, blocks):
        data = "A" if pass_pin == "B" else "B"
        clamps.append((name, source_of(graph, name, data, blocks)))

    # Name every engine output that reaches a gate other than a clamp
    # The layout's repair can merge a clamp into the gate behind it. The
    # simulation still judges such an output, at the top's outputs, so it is
    # listed here and not failed.
    clamp_pins = {(name, "A" if pass_pin == "B" else "B") for name, pass_pin in scan_chains.find_clamps(graph, blocks)}
    open_outputs = []
    unread = 0
    for instance in engines:
        for pin, bits in top.instances[instance][1].items():
            if engine.ports[pin][0] != "output":
                continue
            for position, net in enumerate(bits):
                nets = [net]
                loads = 0
                while nets:
                    for name, load_pin, _, _ in graph.loads.get(nets.pop(), []):
                        cell = top.instances[name][0] if name in top.instances else ""
                        if cell.startswith(("BUF", "HB")):
                            nets += top.instances[name][1]["Y"]
                        elif (name, load_pin) in clamp_pins:
                            loads += 1
                        else:
                            open_outputs.append(f"{instance}/{engine.ports[pin][1][position]} to {name}/{load_pin}")
                unread += loads == 0
    print(f"power_x: {len(clamps)} clamps, {unread} engine output bits that nothing reads")
    for output in open_outputs:
        print(f"power_x: engine output read by a gate that is not a clamp: {output}")
    print(f"power_x: {len(open_outputs)} engine output loads on gates that are not clamps")
    with open(os.path.join(arguments.out, "power_x.svh"), "w") as stream:
        stream.write(f"// Generated by scripts/power_x.py from {arguments.top}\n")
        stream.write(f"localparam int CLAMPS = {len(clamps)};\n")
        stream.write("wire [CLAMPS-1:0] clamp_out;\n")
        stream.write("string clamp_names [CLAMPS];\n")
        for position, (name, _) in enumerate(clamps):
            stream.write(f"assign clamp_out[{position}] = gorai_fftc_tb.dut.{escaped(name)}.Y;\n")
        # Name one functional clamp's enable, for the report of the power
        # sequence
        enables = dict(scan_chains.find_clamps(graph, blocks))
        functional = [name for name in enables if ".u_clamps." in name]
        if not functional:
            raise SystemExit("power_x: no functional clamp found by name")
        stream.write(f"wire functional_pass = gorai_fftc_tb.dut.{escaped(functional[0])}.{enables[functional[0]]};\n")
        stream.write("initial begin\n")
        for position, (_, source) in enumerate(clamps):
            stream.write(f"  clamp_names[{position}] = \"{source}\";\n")
        stream.write("end\n")

        # Probe the spares' outputs at both levels
        top_outputs = top_spares["gate"] + top_spares["tie"]
        top_probes = [f"gorai_fftc_tb.dut.{escaped(name)}.{pin}" for name, pin in top_outputs]
        write_probes(stream, "top_spare_gates", top_probes)
        write_probes(stream, "top_spare_flops",
                     [f"gorai_fftc_tb.dut.{escaped(name)}.{pin}" for name, pin in top_spares["flop"]])
        for kind in ("gate", "flop"):
            write_probes(stream, f"engine_spare_{kind}s",
                         [f"gorai_fftc_tb.dut.{escaped(instance)}.u_netlist.{escaped(name)}.{pin}"
                          for instance in engines for name, pin in engine_spares[kind]])
        stream.write(f"string top_spare_names [{max(len(top_probes), 1)}];\n")
        stream.write("initial begin\n")
        for position, (name, pin) in enumerate(top_outputs):
            stream.write(f"  top_spare_names[{position}] = \"{name}/{pin}\";\n")
        stream.write("end\n")
        stream.write(SPARE_CHECK)


if __name__ == "__main__":
    main()
