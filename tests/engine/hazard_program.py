# Hazard program and its expected data memory

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import engine_isa as isa  # noqa: E402
from arith import SAMPLE_MAX, SAMPLE_MIN  # noqa: E402
from program_check import inputs_of, read_hex, samples_of_beats  # noqa: E402

SLOTS = 32
OUTER = 0
INNER = 1
ZERO = 15
COPIES = 15
PLUS_SATURATED = 13
MINUS_SATURATED = 14

# A result saturates either way once the 36-bit sum is beyond 2^30 + 2^14
SATURATION_LEVEL = (1 << 30) + (1 << 14)
MAX_ACCUMULATIONS = 8


def moved_input():
    x = samples_of_beats(read_hex(os.path.join(ROOT, "tests", "cases", "transform_random_full_in.hex")))
    return inputs_of(x)[0]


def new_engine(words):
    banks = [[0] * isa.BANK_WORDS for _ in range(isa.POSITIONS)]
    engine = isa.Engine(0, words, banks)
    for m, word in enumerate(moved_input()):
        engine.load_word(m, word)
    return engine


def saturating_operands():
    """Two of the copied registers whose product has every I and Q part large
    in both lanes, and how many products make each part saturate."""
    lanes = new_engine([]).lanes
    best = None
    for a in range(PLUS_SATURATED):
        for b in range(PLUS_SATURATED):
            parts = []
            for lane in lanes:
                (a_i, a_q), (b_i, b_q) = lane.dm[2 * a + 1], lane.dm[2 * b + 1]
                parts += [a_i * b_i - a_q * b_q, a_i * b_q + a_q * b_i]
            smallest = min(abs(part) for part in parts)
            if best is None or smallest > best[0]:
                best = (smallest, a, b)
    smallest, a, b = best
    count = SATURATION_LEVEL // smallest + 1
    if count > MAX_ACCUMULATIONS:
        raise ValueError("no pair of input samples saturates in few enough operations")
    return a, b, count


def hazard_program(lost_load=None):
    """The hazard program. lost_load replaces that load word by a plain read of
    the same word, as if an older write had overwritten the load."""
    asm = isa.Assembler()
    loads = []

    def load(slot, reg):
        if lost_load == len(loads):
            asm.op(isa.LINEAR, slot=slot, read=isa.READ_TWIDDLE, reg=reg)
        else:
            asm.op(isa.LINEAR, slot=slot, read=isa.READ_LOAD, reg=reg)
        loads.append(reg)

    # Fill r0 to r7 from the moved input, and r8 by loads
    asm.loop(INNER, 8, "fill_end")
    asm.op(isa.LINEAR, slot=0, read=isa.READ_DATA, a=isa.SRC_DM_LOW, b=isa.SRC_DM_HIGH, c=isa.C_ZERO,
           dest=isa.DEST_RF, halve=True)
    asm.label("fill_end")
    load(2, 8)

    # Operands in flight
    asm.rop(1, 2, 0, 9)
    asm.rop(4, 5, 3, 10, subtract=True)
    asm.rop(6, 7, 9, 11)
    asm.rop(1, 2, 0, 12, c_kind=isa.RC_FORWARD, halve=True)
    asm.rop(12, 1, 0, 13, minus_j=True)
    asm.rop(3, 11, 2, 14, halve=True)
    asm.rop(13, 14, 0, 15, c_kind=isa.RC_ZERO)
    asm.rop(8, 9, 0, 0, c_kind=isa.RC_FORWARD, write=False)
    asm.rop(2, 3, 0, 7, c_kind=isa.RC_FORWARD)
    load(0, 7)

    # Store every register into the low halves of words 0 to 15
    asm.loop(INNER, 16, "store_low_end")
    asm.op(isa.LINEAR, slot=0, read=isa.READ_DATA, a=isa.SRC_SECOND, b=isa.SRC_DM_LOW, c=isa.SRC_FIRST,
           dest=isa.DEST_DM, reg=8)
    asm.label("store_low_end")
    asm.op(isa.LINEAR, slot=0)

    # Clear r15 by taking a product back out of the result register
    asm.rop(0, 1, 0, ZERO, c_kind=isa.RC_ZERO, write=False)
    asm.rop(0, 1, 0, ZERO, c_kind=isa.RC_FORWARD, subtract=True)

    # Copy the input in the high halves of words 0 to 14 into r0 to r14
    asm.loop(INNER, COPIES, "copy_end")
    asm.op(isa.LINEAR, slot=0, read=isa.READ_DATA, a=isa.SRC_REG, b=isa.SRC_REG, c=isa.SRC_DM_HIGH,
           dest=isa.DEST_RF, reg=ZERO)
    asm.label("copy_end")
    asm.op(isa.LINEAR, slot=0)

    # Saturate I and Q both ways in both lanes
    # The product is added up in the result register until every part is
    # beyond the 16-bit range, once with each sign.
    a, b, count = saturating_operands()
    for dest, subtract in ((PLUS_SATURATED, False), (MINUS_SATURATED, True)):
        asm.rop(a, b, 0, dest, c_kind=isa.RC_ZERO, subtract=subtract, write=False)
        for n in range(1, count):
            asm.rop(a, b, 0, dest, c_kind=isa.RC_FORWARD, subtract=subtract, write=n == count - 1)

    # Load right behind a register operation that writes the same register
    # Each writer waits for its own operand first, so that no other result
    # holds the write port when the load reaches operand select.
    asm.rop(0, 1, 2, 3)
    asm.rop(3, 4, 5, 6)
    load(0, 6)

    # Load right behind a pattern operation that writes the same register
    asm.rop(7, 8, 0, 9, c_kind=isa.RC_ZERO)
    asm.op(isa.LINEAR, slot=1, a=isa.SRC_REG, b=isa.SRC_FIRST, c=isa.SRC_REG, dest=isa.DEST_RF, reg=9)
    load(2, 9)

    # Load four operations behind its writer
    asm.rop(10, 11, 0, 12, c_kind=isa.RC_ZERO)
    asm.rop(12, 10, 11, 2)
    asm.rop(4, 5, 0, 1, c_kind=isa.RC_ZERO)
    asm.rop(7, 8, 0, 4, c_kind=isa.RC_ZERO)
    asm.rop(5, 10, 0, 5, c_kind=isa.RC_ZERO)
    load(0, 2)

    # Store every register into the high halves of words 0 to 15
    asm.loop(INNER, 16, "store_high_end")
    asm.op(isa.LINEAR, slot=2, a=isa.SRC_REG, b=isa.SRC_REG, c=isa.SRC_FIRST, dest=isa.DEST_DM, reg=ZERO)
    asm.label("store_high_end")
    asm.op(isa.LINEAR, slot=0)
    asm.sync(isa.SYNC_END)
    return asm.assemble(), loads


