Gorai-FFTC engine
=================

The engine ``gorai_engine`` is one hardened partition of the cluster. It
contains two lanes that execute one operation stream, a sequencer that fetches
that stream from a 64 x 28 program memory, one bank of the shared memory, and
the units that connect the engine to the stage chain, the crossbar and the
register ring. Every engine runs the same program. The chain position *p* on
``ctl_position`` selects the engine's share of the transform.

Each lane contains a 128 x 64 data memory (256 sample slots), a register file
of 16 complex samples with three read ports, an operand network, the
multiply-add and the write-back stage. A sample is 32 bits (Q in 31:16, I in
15:0), and a 64-bit word holds two samples, the lower-index one in bits 31:0.

Transform flow
--------------

A transform runs through the steps below. The numbers are for the program in
``tests/cases/program.hex``.

#. The chain unit hands the engine its 128 input words. Each is written to
   the input ring (bank words 0 to 127) through the engine's ``smm_`` port. The
   ring is 128 words deep, so the chain is held while it is full.
#. The mover reads ring word *m* and writes its low sample into lane 0 and its
   high sample into lane 1, at phase-1 position bitrev7(*m*). It runs from the
   start of a transform's phase 2 until all 128 words of the next transform
   are in place.
#. The sequencer starts when ``ctl_run`` is 1, the 128 words are in place and
   no register access is open, and either the CONTROL stop bit is 0 or
   ``ctl_join`` is 1 (see `Stopping the engines`_). Stages 0 to 5 run in
   place in the data memories (768 operations).
#. The program waits until ``ctl_drained_all`` is 1, and then runs stage 6,
   whose 128 results per lane go straight to the shared memory as exchange
   writes. Engine *p* starts at bank *p* and moves to the next bank with every
   butterfly, so engines running in step never meet on a bank.
#. The program waits until all 128 exchange writes have landed in the own
   bank, then consumes them. Phase 2 starts: ``ctl_drained`` falls, the
   column operands are prefetched from the own bank, and the mover is
   released.
#. Phase 2 runs eight column pairs of 64 operations each and writes every
   pair's 16 results over its inputs.
#. The drainer reads a column pair's results as soon as all 16 are written and
   hands them to the chain unit in the order of the output beats.
   ``ctl_drained`` rises once all 128 reads have returned. The drain never
   waits for another transform.

The steady-state period is 1,505 cycles (see `Verification`_), and the engine
is busy for all of it. It is made of the program's 1,408 operations, about 40
cycles of loop words, syncs and pipeline fill, 10 cycles waiting for the first
column operands, about 30 cycles waiting for ``ctl_drained_all`` while the
previous results leave the chain, and about 10 cycles waiting for the last
exchange writes to land.

Operations
----------

An operation computes C +/- A x B on each lane, with optional halving and an
optional -j modifier on A, as the arithmetic of the reference model defines.
The result is rounded and saturated to a 16-bit sample in the write-back
stage. The unrounded 36-bit result stays in the multiply-add's result register,
which the next operation can take as C (the forwarded result).

The operation's pipeline is:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - fetch
     - *t* - 3
     - program memory read, loop control
   * - word
     - *t* - 2
     - loop words are executed, other words are registered
   * - decode
     - *t* - 1
     - address patterns, data-memory read, read-after-write check
   * - select
     - *t*
     - operands selected and registered, twiddle load into the register file
   * - multiply-add
     - *t* + 1 to *t* + 3
     - result register at the end of *t* + 3
   * - write-back
     - *t* + 4
     - rounded sample written to the register file, the data memory or the
       shared-memory write queue at the end of the cycle

A result written to the register file can be read by an operation selected at
*t* + 5 or later.

The data memory's output register is architectural: it is the read register.
An operation that reads the data memory loads the whole 64-bit word into it
before its operands are selected, and the sources DM low and DM high take the
halves of the word last read. An operation that reads nothing leaves it as it
was. A held operation reuses the operand values and the kind of C (sample,
zero or forwarded) of the last operation that selected operands. Subtract,
halve and -j come from each operation.

Instruction set
---------------

A program word has 28 bits. Bits 27:26 give its class: 0 pattern operation, 1
register operation, 2 control, 3 reserved (a fault).

