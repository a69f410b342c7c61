Gorai-FFTC interfaces
=====================

The cluster ``gorai_fftc`` computes 2,048-point transforms on a stream of
complex samples. Samples enter at the west edge, pass down a chain of eight
engines joined by stage FIFOs, and the results leave at the east edge. Each
engine (``gorai_engine``, instances ``u_engine_0`` to ``u_engine_7``) holds one
bank of the shared memory, which every engine reaches through the top's
crossbar. Software loads programs and twiddles and controls power through a
register ring on a slow clock. The engines sit on a switched rail, and the top
stays on the always-on rail.

This document gives what you see at the ports of the top and of the engine.
The engine's own register map is in ``doc/engine.rst``.

Engines are known by two numbers. The engine number *e* is the instance suffix
and the ring station number. The chain position *p* is the engine's place along
the stage chain. The chain runs through the engines in the order 0, 4, 1, 5, 2,
6, 3, 7, so:

.. list-table::
   :header-rows: 1

   * - Engine *e*
     - Instance
     - Place
     - Position *p*
   * - 0
     - ``u_engine_0``
     - north row, west end
     - 0
   * - 1
     - ``u_engine_1``
     - north row, second from west
     - 2
   * - 2
     - ``u_engine_2``
     - north row, third from west
     - 4
   * - 3
     - ``u_engine_3``
     - north row, east end
     - 6
   * - 4
     - ``u_engine_4``
     - south row, west end
     - 1
   * - 5
     - ``u_engine_5``
     - south row, second from west
     - 3
   * - 6
     - ``u_engine_6``
     - south row, third from west
     - 5
   * - 7
     - ``u_engine_7``
     - south row, east end
     - 7

Every engine instance sits directly under ``gorai_fftc``, so a testbench that
names the top ``dut`` reaches engine *e* as ``dut.u_engine_e``. The transform
mapping, the crossbar's bank index and the stage FIFO index all use *p*. The
top ties each engine's ``ctl_position`` to its *p*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 1,176 ps
     - engines, sample input, stage FIFOs, crossbar, result output, power
       sequencer, core side of the ring stations
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - register ring, power handshake flops

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain, so the logic behind it leaves reset at the second rising edge of its
clock after the release. The gate of ``s_in_ready`` and the ring input buffer
behind ``ring_in`` each have a synchronizer of their own beside their ports, so
that the ready ports do not wait for the wide reset trees. These copies can
release one cycle apart from the main ones. Every other flop has a synchronous
reset.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``s_in_data``
     - in
     - 64
     - core
     - two input samples
   * - ``s_in_valid``
     - in
     - 1
     - core
     - ``s_in_data`` holds a beat
   * - ``s_in_ready``
     - out
     - 1
     - core
     - the cluster takes a beat at this edge
   * - ``r_out_data``
     - out
     - 64
     - core
     - two result samples
   * - ``r_out_valid``
     - out
     - 1
     - core
     - ``r_out_data`` holds a beat
   * - ``r_out_ready``
     - in
     - 1
     - core
     - the receiver takes a beat at this edge
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ``ring_in_data`` holds a frame
   * - ``ring_in_data``
     - in
     - 64
     - ring
     - ring frame in
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - the cluster takes a frame at this edge
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ``ring_out_data`` holds a frame
   * - ``ring_out_data``
     - out
     - 64
     - ring
     - ring frame out
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - the next device takes a frame at this edge
   * - ``pwr_req``
     - out
     - 1
     - ring
     - switched rail requested
   * - ``pwr_ack``
     - in
     - 1
     - async
     - switched rail is up
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable
   * - ``scan_in``
     - in
     - 38
     - scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 38
     - scan
     - scan chain outputs

Every valid/ready port pair uses the same rule: a transfer happens at a rising
edge of its clock at which both valid and ready are 1. The sender must hold
data and valid until the transfer. No port takes a transfer while the logic
behind it is in reset, because ``s_in_ready``, ``r_out_valid``,
``ring_in_ready`` and ``ring_out_valid`` are each gated by their domain's
synchronized reset, which falls as soon as the reset input is asserted.

