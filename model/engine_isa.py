# Engine instruction set and simulator

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from arith import multiply_add, write_back  # noqa: E402

WORD_BITS = 28
PROGRAM_WORDS = 64
REGISTERS = 16
DM_SLOTS = 256
BANK_WORDS = 256
POSITIONS = 8

# Instruction classes, bits 27:26
CLASS_PATTERN = 0
CLASS_REGISTER = 1
CLASS_CONTROL = 2

# Address patterns
LINEAR = 0
GROUP = 1
EXCHANGE = 2
COLUMN_FIRST = 3
COLUMN_MIDDLE = 4
COLUMN_LAST = 5
PATTERN_NAMES = ["linear", "group", "exchange", "column_first", "column_middle", "column_last"]

# A and B sources
SRC_REG = 0
SRC_FIRST = 1
SRC_SECOND = 2
SRC_DM_LOW = 3
SRC_DM_HIGH = 4
SRC_DM_PATTERN = 5
SRC_SM_LOW = 6
SRC_SM_HIGH = 7
AB_NAMES = ["reg", "first", "second", "dm_low", "dm_high", "dm_pattern", "sm_low", "sm_high"]

# C sources, where codes 2 and 5 differ from A and B
C_FORWARD = 2
C_ZERO = 5
C_NAMES = ["reg", "first", "forward", "dm_low", "dm_high", "zero", "sm_low", "sm_high"]

# Destinations
DEST_NONE = 0
DEST_RF = 1
DEST_DM = 2
DEST_SM = 3
DEST_NAMES = ["none", "rf", "dm", "sm"]

# Register-format C kinds
RC_REG = 0
RC_FORWARD = 1
RC_ZERO = 2

# Data-memory reads into the read register
READ_NONE = 0
READ_DATA = 1
READ_TWIDDLE = 2
READ_LOAD = 3
READ_NAMES = ["none", "data", "twiddle", "load"]

# Control kinds and events
CONTROL_LOOP = 0
CONTROL_SYNC = 1
SYNC_DRAINED = 0
SYNC_LANDED = 1
SYNC_END = 2
SYNC_NAMES = ["drained", "landed", "end"]

# Pipeline depth from operand select to the write, in cycles
WRITE_LATENCY = 5


class ProgramFault(Exception):
    pass


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Encoding

def encode_pattern(pattern, slot=0, a=SRC_REG, b=SRC_REG, c=C_ZERO, dest=DEST_NONE, subtract=False,
                   halve=False, minus_j=False, hold=False, read=READ_NONE, reg=0):
    fields = [
        (CLASS_PATTERN, 26, 2), (pattern, 23, 3), (slot, 21, 2), (a, 18, 3), (b, 15, 3), (c, 12, 3),
        (dest, 10, 2), (subtract, 9, 1), (halve, 8, 1), (minus_j, 7, 1), (hold, 6, 1), (read, 4, 2),
        (reg, 0, 4),
    ]
    return _pack(fields)


def encode_register(a, b, c, dest, c_kind=RC_REG, subtract=False, halve=False, minus_j=False, write=True):
    fields = [
        (CLASS_REGISTER, 26, 2), (a, 22, 4), (b, 18, 4), (c, 14, 4), (dest, 10, 4), (c_kind, 8, 2),
        (subtract, 7, 1), (halve, 6, 1), (minus_j, 5, 1), (write, 4, 1),
    ]
    return _pack(fields)


def encode_loop(level, count, end):
    if not 1 <= count <= 128:
        raise ValueError("loop count out of range")
    fields = [(CLASS_CONTROL, 26, 2), (CONTROL_LOOP, 24, 2), (level, 23, 1), (count - 1, 16, 7), (end, 0, 6)]
    return _pack(fields)


def encode_sync(event):
    return _pack([(CLASS_CONTROL, 26, 2), (CONTROL_SYNC, 24, 2), (event, 22, 2)])


def _pack(fields):
    word = 0
    for value, shift, width in fields:
        value = int(value)
        if value < 0 or value >= (1 << width):
            raise ValueError(f"field value {value} does not fit {width} bits")
        word |= value << shift
    return word


def field(word, shift, width):
    return (word >> shift) & ((1 << width) - 1)


