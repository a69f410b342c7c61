# Cluster cycle model

import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import engine_isa as isa  # noqa: E402
import program  # noqa: E402

POSITIONS = 8
PERIOD_LIMIT = 1650
EXCHANGE_LIMIT = 130
RING_WORDS = 128
AREA_WORDS = 128
DATA_SLOTS = 128
TWIDDLE_SLOTS = 96
FREE_SLOTS = 32
DM_CAPACITY = 256

# Size the crossbar and chain
CREDITS = 4
LINK_DEPTH = 4
RESULT_FIFO_DEPTH = 4
EAST_REGISTER_DEPTH = 2
INPUT_BUFFER_BEATS = 16

# Count cycles from a request to its first grant, and from a grant to the
# bank access, the usable credit, the landed count and the data in the
# engine's queues, one cycle after its input flop
REQUEST_TO_GRANT = 2
GRANT_TO_BANK = 1
GRANT_TO_CREDIT = 2
GRANT_TO_LANDED = 2
GRANT_TO_DATA = 7

# Size the engine buffers
OPERAND_BUFFER = 16
WRITE_BUFFER = 8
DRAIN_BUFFER = 4
MOVER_READS = 8
INPUT_QUEUE = 2
WRITE_LATENCY = isa.WRITE_LATENCY
CONTROL_DELAY = 2


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


class Fault(Exception):
    pass


STEP_OF_WORD = {isa.exchange_word(step): step for step in range(64)}


# Program schedule

def flatten(words, position, order):
    """One transform's issue slots for the engine at `position`, in program order."""
    items = []
    pc = 0
    loops = [None, None]
    index = [0, 0]
    while True:
        op = isa.decode(words[pc])
        next_pc = pc + 1
        if op["class"] == "loop":
            loops[op["level"]] = (pc + 1, op["end"], op["count"])
            index[op["level"]] = 0
            items.append(("bubble",))
        elif op["class"] == "sync":
            items.append(("sync", isa.SYNC_NAMES[op["event"]]))
            if op["event"] == isa.SYNC_END:
                return items
        elif op["class"] == "pattern":
            items.append(("op", schedule_op(op, index[0], index[1], position, order)))
        else:
            raise Fault(f"program word {pc} has no schedule: {op['class']}")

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


def schedule_op(op, outer, inner, position, order):
    # Walk the exchange words in another order through position 0's pattern,
    # keeping the engine's own place in every bank
    pattern_position, pattern_inner = position, inner
    if op["pattern"] == isa.EXCHANGE and order != "step":
        pattern_position = 0
        if order == "block":
            pattern_inner = STEP_OF_WORD[(inner + 2 * position) & 63]
    addresses = isa.pattern_addresses(op["pattern"], op["slot"], outer, pattern_inner, pattern_position, op["reg"])
    if pattern_position != position:
        bank, address, exchange = addresses["sm_write"]
        addresses["sm_write"] = (bank, address + 2 * position, exchange)

    # Collect register and data-memory reads
    registers = []
    if not op["hold"]:
        for code in (op["a"], op["b"]):
            if code in (isa.SRC_REG, isa.SRC_FIRST, isa.SRC_SECOND):
                registers.append(register_of(code, addresses, op["reg"]))
        if op["c"] in (isa.SRC_REG, isa.SRC_FIRST):
            registers.append(register_of(op["c"], addresses, op["reg"]))
    read_word = None
    if op["read"] != isa.READ_NONE:
        read_word = addresses["data_word"] if op["read"] == isa.READ_DATA else addresses["twiddle"][0]
    shared = (not op["hold"]) and any(code in (isa.SRC_SM_LOW, isa.SRC_SM_HIGH) for code in (op["a"], op["b"], op["c"]))

    # Collect writes
    write_register = None
    dm_write = None
    sm_write = None
    if op["dest"] == isa.DEST_RF:
        write_register = addresses["second"] if op["slot"] & 1 else addresses["first"]
    elif op["dest"] == isa.DEST_DM:
        dm_write = addresses["dm_write"][0]
    elif op["dest"] == isa.DEST_SM:
        sm_write = addresses["sm_write"]
    return {
        "pattern": op["pattern"], "registers": registers, "read_word": read_word,
        "read_data": op["read"] == isa.READ_DATA, "load": op["reg"] if op["read"] == isa.READ_LOAD else None,
        "shared": shared, "write_register": write_register, "dm_write": dm_write, "sm_write": sm_write,
        "arithmetic": op["dest"] != isa.DEST_NONE,
    }