Sample input
------------

A transform is 1,024 beats of 2,048 samples *x[0]* to *x[2047]* in natural
order. Beat *i* of a transform carries *x[2i]* in bits 31:0 and *x[2i+1]* in
bits 63:32. A sample holds the in-phase part I in its bits 15:0 and the
quadrature part Q in bits 31:16, each as a 16-bit two's complement number. No
signal marks the start of a transform. The cluster counts beats, and every
1,024th beat ends a transform.

``s_in_ready`` comes from a flop at the west edge, ANDed with the core
domain's synchronized reset. It is 1 only when all of these hold:

- the core domain is out of reset;
- the engines are powered (power state ON or DRAIN, see `Power control`_);
- the RUN bit of CTRL is 1;
- no abort is in progress;
- the west buffer has room;
- fewer than seven taken transforms still owe results (a limit that steady
  streaming never reaches);
- no power-off request is waiting for the transform boundary, or the current
  transform is not yet complete.

A power-off request lets the current transform finish. Once its last beat has
been taken, ``s_in_ready`` stays 0. If the request arrives while no transform
is partly received, ``s_in_ready`` falls at once, except that a beat taken in
the cycle the request is seen starts a transform, which is then accepted to its
end. Near a boundary ``s_in_ready`` can drop for one cycle and rise again while
the cluster decides whether the last beat was taken.

Clearing RUN drops ``s_in_ready`` within two cycles, in the middle of a
transform if need be. A partial transform then waits until RUN is set again or
until software aborts it.

With the source streaming back to back and the chain not stalled, the input
takes one beat per cycle.

The top re-pairs every row of 16 samples (8 beats, row *m* holds
*x[16m]* to *x[16m+15]*) into 8 chain words, one for each chain position. The
word for position *p* carries *x[16m+p]* in bits 31:0 and *x[16m+p+8]* in bits
63:32. The words go down the chain in the order *p* = 0 to 7, tagged as input
words, and the word for *p* = 7 of row 127 is marked as the transform's last.

Abort
~~~~~

Writing 1 to CTRL.ABORT ends a partial transform, for a source that stopped in
the middle of one. ``s_in_ready`` falls within two cycles. Beats taken before it
falls belong to the aborted transform. The top then fills the transform with
zero beats up to its 1,024th beat, lets it run through the engines, and drops
its 1,024 result beats at the east edge instead of sending them. CTRL.ABORT
reads 1 until the last zero beat has been inserted, and ``s_in_ready`` then
rises again under the rules above. TRANSFORMS.DROPPED counts the dropped
transform. If no transform is partly received, an abort does nothing and
CTRL.ABORT clears within three cycles. An abort never drops a complete
transform: if the beats taken before ``s_in_ready`` falls complete it, the
abort does nothing.

Result output
-------------

Every transform gives 1,024 result beats, *X[k]* = DFT(*x*)[*k*] / 2048 as
``model/transform.py`` computes it bit for bit. The results leave column by column, so that they
can leave as soon as each engine finishes a column pair. Beat
*r* = 128 *j* + 8 *k2* + *p* (*j* = 0 to 7, *k2* = 0 to 15, *p* = 0 to 7)
carries *X[16j + 2p + 128k2]* in bits 31:0 and *X[16j + 2p + 1 + 128k2]* in bits
63:32, with the same sample format as the input. Transforms leave in the order
they came in, and the results of one transform never mix with those of the
next.

``r_out_valid`` and ``r_out_data`` come from a two-entry register at the east
edge, and ``r_out_ready`` goes to a flop there. You can hold ``r_out_ready`` at
0 for as long as you like, and no beat is lost or repeated. With
``r_out_ready`` held at 1 the port sends one beat per cycle while the result
output holds results (its two-entry register and four-entry FIFO).