def decode(word):
    kind = field(word, 26, 2)
    if kind == CLASS_PATTERN:
        return {
            "class": "pattern", "pattern": field(word, 23, 3), "slot": field(word, 21, 2),
            "a": field(word, 18, 3), "b": field(word, 15, 3), "c": field(word, 12, 3),
            "dest": field(word, 10, 2), "subtract": field(word, 9, 1), "halve": field(word, 8, 1),
            "minus_j": field(word, 7, 1), "hold": field(word, 6, 1), "read": field(word, 4, 2),
            "reg": field(word, 0, 4),
        }
    if kind == CLASS_REGISTER:
        return {
            "class": "register", "a": field(word, 22, 4), "b": field(word, 18, 4), "c": field(word, 14, 4),
            "dest": field(word, 10, 4), "c_kind": field(word, 8, 2), "subtract": field(word, 7, 1),
            "halve": field(word, 6, 1), "minus_j": field(word, 5, 1), "write": field(word, 4, 1),
        }
    if kind == CLASS_CONTROL:
        control = field(word, 24, 2)
        if control == CONTROL_LOOP:
            return {"class": "loop", "level": field(word, 23, 1), "count": field(word, 16, 7) + 1,
                    "end": field(word, 0, 6)}
        if control == CONTROL_SYNC:
            return {"class": "sync", "event": field(word, 22, 2)}
    return {"class": "fault"}


def disassemble(word):
    op = decode(word)
    if op["class"] == "pattern":
        text = (f"op {PATTERN_NAMES[op['pattern']] if op['pattern'] < len(PATTERN_NAMES) else 'bad'}"
                f" slot={op['slot']}")
        if not op["hold"]:
            text += f" a={AB_NAMES[op['a']]} b={AB_NAMES[op['b']]} c={C_NAMES[op['c']]}"
        text += f" dest={DEST_NAMES[op['dest']]}"
        for flag in ("subtract", "halve", "minus_j", "hold"):
            if op[flag]:
                text += f" {flag}"
        if op["read"]:
            text += f" read={READ_NAMES[op['read']]}"
        return text + f" reg={op['reg']}"
    if op["class"] == "register":
        c_text = {RC_REG: f"r{op['c']}", RC_FORWARD: "forward", RC_ZERO: "zero"}.get(op["c_kind"], "bad")
        text = f"rop r{op['dest'] if op['write'] else '-'} = {c_text} {'-' if op['subtract'] else '+'}"
        text += f" r{op['a']}{'*-j' if op['minus_j'] else ''} * r{op['b']}"
        return text + (" halve" if op["halve"] else "")
    if op["class"] == "loop":
        return f"loop {'inner' if op['level'] else 'outer'} {op['count']} end={op['end']}"
    if op["class"] == "sync":
        return f"sync {SYNC_NAMES[op['event']] if op['event'] < 3 else 'bad'}"
    return "fault"


# Assembler

class Assembler:
    """Builds a program word list; loop ends may name labels defined later."""

    def __init__(self):
        self.items = []
        self.labels = {}

    def label(self, name):
        self.labels[name] = len(self.items)

    def op(self, pattern, **fields):
        self.items.append(("word", encode_pattern(pattern, **fields)))

    def rop(self, a, b, c, dest, **fields):
        self.items.append(("word", encode_register(a, b, c, dest, **fields)))

    def loop(self, level, count, end):
        self.items.append(("loop", (level, count, end)))

    def sync(self, event):
        self.items.append(("word", encode_sync(event)))

    def assemble(self):
        words = []
        for pc, (kind, value) in enumerate(self.items):
            if kind == "loop":
                level, count, end = value
                end_pc = self.labels[end] if isinstance(end, str) else end
                if end_pc < pc + 2:
                    raise ValueError("a loop body needs at least two words")
                words.append(encode_loop(level, count, end_pc))
            else:
                words.append(value)
        if len(words) > PROGRAM_WORDS:
            raise ValueError("program longer than the program memory")
        return words


# Address patterns

def twiddle_address(sample_slot):
    return sample_slot >> 1, sample_slot & 1


def exchange_word(step):
    """Word of the last stage's step: the bank ((word >> 1) & 7) follows the step."""
    step &= 63
    return (step & 0x30) | ((step & 7) << 1) | ((step >> 3) & 1)