def register_of(code, addresses, reg):
    if code == isa.SRC_REG:
        return reg
    return addresses["first"] if code == isa.SRC_FIRST else addresses["second"]


# Chain link with registered ready

class Link:
    """Words sent in cycle t arrive at t + latency. The sender may send in
    cycle t only if the ready that the receiver computed at the end of t - 2
    was 1, and the receiver raises ready only with room for that word and
    the one allowed before it."""

    def __init__(self, name, depth, latency):
        self.name = name
        self.depth = depth
        self.latency = latency
        self.words = deque()
        self.ready = [True, True]
        self.peak = 0

    def can_send(self):
        return self.ready[0]

    def send(self, cycle, word):
        if not self.ready[0]:
            raise Fault(f"{self.name}: word sent without ready")
        self.words.append((cycle + self.latency, word))

    def head(self, cycle):
        if self.words and self.words[0][0] <= cycle:
            return self.words[0][1]
        return None

    def pop(self):
        return self.words.popleft()[1]

    def end_cycle(self):
        occupancy = len(self.words)
        self.peak = max(self.peak, occupancy)
        if occupancy > self.depth:
            raise Fault(f"{self.name}: {occupancy} words in {self.depth} entries")
        allowed = 1 if self.ready[1] else 0
        self.ready = [self.ready[1], occupancy + allowed <= self.depth - 1]


# Shared-memory bank with word tables

class Bank:
    def __init__(self, position, stats):
        self.position = position
        self.words = [None] * 256
        self.pointer = 0
        self.stats = stats
        self.ring_live = 0
        self.area_live = 0

    def access(self, request):
        kind = request["kind"]
        address = request["address"]
        state = self.words[address]
        expected = {"ring_write": None, "mover_read": "ring", "exchange_write": None, "operand_read": "exchange",
                    "result_write": None, "drain_read": "result"}[kind]
        if state != expected:
            what = "overwrites" if kind.endswith("write") else "reads stale"
            self.stats.errors.append(f"bank {self.position} word {address}: {kind} {what} ({state})")
        after = {"ring_write": "ring", "mover_read": None, "exchange_write": "exchange", "operand_read": None,
                 "result_write": "result", "drain_read": None}[kind]
        self.words[address] = after
        self.ring_live = sum(1 for word in self.words[:RING_WORDS] if word is not None)
        self.area_live = sum(1 for word in self.words[RING_WORDS:] if word is not None)
        self.stats.peak("bank ring", self.ring_live)
        self.stats.peak("bank exchange and results", self.area_live)


class Stats:
    def __init__(self):
        self.errors = []
        self.peaks = {}

    def peak(self, name, value):
        self.peaks[name] = max(self.peaks.get(name, 0), value)


# Engine