Pattern operation
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 25:23
     - pattern
     - address pattern, see below (6 and 7 are a fault)
   * - 22:21
     - slot
     - operation's place in its group, used by the pattern
   * - 20:18
     - A
     - source of A
   * - 17:15
     - B
     - source of B
   * - 14:12
     - C
     - source of C
   * - 11:10
     - dest
     - 0 none, 1 register file, 2 data memory, 3 shared memory
   * - 9
     - subtract
     - C - A x B
   * - 8
     - halve
     - halve the result
   * - 7
     - -j
     - apply -j to A where the pattern marks the twiddle's second quarter
       (always, in the linear pattern)
   * - 6
     - hold
     - reuse the last operands
   * - 5:4
     - read
     - 0 none, 1 the pattern's data word, 2 its twiddle word, 3 its twiddle
       word and load the twiddle sample into register *reg*
   * - 3:0
     - reg
     - register number

An operation with dest 0 does not reach the multiply-add. It can read and load
a twiddle, but it selects no operands and leaves the result register alone.

.. list-table:: Operand sources
   :header-rows: 1

   * - code
     - A and B
     - C
   * - 0
     - register *reg*
     - register *reg*
   * - 1
     - register *first*
     - register *first*
   * - 2
     - register *second*
     - forwarded result
   * - 3
     - DM low
     - DM low
   * - 4
     - DM high
     - DM high
   * - 5
     - DM, the pattern's twiddle half
     - zero
   * - 6
     - shared-memory head, low
     - shared-memory head, low
   * - 7
     - shared-memory head, high
     - shared-memory head, high

Lane 0 takes the head of its own operand queue and lane 1 the head of its own.
An operation that takes a shared-memory source pops both heads.

Register operation
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 25:22
     - A
     - register
   * - 21:18
     - B
     - register
   * - 17:14
     - C
     - register
   * - 13:10
     - D
     - destination register
   * - 9:8
     - C kind
     - 0 register C, 1 forwarded result, 2 zero, 3 a fault
   * - 7
     - subtract
     -
   * - 6
     - halve
     -
   * - 5
     - -j
     -
   * - 4
     - write
     - write register D; with 0 the result only stays in the result register

Control
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits 25:24
     - word
     - fields
   * - 0
     - LOOP
     - bit 23 level (0 outer, 1 inner), bits 22:16 count - 1 (1 to 128),
       bits 5:0 last word of the body
   * - 1
     - SYNC
     - bits 23:22 event: 0 wait for ``ctl_drained_all``, 1 wait for the
       landed exchange writes and start phase 2, 2 end of the transform, 3 a
       fault
   * - 2, 3
     - reserved
     - a fault

A LOOP's body starts at the next word and holds at least two words, and a
LOOP word must not be the last word of another body. The inner body lies
inside the outer one and may end on the same word. The loop indices count up
from 0 and return to 0 when their loop ends. Loops cost no cycle per
iteration, and a LOOP word costs one cycle each time it is fetched. The end
word waits until every operation has written its result, and the engine is
then idle.

Address patterns
~~~~~~~~~~~~~~~~