The result output counts transforms: TRANSFORMS.DELIVERED rises when the
1,024th beat of a transform leaves the port. A beat that reaches the east end
tagged as an input word cannot occur in correct operation. If it does, the
beat is discarded and ERRORS.RESULT_TAG is set.

Register ring
-------------

The ring carries 64-bit frames on ``ring_clk``. A frame enters at
``ring_in``, passes a two-entry input buffer and then nine stations in the
order 0, 1, ..., 7, 8, each with one frame register, and leaves at
``ring_out``. Station *e* (0 to 7) reaches engine *e*'s register port. Station 8
is the cluster control station.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Values
   * - 63:62
     - kind
     - 0 read request, 1 write request, 2 response, 3 reserved
   * - 61:60
     - status
     - in responses: 0 ok, 1 blocked, 2 no such register. Send 0 in requests.
   * - 59:56
     - station
     - 0 to 7 engine station, 8 cluster control, 15 broadcast write to all
       engine stations, others are not used by this cluster
   * - 55:48
     - tag
     - returned unchanged
   * - 47:32
     - address
     - register address within the station
   * - 31:0
     - data
     - write data, or read data in a read response

A station owns a request frame whose station field is its own number, and the
engine stations also own a broadcast write (station 15). A station holds the
frame it owns, and so stalls the ring behind it, until the access is done. It
then replaces the frame with its response and sends it on. A response keeps the
station, tag and address fields of the request. Its data field holds the
register value for a read that returns status 0 and otherwise the request's
data unchanged. Every frame that no station owns, including responses, kind 3
frames and requests for stations 9 to 14, passes through unchanged. Frames
leave in the order they entered.

An engine station passes address bits 11:0 to the engine's ``cfg_req_addr``.
If bits 15:12 are not 0 the station answers at once with status 2 and does not
touch the engine. The engine answers every 12-bit address (see
``doc/engine.rst``).

A broadcast write stops at each engine station in turn. Each station writes its
engine, or skips it when blocked, and sends the frame on still as a broadcast
request. A blocked station sets the frame's status to 1, and a station that
finds address bits 15:12 not 0 sets it to 2, which takes precedence. Station 8
then turns the frame into the response with the status it carries, so a
broadcast response with status 0 means that all eight engines took the write.
Station 8 answers a broadcast read with status 2.

A station reaches its engine or the cluster registers through a four-phase
request and acknowledge handshake with two-flop synchronizers on both sides.
The frame register holds the address and data stable while the request is
raised, and the core side samples them once it has seen the request. The core
side holds read data and status stable while its acknowledge is raised.

``ring_in_ready`` comes from a flop ANDed with the ring domain's synchronized
reset. A frame that no station owns leaves ``ring_out`` 10 ``ring_clk`` edges
after the edge that took it at ``ring_in``, when ``ring_out_ready`` is held at
1. An access to the cluster registers, or to an engine that answers within a
few core cycles, adds about 4 ``ring_clk`` cycles, so a read response leaves
about 14 edges after its request entered. The exact figure moves by a cycle
with the phase of the two clocks. A station starts its next access only after
the handshake of the previous one has returned to zero, about 3
``ring_clk`` cycles after the response left it. A frame that meets a busy
station waits in that station's frame register and stalls the frames behind
it.

Blocked stations
~~~~~~~~~~~~~~~~

While the engines are off, or being powered off or on, the power sequencer
holds every engine station's block flag. A blocked station answers each new
access to its engine at once with status 1 and never touches the engine.
Status 2 for address bits 15:12 not 0 takes precedence, as in a broadcast. An
access that was already in progress when the flag rose completes normally,
and only then does the station acknowledge the block. The cluster station is
never blocked.

Cluster control registers (station 8)
-------------------------------------

