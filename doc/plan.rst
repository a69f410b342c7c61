Gorai-FFTC plan
===============

Gorai-FFTC computes 2,048-point complex transforms on a 64-bit sample stream
for a 5G baseband, at 850 MHz in ASAP7. Eight engines, each with two lanes that
run one shared operation stream, do the arithmetic. The top feeds them through
a chain of stage FIFOs, exchanges data between them through a shared memory of
eight banks, collects the results and controls power. The engines sit on a
switched rail (VDD_SW) that the board regulator drops in low-traffic hours, and
the top stays on the always-on rail (VDD).

This plan makes the specification concrete. What you see at the ports and
registers is given in Gorai-FFTC interfaces, and the review findings and their
checks in Design review. The engine follows the reference paper on a softcore
FFT stream processor: the operand model of its Section 3.1, the complex
multiply-add with merged halving of Section 3.2, and the stage-by-stage mapping
with one shared FIFO per engine of Section 4.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - top level, module and sign-off configuration
     - ``gorai_fftc``, ``signoff/gorai_fftc.toml``
   * - hardened partition, module and configuration
     - ``gorai_engine``, ``signoff/gorai_engine.toml``
   * - engine instances
     - ``u_engine_0`` to ``u_engine_7``, 0 to 3 in the north row and 4 to 7
       in the south row, west to east
   * - chain position of engine *e*
     - *p* = 0, 2, 4, 6, 1, 3, 5, 7 for *e* = 0 to 7
   * - functional clocks
     - ``core_clk`` (1,176 ps), ``ring_clk`` (10 ns, asynchronous)
   * - shift clock
     - ``scan_clk`` (10 ns), one clock on the ports ``core_clk`` and
       ``ring_clk`` in mode ``shift``
   * - modes
     - ``func``, ``func_off`` (top only, engines off and isolated),
       ``shift`` (both rails up)
   * - supplies
     - ``VDD`` always-on, ``VDD_SW`` switched, ``VSS`` common. The engine's
       own pins are ``VDD`` and ``VSS``.
   * - sizing parameter
     - ``LANES`` = 2 in ``rtl/gorai_pkg.sv``
   * - test-mode input
     - ``scan_mode``, 1 for a whole test session, 0 in ``func`` and
       ``func_off``

Engines are known by their number *e* (instance, ring station, place) and by
their chain position *p* (order along the stage chain). The chain runs through
the engines 0, 4, 1, 5, 2, 6, 3, 7, so that every hop crosses the spine once and
the chain runs west to east. The transform mapping, the crossbar's bank index
and the stage FIFO index all use *p*.

Engine
------

Each engine has two lanes, a sequencer and four SRAMs. Its synthesis at RTL
freeze gave 19,730 cells (run engine-full-3), against the 27,000 of the
estimate, and the outline under Floorplan was sized from that netlist. A lane
contains:

- a complex multiply-add C ± A×B on 16-bit I/Q operands with optional
  halving, in three stages. The first two form and compress the partial
  products. The third adds C in 36 bits, halves, and registers the result,
  which is the forwarding source, so a dependent accumulate can issue on the
  next cycle. Rounding and saturation to 16 bits follow in the write-back
  stage, outside the loop.
- a 16-entry register file with three read ports, in flops.
- an operand network that selects A, B and C from the register file, the data
  memory's read register, shared-memory read data or the forwarded result. A
  −j modifier on A swaps and negates I and Q, so that only a quarter of each
  twiddle table is stored.
- a 128x64 two-port data memory (``fakeregfile_128x64``) for samples and
  twiddles, two complex samples a word.

The arithmetic is exactly that of the reference model (``model/arith.py``). The
sequencer fetches 28-bit operation words from a 64x28 program SRAM
(``fakeram7_64x28``), runs two nested loops, and drives the address patterns
of the data memories, the shared-memory port and the chain port. Both lanes
execute the same operation with lane-specific data. The transform program
(``model/program.py``) is 24 words long.

The sequencer holds an operation while any of its A, B or C operands is still
in the pipeline, except when C is the result of the operation just before,
which comes from the forward path. A loop or sync word takes one issue cycle.

The engine's 256x64 single-port SRAM (``fakeram_256x64``) is one bank of the
shared memory. The top's crossbar reaches it through the engine's bank port.
Every engine output comes from a flop and every input goes to a flop or a
macro pin, so that the clamps and the spine's wires have the rest of the cycle.