The patterns turn the loop indices (*o* outer, *i* inner), the slot and the
position into addresses. *first* and *second* are registers, and the -j mark
applies when bit 7 is set.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - pattern
     - addresses
   * - 0 linear
     - word *w* = *i* (bits 5:0) + 64 (*o* bit 0). Data and twiddle word *w*,
       half slot bit 1. Written to word *w*, half slot bit 1. *first* = *i*
       (bits 3:0), *second* = *reg*.
   * - 1 group
     - Stage *s* = *o* (0 to 5, more is a fault), group *g* = *i* (0 to 31).
       The group's words W0 and W1 are *g* with its upper *s* bits moved below
       the stage bit, and with stage bit 0 and 1. Data word W0 in slot 0, W1 in
       slots 1 to 3. Slots 0 to 3 write W0 low, W1 low, W0 high and W1 high.
       The twiddle is W128 to the power *k*, with *k* the upper *s* bits of
       *g* shifted to bit 5 down, stored at slot 128 + (*k* mod 32) and
       marked -j for *k* of 32 or more. Slot 3 reads the twiddle of group
       *g* + 1, other slots that of *g*.
   * - 2 exchange
     - Step *v* = *i* + *p* (mod 64), word *w* = *v* with bits 2:0 moved up
       one and bit 3 moved to bit 0, so the bank follows the step. Data word
       *w*. Twiddle W128 to the power *w* (slot 1 takes step *v* + 1).
       Result index *k* = *w* + 64 (slot bit 0), written as an exchange write
       to bank (*k* / 2) mod 8, word 128 + 16 (*k* / 16) + 2 *p* + (*k* mod 2).
   * - 3 column first
     - Column pair *j* = *o*, butterfly *b* = *i* (0 to 7). *first* = 2 *b*,
       *second* = 2 *b* + 1. Twiddle slot 160 + 8 *j*.
   * - 4 column middle
     - *j* = *o*, span *h* = 2 for *i* of 0 to 7 and 4 for 8 to 15, *b* = *i*
       mod 8. *first* = *b* with a 0 inserted at bit log2 *h*, *second* =
       *first* + *h*. Twiddle slot 160 + 8 *j* + *h*/2 + (*r* mod *h*/2), *r* =
       *first* mod *h*, marked -j for *r* of *h*/2 or more.
   * - 5 column last
     - *j* = *o*, *b* = *i* (0 to 7). *first* = *b*, *second* = *b* + 8.
       Twiddle slot 164 + 8 *j* + (*b* mod 4), marked -j for *b* of 4 or more.
       Written to the own bank, word 128 + 16 *j* + *b* + 8 (slot bit 0).

A register-file destination is *first* in even slots and *second* in odd
slots. A data-memory destination is a fault outside the linear and group
patterns, and a shared-memory destination is a fault outside the exchange and
column-last patterns.

Hazards
-------

The sequencer stalls an operation in select while a register operand (A, B or
C) is the destination of an operation still in the pipeline. C taken as the
forwarded result never stalls, because it names the previous operation's
result and the result register is its source. A C operand produced two
operations earlier therefore stalls until its write. A twiddle load also waits
for older writes to its register and for a cycle in which no result is written
to the register file. An operation that takes shared-memory operands waits
for both queue heads, and one with a shared-memory destination waits for room
in the eight-entry write queue.

Read-after-write in the data memory is handled by a stall, not by drains at
stage boundaries. Decode holds a read of a word to which an operation between
select and write-back still writes. The transform program never meets this
stall, because every stage starts on words that the previous stage wrote
early. The assertion ``operand_ready`` in ``gorai_sequencer`` checks that no
register operand is selected while its producer is in flight.

Program and twiddle images
--------------------------

``model/program.py`` generates the program and the twiddle tables, and writes
``tests/cases/program.hex`` (64 lines of 7 hexadecimal digits, words 0 to 63)
and ``tests/cases/twiddles.hex`` (1,536 lines of 8 hexadecimal digits). Line
192 *p* + 96 *lane* + *n* of the twiddle file is data-memory slot 128 + *n* of
that lane at position *p*. Slots 128 to 159 hold W128 to the power 0 to 31,
and slots 160 + 8 *j* to 167 + 8 *j* hold column pair *j*'s g^8, g^4, g^2 W8^0,
g^2 W8^1 and g W16^0 to 3, with g = W2048 to the power of the lane's column.
The first line of each file says that it is generated and by which script.

Register map
------------

The engine answers every 12-bit address on ``cfg_req_addr``.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
   * - 0x000 to 0x03F
     - program word (bits 27:0)
     - read, write
   * - 0x400 to 0x4FF
     - lane 0 data-memory slot, address bits 7:1 the word and bit 0 the half
     - read, write
   * - 0x500 to 0x5FF
     - lane 1 data-memory slot
     - read, write
   * - 0x800
     - STATUS
     - read, write 1 to clear the fault bits
   * - 0x804
     - TRANSFORMS (bits 15:0, completed transforms since reset)
     - read
   * - 0x808
     - CONTROL (bit 0 stop: no new transform starts unless the engine joins
       one, see `Stopping the engines`_)
     - read, write
   * - 0x80C
     - SEQUENCER (bits 5:0 fetch address, 14:8 outer index, 22:16 inner
       index)
     - read

