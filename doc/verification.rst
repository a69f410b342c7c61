Verification
============

The cluster is verified at its ports by one self-checking testbench,
``tb/gorai_fftc_tb.sv``, written from the specification, ``doc/interface.rst``
and ``doc/engine.rst`` rather than from the RTL. The bench drives the sample
input, the register ring and the power handshake the way a host and a board
would, and it checks every result beat bit for bit against the golden beats of
the transform model. It never looks inside the design.

Testbench
---------

The bench instantiates ``gorai_fftc`` as ``dut`` and surrounds it with the
following agents.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Agent
     - What it does and checks
   * - clocks
     - ``core_clk`` at the period given by ``+period_ns`` (1.176 ns by
       default) and ``ring_clk`` at 10 ns, started 3.1 ns later so that the
       two clocks never share an edge. The ``ring_reset`` run slows
       ``core_clk`` to 40 ns for its last step.
   * - sample source
     - Offers the queued input beats on ``s_in_*``, with a random gap before
       a beat at a set percentage, and holds data and valid until the beat is
       taken. At every ``core_clk`` edge it checks that ``s_in_ready`` is 0
       while ``core_rst_n`` is asserted and while the bench has not set RUN,
       and that no beat is taken past a transform boundary at which the input
       must stop.
   * - result monitor
     - Drives ``r_out_ready`` at a set percentage and compares every beat
       that leaves with the next golden beat in port order, so a missing,
       extra, repeated or changed beat fails. It checks that a stalled beat
       is held and that ``r_out_valid`` is 0 while ``core_rst_n`` is asserted.
   * - ring agent
     - Sends read and write frames with tags, keeps up to 32 writes in
       flight, matches every response to its request by tag and checks its
       status. It checks that ``ring_in_ready`` and ``ring_out_valid`` are 0
       while ``ring_rst_n`` is asserted and at the two ``ring_clk`` edges
       after its release, and that no response arrives for a tag that is not
       waiting.
   * - board regulator
     - ``tb/board_regulator.sv`` raises and drops ``pwr_ack`` a set number of
       ``ring_clk`` cycles (12 by default) after ``pwr_req`` changes. While
       the cluster must keep its rail, the bench checks ``pwr_req`` at every
       ``ring_clk`` edge.
   * - watchdog
     - Ends a run that passes its time limit with ``BENCH FAIL``.

The reset checks start at the first clock edge, because the reset has not
reached the flops before it.

Every run that computes transforms loads the engines the same way. The program
(64 words) and the phase-1 twiddles, which are the same in every lane of every
engine, go out as broadcast writes. The phase-2 twiddles differ by chain
position and lane, so they go to each station. Each round of eight writes is
sent from station 7 down to station 0, so that all eight stations work on
their access at once instead of holding the ring one after another. The bench
then reads back the first four program words and the last twiddle of both
lanes of every engine. The six reads of one station follow each other in the
ring, so each starts as soon as the station allows, and each must still return
its own word. Loading takes 26 us of simulated time, which is most of each
run.

The golden data comes from ``tests/cases/``: ``transform_NAME_in.hex`` and
``transform_NAME_out.hex`` for the four cases ``random_full``,
``random_quarter``, ``impulse_tone`` and ``dc_nyquist`` (1,024 beats each, in
port order), ``program.hex``, ``twiddles.hex``, ``hazard_program.hex``,
``hazard_data_positions.hex``, ``bank_order_program.hex`` and
``bank_order_out.hex``. A missing or short file fails the run.

At the end of a run the bench reads TRANSFORMS and ERRORS of the cluster
station, and STATUS and TRANSFORMS of every engine. The counts must match the
transforms sent, ERRORS must be 0, and every engine must be idle at its chain
position with no fault bit set.

Running the bench
-----------------

