# Address patterns of the RTL against the model

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import engine_isa as isa  # noqa: E402

REGISTER_FIELD = 9


def in_range(pattern, inner):
    # Compare only the indices that a program can reach
    limits = {isa.GROUP: 32, isa.COLUMN_FIRST: 8, isa.COLUMN_MIDDLE: 16, isa.COLUMN_LAST: 8}
    return inner < limits.get(pattern, 64)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "engine", "address_rtl.txt")
    mismatches = lines = 0
    with open(path) as handle:
        for line in handle:
            key, values = line.split(":")
            pattern, slot, outer, inner, position = map(int, key.split())
            got = list(map(int, values.split()))
            if not in_range(pattern, inner):
                continue
            lines += 1
            try:
                want = isa.pattern_addresses(pattern, slot, outer, inner, position, REGISTER_FIELD)
            except isa.ProgramFault:
                mismatches += got[11] != 1
                continue
            checks = [got[0] == want["data_word"], got[1] == want["twiddle"][0], got[2] == want["twiddle"][1],
                      got[5] == want["first"], got[6] == want["second"], got[7] == int(want["minus_j"]),
                      got[11] == 0]
            if want["dm_write"]:
                checks += [got[3] == want["dm_write"][0], got[4] == want["dm_write"][1]]
            if want["sm_write"]:
                checks += [got[8] == want["sm_write"][0], got[9] == want["sm_write"][1],
                           got[10] == int(want["sm_write"][2])]
            if not all(checks):
                mismatches += 1
                if mismatches <= 10:
                    print(f"mismatch at pattern {pattern} slot {slot} outer {outer} inner {inner} position {position}")
    print(f"address patterns: {lines} compared, {mismatches} mismatched")
    return 1 if mismatches or lines == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