class Engine:
    def __init__(self, position, words, cluster, order):
        self.position = position
        self.cluster = cluster
        self.items = flatten(words, position, order)
        self.index = None
        self.transform = 0
        self.dm_ready = {}
        self.rf_ready = [0] * isa.REGISTERS
        self.last_exchange = max(i for i, item in enumerate(self.items)
                                 if item[0] == "op" and item[1]["pattern"] == isa.EXCHANGE)
        self.issue_log = []
        self.phase_log = []
        self.reason_log = []

        # Track the data area per sample slot
        self.slots = [False] * DATA_SLOTS

        # Set up the shared-memory port
        self.credits = CREDITS
        self.write_buffer = deque()
        self.writes_in_flight = 0

        # Count phase-2 operands
        self.phase2 = False
        self.operand_issued = 0
        self.operand_returned = 0
        self.operand_used = 0

        # Track results and the drain
        self.results_written = {}
        self.results_total = 0
        self.drain_queue = deque()
        self.drain_next = None
        self.drain_outstanding = 0
        self.drain_buffer = deque()
        self.drain_returned = 0
        self.drained = True

        # Track the input ring and the mover
        self.take = None
        self.take_moves = False
        self.take_loaded = None
        self.input_queue = deque()
        self.turn = False
        self.ring_written = 0
        self.mover_enabled = True
        self.mover_requested = 0
        self.mover_in_transit = 0
        self.mover_returned = {}
        self.landed = 0

        # Count chain words
        self.word_count = 0
        self.forward_count = 0

    # Sequencer

    def step_sequencer(self, cycle):
        issued = False
        if self.index is None:
            if self.mover_returned.get(self.transform, 0) == RING_WORDS:
                self.index = 0
            self.count("input")
        else:
            kind, detail = self.items[self.index][0], self.items[self.index][-1]
            if kind == "bubble":
                self.index += 1
                self.count("control")
            elif kind == "sync":
                self.count("control" if self.step_sync(cycle, detail) else detail)
            else:
                reason = self.step_op(cycle, detail)
                issued = reason == "issue" and detail["arithmetic"]
                self.count("control" if reason == "issue" and not issued else reason)
        self.issue_log.append(issued)

    def count(self, reason):
        self.reason_log.append(reason)

    def in_phase1(self):
        return self.index is not None and 1 <= self.index <= self.last_exchange + 1

    def step_sync(self, cycle, event):
        cluster = self.cluster
        if event == "drained":
            if not (cluster.drained_all_seen() or cluster.fault == "no-drain-interlock"):
                return False
            cluster.mark(f"exchange {self.position}", self.transform, cycle)
        elif event == "landed":
            if self.landed < AREA_WORDS:
                return False
            self.landed = max(0, self.landed - AREA_WORDS)
            self.phase2 = True
            self.mover_enabled = True
            self.operand_issued = self.operand_returned = self.operand_used = 0
            self.results_written[self.transform] = [0] * 8
            cluster.mark(f"phase2 {self.position}", self.transform, cycle)
        else:
            cluster.mark(f"end {self.position}", self.transform, cycle)
            self.transform += 1
            self.index = None
            return True
        self.index += 1
        return True

    def step_op(self, cycle, op):
        # Hold for operands still in the pipeline
        if op["read_word"] is not None and self.dm_ready.get(op["read_word"], 0) > cycle:
            return "hazard"
        if any(self.rf_ready[register] > cycle for register in op["registers"]):
            return "hazard"
        if op["shared"] and self.operand_returned - self.operand_used < 2:
            return "operand"
        if op["sm_write"] is not None and len(self.write_buffer) + self.writes_in_flight >= WRITE_BUFFER:
            return "write buffer"

        # Check and retire the data area
        if op["read_data"]:
            word = op["read_word"]
            if not (self.slots[2 * word] and self.slots[2 * word + 1]):
                self.cluster.stats.errors.append(f"engine {self.position} reads stale data word {word}")
            if op["pattern"] == isa.EXCHANGE:
                self.slots[2 * word] = self.slots[2 * word + 1] = False

        # Issue and book the writes
        if op["load"] is not None:
            self.rf_ready[op["load"]] = max(self.rf_ready[op["load"]], cycle + 1)
        if op["shared"]:
            self.operand_used += 2
        if op["write_register"] is not None:
            self.rf_ready[op["write_register"]] = cycle + WRITE_LATENCY + 1
        if op["dm_write"] is not None:
            self.dm_ready[op["dm_write"]] = cycle + WRITE_LATENCY + 1
        if op["sm_write"] is not None:
            self.writes_in_flight += 1
            self.cluster.at(cycle + WRITE_LATENCY, self.enter_write_buffer, op["sm_write"], self.transform)
        if self.index == 0:
            self.cluster.mark(f"start {self.position}", self.transform, cycle)
        if self.index == self.last_exchange:
            self.cluster.mark(f"exchange end {self.position}", self.transform, cycle)
        self.index += 1
        return "issue"

    def enter_write_buffer(self, cycle, write, transform):
        self.writes_in_flight -= 1
        bank, address, exchange = write
        if exchange:
            request = {"kind": "exchange_write", "bank": bank, "address": address, "exchange": True}
        else:
            pair, k2 = (address - 128) >> 4, (address - 128) & 15
            request = {"kind": "result_write", "bank": bank, "address": address, "exchange": False,
                       "tag": (transform, pair, k2)}
        self.write_buffer.append(request)
        self.cluster.stats.peak("engine write buffer", len(self.write_buffer) + self.writes_in_flight)

    # Shared-memory port

    def step_port(self, cycle):
        if self.credits == 0:
            return

        # Send a full input queue's word first, because it stalls the whole chain
        if len(self.input_queue) == INPUT_QUEUE and self.ring_has_room():
            request = self.next_ring_write()
        else:
            request = self.next_write() or self.next_operand_read() or self.next_mover_read() or self.next_in_turn()
        if request is None:
            return
        self.credits -= 1
        request["master"] = self.position
        self.cluster.crossbar_request(cycle, request)

    def next_write(self):
        if not self.write_buffer:
            return None
        request = self.write_buffer.popleft()
        if request["kind"] == "result_write":
            transform, pair, k2 = request["tag"]
            self.results_written[transform][pair] += 1
            self.results_total += 1
            if self.results_written[transform][pair] == 16:
                for k in range(16):
                    self.drain_queue.append((transform, pair, k))
            if pair == 7 and self.results_written[transform][7] == 16:
                self.phase2 = False
        return request

    def next_operand_read(self):
        if not self.phase2 or self.operand_issued >= AREA_WORDS:
            return None
        if self.operand_issued - self.operand_used >= OPERAND_BUFFER:
            return None
        n = self.operand_issued
        pair, butterfly, lane = n >> 4, (n >> 1) & 7, n & 1
        address = 128 + 16 * pair + 2 * bitrev(butterfly, 3) + lane
        self.operand_issued += 1
        self.cluster.stats.peak("engine operand buffer", self.operand_issued - self.operand_used)
        return {"kind": "operand_read", "bank": self.position, "address": address, "on_data": self.operand_data}

    def operand_data(self, cycle, request):
        self.operand_returned += 1

    def next_in_turn(self):
        ring = bool(self.input_queue) and self.ring_has_room()
        drain = self.drain_can_read()
        if ring and (not self.turn or not drain):
            self.turn = True
            return self.next_ring_write()
        if drain:
            self.turn = False
            return self.next_drain_read()
        return None

    def drain_can_read(self):
        return bool(self.drain_queue) and self.drain_outstanding + len(self.drain_buffer) < DRAIN_BUFFER

    def next_drain_read(self):
        transform, pair, k2 = self.drain_queue.popleft()
        self.drain_outstanding += 1
        return {"kind": "drain_read", "bank": self.position, "address": 128 + 16 * pair + k2,
                "tag": (transform, pair, k2), "on_data": self.drain_data}

    def drain_data(self, cycle, request):
        self.drain_outstanding -= 1
        self.drain_returned += 1
        self.drain_buffer.append(request["tag"])
        self.cluster.stats.peak("engine drain buffer", len(self.drain_buffer) + self.drain_outstanding)

    def ring_has_room(self):
        return self.ring_written - self.mover_requested < RING_WORDS

    def next_ring_write(self):
        transform, row = self.input_queue.popleft()
        self.ring_written += 1
        return {"kind": "ring_write", "bank": self.position, "address": row, "tag": (transform, row)}

    def next_mover_read(self):
        if not self.mover_enabled or self.mover_requested >= self.ring_written or self.mover_in_transit >= MOVER_READS:
            return None
        row = self.mover_requested % RING_WORDS
        self.mover_requested += 1
        self.mover_in_transit += 1
        if row == RING_WORDS - 1:
            self.mover_enabled = False
        return {"kind": "mover_read", "bank": self.position, "address": row,
                "tag": (self.mover_requested - 1) // RING_WORDS, "on_data": self.mover_data}

    def mover_data(self, cycle, request):
        self.cluster.at(cycle + 1, self.mover_write, request)

    def mover_write(self, cycle, request):
        transform = request["tag"]
        self.mover_in_transit -= 1
        slot = bitrev(request["address"], 7)
        if self.slots[slot]:
            self.cluster.stats.errors.append(f"engine {self.position} mover overwrites live slot {slot}")
        self.slots[slot] = True
        self.cluster.stats.peak("data memory data area", sum(self.slots))
        self.mover_returned[transform] = self.mover_returned.get(transform, 0) + 1

    # Chain port

    def step_chain(self, cycle, link_in, link_out):
        position = self.position
        head = link_in.head(cycle)
        head_take = head is not None and head["kind"] == "input" and self.word_count == 0
        self.take_moves = self.take is not None and len(self.input_queue) < INPUT_QUEUE
        take_load = head_take and (self.take is None or self.take_moves)
        owe = position != 0 and self.forward_count == position
        free = link_out.can_send()
        passing = head is not None and not head_take
        if position == 0:
            greedy = self.cluster.fault == "greedy-insert"
            insert = free and bool(self.drain_buffer) and (greedy or not passing)
        else:
            insert = free and owe and bool(self.drain_buffer)
        forward = passing and free and not owe and not insert
        if take_load or forward:
            word = link_in.pop()
            if word["kind"] == "input":
                if word["last"] or self.word_count == POSITIONS - 1 - position:
                    self.word_count = 0
                else:
                    self.word_count += 1
            if take_load:
                self.take_loaded = (word["transform"], word["row"])
            else:
                link_out.send(cycle, word)
                if word["kind"] == "result":
                    self.forward_count += 1
        if insert:
            transform, pair, k2 = self.drain_buffer.popleft()
            link_out.send(cycle, {"kind": "result", "tag": (transform, pair, k2, position)})
            self.forward_count = 0

    def end_cycle(self):
        # Move the take register into the input queue
        if self.take_moves:
            self.input_queue.append(self.take)
            self.take = None
        if self.take_loaded is not None:
            self.take = self.take_loaded
            self.take_loaded = None
        self.take_moves = False

        # Raise drained once every result is read back, and drop it from phase 2 on
        clear = self.results_total == self.drain_returned and not self.phase2
        if self.cluster.barrier:
            waiting = self.index is not None and self.items[self.index] == ("sync", "drained")
            self.drained = clear and waiting
        else:
            self.drained = clear


# Cluster

class Cluster:
    def __init__(self, transforms, ready_probability, seed, fault, barrier=False, order="step"):
        self.fault = fault
        self.barrier = barrier
        self.stats = Stats()
        self.random = random.Random(seed)
        self.ready_probability = ready_probability
        self.transforms = transforms
        words = program.transform_program()
        order = "same" if fault == "no-rotation" else order
        self.engines = [Engine(p, words, self, order) for p in range(POSITIONS)]
        self.banks = [Bank(p, self.stats) for p in range(POSITIONS)]
        self.queues = [deque() for _ in range(POSITIONS)]
        self.events = {}
        self.drained_history = deque([True] * CONTROL_DELAY)
        self.marks = {}

        # Build the chain, a stage FIFO and an engine input buffer a position
        # A word takes four cycles a hop: the engine's output register and the
        # FIFO's entry, then the engine's input flop and buffer.
        self.stage_fifos = [Link(f"stage FIFO {p}", LINK_DEPTH, 2) for p in range(POSITIONS)]
        self.skids = [Link(f"engine {p} input", LINK_DEPTH, 2) for p in range(POSITIONS)]
        self.result_fifo = Link("result FIFO", RESULT_FIFO_DEPTH, 2)
        self.east = deque()

        # Count input beats and words
        self.beats_taken = 0
        self.words_sent = 0
        self.input_times = {}

        # Log the east port and the banks
        self.delivered = []
        self.bank_grant_log = [[] for _ in range(POSITIONS)]
        self.drain_active_log = []

    def at(self, cycle, function, *args):
        self.events.setdefault(cycle, []).append((function, args))

    def mark(self, name, transform, cycle):
        self.marks.setdefault(name, {}).setdefault(transform, cycle)

    def drained_all_seen(self):
        return self.drained_history[0]

    # Crossbar

    def crossbar_request(self, cycle, request):
        request["eligible"] = cycle + REQUEST_TO_GRANT
        queue = self.queues[request["master"]]
        queue.append(request)
        self.stats.peak("crossbar master queue", len(queue))
        if len(queue) > CREDITS:
            raise Fault(f"master {request['master']} queue holds {len(queue)} requests")

    def step_crossbar(self, cycle):
        heads = {}
        for master, queue in enumerate(self.queues):
            if queue and queue[0]["eligible"] <= cycle:
                heads.setdefault(queue[0]["bank"], []).append(master)
        granted = [0] * POSITIONS
        for bank_index, masters in heads.items():
            bank = self.banks[bank_index]
            for offset in range(POSITIONS):
                master = (bank.pointer + offset) % POSITIONS
                if master in masters:
                    break
            bank.pointer = (master + 1) % POSITIONS
            request = self.queues[master].popleft()
            granted[bank_index] = 1
            self.at(cycle + GRANT_TO_CREDIT, self.return_credit, master)
            self.at(cycle + GRANT_TO_BANK, self.bank_access, bank_index, request)
        for bank_index in range(POSITIONS):
            self.bank_grant_log[bank_index].append(granted[bank_index])

    def return_credit(self, cycle, master):
        self.engines[master].credits += 1

    def bank_access(self, cycle, bank_index, request):
        self.banks[bank_index].access(request)
        if request["kind"] == "exchange_write":
            self.at(cycle + GRANT_TO_LANDED - GRANT_TO_BANK, self.land, bank_index)
        if "on_data" in request:
            self.at(cycle + GRANT_TO_DATA - GRANT_TO_BANK, request["on_data"], request)

    def land(self, cycle, bank_index):
        self.engines[bank_index].landed += 1

    # Sample input

    def step_input(self, cycle):
        # Emit chain words in position order
        row, position = divmod(self.words_sent, POSITIONS)
        transform, row = divmod(row, 128)
        needed = transform * 1024 + 8 * row + 4 + position // 2
        link = self.stage_fifos[0]
        if self.beats_taken > needed and self.input_times.get(needed, cycle) + 3 <= cycle and link.can_send():
            link.send(cycle, {"kind": "input", "transform": transform, "row": row, "position": position,
                              "last": row == 127 and position == 7})
            self.words_sent += 1

        # Take a beat from the source
        held = self.beats_taken - self.words_sent
        if self.beats_taken < self.transforms * 1024 and held < INPUT_BUFFER_BEATS:
            self.input_times[self.beats_taken] = cycle
            if self.beats_taken % 1024 == 0:
                self.mark("input", self.beats_taken // 1024, cycle)
            self.beats_taken += 1

    # East port

    def step_east(self, cycle):
        if self.east and self.random.random() < self.ready_probability:
            tag = self.east.popleft()
            self.delivered.append((cycle, tag))
        if len(self.east) < EAST_REGISTER_DEPTH:
            word = self.result_fifo.head(cycle)
            if word is not None:
                self.result_fifo.pop()
                if word["kind"] != "result":
                    self.stats.errors.append(f"input word reached the east port at cycle {cycle}")
                else:
                    self.east.append(word["tag"])

    # Cycle

    def step(self, cycle):
        for function, args in self.events.pop(cycle, []):
            function(cycle, *args)
        self.step_east(cycle)

        # Move stage FIFO heads into the engines, then run the engines
        for position in range(POSITIONS):
            fifo = self.stage_fifos[position]
            word = fifo.head(cycle)
            if word is not None and self.skids[position].can_send():
                self.skids[position].send(cycle, fifo.pop())
        for position, engine in enumerate(self.engines):
            link_out = self.stage_fifos[position + 1] if position < POSITIONS - 1 else self.result_fifo
            engine.step_chain(cycle, self.skids[position], link_out)
            engine.step_sequencer(cycle)
            engine.step_port(cycle)
        self.step_input(cycle)
        self.step_crossbar(cycle)

        # Register ready, drained and table figures
        for link in self.stage_fifos + self.skids + [self.result_fifo]:
            link.end_cycle()
        for engine in self.engines:
            engine.end_cycle()
            engine.phase_log.append(engine.in_phase1())
        self.drained_history.append(all(engine.drained for engine in self.engines))
        self.drained_history.popleft()
        self.drain_active_log.append(all(engine.phase2 or engine.results_total > engine.drain_returned
                                         for engine in self.engines))

    def run(self, limit):
        cycle = 0
        while len(self.delivered) < self.transforms * 1024:
            self.step(cycle)
            cycle += 1
            if cycle > limit:
                raise Fault(f"no progress: {len(self.delivered)} result beats after {cycle} cycles")
        return cycle


# Figures

def check_order(cluster):
    expected = [(n, pair, k2, p) for n in range(cluster.transforms) for pair in range(8)
                for k2 in range(16) for p in range(POSITIONS)]
    got = [tag for _, tag in cluster.delivered]
    misses = sum(1 for a, b in zip(expected, got) if a != b) + abs(len(expected) - len(got))
    return misses


def transform_ends(cluster):
    return [cycle for cycle, tag in cluster.delivered if tag[1:] == (7, 15, POSITIONS - 1)]


def full_issue_window(cluster, first, last, strict):
    """Longest run of cycles in [first, last) in which every engine still
    drains results and all 16 lanes issue (strict), or every engine is in
    phase 1 (not strict)."""
    best = (0, first)
    run_start = None
    for cycle in range(first, last + 1):
        if cycle < last and cluster.drain_active_log[cycle]:
            if strict:
                full = all(engine.issue_log[cycle] for engine in cluster.engines)
            else:
                full = all(engine.phase_log[cycle] for engine in cluster.engines)
        else:
            full = False
        if full and run_start is None:
            run_start = cycle
        if not full and run_start is not None:
            if cycle - run_start > best[0]:
                best = (cycle - run_start, run_start)
            run_start = None
    return best


def report(cluster, cycles, label):
    print(f"{label}: {cycles} cycles for {cluster.transforms} transforms")
    ends = transform_ends(cluster)
    starts = cluster.marks["start 0"]
    steady = list(range(cluster.transforms // 2, cluster.transforms - 2))
    first, last = starts[steady[0] - 1], starts[steady[-1]]
    period_out = (ends[steady[-1]] - ends[steady[0] - 1]) / len(steady)
    period_start = (last - first) / len(steady)
    period = max(period_out, period_start)
    print(f"  period at the east port  {period_out:8.1f} cycles (transforms {steady[0]} to {steady[-1]})")
    print(f"  period of phase-1 starts {period_start:8.1f} cycles")

    # Split the period of every engine by what its sequencer did
    previous = None
    for engine in cluster.engines:
        split = {}
        for reason in engine.reason_log[first:last]:
            split[reason] = split.get(reason, 0) + 1
        if engine.position == 0 or split != previous:
            text = ", ".join(f"{name} {count / len(steady):.1f}" for name, count in sorted(split.items()))
            print(f"  engine {engine.position} cycles a transform: {text}")
        previous = split

    # Measure bank use over the steady transforms
    grants = [sum(log[first:last]) for log in cluster.bank_grant_log]
    print(f"  bank use                 {sum(grants) / (POSITIONS * (last - first)):8.1%} mean, "
          f"{max(grants) / (last - first):.1%} busiest bank, "
          f"{sum(grants) / POSITIONS / len(steady):.0f} accesses a bank per transform")

    # Show the phase marks of one steady transform
    n = steady[0]
    start = starts[n]

    def spread(name, transform):
        times = [cluster.marks[f"{name} {p}"][transform] - start for p in range(POSITIONS)]
        return f"{min(times):+6d} to {max(times):+d}"

    beats = [cycle - start for cycle, tag in cluster.delivered if tag[0] == n]
    print(f"  transform {n}, cycles from its phase-1 start (cycle {start}):")
    print(f"    first input beat       {cluster.marks['input'][n] - start:+6d}")
    print(f"    exchange stage starts  {spread('exchange', n)}")
    print(f"    phase 2 starts         {spread('phase2', n)}")
    print(f"    program ends           {spread('end', n)}")
    print(f"    drain window           {beats[0]:+6d} to {beats[-1]:+d} at the east port, "
          f"{beats[-1] - beats[0] + 1} cycles for 1,024 beats")
    print(f"    next exchange stage    {spread('exchange', n + 1)}")

    # Time the exchange stage of every steady transform
    exchange = max(cluster.marks[f"exchange end {p}"][m] - cluster.marks[f"exchange {p}"][m]
                   for p in range(POSITIONS) for m in steady)
    print(f"  exchange stage           {exchange:8d} cycles at most, from the interlock to the last write")

    # Time the first transform's exchange stage, which no earlier drain holds back
    first_exchange = max(cluster.marks[f"exchange end {p}"][0] - cluster.marks[f"exchange {p}"][0]
                         for p in range(POSITIONS))
    first_starts = [cluster.marks[f"exchange {p}"][0] - starts[0] for p in range(POSITIONS)]
    print(f"  first exchange stage     {first_exchange:8d} cycles at most, started {min(first_starts):+d} to "
          f"{max(first_starts):+d} after transform 0's phase-1 start")

    # Find the full-issue window and phase 1 with the drain
    length, window = full_issue_window(cluster, first, last, strict=True)
    owner = max(m for m in starts if starts[m] <= window)
    anchor = min(cycle for cycle, tag in cluster.delivered if tag[0] == owner - 1)
    print(f"  full-issue window        {length:8d} cycles from {window - starts[owner]:+d} "
          f"after the phase-1 start of transform {owner} (cycles {window} to {window + length - 1})")
    print(f"                           {window - anchor:8d} cycles after the first result beat of transform "
          f"{owner - 1} at the east port")
    length, window = full_issue_window(cluster, first, last, strict=False)
    if length == 0:
        print("  phase 1 with the drain   none")
        return period, exchange
    owner = max(m for m in starts if starts[m] <= window)
    issue = sum(all(engine.issue_log[c] for engine in cluster.engines) for c in range(window, window + length))
    accesses = sum(sum(log[window:window + length]) for log in cluster.bank_grant_log)
    print(f"  phase 1 with the drain   {length:8d} cycles from {window - starts[owner]:+d} "
          f"after the phase-1 start of transform {owner}, all lanes issue in {issue / length:.1%}, "
          f"{accesses / length / POSITIONS:.1%} bank use")
    return period, exchange


def report_tables(cluster):
    stats = cluster.stats
    tables = [
        ("data memory data area", DATA_SLOTS),
        ("bank ring", RING_WORDS),
        ("bank exchange and results", AREA_WORDS),
        ("engine operand buffer", OPERAND_BUFFER),
        ("engine write buffer", WRITE_BUFFER),
        ("engine drain buffer", DRAIN_BUFFER),
        ("crossbar master queue", CREDITS),
    ]
    overflow = 0
    print("  table                         peak  capacity")
    print(f"  {'data memory per lane':28s} {stats.peaks.get('data memory data area', 0) + TWIDDLE_SLOTS:5d} "
          f"{DM_CAPACITY:9d}  (data {DATA_SLOTS}, twiddles {TWIDDLE_SLOTS}, free {FREE_SLOTS})")
    for name, capacity in tables:
        peak = stats.peaks.get(name, 0)
        flag = "" if peak <= capacity else "  OVERFLOW"
        overflow += peak > capacity
        print(f"  {name:28s} {peak:5d} {capacity:9d}{flag}")
    for link in cluster.stage_fifos + cluster.skids[:1] + [cluster.result_fifo]:
        print(f"  {link.name:28s} {link.peak:5d} {link.depth:9d}")
    return overflow


def main():
    parser = argparse.ArgumentParser(description="Run the cluster schedule cycle by cycle.")
    parser.add_argument("--transforms", type=int, default=12, help="back-to-back transforms a run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random r_out_ready run")
    parser.add_argument("--ready", type=float, default=0.5, help="r_out_ready probability of the random run")
    parser.add_argument("--fault", choices=["no-rotation", "greedy-insert", "no-drain-interlock"],
                        help="run a broken schedule, to see the checks fail")
    parser.add_argument("--order", choices=["step", "block"], default="step",
                        help="exchange order: a bank a butterfly as built, or two butterflies a bank as first planned")
    parser.add_argument("--barrier", action="store_true",
                        help="raise drained only while waiting at the exchange stage, so all engines start it together")
    args = parser.parse_args()
    failures = []

    # Run with the east port always ready, then with random back-pressure
    for label, probability in (("r_out_ready held at 1", 1.0), (f"r_out_ready random, {args.ready:.0%}", args.ready)):
        print(f"running {args.transforms} transforms, {label}", flush=True)
        cluster = Cluster(args.transforms, probability, args.seed, args.fault, args.barrier, args.order)
        try:
            cycles = cluster.run(args.transforms * 6000)
        except Fault as error:
            print(f"  FAIL: {error}")
            failures.append(str(error))
            continue
        period, exchange = report(cluster, cycles, label)
        overflow = report_tables(cluster)
        misses = check_order(cluster)
        print(f"  result beats out of order, lost or repeated: {misses}")
        for error in cluster.stats.errors[:5]:
            print(f"  table error: {error}")
        if cluster.stats.errors:
            failures.append(f"{len(cluster.stats.errors)} table errors")
        if overflow:
            failures.append(f"{overflow} tables overflow")
        if misses:
            failures.append(f"{misses} result beats out of order")
        if probability == 1.0 and period > PERIOD_LIMIT:
            failures.append(f"period {period:.1f} exceeds {PERIOD_LIMIT}")
        if exchange > EXCHANGE_LIMIT:
            failures.append(f"exchange stage of {exchange} cycles exceeds {EXCHANGE_LIMIT}")

    if failures:
        print("CYCLE MODEL FAIL: " + "; ".join(failures))
        return 1
    print("CYCLE MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
