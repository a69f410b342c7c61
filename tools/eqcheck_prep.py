#!/usr/bin/env python3
"""Inputs of the engine's equivalence jobs: trimmed netlists and job files."""
import re
import sys


def trim(source, target, port):
    """Copy a netlist without one output port; its drivers are left open."""
    text = open(source).read()
    header, body = text.split(";", 1)
    header = re.sub(r",\s*%s\b" % port, "", header)
    text = header + ";" + body
    text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*\n" % port, "", text, flags=re.M)
    text = re.sub(r"\(\s*%s(\[\d+\])?\s*\)" % port, "()", text)
    open(target, "w").write(text)


def job(kind, libs):
    """An eqcheck job: the RTL reference against the synthesized netlist, with
    the synthesis hints, or the synthesized netlist against the placed one,
    register by register."""
    golden = {"synth": "in/ref.v", "place": "in/synth.v"}[kind]
    candidate = {"synth": "in/synth.v", "place": "in/place.v"}[kind]
    lines = [
        "input_paths:",
        "  - ['%s', 'in/ref.v.boxes']" % golden,
        "  - ['%s', 'in/ref.v.boxes']" % candidate,
        "verilog_design1_top: 'gorai_engine'",
        "verilog_design2_top: 'gorai_engine'",
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in libs.split()),
        "clock: ['core_clk']",
        "constants: {scan_en: 0}",
        "budget_wall_s: 3600",
        "threads: 8",
        "report_json: '%s.json'" % kind,
    ]
    if kind == "synth":
        lines += [
            "mode: replace",
            "golden_x: free",
            "coarse_cells: true",
            "clock_gates: as_enables",
            "hints: ['in/hints']",
        ]
    else:
        lines += ["registers: paired", "control_rule: off"]
    print("\n".join(lines))


if __name__ == "__main__":
    if sys.argv[1] == "trim":
        trim(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        job(sys.argv[2], sys.argv[3])