Addresses are word addresses. Every access is 32 bits. An address that is
not in the table returns status 2 and has no effect. A write to a read-only
register returns status 0 and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Register
     - Access
     - Contents
   * - 0x0000
     - CTRL
     - RW
     - run and power commands
   * - 0x0001
     - STATUS
     - RO
     - power state, station and engine flags
   * - 0x0002
     - ERRORS
     - RW1C
     - engine errors and sticky top errors
   * - 0x0003
     - TRANSFORMS
     - RO
     - transform counts
   * - 0x0004
     - POSITION
     - RO
     - chain position of each engine, 0x00F59D10

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Function
   * - 0
     - RUN
     - 1 lets the input accept beats and lets the engines start transforms.
       Reset value 0. A write of 1 sets RUN only in power state ON, and
       elsewhere leaves a RUN of 0 unchanged. A write of 0 clears it in any
       state. The power-off sequence clears RUN when its drain ends.
   * - 1
     - POWER_OFF
     - Write 1 to request power-off. Reads 1 until power state OFF is reached.
   * - 2
     - POWER_ON
     - Write 1 to request power-on. Reads 1 until power state ON is reached,
       and also after a core domain reset, which starts a power-on.
   * - 3
     - ABORT
     - Write 1 to abort a partial transform. Reads 1 until the abort is done.
       A write of 1 while ABORT reads 1 has no further effect.
   * - 31:4
     -
     - read 0, writes ignored

Writing 0 to bits 3:1 has no effect. A power-on request written during the
power-off sequence (states DRAIN to RAIL_DOWN) is held and runs once the state
is OFF. A power-off request written during the power-on sequence (states
RAIL_UP to UNBLOCK) is held and runs once the state is ON. A power-on request
in state ON and a power-off request in state OFF clear themselves in the next
cycle.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Name
     - Function
   * - 3:0
     - POWER_STATE
     - power sequencer state, see `Power control`_
   * - 4
     - ABORTING
     - an abort is in progress
   * - 5
     - INPUT_IDLE
     - no partial transform is held at the input
   * - 7:6
     -
     - 0
   * - 15:8
     - BLOCKED
     - bit 8 + *e*: station *e* acknowledges its block flag
   * - 23:16
     - BUSY
     - bit 16 + *e*: engine *e*'s ``ctl_busy``
   * - 31:24
     - DRAINED
     - bit 24 + *e*: engine *e*'s ``ctl_drained``, 0 from the start of a
       transform's phase 2 until all 128 of its result words have been read
       from the bank, 1 otherwise and after reset

BUSY and DRAINED pass the isolation clamps, so they read 0 while the engines
are isolated. DRAINED rises when the engine has read its last result word, which
can then still be in the engine's drain buffer or on its way to the east port.

ERRORS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Name
     - Function
   * - 7:0
     - ENGINE_ERROR
     - bit *e*: engine *e*'s ``ctl_error``, read only. Clear it in the engine.
   * - 8
     - RESULT_TAG
     - an input word reached the result output. Write 1 to clear.
   * - 9
     - BANK_RESPONSE
     - a bank's ``smb_rsp_valid`` differed from the read the crossbar
       expected in that cycle while the clamps were open. Write 1 to clear.
   * - 10
     - RESULT_LAST
     - the last flag from chain position 7 was not on the 1,024th result
       beat of a transform. Write 1 to clear.
   * - 31:11
     -
     - 0

TRANSFORMS
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Name
     - Function
   * - 15:0
     - DELIVERED
     - transforms whose 1,024th result beat left the east port, modulo 2^16
   * - 31:16
     - DROPPED
     - aborted transforms whose results were dropped, modulo 2^16

Both counts are cleared only by the core domain reset.

POSITION
~~~~~~~~

Bits 3 *e* + 2 to 3 *e* hold the chain position of engine *e*.

Power control
-------------