The engine's shared-memory port sends at most one request a cycle, in the order
of priority given in Gorai-FFTC engine (Ports and timing). It has these
buffers, which the cycle model follows:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Buffer
     - Words
     - Use
   * - operand prefetch
     - 16
     - phase-2 operands, 8 a lane, read ahead from the own bank
   * - lane write buffer
     - 8
     - shared-memory writes, counted from issue, so 5 are in the pipeline
   * - drain buffer
     - 4
     - result words read from the bank and not yet inserted into the chain
   * - chain input buffer
     - 4
     - chain words, with a registered ready
   * - take register and input queue
     - 3
     - the engine's own input words, until their ring writes are sent
   * - mover reads
     - 8
     - ring words read and not yet written into the data memories

Transform mapping
-----------------

A 2,048-point radix-2 transform has 11 stages of 1,024 butterflies, and each
butterfly is two operations (C + A×B and C − A×B, halved), so a transform is
22,528 operations. The transform is split as 2,048 = 16 × 128, with
*n* = 16 *m* + *L* and *k* = *k1* + 128 *k2*. The exact definition, including
the twiddles, is in ``model/transform.py``.

Phase 1 (stages 1 to 7) gives lane *L* the 128-point transform of the samples
*x[16m + L]*. Lane 0 of the engine at position *p* takes *L* = *p* and lane 1
takes *L* = *p* + 8. Each lane holds its 128 samples in bit-reversed order in
its data memory and runs 896 operations on them. The program keeps both
samples of every butterfly in one data-memory word in every stage, and writes
the results in the next stage's layout, so no stage waits for the write of the
one before.

Stage 7 is the exchange. Both lanes produce *y_p[k]* and *y_p+8[k]* for the
same *k* in the same cycle, and write-back sends the word (*y_p[k]*,
*y_p+8[k]*) straight to the bank of the engine that reads it in phase 2, at
one word a cycle, which is the rate of the engine's shared-memory port. Bank
(*k* div 2) mod 8 takes word 128 + 16 (*k* div 16) + 2 *p* + (*k* mod 2). The
engine at position *p* starts stage 7 at bank *p* and moves to the next bank
with every butterfly, so that eight engines that run in step write eight
different banks in every cycle.

Phase 2 (stages 8 to 11) gives each engine eight column pairs. Lane 0 of the
engine at position *p* computes column *c* = 16 *j* + 2 *p* and lane 1 column
*c* + 1, for *j* = 0 to 7, as 16-point transforms of 512 operations a lane in
all. The inter-phase twiddle W2048^(L c) is folded into the column twiddles, so
phase 2 costs no extra operations. Every exchange word is one stage-8
butterfly pair of a column, so each butterfly of stage 8 takes one word per
lane from the own bank, two reads per pair of cycles. Stages 9 to 11 run in the
register file, and stage 11 writes the two lanes' results as one word over the
column pair's inputs.

Output order
~~~~~~~~~~~~

Output is column-major. Beat *r* = 128 *j* + 8 *k2* + *p* carries
*X[16j + 2p + 128k2]* and *X[16j + 2p + 1 + 128k2]*. Each engine drains its
own bank (word 128 + 16 *j* + *k2*, in order *j*, *k2*) from the moment column
pair *j* is written, and inserts the beats into the chain.

Input
~~~~~

Input enters in natural order. The sample input unit re-pairs every row of 16
samples into 8 chain words, word *p* = (*x[16m + p]*, *x[16m + p + 8]*), sent
in order *p* = 0 to 7. The engine at position *p* takes the first of every
8 − *p* input words it sees, writes it to its bank's input ring at word *m*,
and passes the rest on. During phase 2 its input mover reads the 128 ring words
of the next transform and writes sample *m* of each lane at data-memory slot
bitrev7(*m*).

Interlocks
~~~~~~~~~~

Four interlocks keep the shared areas safe. Each has a test or a model check in
Design review.

- Drained. An engine's ``ctl_drained`` is 1 after reset and from the return
  of its 128th drain read of a transform until the next transform's phase 2
  starts. The engine starts stage 7 only when ``ctl_drained_all``, the top's
  registered AND of all eight, is 1, so stage 7 never overwrites results that
  have not been drained.
- Exchange landed. Each engine counts the exchange writes that land in its
  bank, and phase 2 starts only when all 128 have landed.