``tools/bench.sh`` builds the bench from the lists in ``design.json`` and runs
every entry of its ``plusargs`` in Verilator and in the simulator, then prints
a table of results and times. You can pass a simulator (``verilator``,
``both`` or the simulator's own name) and run names, as in
``tools/bench.sh verilator test=workload``. Logs go to ``build/bench/``. The
script adds the macro models from ``rtl/mem/`` and kit cell models from
``tb/cells/``, which sign-off replaces with its own, so ``design.json`` does
not list them.

The top's sign-off runs the bench with one more check, which the locked
bench does not hold. ``tb/scan_out_check.patch`` makes the bench fail when
any ``scan_out`` bit is not 0 in a core cycle with ``scan_mode`` at 0.
``make build/gorai_fftc/design.json`` applies it to a copy of the bench and
names the copy in a copy of ``design.json``, which
``signoff/gorai_fftc.toml`` reads, so every run that sign-off makes of the
top's bench, on the RTL and on both netlists, has the check. With the top's
scan output clamps bypassed in its layout, every run on that layout fails it
in core cycle 0 (``make check-scan-out-bad``, run scan-out-bad-1).

Runs
----

Each run is selected with ``+test=NAME``. Every run prints its progress with
the simulated time, ends with ``BENCH PASS`` or ``BENCH FAIL`` and a reason,
and stops at the first failure. The findings are those of
``doc/design_review.rst``.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Findings
   * - ``workload``
     - Loads the engines, sets RUN and streams twelve transforms back to
       back with ``r_out_ready`` held at 1. Every beat is checked. Prints the
       steady-state period, the lane count and the full-issue window. Fails
       if the period exceeds the specification's 1,650 cycles, or the 1,505
       cycles measured on this design by more than 5, so that a change that
       only slows the engines shows.
     - R1, R2, R10, C1, M1, M2
   * - ``backpressure``
     - Three transforms with 10% input gaps while ``r_out_ready`` runs at
       50%, 10%, held at 0 for 4,000 cycles, 90%, 25% and 70%. No beat may be
       lost, repeated or changed.
     - R3, C1
   * - ``core_reset``
     - Pulses ``core_rst_n`` alone for 300 cycles while the second of two
       transforms is entering. The reset asserts 0.37 of a period after an
       edge that took a beat, with the source still offering the next one, so
       no beat may be taken at the edge after the reset asserts or while it
       lasts. An engine read in progress at the reset must end with status 0
       or 1, an engine read sent during the reset with status 1, and a
       cluster read sent during the reset must be performed after it and show
       cleared counts. ``pwr_req`` must stay high. After the power-on that
       follows, the source offers a new transform from the first cycle, and
       ``s_in_ready`` must stay 0 until RUN is set again after loading. That
       transform must be correct.
     - R8, C5, C6
   * - ``ring_reset``
     - Pulses ``ring_rst_n`` alone with 32 reads queued, ``ring_out_ready`` at
       60% and three transforms flowing. The reset asserts three cycles after
       the reads start, while an engine access is in progress, and just after
       an edge that took a frame. It then pulses it again while a frame waits at
       ``ring_out`` with ``ring_out_ready`` at 0, and fails if no frame
       waits. ``ring_in_ready`` and ``ring_out_valid`` must be 0 half a
       nanosecond after each assertion, before the next edge, and until the
       synchronized reset is released. ``pwr_req`` must never fall. After
       each release a frame offered at once must be taken at the third
       ``ring_clk`` edge and answered with the power state ON. Frames for
       station 12 and of kind 3 must then pass unchanged, and all three
       transforms must come out correct. Finally the core clock is slowed to
       40 ns, so that each acknowledge stays high for several ``ring_clk``
       cycles after its response has left, and four reads of every station
       follow each other in the ring. Each must return its own word.
     - R8, C5
   * - ``power_cycle``
     - Requests power-off 300 beats into the second of three transforms while
       reads of every engine run back to back. The state must be DRAIN, the
       input must stop exactly at the transform boundary, both transforms
       must come out, and the state must reach OFF with ``pwr_req`` and
       ``pwr_ack`` low. Every engine read must end with data (and the right
       chain position) or the blocked status, and both kinds must occur. While
       off, engine reads and a broadcast write must return status 1, and
       ``s_in_ready`` must stay 0 with the source offering the third
       transform, which it must also do after power-on until RUN is set. The
       engines are reloaded and the third transform must be correct.
     - R5, R6, C2, C6
   * - ``power_abort``
     - The source stops 600 beats into the second transform. Power-off must
       wait in DRAIN with INPUT_IDLE at 0. After ABORT the state must reach
       OFF with one transform delivered and one dropped, and no beat of the
       partial transform may leave. After power-on, a 300-beat partial
       transform is aborted while running, CTRL.ABORT must clear, and the
       transform after it must be correct.
     - R5
   * - ``lone_transform``
     - One transform with 30% input gaps and nothing after it. All 1,024
       beats must leave, and STATUS must then show every engine idle and
       drained. The run then reads POSITION and checks that an unknown cluster
       address, an engine address with bits 15:12 set, such a broadcast write
       and a broadcast read return status 2.
     - C2
   * - ``run_gate``
     - The source offers a transform from reset on, and the rail takes
       1.5 us to come up. A RUN write before state ON must be ignored. No
       beat may be taken until RUN is set after loading. Clearing RUN 400
       beats in must stop the input within two beats, and setting it again
       must finish a correct transform.
     - C6
   * - ``contention``
     - The odd chain positions are held with their CONTROL stop bit, so the
       even positions run phase 1 alone, write their exchange words and must
       wait in phase 1 for the exchange writes of the held engines. The held
       engines are then released 300 cycles apart, so the engines run out of
       step and their shared-memory traffic meets on the banks. Three
       transforms must come out correct.
     - R1, C3
   * - ``bank_order``
     - Loads a program of its own into each chain position, holds the
       engines with their stop bits until all eight have the input of
       ``random_full``, and starts them in one cycle through RUN. Their
       writes meet on the banks in a planned order (see `Bank order`_), and
       the 1,024 result beats must equal ``bank_order_out.hex``.
     -
   * - ``forward_hazard``
     - Loads ``hazard_program.hex`` into every engine and runs it once on the
       input of ``random_full``. The program takes C from the operation two
       before, forwards C to the next operation, reads A from the previous
       one and loads a register that an older operation still writes. Slots
       0 to 31 of both lanes of every engine must match
       ``hazard_data_positions.hex``, which
       ``tests/engine/hazard_positions.py`` writes from the engine model for
       each chain position.
     - C4
   * - ``program_fault``
     - Runs three rounds, each ended by a core reset, because a faulted
       engine starts no other transform. Each chain position gets a program
       whose first words fault. In the first round each pair of positions
       gets a reserved class, a shared-memory destination in the linear
       pattern, a one-word LOOP body or the reserved sync event. In the
       second, every position gets reserved pattern 6 or a group operation
       past stage 5, and in the third the reserved C kind or a data-memory
       destination in the exchange pattern. After each round's input every
       engine must be idle with the matching STATUS fault bit, and ERRORS
       must show all eight engine errors. Writing the fault bits back must
       clear STATUS and ERRORS.
     -

The ``contention`` run checks that engines running out of step leave the
results exact. The order in which a bank grants requests is checked by
``bank_order``.

Bank order
----------

The transform program never lets two engines meet on one word, so the
``bank_order`` run loads programs of its own, a different one at each chain
position. ``tests/engine/bank_order_program.py`` writes them with the
engine's assembler into ``tests/cases/bank_order_program.hex`` (line
64 *p* + *w* is word *w* at position *p*), together with the result beats
that the interface rules predict, in ``bank_order_out.hex``. Run it without
arguments to regenerate both files. It prints every meeting on one word and
the check below, and it fails if that check does not hold.