def expected_memory(words):
    engine = new_engine(words)
    for event in engine.run():
        if event != "end":
            raise isa.ProgramFault(f"unexpected sync {event}")
    return engine


def compared_slots(engine):
    return [[isa.sample_bits(sample) for sample in lane.dm[:SLOTS]] for lane in engine.lanes]


def check_saturation(engine):
    """Both saturated registers land in compared slots, and between them every
    part of every lane reaches both limits."""
    for lane_index, lane in enumerate(engine.lanes):
        plus = lane.dm[2 * PLUS_SATURATED + 1]
        minus = lane.dm[2 * MINUS_SATURATED + 1]
        for part in range(2):
            if sorted((plus[part], minus[part])) != [SAMPLE_MIN, SAMPLE_MAX]:
                raise ValueError(f"lane {lane_index} part {'IQ'[part]} does not saturate both ways: {plus}, {minus}")
    print(f"saturation: slots {2 * PLUS_SATURATED + 1} and {2 * MINUS_SATURATED + 1} reach both limits "
          "in I and Q of both lanes")


def check_lost_loads(words, loads, slots):
    """Every load must show in the compared slots, so that losing it to an
    older write of its register fails the run."""
    for index, reg in enumerate(loads):
        lost_words, _ = hazard_program(lost_load=index)
        lost = compared_slots(expected_memory(lost_words))
        differing = [(lane, n) for lane in range(2) for n in range(SLOTS) if lost[lane][n] != slots[lane][n]]
        if not differing:
            raise ValueError(f"losing load {index} into r{reg} changes no compared slot")
        print(f"load {index} into r{reg}: losing it changes {len(differing)} compared slots")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases")
    words, loads = hazard_program()
    engine = expected_memory(words)
    slots = compared_slots(engine)
    for pc, word in enumerate(words):
        print(f"{pc:2d}  {word:07x}  {isa.disassemble(word)}")
    print(f"model: {engine.ops} operations in {engine.cycles} cycles, {engine.stalls} stall cycles")

    # Check that the compared slots see each case
    check_saturation(engine)
    check_lost_loads(words, loads, slots)

    # Write the program and the expected slots
    with open(os.path.join(folder, "hazard_program.hex"), "w") as handle:
        handle.write("// generated by tests/engine/hazard_program.py, hazard program, one 28-bit word a line\n")
        for word in words + [0] * (isa.PROGRAM_WORDS - len(words)):
            handle.write(f"{word:07x}\n")
    with open(os.path.join(folder, "hazard_data.hex"), "w") as handle:
        handle.write("// generated by tests/engine/hazard_program.py, data-memory slots 0 to 31 of lane 0, "
                     "then of lane 1, at position 0 after the hazard program on random_full's input\n")
        for lane in slots:
            for bits in lane:
                handle.write(f"{bits:08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