- Input ring. An engine writes ring word *m* only after the mover has read
  the previous transform's word *m*, and holds the chain while it cannot.
- Run. Transforms start, and ``s_in_ready`` rises, only while CTRL.RUN is 1,
  which reset and power-off clear.

The wait cannot deadlock. An engine reaches stage 7 of a transform after its
own phase 1, which needs only its input, and every engine drains its results
without waiting for any other engine's stage 7.

The RTL has this drained signal, not the stage-7 barrier of the first plan, in
which ``ctl_drained`` was 1 only while the engine waited at the start of stage 7.
The engines still run stage 7 in step when transforms follow each other. The
previous transform's drain ends after phase 1, so every engine waits for
``ctl_drained_all``, which releases all eight in the same cycle. Phase 2 then
starts in the same cycle everywhere, because it waits for the last exchange
word, and so do the movers and the next transform. After reset or a pause
``ctl_drained_all`` is already 1, and each engine starts stage 7 when its phase
1 ends, 5 cycles after the engine upstream, because its input arrived that much
later. That first stage 7 also meets the ring writes of the next transform's
input, which in steady operation end before stage 7, and in the cycle model it
takes up to 223 cycles instead of 130. With the barrier (``--barrier``) the
model gives the same steady period and a first stage 7 of 248 cycles, so the
barrier would gain nothing.

The drain runs whenever results are in the bank and never waits for the next
transform, so the last transform before a pause or a power-off leaves too.

Changes to the first mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mapping differs from the plan as it was first reviewed in these points.
Design review gives the failing case behind each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - Lanes by chain position, *L* = *p* and *p* + 8, instead of *L* = 2 *e*
       + lane
     - An exchange word is then a stage-8 butterfly pair, so phase 2 reads
       one word a lane per butterfly and needs no shuffle.
   * - Input re-paired in the sample input unit
     - Each engine takes one word a row that holds both of its lanes'
       samples, so the input ring and the mover move one word per row.
   * - Column-major output order
     - A column pair's results can leave as soon as it is finished, so the
       first result beat leaves the east port 153 cycles into phase 2 instead
       of after its end.
   * - Overwrite interlock on ``ctl_drained``
     - Stage 7 of one transform writes the area that holds the results of the
       one before. The wait for the drain also starts stage 7 in every engine
       in one cycle when transforms follow each other, so the planned barrier
       was not built.
   * - Stage 7 moves to the next bank with every butterfly instead of every
       second one
     - Engines that start stage 7 out of step meet less often on a bank. In
       the cycle model the first stage 7 after reset takes 223 cycles instead
       of 278 (``--order block``). Steady stage 7 takes 130 cycles with
       either order.
   * - Exchange-landed counter
     - A late engine's exchange words could be read before they land.
   * - C interlock
     - The forward path holds only the last result, so a C made two
       operations earlier must come from the register file after write-back.
   * - Position 0 passes a waiting input word before it inserts a result
     - Otherwise position 0 fills every free chain slot with results and
       holds back the input behind it, and the cycle model's period is 1,769
       cycles (``--fault greedy-insert``).
   * - Inter-phase twiddles folded into the column butterflies
     - A separate twiddle multiply would cost 128 more operations a lane.
   * - Run bit
     - Power-on and reset leave the program and twiddle memories empty.

Memory tables
-------------

Data memory, each lane (128 words, 256 sample slots):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Slots
     - Words
     - Contents
   * - 0 to 127
     - 0 to 63
     - phase-1 data
   * - 128 to 159
     - 64 to 79
     - phase-1 twiddles W128^0 to W128^31
   * - 160 to 223
     - 80 to 111
     - phase-2 twiddles, 8 a column pair at 160 + 8 *j*: g^8, g^4,
       g^2 W8^0, g^2 W8^1, g W16^0 to g W16^3, with g = W2048^c
   * - 224 to 255
     - 112 to 127
     - free

Bank, each engine (256 words):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Contents
   * - 0 to 127
     - input ring, word *m* = row *m* of the next transform
   * - 128 to 255
     - exchange words, then results over them, 16 a column pair at
       128 + 16 *j*

Program memory holds 24 of its 64 words.

Cycle budget
------------

At full issue the 16 lanes need 22,528 / 16 = 1,408 cycles a transform, and
the specification's period of 1,650 cycles at two lanes leaves 242 cycles for
program control, waits and bubbles.