The power sequencer runs on ``core_clk`` in the always-on domain. It drives
isolation, engine reset, the station block flags and the rail request.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - State
     - What happens
   * - 0
     - OFF
     - rail request low, engines isolated and in reset, stations blocked
   * - 1
     - RAIL_UP
     - rail requested, waiting for ``pwr_ack`` high
   * - 2
     - ENGINE_RESET
     - engines held in reset for 16 cycles with the clock running
   * - 3
     - RELEASE
     - engine reset released, isolation released after 2 cycles
   * - 4
     - UNBLOCK
     - block flags cleared, waiting until no station acknowledges a block
   * - 5
     - ON
     - normal operation
   * - 6
     - DRAIN
     - input stops at the transform boundary, waiting for the results
   * - 7
     - BLOCK
     - block flags raised, waiting for all eight acknowledges
   * - 8
     - ISOLATE
     - isolation asserted, then engine reset, one cycle each
   * - 9
     - RAIL_DOWN
     - rail request low, waiting for ``pwr_ack`` low

Power-off
~~~~~~~~~

Write CTRL.POWER_OFF = 1 in state ON. The sequencer enters DRAIN, and the input
accepts the rest of the current transform, then holds ``s_in_ready`` at 0. DRAIN
ends when no partial transform is held at the input, every transform taken has
left the east port (or been dropped), and the east register is empty. If
RUN is 0 during DRAIN, the drain ends at once and the transforms still inside
the cluster are lost. If the source stopped in the middle of a transform, write
CTRL.ABORT = 1 as well, or the drain waits for the missing beats.

When DRAIN ends, RUN is cleared and BLOCK raises the eight block flags. Each
station finishes an access in progress and acknowledges. With no access in
progress BLOCK lasts about three ``ring_clk`` cycles (23 core cycles in the unit
test). After all eight acknowledges, isolation is asserted (ISOLATE), engine
reset follows one cycle later and the rail request one cycle after that.
``pwr_req`` falls at the third ``ring_clk`` edge after the sequencer drops its
request. The sequencer enters OFF once it sees ``pwr_ack`` low, two
``ring_clk`` edges and two ``core_clk`` edges after ``pwr_ack`` falls.

Power-on
~~~~~~~~

Write CTRL.POWER_ON = 1 in state OFF. ``pwr_req`` rises at the third
``ring_clk`` edge after the sequencer raises its request. ``pwr_ack`` passes a
two-flop synchronizer on ``ring_clk`` at the south edge and another on
``core_clk``, so the sequencer sees it two ``ring_clk`` edges and two
``core_clk`` edges after it rises. The engines then stay in reset for 16 more
cycles with the clock running (ENGINE_RESET). The sequencer releases engine
reset, and the engines' ``core_rst_n`` rises one cycle later. Isolation is
released two cycles after the sequencer released reset (RELEASE), and the block
flags are cleared in the next cycle. UNBLOCK lasts until every station has
dropped its acknowledge, about three ``ring_clk`` cycles (24 core cycles in
the unit test). The state is then ON with RUN at 0. Program memory, twiddles
and data were lost while the engines were off, so you must reload them over the
ring before you set RUN.

Resets
------

A reset of the core domain alone (``core_rst_n``) asserts isolation, holds the
engines in reset, keeps the rail requested and clears RUN, the pending
requests, the counters and the sticky errors. Everything in flight in the
core domain is lost: beats in the input buffer, the stage FIFOs and the result
output. When the reset is released the sequencer starts in RAIL_UP and runs the
power-on sequence. The handshake flops at the south edge were reset with the
core domain, so the sequencer sees ``pwr_ack`` about four ``ring_clk`` cycles
after the release, and reaches ON with RUN at 0 about 45 ``core_clk`` cycles
later. ``s_in_ready`` stays 0 until software sets RUN, and rises one
``core_clk`` cycle after RUN becomes 1. An engine access in progress at the
reset is answered with status 1. A cluster station access in progress at the
reset is performed after the reset ends.

A reset of the ring domain alone (``ring_rst_n``) clears the input buffer, the
stations and every frame in them. Frames inside the ring are lost. An engine
access that had already reached the engine completes there, but its response
is lost. The rail is never dropped, because the ``pwr_req`` flop is reset only
by the core reset's synchronized copy in the ring domain (to 1). The power
sequencer and the core domain keep running. ``ring_in_ready`` rises at the
second ``ring_clk`` edge after ``ring_rst_n`` is released, so the first frame
can be taken at the third edge, and is then handled like any other.