An engine reaches a word of another bank only with an exchange write, and a
word of its own bank only with a column-last write, and two exchange writes
never address the same word. Two engines therefore meet on a word only when
an exchange write reaches a bank in the same cycle as the owner's own
column-last write to that word. The programs run these steps.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Step
     - What the programs do
   * - setup
     - A register operation takes B from the register that the operation
       before it writes, and must wait for that write and no longer. A group
       operation in slot 1 reads the twiddle of groups 0 and 1 at each of the
       six stages and writes a result to the data memory, which the fill
       then carries to the banks.
   * - fill
     - Every engine writes its 128 exchange words in the rotation of the
       transform, so every word of every bank holds a known value and no two
       requests meet.
   * - sweep
     - Position *p* starts *p* rounds of 8 cycles after position 0 and
       writes one bank per round, so in round *n* every engine that has
       started and not yet finished writes bank *n* mod 8. Up to eight
       requests meet on one bank.
   * - first probes
     - Positions 0 to 3 write other banks, and positions 4 to 7 write their
       own banks one word further each round. Their start rounds and round
       counts are chosen so that an owner and another engine write one word
       in the same cycle 16 times.
   * - second probes
     - The same with the roles swapped, 8 more meetings on one word.
   * - drain
     - Each program waits for the landed exchange writes and makes 128
       column-last writes to word 0 of each column pair. The drainer then
       reads all 128 result words of its bank, and every bank word leaves
       the east port.

The bench holds every engine with its CONTROL stop bit while the input
arrives, waits until STATUS shows the input in every engine, clears RUN,
clears the stop bits and sets RUN again. All engines see ``ctl_run`` rise in
the same cycle and start together. No operation of the programs waits for a
register, a data-memory write or a credit, so every operation takes one cycle
and every write reaches the crossbar the same fixed time after its operation.
The generator takes the cycle of each write from the instruction-level model
(one cycle for each operation, loop word and sync, as ``doc/engine.rst``
gives them), checks that no write is held by a stall and that no engine runs
out of credits, and grants the writes by the rule of ``doc/interface.rst``.
Only the cycles of the writes relative to each other matter, so the run does
not depend on the latency from an operation to the crossbar.