Other addresses read 0, and writes to them have no effect. While the engine
is busy (``ctl_busy`` = 1), a program or data-memory access completes with no
effect and a read returns 0.

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - chain position
   * - 4
     - busy
   * - 6:5
     - phase: 0 idle, 1 phase 1, 2 phase 2
   * - 8
     - error, the OR of bits 19:16, which ``ctl_error`` shows
   * - 9
     - drained, as ``ctl_drained``
   * - 10
     - the next transform's input is in the data memories
   * - 16
     - fault: reserved instruction, pattern, C kind or sync event, or a group
       operation past stage 5
   * - 17
     - fault: destination that the pattern does not allow
   * - 18
     - fault: LOOP body shorter than two words
   * - 19
     - fault: an input word flagged last that is not the transform's 128th

A program fault stops the sequencer once the operations ahead of the faulty
word have finished, and the engine is idle again. The fault bits stay set until
software writes 1 to them. A fault leaves the transform in progress unfinished
and can hold the other engines, so correct the program and recover with a core
reset.

Stopping the engines
--------------------

To change the program or the twiddles between transforms:

#. Set CONTROL bit 0 of every engine, for example with one broadcast write.
#. Wait until STATUS shows every engine idle.
#. Make the accesses.
#. Clear the bits.

An engine whose stop bit is set starts no new transform, unless another engine
whose stop bit is also set has already started that transform. It then joins
the transform, because the others would wait for its exchange writes forever.
The top sets ``ctl_join`` of an engine while such an engine exists
(``doc/interface.rst``, Start and join). The stop bits reach the engines at
different times, so some engines may start one more transform before their
bit arrives. The others join it, and every engine is idle about one transform
period after the last bit is set. Wait for every engine before you make any
access, because a stopped engine that is idle still joins a transform that
another stopped engine starts.

A stop bit set on some engines alone holds those engines only. The others
start the next transform and wait in phase 1 for the exchange writes of the
held engines until their bits are cleared.

Ports and timing
----------------

Every output comes from a flop (``scan_out`` is 0 in the RTL, because the
chains are stitched in the layout), and every input goes to a flop or a
memory pin.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ports
     - timing
   * - ``ctl_position``, ``ctl_run``, ``ctl_join``, ``ctl_drained_all``
     - Registered on entry. A transform can start two cycles after ``ctl_run``
       rises, and a stopped engine two cycles after ``ctl_join`` rises. The
       program waits at its drained sync until the registered
       ``ctl_drained_all`` is 1.
   * - ``ctl_busy``
     - Rises in the cycle after a start and falls after the end word, once
       the last result has been written.
   * - ``ctl_drained``
     - Falls in the cycle after phase 2 starts and rises in the cycle after
       the transform's 128th drain read returns. It is 1 after reset.
   * - ``ctl_error``
     - Rises two cycles after a fault and falls two cycles after software
       clears the fault bits.
   * - ``ctl_stop``
     - The CONTROL stop bit. It changes in the cycle in which the engine
       answers the CONTROL write.
   * - ``cfg_req_*``, ``cfg_rsp_*``
     - The request is registered on entry. A register access answers with
       ``cfg_rsp_valid`` two cycles after the request is first seen at the
       port, a memory read three cycles after, and a data-memory write waits
       for a cycle without a lane write. After answering, the engine takes a
       new access only once it has seen ``cfg_req_valid`` low.
   * - ``smm_req_*``, ``smm_req_credit``
     - One request per cycle at most, only with a credit. The engine holds 4
       credits after reset and uses a returned credit in the cycle after the
       pulse. The requests are, in this order of priority: an input word when
       the input buffer is full, pipeline writes (exchange and results),
       column prefetch reads, mover reads, then input words and drain reads in
       turn. Requests of one engine to one bank take effect in order, which
       the drainer and the mover rely on.
   * - ``smm_rsp_*``
     - Registered on entry, in request order. The engine takes every response
       in the cycle it arrives; it sends a read only when its destination
       (an operand queue, the mover or the drainer) has room for it.
   * - ``smb_*``
     - Handled by the bank unit: the bank SRAM's inputs come straight from
       the port, and the read data leaves the bank's output flop two cycles
       after ``smb_req_valid``.
   * - ``fifo_in_*``, ``fifo_out_*``
     - Handled by the chain unit with the chain link rule of the interface
       document. The engine takes input words into a two-word buffer ahead
       of the ring and inserts result beats from a four-beat buffer.
   * - ``scan_en``
     - Test enable of every clock gate.

Verification
------------