The cycle model (``model/cycle.py``) runs the committed transform program on
all eight engines as they were built, with the crossbar, the chain with
registered ready, the input ring and mover, the drain, the east output, and
every bank and data-memory word checked for overwrites and stale reads. The
model's figures below come from ``python3 model/cycle.py``, which runs 12
back-to-back transforms and measures transforms 6 to 9. They rest on one-cycle
SRAM access, so they are estimates. The RTL's figures come from the runs named
beside them, and Gorai-FFTC engine (Transform flow) splits the RTL's period by
cause.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Cycle model
     - RTL
   * - period, ``r_out_ready`` held at 1
     - 1,515 cycles
     - 1,505 cycles (bench: test=workload)
   * - of which operations
     - 1,408 cycles
     -
   * - of which loop and sync words and twiddle loads
     - 38 cycles
     -
   * - of which waits
     - 69 cycles: 53 for ``ctl_drained_all``, 8 for landed exchange words,
       7 for phase-2 operands, 1 for the mover
     -
   * - stage 7, from the drained wait to the last write
     - 130 cycles, started by all engines in one cycle
     -
   * - first stage 7 after reset
     - 223 cycles, started 776 to 811 cycles after the phase-1 start
     -
   * - phase 2 start, program end
     - 968 and 1,513 cycles after the phase-1 start
     -
   * - bank use
     - 50.7%, 768 accesses a bank per transform
     -
   * - drain window at the east port
     - 1,121 to 2,368 cycles after the transform's phase-1 start, 1,248
       cycles for 1,024 beats
     -
   * - next stage 7
     - 2,344 cycles after the transform's phase-1 start
     -
   * - full-issue window
     - 128 cycles, from 3 cycles after a phase-1 start, which is 397 cycles
       after the first result beat of the previous transform at the east
       port
     -
   * - phase 1 with the drain
     - 680 cycles from the phase-1 start, all lanes issue in 98.8% of them,
       23.8% bank use
     - 391 cycles in which every engine is in the phase-1 group loop while
       results drain (bench: test=workload)
   * - period, ``r_out_ready`` random at 80%
     - 1,748 cycles (``--ready 0.8``)
     - 1,702 cycles, the mean spacing of the first result beats of
       transforms 1 to 6 (engine development bench, ``+test=transforms
       +transforms=8 +ready=80``)
   * - period, ``r_out_ready`` random at 50%
     - 2,435 cycles
     - 2,367 cycles, measured the same way (``+ready=50``)

The 768 bank accesses are 128 each of ring writes, mover reads, exchange
writes, phase-2 operand reads, result writes and drain reads. The full-issue
window is one phase-1 stage, because each stage starts with its loop word.

At full rate the drain sets the period. Every engine finishes phase 1 before
the previous transform's last result has been read back, and waits for
``ctl_drained_all``. A slower receiver holds the engines there longer, so with
``r_out_ready`` at 80% the period exceeds the specification's 1,650 cycles in
the model and in the RTL. The model's engines wait longer for the drain than
the RTL's (Gorai-FFTC engine, Transform flow) and run the rest of the
transform slightly faster, which leaves the model 10 cycles above the RTL.

Peak occupancy against capacity:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Table
     - Peak
     - Capacity
   * - data memory, each lane (data, twiddles)
     - 224
     - 256
   * - bank input ring
     - 128
     - 128
   * - bank exchange and results
     - 128
     - 128
   * - operand prefetch
     - 16
     - 16
   * - lane write buffer
     - 8
     - 8
   * - drain buffer
     - 4
     - 4
   * - crossbar queue of a master
     - 4
     - 4
   * - stage FIFO
     - 4
     - 4

The model fails when the period exceeds 1,650 cycles, when a steady stage 7
takes more than 130 cycles, when a table overflows, when a word is overwritten
or read stale, or when a result beat is lost, repeated or out of order. Add ``--fault no-rotation``,
``--fault greedy-insert`` or ``--fault no-drain-interlock`` to see it fail on a
broken schedule.

Shared memory
-------------