Scan and test mode
------------------

``scan_in[4e+k]`` and ``scan_out[4e+k]`` are engine *e*'s scan chain *k*.
The engine outputs pass through clamps of their own, which pass only while
``scan_mode`` is 1, so ``scan_out[31:0]`` is 0 in functional operation.
``scan_in[35:32]`` and
``scan_out[35:32]`` are the top's four ``core_clk`` chains and
``scan_in[37:36]`` and ``scan_out[37:36]`` its two chains that start and end
on ``ring_clk`` flops, with ``core_clk`` flops in their middle. The
top's chains are stitched after synthesis, so in the RTL these inputs are not
read and these outputs are 0. In the netlist each top chain ends on its
``scan_out`` port through an AND gate of its own, enabled by ``scan_mode``
in the always-on top next to the port, which the scan stitch places
(``flow/scan_stitch.tcl``). So
``scan_out[37:32]`` is 0 in functional operation in the netlist as in the
RTL, from the first cycle of reset on, and shows the chain's last flop only
while ``scan_mode`` is 1. ``scan_en`` goes to every engine.

While ``scan_mode`` is 1 the clamps are held open and ``pwr_req`` is held at 1
in always-on logic, whatever the isolation and rail request flops hold, so that
shift and capture keep both rails up and every engine chain readable. Hold
``scan_mode`` at 0 in functional operation.

Engine ports
------------

Every engine port is on ``core_clk``. Every engine output comes from a flop and
passes through an AND clamp in the top, which forces it to 0 while isolation is
asserted. Every engine input goes to a flop or a macro pin inside the engine.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the power sequencer (registered)
   * - ``ctl_position``
     - in
     - 3
     - chain position *p*, a constant
   * - ``ctl_run``
     - in
     - 1
     - transforms may start: CTRL.RUN and state ON or DRAIN, registered
   * - ``ctl_join``
     - in
     - 1
     - another engine whose ``ctl_stop`` is 1 has started a transform that
       this engine has not, registered (see below)
   * - ``ctl_drained_all``
     - in
     - 1
     - AND of the eight ``ctl_drained`` outputs, registered
   * - ``ctl_busy``
     - out
     - 1
     - a transform is in progress in this engine
   * - ``ctl_drained``
     - out
     - 1
     - 1 after reset. Falls in the cycle after phase 2 of a transform starts
       and rises in the cycle after the last of that transform's 128 drain
       reads has returned.
   * - ``ctl_error``
     - out
     - 1
     - sticky program fault
   * - ``ctl_stop``
     - out
     - 1
     - the CONTROL stop bit
   * - ``cfg_req_valid``
     - in
     - 1
     - register access, held until ``cfg_rsp_valid``
   * - ``cfg_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_req_addr``
     - in
     - 12
     - register address
   * - ``cfg_req_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - one-cycle pulse, access done
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - read data, valid with ``cfg_rsp_valid``
   * - ``smm_req_valid``
     - out
     - 1
     - shared-memory request
   * - ``smm_req_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``smm_req_exchange``
     - out
     - 1
     - the write is an exchange write
   * - ``smm_req_bank``
     - out
     - 3
     - target bank, the chain position of the owning engine
   * - ``smm_req_addr``
     - out
     - 8
     - word address in the bank
   * - ``smm_req_wdata``
     - out
     - 64
     - write data
   * - ``smm_req_credit``
     - in
     - 1
     - one-cycle pulse returns one request credit
   * - ``smm_rsp_valid``
     - in
     - 1
     - read data returns, in request order
   * - ``smm_rsp_rdata``
     - in
     - 64
     - read data
   * - ``smb_req_valid``
     - in
     - 1
     - bank access from the crossbar
   * - ``smb_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``smb_req_exchange``
     - in
     - 1
     - exchange write
   * - ``smb_req_addr``
     - in
     - 8
     - word address
   * - ``smb_req_wdata``
     - in
     - 64
     - write data
   * - ``smb_rsp_valid``
     - out
     - 1
     - read data from the bank's output flop
   * - ``smb_rsp_rdata``
     - out
     - 64
     - read data
   * - ``fifo_in_valid``
     - in
     - 1
     - chain word from stage FIFO *p*
   * - ``fifo_in_data``
     - in
     - 64
     - chain word
   * - ``fifo_in_result``
     - in
     - 1
     - 1 result beat, 0 input word
   * - ``fifo_in_last``
     - in
     - 1
     - last word or beat of a transform
   * - ``fifo_in_ready``
     - out
     - 1
     - registered ready, see `Chain links`_
   * - ``fifo_out_valid``
     - out
     - 1
     - chain word to stage FIFO *p* + 1, or to the result output at *p* = 7
   * - ``fifo_out_data``
     - out
     - 64
     - chain word
   * - ``fifo_out_result``
     - out
     - 1
     - 1 result beat, 0 input word
   * - ``fifo_out_last``
     - out
     - 1
     - last word or beat of a transform
   * - ``fifo_out_ready``
     - in
     - 1
     - registered ready of the next FIFO
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 4
     - four scan chains
   * - ``scan_out``
     - out
     - 4
     - four scan chains, 0 in the RTL

