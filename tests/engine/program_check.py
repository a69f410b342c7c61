# Transform program against the reference model

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import engine_isa as isa  # noqa: E402
import program  # noqa: E402
from transform import beats_out, input_words, transform, unpack_word  # noqa: E402

CASES = ["random_full", "random_quarter", "impulse_tone", "dc_nyquist"]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def inputs_of(x):
    words = [input_words(x, row) for row in range(128)]
    return [[words[row][position] for row in range(128)] for position in range(isa.POSITIONS)]


def samples_of_beats(beats):
    x = []
    for beat in beats:
        lo, hi = unpack_word(beat)
        x.extend([lo, hi])
    return x


def run(x, words, tables, fault=False):
    if fault:
        tables = [[list(table) for table in lanes] for lanes in tables]
        tables[3][1][5] = (tables[3][1][5][0] - 300, tables[3][1][5][1] + 300)
    beats, engines = isa.run_cluster(words, inputs_of(x), tables)
    return beats, engines


def main():
    parser = argparse.ArgumentParser(description="Run the transform program on the instruction-level simulator.")
    parser.add_argument("--random", type=int, default=4, help="random transforms besides the golden cases")
    parser.add_argument("--fault", action="store_true", help="disturb one twiddle, to see the check fail")
    args = parser.parse_args()

    words = program.transform_program()
    tables = program.twiddle_tables()
    passed = failed = 0

    # Check golden cases
    for name in CASES:
        x = samples_of_beats(read_hex(os.path.join(ROOT, "tests", "cases", f"transform_{name}_in.hex")))
        expected = read_hex(os.path.join(ROOT, "tests", "cases", f"transform_{name}_out.hex"))
        beats, engines = run(x, words, tables, args.fault)
        mismatches = sum(1 for got, want in zip(beats, expected) if got != want)
        verdict = "pass" if mismatches == 0 and len(beats) == len(expected) else "FAIL"
        passed += verdict == "pass"
        failed += verdict != "pass"
        print(f"golden {name:16s} {mismatches:4d} mismatched beats  {verdict}")

    # Check random inputs against the model
    rng = np.random.default_rng(7)
    for n in range(args.random):
        x = [(int(i), int(q)) for i, q in zip(rng.integers(-32768, 32768, 2048), rng.integers(-32768, 32768, 2048))]
        beats, engines = run(x, words, tables, args.fault)
        expected = beats_out(transform(x))
        mismatches = sum(1 for got, want in zip(beats, expected) if got != want)
        verdict = "pass" if mismatches == 0 else "FAIL"
        passed += verdict == "pass"
        failed += verdict != "pass"
        print(f"random {n:2d}               {mismatches:4d} mismatched beats  {verdict}")

    engine = engines[0]
    print(f"model cycles per transform (one engine, no waits): {engine.cycles}, "
          f"operations {engine.ops}, hazard stalls {engine.stalls}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