The crossbar connects the eight masters (the engines' ``smm_`` ports) to the
eight banks (``smb_``). A master holds 4 credits, one for each entry of its
in-order request queue in the top. Each bank grants one request a cycle, round
robin from the master after its last grant. A read without contention returns
in exactly 7 cycles, one for each register on its path:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Leg
     - Ends at
     - Reach
   * - 1
     - the top's request register
     - from the engine's pin edge into the spine, under 60 µm
   * - 2
     - the bank-side register that drives ``smb_req_``
     - along the spine, up to three engine pitches (348 µm)
   * - 3
     - the bank SRAM's input
     - from the spine to the bank beside the pin edge
   * - 4
     - the engine's bank output flop (``smb_rsp_``)
     - inside the engine
   * - 5
     - the top's return register, after the clamp
     - into the spine, under 60 µm
   * - 6
     - the master-side register that drives ``smm_rsp_``
     - along the spine, up to 348 µm
   * - 7
     - the engine's input flop
     - from the spine to the engine, under 60 µm

Only legs 2 and 6 cross the spine's length, so they set the spine's wiring. A
cycle that a request waits in its queue adds one cycle. The crossbar's unit
test (``tests/unit_top/run.sh crossbar``) checks the 7-cycle latency and the
round-robin order.

Chain
-----

Each stage FIFO holds four 66-bit entries (data, result tag, last) in flops,
and so does each engine's chain input buffer. Every link uses a registered
ready: the receiver keeps ready at 1 only while it has room for the two words
that can still arrive, so no path is combinational and a link carries a word
a cycle. Position 7 feeds a four-entry result FIFO and a two-entry register at
the east edge.

Each link carries 1,024 words a transform, input words for the positions
downstream and result beats from the positions upstream. That is 68% of a link
at the measured period. Position *p* > 0 inserts its beat of a group right after it
passes the beat of position *p* − 1, and holds the chain while it owes a beat
that is not ready. Position 0 inserts a beat whenever it has one and no input
word is waiting.

Floorplan
---------

Two rows of four engines face a central spine that runs west to east. The
south row is mirrored (MX), so every engine's pin edge faces the spine.

The outlines are fixed at RTL freeze. The engine die is 101.736 × 101.790 µm
and the cluster die 441.558 × 272.700 µm, and both are held in the layout
settings (``flow/gorai_engine_settings.tcl``, ``flow/gorai_fftc_settings.tcl``)
and in the locked limits as die areas of 10,355 to 10,356 µm² and 120,412 to
120,413 µm². The floorplan draws them whatever the netlist holds, with the
core inside the margins on whole sites and rows.

The engine outline was sized from the synthesis at RTL freeze (run
engine-full-3, 19,730 cells): the area of its cells with every flop at the
size of its scan twin, and of its macros, at 52% utilization, in a square
core on whole sites and rows. The current netlist (19,698 cells, run
outline-frozen-1) gives the same outline by the same sizing:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area or size
   * - cells, with every flop at the size of its scan twin
     - 3,800.8 µm²
   * - two ``fakeregfile_128x64``, 8.36 × 33.6 µm
     - 561.8 µm²
   * - one ``fakeram_256x64``, 16.72 × 42.0 µm
     - 702.2 µm²
   * - one ``fakeram7_64x28``, 14.63 × 6.0 µm
     - 87.8 µm²
   * - core at 52%, (3,800.8 + 1,351.8) / 0.52
     - 9,908.8 µm²
   * - core width, √9,908.8 = 99.54 µm rounded up to whole 0.054 µm sites
     - 99.576 µm (1,844 sites)
   * - core height, 9,908.8 / 99.576 = 99.51 µm rounded up to whole 0.27 µm rows
     - 99.630 µm (369 rows)
   * - die, with a 1.08 µm margin on every side
     - 101.736 × 101.790 µm

The floorplan then reads 52.4%, because the taps add to the cells. The
macro sizes come from abstract views, so these figures are estimates.

The netlist must fit the frozen core. After the scan swap, the engine's
floorplan stage adds up its cells, taps and macros, and stops with an error
when they fill more than 53% of the core, 1 point above the 52% target. The
floorplan check (``make check-floorplan``) fails when a die differs from the
settings' figures or the engine's floorplan is above the same bound. The
spare cells come at placement and are not counted. A netlist that no longer
fits needs a new outline, and with it new locked limits.

The bank sits next to the pin edge because the spine reaches it, each data
memory beside its lane, and the program SRAM beside the sequencer. Macro pins
face the logic that uses them, with a halo for the hold buffers at their
inputs.

The spine is sized by its wiring. The request and response buses of a master
and a bank are 283 wires an engine, and with the chain and the ring about
1,270 wires cross the spine beside its middle. M4 and M6 give 36.5 horizontal
tracks a µm, and at 60% use of the tracks those wires need 58 µm, so the spine
is 60.48 µm (224 rows).

Synthesis gives the top 33,065 cells of its own (run top-full-13), almost
twice the 17,000 of the estimate. Most of the difference is the flops of the
stage FIFOs, request queues and crossbar registers, of the top's 9,745
registers in all, together with the inverters that synthesis adds to flops
that have only an inverted output.

As routed in release 1.5, the cluster holds 234,270 cells besides the taps,
fill and spare cells, and the 32 SRAMs: eight engines of 24,322 and the top's
own 39,694 (``check-area`` in checks-final-11), against the specification's
about 233,000. The spare cells add 4,176 more, 450 in each engine and 576 in
the top, ties included. The engine comes in under its estimate of 27,000
and the top at 2.3 times its 17,000, for the reasons above and its 2,686
hold buffers (run hold-buffers-1.5; ``runs/top-hold-recovery.rst`` gives
their causes). ``LANES`` stays at 2, the count that the
specification plans. The transform mapping spreads 2,048 points over eight
engines of two lanes, and neither one nor three lanes map (Design review, R4).
The count follows from that design. No logic is added to approach 233,000,
and two lanes meet the period with 1,505 cycles against 1,650.

The cluster die was sized at RTL freeze from the engine outline. Four
engines and three channels of 8.64 µm across need 432.864 µm, which the
sizing rounded up to 432.918 µm (8,017 sites). Two engines and the spine high
need 264.060 µm (978 rows). A 4.32 µm margin on every side gives the die of
441.558 × 272.700 µm. The cluster's floorplan stops with an error when the
engines, channels and spine no longer fit its frozen core. The engines are
placed on the top's tracks, so the channels measure 8.57 to 8.71 µm (run
project-checks-1), within the specification's 12 µm.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Side
     - Ports
   * - west
     - sample input (``s_in_*``), within the spine's height
   * - east
     - result output (``r_out_*``), within the spine's height
   * - south
     - ``core_clk``, ``ring_clk``, resets, ring and power handshake
   * - north
     - scan (``scan_*``)