Start and join
~~~~~~~~~~~~~~

The top keeps a start parity for each engine, which flips in the cycle after
the engine's clamped ``ctl_busy`` rises and resets with the engines. No engine
gets more than one transform ahead of another, because every transform's
exchange needs all eight engines, so two engines whose parities differ are one
transform apart. The top registers ``ctl_join`` of engine *k* as the OR, over
every other engine *j*, of ``ctl_stop`` of *j* and a parity of *j* that
differs from that of *k*. A stopped engine that starts through ``ctl_join``
sees it fall two cycles after its ``ctl_busy`` rises, while it is busy, so one
join starts one transform. ``ctl_join`` of an engine that is ahead can be 1 as
well, which has no effect while that engine is busy. How software uses the
stop bits is given in ``doc/engine.rst``, Stopping the engines.

Register port
~~~~~~~~~~~~~

The station raises ``cfg_req_valid`` with the access and holds all ``cfg_req_``
signals until the engine answers with a one-cycle ``cfg_rsp_valid``.
``cfg_req_valid`` falls at the edge after the pulse, so it is still 1 in the
cycle of the pulse, and it stays 0 for at least one cycle before the next access.
The engine must answer each access exactly once, so it takes a new access only
after it has seen ``cfg_req_valid`` at 0. Only one access is outstanding per
engine. The top raises ``cfg_req_valid`` only while the engine is out of reset
and not isolated. The engine's register map, and which accesses it refuses
while a transform runs, are given in ``doc/engine.rst``.

Chain links
~~~~~~~~~~~

Every chain link, from a stage FIFO to an engine and from an engine to the
next stage FIFO or the result output, uses the same flow control, which
differs from the rule at the top's ports. Ready is a flop and acts one cycle
late. A word moves at the end of a cycle in which valid is 1 and ready was 1 in
the cycle before. Each side keeps a copy of ready from the cycle before, so no
path runs from ready to valid within a cycle.

If your testbench drives or stands in for one side of a link, follow the same
rule:

- As the sender, hold the word and valid until the end of a cycle in which
  valid is 1 and the receiver's ready was 1 in the cycle before. A stage FIFO
  holds its head this way until it sees the engine's ready.
- As the receiver, take the word at the end of such a cycle and in no other. A
  stage FIFO takes a word only if its ready was 1 in the cycle before.
- As the receiver, keep ready at 1 only while you have room for two more
  words, because a word can still move in the cycle in which ready falls.

For example, if the receiver's ready is 1 in cycle 4 and 0 from cycle 5 on, a
word with valid in cycle 5 moves at the end of cycle 5, and a word with valid
in cycle 6 waits.

