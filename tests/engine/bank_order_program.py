# Bank order programs and their expected results

import argparse
import os
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import engine_isa as isa  # noqa: E402
import program  # noqa: E402
from program_check import inputs_of, read_hex, samples_of_beats  # noqa: E402

OUTER = 0
INNER = 1
INPUT_CASE = "random_full"
PHASE1_TWIDDLES = 32
ENGINES = 8

# Cycles between two scheduled writes of one engine, and delay-loop counts
ROUND = 8
SETTLE = 8
FINAL_SETTLE = 24

# Schedules, one entry per chain position: role, first round, slot, rounds
# A writer sends exchange writes, which step through the banks one round
# apart. An owner sends column-last writes to its own bank, one word further
# each round. The rounds of every section are counted from the section's start.
SWEEP = [("writer", position, 1, 8) for position in range(ENGINES)]
FIRST = [("writer", 0, 0, 16), ("writer", 2, 0, 8), ("writer", 5, 0, 16), ("writer", 8, 0, 16),
         ("owner", 3, 0, 16), ("owner", 4, 0, 16), ("owner", 5, 0, 16), ("owner", 6, 0, 16)]
SECOND = [("owner", 3, 1, 8), ("owner", 4, 1, 4), ("owner", 5, 1, 8), ("owner", 6, 1, 8),
          ("writer", 0, 0, 16), ("writer", 3, 0, 16), ("writer", 1, 0, 8), ("writer", 1, 0, 4)]
SECTIONS = [("sweep", SWEEP, 15), ("first", FIRST, 24), ("second", SECOND, 24)]

# Request credits of an engine, each counted busy until this many cycles after its grant
CREDITS = 4
CREDIT_TURN = 4
FILL_WRITES = 128


def nop(asm):
    asm.op(isa.LINEAR)


def delay(asm, count, label):
    asm.loop(INNER, count, label)
    nop(asm)
    asm.label(label)
    nop(asm)