On the south edge, ``core_clk`` enters within 10 µm of the middle and
``ring_clk`` 20 to 40 µm east of it, so that both trees start equally far
from the spine's two ends. ``core_rst_n`` enters within 40 µm of the west
end, next to the sample input. Its reset synchronizer drives ``s_in_ready``
through one gate, so it is fenced at the west end of the spine. Left to the
pin placer, both pins moved east when the spares changed the placement, and
``s_in_ready`` crossed the die (runs/release-1.3.rst).

Engines route signals on M2 to M5 and their grid on M6. The top routes on M2
to M7 and may cross the engines on M7, though in top-route-7 none crossed
them, 63 µm of pin stubs aside: the spine and the channels carried every
net. M8 and M9 carry VDD,
VDD_SW and VSS.

Power
-----

The engines form one domain on VDD_SW and the top stays on VDD, with VSS
common. Every engine output passes an AND clamp in the top, enabled from
always-on logic. Bumps at 50 µm pitch feed M9: VDD_SW and VSS over the engines
(two rows over each engine row) and VDD and VSS over the spine (one row).
Each bump's 16 µm pad lands on every M9 strap beneath it, and the drop
analysis feeds those straps along the pad's whole height. M8 and M9 carry VDD
across the engines as well, so each rail gets only part of that metal over
them, and the engine's own grid on M6 must spread its current across the
outline.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Spine and channels
     - Over each engine
     - Nets
   * - M9
     - 3.0 µm straps, 12.5 µm pitch
     - the same
     - VDD, VDD_SW, VSS
   * - M8
     - 2.0 µm straps, 12.5 µm pitch
     - 2.0 µm straps, 6.0 µm pitch
     - VDD and VSS; VDD_SW and VSS over the engines
   * - M7
     - 0.544 µm straps, 10.8 µm pitch
     - 0.544 µm straps, 5.4 µm pitch
     - VDD and VSS; VDD_SW and VSS over the engines
   * - M6
     - 0.288 µm straps, 5.4 µm pitch
     - the engine's own pins
     - VDD and VSS; VDD_SW and VSS inside the engines