def pattern_addresses(pattern, slot, outer, inner, position, reg):
    """What an operation's pattern gives: the data word, the twiddle word and
    half, the DM write word and half, the first and second registers, the -j
    flag and the shared-memory write (bank, address, exchange)."""
    result = {"first": reg, "second": reg, "minus_j": False, "dm_write": None, "sm_write": None}
    if pattern == LINEAR:
        word = (inner & 63) | ((outer & 1) << 6)
        result.update(data_word=word, twiddle=(word, slot >> 1), dm_write=(word, slot >> 1),
                      first=inner & 15, second=reg, minus_j=True)
    elif pattern == GROUP:
        if outer > 5:
            raise ProgramFault("group pattern beyond stage 5")
        low_bits = 5 - outer
        low = inner >> low_bits
        high = inner & ((1 << low_bits) - 1)
        word0 = (high << (outer + 1)) | low
        word1 = word0 | (1 << outer)
        follower = (inner + (1 if slot == 3 else 0)) & 63
        index = ((follower >> low_bits) << (6 - outer)) & 63
        current = ((inner >> low_bits) << (6 - outer)) & 63
        result.update(data_word=word0 if slot == 0 else word1, twiddle=twiddle_address(128 + (index & 31)),
                      dm_write=(word1 if slot & 1 else word0, slot >> 1), minus_j=current >= 32)
    elif pattern == EXCHANGE:
        word = exchange_word(inner + position)
        index = exchange_word(inner + (slot & 1) + position)
        k = word + 64 * (slot & 1)
        sm_address = 128 + 16 * (k >> 4) + 2 * position + (k & 1)
        result.update(data_word=word, twiddle=twiddle_address(128 + (index & 31)), minus_j=word >= 32,
                      sm_write=((k >> 1) & 7, sm_address, True))
    elif pattern in (COLUMN_FIRST, COLUMN_MIDDLE, COLUMN_LAST):
        pair = outer & 7
        butterfly = inner & 7
        if pattern == COLUMN_FIRST:
            first, second, offset, minus_j = 2 * butterfly, 2 * butterfly + 1, 0, False
        elif pattern == COLUMN_MIDDLE:
            span_log = 1 + ((inner >> 3) & 1)
            span = 1 << span_log
            top = ((butterfly >> span_log) << (span_log + 1)) | (butterfly & (span - 1))
            rest = top & (span - 1)
            first, second = top, top + span
            offset = (span // 2) + (rest & (span // 2 - 1))
            minus_j = rest >= span // 2
        else:
            first, second = butterfly, butterfly + 8
            offset = 4 + (butterfly & 3)
            minus_j = butterfly >= 4
        twiddle = twiddle_address(160 + 8 * pair + offset)
        result.update(data_word=twiddle[0], twiddle=twiddle, first=first, second=second, minus_j=minus_j)
        if pattern == COLUMN_LAST:
            k2 = butterfly + 8 * (slot & 1)
            result["sm_write"] = (position, 128 + 16 * pair + k2, False)
    else:
        raise ProgramFault("reserved pattern")
    return result


# Instruction-level simulator

class Lane:
    def __init__(self):
        self.dm = [(0, 0)] * DM_SLOTS
        self.rf = [(0, 0)] * REGISTERS
        self.operands = ((0, 0), (0, 0), (0, 0))
        self.result = (0, 0)
        self.queue = []
        self.read = ((0, 0), (0, 0))


class Engine:
    """One engine's two lanes running the program. Shared-memory banks are a
    list of 8 lists of 64-bit words, shared by all engines of a cluster."""

    def __init__(self, position, program, banks):
        self.position = position
        self.program = list(program) + [0] * (PROGRAM_WORDS - len(program))
        self.banks = banks
        self.lanes = [Lane(), Lane()]
        self.prefetch = []
        self.results_written = 0
        self.cycles = 0
        self.ops = 0
        self.stalls = 0
        self.rf_ready = [0] * REGISTERS
        self.dm_ready = {}
        self.last_issue = -1

    def load_word(self, m, word):
        """Input mover: ring word m into both lanes at phase-1 position bitrev7(m)."""
        position = bitrev(m, 7)
        self.lanes[0].dm[position] = _sample(word, 0)
        self.lanes[1].dm[position] = _sample(word, 1)

    def run(self):
        """Generator: runs from pc 0 and yields at each sync event."""
        pc = 0
        loops = [None, None]
        index = [0, 0]
        while True:
            word = self.program[pc]
            op = decode(word)
            next_pc = pc + 1
            if op["class"] == "fault":
                raise ProgramFault(f"reserved instruction at {pc}")
            if op["class"] == "loop":
                loops[op["level"]] = (pc + 1, op["end"], op["count"])
                index[op["level"]] = 0
                self.cycles += 1
            elif op["class"] == "sync":
                if op["event"] > SYNC_END:
                    raise ProgramFault("reserved sync event")
                self.cycles += 1
                yield SYNC_NAMES[op["event"]]
                if op["event"] == SYNC_LANDED:
                    self._start_phase2()
                if op["event"] == SYNC_END:
                    return
            else:
                self._execute(op, index[0], index[1])

            # Close loops innermost first
            for level in (1, 0):
                if loops[level] is not None and pc == loops[level][1]:
                    start, _, count = loops[level]
                    if index[level] < count - 1:
                        index[level] += 1
                        next_pc = start
                        break
                    loops[level] = None
                    index[level] = 0
            pc = next_pc
            if pc >= PROGRAM_WORDS:
                raise ProgramFault("program runs past its end")

    def _start_phase2(self):
        self.results_written = 0
        self.prefetch = []
        for n in range(128):
            pair, butterfly, lane = n >> 4, (n >> 1) & 7, n & 1
            address = 128 + 16 * pair + 2 * bitrev(butterfly, 3) + lane
            self.lanes[lane].queue.append(self.banks[self.position][address])

    def _execute(self, op, outer, inner):
        if op["class"] == "register":
            self._execute_register(op)
            return
        addresses = pattern_addresses(op["pattern"], op["slot"], outer, inner, self.position, op["reg"])
        minus_j = bool(op["minus_j"]) and addresses["minus_j"]
        dest = op["dest"]
        if dest == DEST_DM and addresses["dm_write"] is None:
            raise ProgramFault("pattern has no data-memory write")
        if dest == DEST_SM and addresses["sm_write"] is None:
            raise ProgramFault("pattern has no shared-memory write")
        read_word = addresses["data_word"] if op["read"] == READ_DATA else addresses["twiddle"][0]
        gathers = dest != DEST_NONE and not op["hold"]
        uses_sm = gathers and (op["a"] in (SRC_SM_LOW, SRC_SM_HIGH) or op["b"] in (SRC_SM_LOW, SRC_SM_HIGH)
                               or op["c"] in (SRC_SM_LOW, SRC_SM_HIGH))

        # Time the operation against its producers
        issue = self.last_issue + 1
        if gathers:
            for code in (op["a"], op["b"]):
                if code in (SRC_REG, SRC_FIRST, SRC_SECOND):
                    issue = max(issue, self.rf_ready[self._register(code, addresses, op["reg"])])
            if op["c"] in (SRC_REG, SRC_FIRST):
                issue = max(issue, self.rf_ready[self._register(op["c"], addresses, op["reg"])])
        if op["read"] != READ_NONE:
            issue = max(issue, self.dm_ready.get(read_word, 0))

        # Read the data memory, then gather operands per lane
        results = []
        for lane in self.lanes:
            if op["read"] != READ_NONE:
                lane.read = (lane.dm[2 * read_word], lane.dm[2 * read_word + 1])
            if not gathers:
                a, b, c = lane.operands
            else:
                a = self._source(lane, op["a"], addresses, op["reg"], False)
                b = self._source(lane, op["b"], addresses, op["reg"], False)
                c = self._source(lane, op["c"], addresses, op["reg"], True)
                lane.operands = (a, b, c)
            if op["read"] == READ_LOAD:
                lane.rf[op["reg"]] = lane.read[addresses["twiddle"][1]]
            if uses_sm:
                lane.queue = lane.queue[1:]
            if dest != DEST_NONE:
                results.append(self._compute(lane, a, b, c, op, minus_j))
        if op["read"] == READ_LOAD:
            self.rf_ready[op["reg"]] = max(self.rf_ready[op["reg"]], issue + 1)

        # Write the results
        if dest == DEST_RF:
            register = addresses["second"] if op["slot"] & 1 else addresses["first"]
            for lane, out in zip(self.lanes, results):
                lane.rf[register] = out
            self.rf_ready[register] = issue + WRITE_LATENCY + 1
        elif dest == DEST_DM:
            word, half = addresses["dm_write"]
            for lane, out in zip(self.lanes, results):
                lane.dm[2 * word + half] = out
            self.dm_ready[word] = issue + WRITE_LATENCY + 1
        elif dest == DEST_SM:
            bank, address, exchange = addresses["sm_write"]
            self.banks[bank][address] = _pack_word(results[0], results[1])
            if not exchange:
                self.results_written += 1
        self._account(issue, dest)

    def _compute(self, lane, a, b, c, op, minus_j):
        if c == "forward":
            acc = multiply_add(a, b, forward=lane.result, subtract=op["subtract"], halve=op["halve"],
                               minus_j=minus_j)
        elif c == "zero":
            acc = multiply_add(a, b, subtract=op["subtract"], halve=op["halve"], minus_j=minus_j)
        else:
            acc = multiply_add(a, b, c, subtract=op["subtract"], halve=op["halve"], minus_j=minus_j)
        lane.result = (int(acc[0]), int(acc[1]))
        out = write_back(lane.result)
        return (int(out[0]), int(out[1]))

    def _account(self, issue, dest):
        self.stalls += issue - self.last_issue - 1
        self.cycles += issue - self.last_issue
        self.last_issue = issue
        if dest != DEST_NONE:
            self.ops += 1

    def _execute_register(self, op):
        if op["c_kind"] > RC_ZERO:
            raise ProgramFault("reserved C kind")
        reads = [op["a"], op["b"]] + ([op["c"]] if op["c_kind"] == RC_REG else [])
        issue = self.last_issue + 1
        for register in reads:
            issue = max(issue, self.rf_ready[register])
        c_source = {RC_FORWARD: "forward", RC_ZERO: "zero"}
        for lane in self.lanes:
            a, b = lane.rf[op["a"]], lane.rf[op["b"]]
            c = c_source.get(op["c_kind"], lane.rf[op["c"]])
            lane.operands = (a, b, c)
            out = self._compute(lane, a, b, c, op, bool(op["minus_j"]))
            if op["write"]:
                lane.rf[op["dest"]] = out
        if op["write"]:
            self.rf_ready[op["dest"]] = issue + WRITE_LATENCY + 1
        self._account(issue, DEST_RF)

    def _register(self, code, addresses, reg):
        if code == SRC_REG:
            return reg
        return addresses["first"] if code == SRC_FIRST else addresses["second"]

    def _source(self, lane, code, addresses, reg, is_c):
        if is_c and code == C_FORWARD:
            return "forward"
        if is_c and code == C_ZERO:
            return "zero"
        if code in (SRC_REG, SRC_FIRST, SRC_SECOND):
            return lane.rf[self._register(code, addresses, reg)]
        if code == SRC_DM_LOW:
            return lane.read[0]
        if code == SRC_DM_HIGH:
            return lane.read[1]
        if code == SRC_DM_PATTERN:
            return lane.read[addresses["twiddle"][1]]
        if not lane.queue:
            raise ProgramFault("shared-memory operand queue empty")
        word = lane.queue[0]
        return _sample(word, 0 if code == SRC_SM_LOW else 1)


def _sample(word, half):
    value = (word >> (32 * half)) & 0xFFFFFFFF
    i = value & 0xFFFF
    q = value >> 16
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


def _pack_word(lo, hi):
    return ((lo[0] & 0xFFFF) | (lo[1] & 0xFFFF) << 16 | (hi[0] & 0xFFFF) << 32 | (hi[1] & 0xFFFF) << 48)


def sample_bits(sample):
    return (sample[0] & 0xFFFF) | (sample[1] & 0xFFFF) << 16


def run_cluster(program, inputs, twiddles):
    """Runs one transform on 8 engines. inputs[p] is engine p's 128 input
    words, twiddles[p][lane] its 96 twiddle samples. Returns the 1,024 result
    beats in chain order and the engines."""
    banks = [[0] * BANK_WORDS for _ in range(POSITIONS)]
    engines = []
    for position in range(POSITIONS):
        engine = Engine(position, program, banks)
        for m, word in enumerate(inputs[position]):
            engine.load_word(m, word)
        for lane in range(2):
            for n, sample in enumerate(twiddles[position][lane]):
                engine.lanes[lane].dm[128 + n] = sample
        engines.append(engine)

    # Run every engine to each sync point in turn
    runners = [engine.run() for engine in engines]
    for expected in ("drained", "landed", "end"):
        for runner in runners:
            event = next(runner)
            if event != expected:
                raise ProgramFault(f"expected sync {expected}, got {event}")

    # Drain every bank in chain order
    beats = []
    for pair in range(8):
        for k2 in range(16):
            for position in range(POSITIONS):
                beats.append(banks[position][128 + 16 * pair + k2])
    return beats, engines