def bank_order_program(position):
    asm = isa.Assembler()
    dm = dict(a=isa.SRC_DM_HIGH, b=isa.SRC_DM_LOW, c=isa.SRC_DM_LOW)

    # Take B from the register that the operation before writes
    asm.op(isa.LINEAR, read=isa.READ_DATA, dest=isa.DEST_RF, **dm)
    asm.rop(0, 0, 0, 0, c_kind=isa.RC_ZERO)

    # Write one twiddle-based sample per stage from slot 1 of groups 0 and 1
    asm.loop(OUTER, 6, "group_end")
    asm.loop(INNER, 2, "group_end")
    asm.op(isa.GROUP, slot=1, read=isa.READ_TWIDDLE, dest=isa.DEST_DM, halve=True, **dm)
    asm.label("group_end")
    nop(asm)

    # Fill every exchange word of every bank without meetings
    asm.loop(INNER, 64, "fill_end")
    asm.op(isa.EXCHANGE, slot=0, read=isa.READ_DATA, dest=isa.DEST_SM, **dm)
    asm.label("fill_end")
    asm.op(isa.EXCHANGE, slot=1, a=isa.SRC_DM_LOW, b=isa.SRC_DM_HIGH, c=isa.SRC_DM_HIGH, dest=isa.DEST_SM)

    # Run each section's schedule between delays that add up alike on every engine
    for number, (name, schedule, length) in enumerate(SECTIONS):
        role, first_round, slot, rounds = schedule[position]
        last = number == len(SECTIONS) - 1
        delay(asm, SETTLE + first_round * ROUND // 2, f"{name}_before")
        asm.loop(INNER, rounds, f"{name}_end")
        if role == "writer":
            asm.op(isa.EXCHANGE, slot=slot, read=isa.READ_DATA, dest=isa.DEST_SM, **dm)
        else:
            asm.op(isa.COLUMN_LAST, slot=slot, a=isa.SRC_DM_LOW, b=isa.SRC_DM_HIGH, c=isa.SRC_DM_HIGH,
                   dest=isa.DEST_SM)
        for _ in range(ROUND - 2):
            nop(asm)
        asm.label(f"{name}_end")
        nop(asm)
        delay(asm, 1 + (length - first_round - rounds) * ROUND // 2 + (FINAL_SETTLE if last else 0),
              f"{name}_after")

    # Start phase 2 and let the drainer read every result word
    # The 128 column-last writes all go to word 0 of each column pair.
    asm.sync(isa.SYNC_LANDED)
    asm.loop(OUTER, 128, "drain_end")
    asm.op(isa.COLUMN_LAST, slot=0, a=isa.SRC_DM_LOW, b=isa.SRC_DM_LOW, c=isa.SRC_DM_HIGH, dest=isa.DEST_SM)
    asm.label("drain_end")
    nop(asm)
    asm.sync(isa.SYNC_END)
    return asm.assemble()


# Engine model with the cycle of every shared-memory write

class WriteLog:
    def __init__(self, bank, writes):
        self.bank = bank
        self.writes = writes
        self.words = [0] * isa.BANK_WORDS

    def __getitem__(self, address):
        return self.words[address]

    def __setitem__(self, address, value):
        self.words[address] = value
        self.writes.append({"bank": self.bank, "address": address, "value": value})


class TimedEngine(isa.Engine):
    """Stamps each shared-memory write with the cycle of its operation: one
    cycle per operation, loop word and sync, as the engine guide gives them."""

    def _execute(self, op, outer, inner):
        count = len(self.writes)
        stalls = self.stalls
        super()._execute(op, outer, inner)
        for write in self.writes[count:]:
            write["cycle"] = self.cycles
            write["stalled"] = self.stalls != stalls


def engine_writes(words_of, follower_position=None):
    """Runs every position's program and returns each one's writes in order.
    At follower_position, slot 1 of the group pattern reads the next group's
    twiddle as slot 3 does."""
    x = samples_of_beats(read_hex(os.path.join(ROOT, "tests", "cases", f"transform_{INPUT_CASE}_in.hex")))
    inputs = inputs_of(x)
    tables = program.twiddle_tables()
    original = isa.pattern_addresses

    # Read the group twiddle of the next group in slot 1 at one position
    def addresses(pattern, slot, outer, inner, position, reg):
        result = original(pattern, slot, outer, inner, position, reg)
        if pattern == isa.GROUP and slot == 1 and position == follower_position:
            result["twiddle"] = original(pattern, 3, outer, inner, position, reg)["twiddle"]
        return result

    isa.pattern_addresses = addresses
    try:
        writes = []
        for position in range(ENGINES):
            log = []
            engine = TimedEngine(position, words_of[position], [WriteLog(bank, log) for bank in range(ENGINES)])
            engine.writes = log
            for m, word in enumerate(inputs[position]):
                engine.load_word(m, word)

            # Load the phase-1 twiddles only, as the bench does
            for lane in range(2):
                for n in range(isa.DM_SLOTS - 128):
                    engine.lanes[lane].dm[128 + n] = tables[position][lane][n] if n < PHASE1_TWIDDLES else None
            for event in engine.run():
                if event not in ("landed", "end"):
                    raise isa.ProgramFault(f"unexpected sync {event}")
            writes.append(log)
    finally:
        isa.pattern_addresses = original
    return writes


# Crossbar model

def documented_order(pointer, masters):
    return min(masters, key=lambda master: (master - pointer) % ENGINES)


RULES = {
    "lowest master first": dict(order=lambda pointer, masters: min(masters)),
    "highest master first": dict(order=lambda pointer, masters: max(masters)),
    "pointer set to the granted master": dict(step=lambda pointer, master: master),
    "pointer moved by one at every grant": dict(step=lambda pointer, master: (pointer + 1) % ENGINES),
}
for idle_bank in range(ENGINES):
    RULES[f"bank {idle_bank} pointer to 1 while idle"] = dict(idle=idle_bank)


def arbitrate(writes, order=documented_order, step=lambda pointer, master: (master + 1) % ENGINES, idle=None):
    """Grants each bank's requests as the interface guide states. A write
    reaches the crossbar a fixed time after its operation, the same for every
    engine, so the cycles below are the operation cycles. Returns the final
    bank words and every cycle in which a bank had requests."""
    # Start each pointer past the bank's own engine, whose input writes and mover reads came last
    pointer = [(bank + 1) % ENGINES for bank in range(ENGINES)]
    queues = [deque() for _ in range(ENGINES)]
    arrivals = [deque(log) for log in writes]
    granted = [[] for _ in range(ENGINES)]
    banks = [dict() for _ in range(ENGINES)]
    meetings = []
    grant_cycle = {}
    end = max(log[-1]["cycle"] for log in writes) + 4 * ENGINES
    for cycle in range(end):
        # Queue the requests that arrive, each with a free credit
        for master in range(ENGINES):
            while arrivals[master] and arrivals[master][0]["cycle"] == cycle:
                busy = sum(1 for grant in granted[master] if grant is None or grant + CREDIT_TURN > cycle)
                if busy >= CREDITS:
                    raise AssertionError(f"position {master} would wait for a credit at cycle {cycle}")
                queues[master].append((arrivals[master].popleft(), len(granted[master])))
                granted[master].append(None)

        # Grant each bank, oldest request of every master only
        heads = {master: queue[0] for master, queue in enumerate(queues) if queue}
        for bank in range(ENGINES):
            masters = sorted(master for master, (write, _) in heads.items() if write["bank"] == bank)
            if not masters:
                if idle == bank:
                    pointer[bank] = 1
                continue
            winner = order(pointer[bank], masters)
            write, index = heads[winner]
            queues[winner].popleft()
            granted[winner][index] = cycle
            banks[bank][write["address"]] = (write["value"], winner)
            grant_cycle[id(write)] = cycle
            meetings.append({"cycle": cycle, "bank": bank, "masters": masters, "pointer": pointer[bank],
                             "winner": winner, "address": write["address"]})
            pointer[bank] = step(pointer[bank], winner)
    return banks, meetings, grant_cycle


def result_beats(banks):
    """Drain order: beat 128 j + 8 k2 + p is word 128 + 16 j + k2 of bank p."""
    return [banks[position][128 + 16 * pair + k2][0]
            for pair in range(8) for k2 in range(16) for position in range(ENGINES)]


def same_word_meetings(writes):
    """Writes of several engines to one word in one cycle."""
    found = {}
    for master, log in enumerate(writes):
        for write in log:
            found.setdefault((write["cycle"], write["bank"], write["address"]), []).append((master, write))
    return {key: value for key, value in found.items() if len(value) > 1}


def main():
    parser = argparse.ArgumentParser(description="Generate the bank order programs and their expected results.")
    parser.add_argument("folder", nargs="?", default=os.path.join(ROOT, "tests", "cases"),
                        help="where to write bank_order_program.hex and bank_order_out.hex")
    parser.add_argument("--list", action="store_true", help="print the program of each position")
    args = parser.parse_args()

    words_of = [bank_order_program(position) for position in range(ENGINES)]
    if args.list:
        for position, words in enumerate(words_of):
            print(f"position {position}")
            for pc, word in enumerate(words):
                print(f"  {pc:2d}  {word:07x}  {isa.disassemble(word)}")
    shared = sum(1 for pc in range(isa.PROGRAM_WORDS)
                 if len({(words + [0] * isa.PROGRAM_WORDS)[pc] for words in words_of}) == 1)
    print(f"programs of {len(words_of[0])} words, {shared} of 64 the same at every position")

    # Check that every scheduled write issues on time
    writes = engine_writes(words_of)
    stalled = [(master, write["cycle"]) for master, log in enumerate(writes) for write in log if write["stalled"]]
    if stalled:
        print(f"FAIL writes behind a stall: {stalled[:4]}")
        return 1

    # Predict the banks and report the meetings on one word
    banks, grants, grant_cycle = arbitrate(writes)
    expected = result_beats(banks)
    start = writes[0][FILL_WRITES]["cycle"]
    meetings = same_word_meetings(writes)
    pointers = {(grant["cycle"], grant["bank"]): grant["pointer"] for grant in grants}
    print(f"{len(meetings)} cycles in which two engines write one word, counted from the first scheduled write")
    print("  cycle  bank  word  pointer  engines in grant order (position: value)")
    for (cycle, bank, address), entries in sorted(meetings.items()):
        entries.sort(key=lambda entry: grant_cycle[id(entry[1])])
        text = ", ".join(f"{master}: {write['value']:016x}" for master, write in entries)
        pointer = pointers.get((cycle, bank), "-")
        print(f"  {cycle - start:5d}  {bank:4d}  {address:4d}  {pointer:>7}  {text}")
    crowded = [grant for grant in grants if len(grant["masters"]) >= 4]
    print(f"{len(crowded)} cycles in which four or more engines wait for one bank")

    # Show that each wrong rule changes the result beats
    failed = False
    print("result beats changed by a different rule:")
    for name, rule in RULES.items():
        changed = sum(1 for got, want in zip(result_beats(arbitrate(writes, **rule)[0]), expected) if got != want)
        failed = failed or changed == 0
        print(f"  {name:44s} {changed:4d}")
    for position in range(ENGINES):
        changed = sum(1 for got, want in zip(result_beats(arbitrate(engine_writes(words_of, position))[0]), expected)
                      if got != want)
        failed = failed or changed == 0
        name = f"group slot 1 reading the next twiddle at {position}"
        print(f"  {name:44s} {changed:4d}")
    if failed:
        print("FAIL a rule leaves the result beats unchanged")
        return 1

    # Write the images
    with open(os.path.join(args.folder, "bank_order_program.hex"), "w") as handle:
        handle.write("// generated by tests/engine/bank_order_program.py, bank order programs, "
                     "line 64 p + w is program word w at chain position p\n")
        for words in words_of:
            for word in words + [0] * (isa.PROGRAM_WORDS - len(words)):
                handle.write(f"{word:07x}\n")
    with open(os.path.join(args.folder, "bank_order_out.hex"), "w") as handle:
        handle.write(f"// generated by tests/engine/bank_order_program.py, result beats of the bank order "
                     f"programs on {INPUT_CASE}'s input, in port order\n")
        for beat in expected:
            handle.write(f"{beat:016x}\n")
    print(f"wrote {args.folder}/bank_order_program.hex and bank_order_out.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