The top's stage FIFO *k* takes chain words from the engine at position *k* - 1
(from the sample input for *k* = 0) and feeds the engine at position *k*. Each
holds four 66-bit entries (data, result tag, last) in flops. Its head drives the
engine's ``fifo_in_`` signals, and ``fifo_in_valid`` is 1 whenever the FIFO is
not empty. The engine sees ``fifo_in_`` through its own input flops, one cycle
later, and judges each word by its ready of the cycle before the word was
offered. With both neighbours free, a link carries one word per cycle. The
result output behind position 7 takes words by the same rule into its own
four-entry FIFO.

Shared memory
-------------

The crossbar connects the eight ``smm_`` master ports to the eight ``smb_`` bank
ports. Master *p* and bank *p* both belong to the engine at chain position *p*.

An engine starts with 4 credits and spends one on every request. The top keeps,
for each master, a request register and an in-order queue behind it, which
together hold the 4 requests that the credits allow. It returns the credit
with a one-cycle ``smm_req_credit`` pulse in the cycle after the request has
been granted its bank. A master that sends a request without a credit
overwrites a queued request.

Every bank serves at most one request per cycle. Each master offers only the
oldest request it holds, so a master's requests reach the banks in its own
order. Writes are posted and return nothing. A read returns its data with a
one-cycle ``smm_rsp_valid``, and the reads of one master return in the order it
issued them.

Read latency without contention is exactly 7 cycles: a read whose
``smm_req_valid`` shows in cycle *c* returns with ``smm_rsp_valid`` in cycle
*c* + 6, and the engine has the data in its input flop from cycle *c* + 7. The
seven registers are the top's request register, the bank-side register that
drives ``smb_req_``, the bank SRAM's input, the engine's bank output flop that
drives ``smb_rsp_``, the top's return register after the clamp, the master-side
register that drives ``smm_rsp_``, and the engine's input flop. Each cycle a
request waits in its queue adds one cycle. The engine must answer every bank
read with ``smb_rsp_valid`` exactly two cycles after ``smb_req_valid``.

Requests that meet on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a round-robin pointer, which is 0 after reset. In each cycle the
bank grants the first master, in the order pointer, pointer + 1, ..., 7, 0, ...,
whose oldest request targets the bank. After a grant to master *m* the pointer
moves to *m* + 1 (modulo 8). A bank that grants nothing keeps its pointer. The
others wait in their queues and compete again in the next cycle, so no master
waits more than 7 grants of one bank.

When a read and a write from two masters target the same word of one bank in
the same cycle, the grant order decides. If the write is granted first the read
returns the new data, and if the read is granted first it returns the old data.
Two writes to one word leave the data of the one granted last. Requests of a
single master to one word take effect in its own order.

After a full drain the engines' traffic has stopped when the power sequencer
isolates them. A drain that RUN 0 ends isolates them with bank reads in
flight. Those reads are lost with the transforms, and because the clamps are
closed when their answers are due, they do not set BANK_RESPONSE. The sample
input, the stage FIFOs, the crossbar and the result output (except its
counters) are reset with the engines, two cycles after isolation and long
before the rail falls, so that both sides start empty after every power-on.
All engines share one switched domain, so in functional operation a request
can never target an engine that is off.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two masters on one bank in one cycle
     - round-robin grant, see `Requests that meet on one bank`_
   * - a ring access and a power-off request
     - an engine access that reached its station before the block flag
       completes with status 0; every later one gets status 1
   * - a ring access to an engine that is off
     - status 1, the engine is not touched
   * - a broadcast write while some engines are blocked
     - the unblocked engines take the write, the response has status 1
   * - a power-off request in the middle of a transform
     - the transform is accepted to its end and its results leave before the
       engines go off
   * - an abort and a power-off request together
     - the partial transform is padded and dropped, then the power-off runs
   * - a power-on request during power-off, or the reverse
     - held, and run after the current sequence ends
   * - POWER_ON and POWER_OFF in one CTRL write
     - each follows its rule for the current state, so from ON the cluster
       powers off and from OFF it powers on
   * - a CTRL write of RUN = 1 outside state ON
     - ignored, RUN stays 0