The table shows how many result beats change when the generator grants by a
different rule, or when the group pattern's slot 1 reads the twiddle of the
next group. Each change fails the run.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule in place of the documented one
     - Result beats changed
   * - lowest master first
     - 5
   * - highest master first
     - 7
   * - pointer set to the granted master instead of the next one
     - 9
   * - pointer moved by one at every grant
     - 11
   * - pointer of one bank set to 1 while the bank is idle
     - 1 or 2, for each of the eight banks
   * - group pattern slot 1 reading the twiddle of group *g* + 1, at any
       one chain position
     - 2 at position 0, 6 at the others

The run therefore shows that two writes to one word from two engines leave
the data of the one granted last, and that a bank grants from its pointer
upwards, moves the pointer past the master granted and keeps it while idle.
It does not show a read and a write meeting on one word. The only reads of a
bank are its owner's prefetch, mover and drain reads, which the engine issues
at cycles that no document fixes, so no program can place another engine's
write in the same cycle with a known outcome. The documented grant order does
not depend on whether a request reads or writes.

The shared-memory read latency of 7 cycles is not measured at the cluster's
ports, and the bench prints no ``shared_read_cycles`` figure. No instruction
issues a shared-memory read. The engine's prefetch, mover and drainer issue
their reads on their own, at cycles that no document fixes, and neither the
request nor the data shows at a port. Read data reaches a port only through
the drain buffer, the chain and the result output, whose latencies are not
fixed either, and a difference between two runs cannot isolate the read,
because the engine keeps several reads in flight and never waits on a single
one. ``scripts/read_latency.py`` measures the latency at the crossbar's own
ports in its unit test.

Figures
-------

The ``workload`` run prints the figures that sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Figure
     - Meaning
   * - ``transform_cycles``
     - Steady-state period in core cycles. It is the larger of two averages
       over transforms 4 to 10: the distance between the first result beats
       of consecutive transforms and the distance between their last input
       beats taken. The first transforms fill the chain, and the last has no
       successor.
   * - ``lanes``
     - Lanes per engine, 2.
   * - ``full_issue_start_ns``, ``full_issue_end_ns``
     - The full-issue window of transform 6, in simulated time.

The full-issue window is the part of the run whose activity gives peak power
(R10). It is found from the engines' own registers. The bench reads the
program image and takes the fetch addresses of the outer loop's body, which
is the phase-1 group loop (stages 0 to 5). While transform 5's results drain,
it reads SEQUENCER of all eight engines in rounds, from station 7 down. For
each engine, the window starts at the response of the first read that shows a
fetch address inside the group loop and ends at the request of the last read
that does. A read takes effect between its request and its response, so the
window always lies inside the time in which every engine is in the group
loop. There every lane issues one operation each cycle, except for one loop
word at the start of each 128-operation stage. The bench also counts the
result beats that leave within the window, which shows that the drain keeps
the banks busy. The run fails if the window is shorter than 200 cycles or if
fewer beats than half its cycles leave in it.

Results
-------

Results of ``tools/bench.sh both`` on the committed RTL with the twelve runs
below as the ``plusargs`` of ``design.json``. Times are wall-clock seconds of
each run on the build machine, without the build. Both simulators print the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Run
     - Verilator
     - Simulator
     - Notes
   * - ``workload``
     - pass, 1.6 s
     - pass, 2.0 s
     - period 1,505 cycles, window 38,718.1 to 39,178.1 ns (391 cycles, 391
       result beats in it)
   * - ``backpressure +seed=1``
     - pass, 1.8 s
     - pass, 1.5 s
     -
   * - ``core_reset``
     - pass, 2.5 s
     - pass, 1.1 s
     -
   * - ``ring_reset``
     - pass, 1.0 s
     - pass, 1.0 s
     -
   * - ``power_cycle``
     - pass, 1.9 s
     - pass, 1.3 s
     - 66 engine reads with data and 14 blocked around the power-off
   * - ``power_abort``
     - pass, 1.9 s
     - pass, 1.6 s
     -
   * - ``lone_transform``
     - pass, 1.4 s
     - pass, 1.0 s
     -
   * - ``run_gate``
     - pass, 1.6 s
     - pass, 0.9 s
     -
   * - ``contention``
     - pass, 1.0 s
     - pass, 1.2 s
     -
   * - ``bank_order``
     - pass, 0.6 s
     - pass, 1.2 s
     - 24 meetings on one word, all 1,024 bank words as predicted
   * - ``forward_hazard``
     - pass, 0.9 s
     - pass, 0.9 s
     -
   * - ``program_fault``
     - pass, 0.6 s
     - pass, 0.9 s
     -
   * - all runs
     - 17.0 s
     - 14.6 s
     - limit 40 s