``tests/engine/run.sh`` runs the engine's development tests. It runs the
program on the instruction-level simulator (``model/engine_isa.py``) for all
16 lanes and compares with the reference transform and its golden vectors,
checks that the committed images match their generators, compares the RTL
address patterns with the model over every reachable index, and runs the
development bench ``tests/engine/gorai_cluster_dev_tb.sv`` in Verilator and in
the simulator. That bench connects eight engines by position to the cluster's
crossbar and stage FIFOs, registers ``ctl_run``, ``ctl_join`` and
``ctl_drained_all`` as the top does, loads the engines through their register
ports, and checks every result beat. In every run it also checks that an
engine starts with its stop bit set only when another stopped engine has
started that transform. Its hazard run executes
``tests/cases/hazard_program.hex``, which reads a C operand produced two
operations earlier, forwards C on the next cycle, reads A from the previous
operation and loads a register that an older operation still writes. It then
compares the data memory with the model.

Its join run sets the stop bit of position 3 before the first transform. The
other engines must start and wait while position 3 stays idle, with
``ctl_join`` at 0, for 2,000 cycles. The run then sets the other stop bits,
position 0 first. Position 3 must be busy at most 3 cycles after the stop
bit of position 0 shows on ``ctl_stop``, one cycle each for the top's join
register, its own input register and its start. Every engine must then finish
the transform, stay idle for 2,000 cycles and count one transform, and after
the bits are cleared the other two transforms must come out exactly.

The top's unit bench runs the cluster with these engines
(``tests/unit_top/run.sh cluster_engine``). Its ``stop`` run streams
transforms back to back, and eight times, at a random point 500 to 3,500
cycles into the stream, it sets every stop bit, by one broadcast or by eight
writes. Every engine must read idle within 3,300 cycles of the last stop
write: one transform at the specification's limit of 1,650 cycles, and less
than one more for the poll interval of 200 cycles and a round of eight STATUS
reads (1,094 cycles, which the run checks). After the bits are cleared every
result beat is checked, and every engine must have started and counted every
transform once. The run passes in both simulators. Every engine reads idle at
the first poll at most 1,493 cycles after the stop write, and 12 starts in
Verilator and 20 in the simulator are joins.

.. list-table:: Results of ``tests/engine/run.sh both``
   :header-rows: 1

   * - run
     - result
   * - program on the model (4 golden cases, 2 random inputs)
     - 0 mismatched beats
   * - address patterns
     - 49,152 compared, 0 mismatched
   * - bench, hazard program (Verilator and the simulator)
     - pass
   * - bench, 8 transforms back to back
     - pass, FIGURE transform_cycles 1466 (output), 1505 (input)
   * - bench, 4 transforms, 30% input gaps, sink ready 60%
     - pass
   * - bench, join (Verilator and the simulator)
     - pass, position 3 busy 3 cycles after the first other stop bit
   * - bench, 3 transforms, in the simulator
     - pass

Each check has been seen to fail. ``program_check.py --fault`` disturbs one
twiddle and mismatches 74 beats. The address comparison failed on a dump of an
older address generator. The hazard run fails when the C-operand stall is
removed from the sequencer (through the assertion) and when the load's wait
for an older write is removed (wrong data in slot 14 of lane 0).

The join run fails when the engine ignores ``ctl_join`` (position 3 never
joins), when ``ctl_join`` is always 1 (position 3 starts while it alone is
stopped), when the join register takes one more cycle (position 3 busy 4
cycles after the stop bit), and when the top joins every stopped engine
without comparing parities (the engines start the second transform with every
stop bit set). The last fault, with the start check and the idle check turned
off, fails the transform count (3 where 1 is expected). The ``stop`` run
fails on the engines without ``ctl_join``, which decide alone whether to
start. Engines 6 and 7 then stay busy in phase 1, waiting for exchange words,
for 20,000 cycles. It also fails when the top joins every stopped
engine without comparing parities (``engine 0 started transform 1 with its
stop bit set and no stopped engine ahead``).

The cluster testbench ``tb/gorai_fftc_tb.sv`` also passes all twelve of its
runs on this engine, and its workload run reports a transform period of 1,505
cycles. A bench built with a clock-gate model that updates its latch with a
non-blocking assignment gave results that changed with unrelated bench code.
The engine's bench therefore uses its own model
(``tests/engine/cells/ICGx1_ASAP7_75t_R.sv``).