The straps over the engines are twice as dense as over the spine, because
the engines draw nine tenths of the current (eight times 19.9 mW in run
engine-full-5, against about 16 mW for the top's own cells). Inside the
engine, the program SRAM has M5 straps every 1.08 µm across its eight M4
supply bars, joined to M6, since it draws as much as the bank SRAM through a
seventh of the bars.

The specification allows 3% static drop at 1.25 times the peak workload, which
is 2.4% at the peak itself. That is shared as 0.5% inside the engine and 1.9%
in the top, for each rail and for VSS. The peak is the full-issue window above,
not the run's average, and the power analysis takes its activity from that
window of the testbench's workload run. The analysis takes each SRAM's typical
library power at that activity, about 2.4 mW for the bank and program SRAMs
and 4.8 mW for each data memory, 14.4 mW an engine (estimate). With every SRAM
at the specification's 2.5 mW instead, the engine's worst drop (0.41% at the
program SRAM, run engine-full-16) would be at most 0.43%, because the drop is
linear in the currents and no SRAM's current rises by more than 2.5/2.4.

Clocking
--------

``core_clk`` drives the engines and every top unit except the ring. ``ring_clk``
is asynchronous to it and drives the register ring and the power handshake
flops. Only two-flop synchronizers cross between them. In ``shift``,
``scan_clk`` is applied on both clock ports. Clock gates are integrated gates
whose test enable is ``scan_en``. The SRAMs' clock pins hang on the register
tree, not on a tree of their own.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Interface
     - Budget
     - Note
   * - sample input
     - 765 ps input delay, 765 ps output delay
     - 411 ps left inside, from the mean clock arrival
   * - result output
     - 45% of ``core_clk``
     -
   * - ring and power handshake
     - 50% of ``ring_clk``
     - ``ring_clk`` flops at the south edge
   * - scan
     - 50% of ``scan_clk``
     - ``shift`` only
   * - engine ports, inside the top
     - 65% of ``core_clk`` ahead of each engine input, 70% behind each output
     - the bank port's inputs go straight to the bank SRAM's pins, which need
       its setup and hold time and the hold buffers in front of them

Setup uncertainty is 35 ps and hold uncertainty 8 ps, with 5% OCV, at SS
(0.63 V, 100 °C) and FF.

Resets
------

``core_rst_n`` and ``ring_rst_n`` assert asynchronously and release through a
reset synchronizer in their own domain. Every other flop has a synchronous
reset. ``s_in_ready`` and ``ring_in_ready`` are their ready flops ANDed with the
synchronized reset, so no port takes a transfer while the logic behind it is in
reset.

A core reset alone asserts isolation, holds the engines in reset, keeps the
rail requested and runs the power-on sequence, which ends with RUN at 0. A
ring reset alone never drops the rail, because the ``pwr_req`` flop is reset
only by the core reset's synchronized copy in the ring domain.

Scan
----

Full scan with clock gating. Each engine has four balanced chains, brought to
top ports. The top has six chains, balanced over both its clocks, so
``scan_in`` and ``scan_out`` are 38 bits. The ``ring_clk`` flops fill only
about a quarter of two such chains, so chains 36 and 37 start and end on
``ring_clk`` flops, on which their ports are timed, and carry a band of
``core_clk`` flops in the middle. In shift one clock drives both trees, so
these four joins are ordinary shift paths and need no lock-up latch. No
chain ends on a synchronizer's first stage. While ``scan_mode`` is 1 the
clamps are held open and ``pwr_req`` high, so shift and capture keep both
rails up.

The engines' 32 scan outputs have clamps of their own, which pass only while
``scan_mode`` is 1. The stitching orders flops by place after global
placement, so the flop that ends a chain changes with the layout, and it may
be a data flop that reset does not clear. Through a clamp that is open in
function, such a flop showed an unknown on ``scan_out`` from reset on (run
checks-final-1). In function the scan outputs carry nothing, so they stay at 0
and no rule on the chain's last flop is needed. The top's own six chains end
at its ports through clamps of the same kind, which the scan stitch puts
between each chain's last flop and its port buffer (``scan_out_clamp_32`` to
``scan_out_clamp_37``). Release 1.2 added them by an ECO on the routed top,
and since release 1.3 they are part of the build, so every netlist of the
top from scan insertion on holds all 38 scan outputs at 0 while
``scan_mode`` is 0.

Spare cells
-----------