With these runs, sign-off's own checks gave 99.2% of lines and 99.2% of
branches covered, and took 19.5 s for all runs. What the runs leave uncovered
is a broadcast that finds some but not all stations blocked, a request that
reaches an engine's core side after the engine has gone unavailable but before
its station is blocked, and a station access abandoned by a ring reset, which
the core side finishes within a few core cycles, well before the next
``ring_clk`` edge could drop the request.

The mutant draw changed when the top's RTL was frozen, so the table gives
both draws. The first line is the run recorded before this bench's
``bank_order`` run and its other changes.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Bench and RTL
     - All modules
     - Control logic
   * - eleven runs, RTL before the freeze
     - 27 of 30
     - 17 of 20
   * - twelve runs, frozen RTL, before the hazard and fault changes
     - 28 of 30
     - 14 of 20
   * - twelve runs as committed
     - 29 of 30
     - 16 of 20

Each survivor of the earlier draw now fails a run when planted by hand (see
`Checks seen to fail`_), except the held request register below. The five
survivors of the current draw change nothing that the ports show.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Survivor
     - Why no run sees it
   * - clamp of engine 7's bank read data bit 49 held open
     - The crossbar takes bank read data only for a read in flight, and no
       read is in flight while an engine is isolated.
   * - engine register port loading ``cfg_rsp_rdata`` in every cycle
       outside a read
     - The value changes only in cycles without ``cfg_rsp_valid``, and the
       station takes read data only with the pulse.
   * - crossbar's held request register loaded in every cycle
     - The engine's request outputs change only with ``smm_req_valid``, so
       the register reloads the request it already holds.
   * - sequencer ending a program or taking a fault while operations are
       still in operand select or the first two stages
     - The engine goes idle up to three cycles early while those operations
       still finish, so no result changes. The period stays at 1,505 cycles
       with this fault planted by hand.
   * - request port giving drain reads priority over input words
     - Only the order of one engine's own input writes and drain reads
       changes. The results are the same and the period stays at 1,505
       cycles with this fault planted by hand.

Checks seen to fail
-------------------

Every check was seen to fail on a faulty design. The caught mutants fail runs
through most of the bench's checks (wrong result beats, stalled input and
results, missing ring responses, wrong readback, ERRORS set, the power state
not reached). The faults below were also planted by hand in a copy of the RTL.
Where the fault names one chain position, it is planted in that engine alone.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Fault
     - Run
     - Failure
   * - ``s_in_ready`` not gated by the synchronized core reset
     - ``core_reset``
     - ``s_in_ready is high while core_rst_n is asserted``
   * - ``ring_out_valid`` not gated by the synchronized ring reset
     - ``ring_reset``
     - ``ring_out_valid or ring_in_ready still high after ring_rst_n was
       asserted``
   * - ``pwr_req`` flop reset to 0 by the core reset
     - ``core_reset``
     - ``pwr_req fell while the rail must stay up``
   * - a bank's round-robin pointer set to 1 while the bank is idle
     - ``bank_order``
     - ``result beat 12 of transform 0 is 428367146e8c8000, expected
       000c26ef8000fd82``
   * - station 4 starting an access while its synchronized acknowledge is
       still high
     - ``ring_reset``
     - ``station 4 read 1 with the slow core returned 84f800010080503f,
       expected data 08050006``
   * - group slot 1 reading the next group's twiddle at position 3
     - ``bank_order``
     - ``result beat 304 of transform 0 is 80007fffa8806d96, expected
       9b5c7fffb95b7989``
   * - B operand held by any stage that names its register, at position 3
     - ``bank_order``
     - ``results stalled at beat 3 of 1024``
   * - input words sent ahead of pipeline writes at position 0
     - ``workload``
     - ``period of 1519 cycles is more than 5 above the 1505 measured on
       this design``
   * - forwarded C lost at position 4
     - ``forward_hazard``
     - ``position 4 lane 0 slot 1 returned 829f04015484c3da, expected
       5e20d8a6``
   * - load not waiting for an older write of its register at position 7
     - ``forward_hazard``
     - ``position 7 lane 0 slot 5 returned 87530405ca4cf438, expected
       d249bcb6``
   * - reserved pattern and group stage past 5 not faulted at position 4
     - ``program_fault``
     - ``engine faults never reach ERRORS``

Note that CTRL is written as a whole, so a write of POWER_OFF alone clears
RUN, and the drain then ends at once with the transforms inside lost. The bench
writes RUN with every power or abort request.
