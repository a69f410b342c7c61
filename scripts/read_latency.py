#!/usr/bin/env python3
# Shared-memory read latency

import argparse
import os
import shlex
import subprocess
import sys

BENCH = "gorai_crossbar_tb"
SIGNALS = ("clk", "smm_req_valid", "smm_req_write", "smm_rsp_valid")


def read_vcd(path):
    """Values of the bench's own signals at every falling clock edge."""
    codes = {}
    scope = []
    values = {}
    samples = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == [BENCH] and words[4] in SIGNALS:
                codes[words[3]] = words[4]
            elif words[0] == "$enddefinitions":
                break
        missing = set(SIGNALS) - set(codes.values())
        if missing:
            raise ValueError(f"{path} lacks {', '.join(sorted(missing))} in {BENCH}")
        for line in stream:
            line = line.strip()
            if not line or line[0] in "#$":
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            name = codes.get(code)
            if name is None:
                continue
            if name == "clk" and values.get("clk") == "1" and value == "0":
                samples.append(dict(values))
            values[name] = value
    return samples


def bit(value, index):
    """Bit index of a VCD vector value, which may be written without its leading zeros."""
    if index >= len(value):
        return value[0] if value[0] in "xz" else "0"
    return value[len(value) - 1 - index]


def run_bench(out):
    """Run the crossbar unit test with a waveform; return the waveform's path."""
    os.makedirs(out, exist_ok=True)
    simulator = os.environ.get("CHECK_SIM")
    if not simulator:
        print("read_latency: CHECK_SIM is not set")
        print("read_latency: FAIL")
        sys.exit(1)
    vcd = os.path.join(out, "crossbar.vcd")
    log = os.path.join(out, "crossbar.log")
    if os.path.exists(vcd):
        os.remove(vcd)
    command = shlex.split(simulator) + ["--vcd", vcd, "--timeout", "900", "--list",
                                        "tests/unit_top/gorai_crossbar_tb.f", "--top", BENCH, "+seed=1"]
    print(f"read_latency: running the crossbar unit test, log {log}")
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    if status != 0 or f"{BENCH} PASS" not in text:
        print(f"read_latency: the crossbar unit test failed (exit {status})")
        print("read_latency: FAIL")
        sys.exit(1)
    return vcd


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=7, help="most cycles a read may take without contention")
    parser.add_argument("--out", default="build/checks/latency")
    parser.add_argument("--vcd", help="judge this waveform of the crossbar bench instead of running it")
    arguments = parser.parse_args()
    vcd = arguments.vcd or run_bench(arguments.out)

    # Pair each read with its response, master by master, in order
    try:
        samples = read_vcd(vcd)
    except (OSError, ValueError) as error:
        print(f"read_latency: {error}")
        print("read_latency: FAIL")
        sys.exit(1)
    pending = {master: [] for master in range(8)}
    requests = []
    reads = []
    for cycle, sample in enumerate(samples):
        for master in range(8):
            if bit(sample["smm_rsp_valid"], master) == "1":
                if not pending[master]:
                    print(f"read_latency: response to master {master} in cycle {cycle} without a read")
                    print("read_latency: FAIL")
                    sys.exit(1)
                issued, in_flight = pending[master].pop(0)
                reads.append((issued, cycle + 1 - issued, in_flight))
        requests.append(sum(bit(sample["smm_req_valid"], master) == "1" for master in range(8)))
        in_flight = sum(len(queue) for queue in pending.values())
        for master in range(8):
            if bit(sample["smm_req_valid"], master) == "1" and bit(sample["smm_req_write"], master) == "0":
                pending[master].append((cycle, in_flight))

    # Keep the reads that met no other request, issued during their flight or
    # in the eight cycles before, when a posted write may still wait in a queue
    alone = [read for read in reads
             if read[2] == 0 and sum(requests[max(0, read[0] - 8):read[0] + read[1] - 1]) == 1]
    print(f"read_latency: {len(reads)} reads over {len(samples)} cycles, {len(alone)} without contention")
    if not alone:
        print("read_latency: no read without contention")
        print("read_latency: FAIL")
        sys.exit(1)
    worst = max(read[1] for read in alone)
    least = min(read[1] for read in alone)
    print(f"read_latency: {least} to {worst} cycles from request flop to input flop, limit {arguments.limit}")
    print(f"FIGURE shared_read_cycles {worst}")
    print("read_latency: " + ("PASS" if worst <= arguments.limit else "FAIL"))
    sys.exit(0 if worst <= arguments.limit else 1)


if __name__ == "__main__":
    main()