Both levels carry spare cells, so that a fix found after tapeout can be made
in metal and vias alone. Their kinds follow the fixes that such an ECO is
expected to make. Release 1.2's scan output ECO took an AND gate and a buffer
at each of six ports. A control fix, such as a changed enable or a condition
added to a state register, takes a few two-input gates or an AND-OR and one
or two flip-flops next to the register that it changes. Every group at both
levels is the same:

.. list-table::
   :header-rows: 1
   :widths: 25 30 10 35

   * - Kind
     - Cell
     - Count
     - Typical use
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - polarity of an enable
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - port buffer, long net, hold delay
   * - NAND, NOR, AND
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 2 each
     - enables, qualifiers, clamps
   * - OR
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - merged condition
   * - XOR
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - compare or parity bit
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a mux leg, set and clear terms
   * - flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a new state bit (the kind of 5,498 of the engine's 5,991 flops and
       8,909 of the top's 9,721)
   * - tie-high, tie-low
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - tie every spare input, NAND and AND inputs high and the rest low

A group is 16 spare cells and two ties, 2.10 µm². Its flip-flops have their
clock, data and scan inputs tied, so they are on no clock tree and no scan
chain.

The groups are spread by the logic they can serve. The core is cut into
square tiles, and each tile that holds logic gets a group next to the logic
cell nearest the tile's centre. A group is then added at the farthest logic
cell or clock pin until every logic cell and clock pin lies within a reach of
a group. The clock pins count because the tree builder puts the clock roots
by them after the spares are placed. Both are set in
the level's settings, below the targets of 30 µm (engine) and 50 µm (top)
from a whole group, so that legalization and the cells that the tree and
repair add later leave the final layout within them. The spares are placed
after detailed placement, each in a free place of the rows outside the
SRAMs' pin strips, and stay fixed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Engine
     - Top
   * - tile and reach
     - 20 µm, 24 µm
     - 60 µm, 40 µm
   * - groups
     - 25 (a 5 × 5 grid)
     - 34 (25 tiles and 9 added)
   * - spare cells other than ties
     - 400, 1.64% of 24,322 logic cells
     - 544, 1.37% of 39,621
   * - farthest logic cell from a whole group
     - 20.1 µm
     - 38.2 µm
   * - rail
     - the engine's own, VDD_SW at the cluster
     - always-on VDD

Tiles of 25 µm gave the engine 16 groups, and 7 more were needed for reach,
so the regular grid of 20 µm was kept. The engine's 52.5 µm² of spares raise
its utilization at the floorplan from 52.4% to 52.9%, within the 1-point
tolerance, and the outline does not change. The figures above are from the
release 1.5 build, on the routed layouts (``make check-spares`` in run
checks-final-11).

Power sequence
--------------

Power-off takes effect at a transform boundary. The input accepts the rest of
the current transform, the results leave the east port, the stations block,
isolation and then engine reset assert, and the rail request drops. Power-on
raises the rail request, holds engine reset for at least 16 cycles with the
clock running once the rail is up, releases isolation and unblocks the
stations. RUN stays 0, and you must reload programs and twiddles before you
set it. Gorai-FFTC interfaces (Power control) gives the states and their
order.

Isolation is released only after the engines' synchronous reset has run for
16 cycles with the rail up, so every engine output that reset clears is known
when its clamp opens. An output that reset does not clear must never pass a
clamp in function. The scan outputs are the only such outputs, and their
clamps stay closed unless ``scan_mode`` is 1. The power-cycle simulation on
the final netlists checks every clamp output in every cycle.

Known risks
-----------

- The forwarding loop (result register, forward select, 36-bit add, halving
  select) must close in one cycle at the slow corner.
- Legs 2 and 6 of a shared-memory read cross up to 348 µm of spine through
  narrow channels and a clamp, and must each fit one cycle.
- The sample input leaves 411 ps, 35% of the period.
- The drain sets the period, so any slowdown of the result path shows at once
  in it. The measured period leaves 145 cycles to the specification's 1,650,
  and a receiver that takes a beat in only 80% of the cycles uses them up.
- The engine's utilization is 54.1% after placement and 56.7% after routing
  in run project-checks-1, above the specification's 52%.
- Split M8 and M9 thin the power metal over every engine. With one feed
  point a bump, VDD_SW dropped 6.12% (run top-full-2); the pad-wide feed and
  the denser straps over the engines above took it to 0.87% (run top-ir-2).
- The SRAMs have only abstract and typical views, so the outline, the one-cycle
  SRAM access and the SRAMs' power are estimates.
