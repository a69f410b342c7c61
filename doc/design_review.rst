Design review
=============

Each finding is a fault in the plan that a concrete case shows. The table
gives the case, the fix now in the plan (or the reason for none) and the check
that covers it. Findings R1 to R10 and A1 and A2 come from the review of the
plan before design work. C1 to C6 come from working the plan's own cases
through, M1 and M2 from the cycle model, and S1 from the power-cycle
simulation on the final netlists, which changed the top's clamps after RTL
freeze. S2 comes from comparing the top's netlist with its RTL at the scan
outputs. Release 1.2 fixed it by an ECO on the routed top, and release 1.3
builds the fix into the scan stitch.

The checks are named by what runs them. ``bench: test=NAME`` is a run of the
cluster testbench, and every one named here passes in Verilator and in the
simulator (Verification, Results). ``engine: NAME`` is a run of the engine's
development tests (``tests/engine/run.sh``), which all pass. ``model: cycle.py``
is the cycle model, which passes as built and fails with each fault option
named. ``run: NAME`` is a run recorded in ``runs/``.
``signoff --early`` is the early sign-off run of both levels, which passed its
lock, placement, exceptions, constrained and sdc checks and left the rest to
the full run. A check marked (planned) has not run, and a check that fails
says so.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1. The exchange piles onto one bank
     - Every engine runs the same loops, so in any cycle all eight write the
       same column, which lies in one bank. The transpose then takes about
       1,024 cycles. With every engine in the same order the cycle model
       gives a 541-cycle stage 7 and a period of 1,960 cycles.
     - high
     - The exchange overlaps stage 7 at one word a cycle per engine, every
       word goes to the bank that reads it in phase 2, and the engine at
       position *p* starts stage 7 at bank *p* and moves to the next bank with
       every butterfly.
     - model: cycle.py (``--fault no-rotation`` fails); bench: test=workload;
       bench: test=contention
   * - R2. Results cannot leave after phase 1
     - A lane has 32 free samples, so about 724 of the 1,024 result beats
       must leave in the 754 cycles between one phase 1 and the next. The
       period becomes about 1,780 cycles.
     - high
     - Phase 2 writes the results over their inputs in the bank, and each
       engine drains them into the chain while the next transform runs.
     - model: cycle.py; bench: test=workload
   * - R3. A one-entry east register halves the result rate
     - Position 7 registers its ready, so it sees a stall a cycle late. With
       one entry it must wait a cycle after each beat, and 1,024 beats take
       2,048 cycles.
     - high
     - Every chain link uses a registered ready that leaves room for the
       words in flight. A four-entry result FIFO and a two-entry east
       register follow position 7.
     - bench: test=backpressure; model: cycle.py
   * - R4. The mapping only works at two lanes
     - At three lanes 2,048 points do not divide over 24 lanes. At one lane a
       256-point phase 1 and its twiddles do not fit one data memory.
     - medium
     - ``LANES`` is 2. Any other value needs a new mapping, memory plan and
       review. The first synthesis gave 19,025 cells, and the plan sizes the
       outline from that count.
     - run: engine-place-c172638
   * - R5. Power-off in mid-transform deadlocks
     - The request arrives after beat 600 of 1,024. Input stops at once, no
       lane can finish phase 1 and the drain waits forever.
     - high
     - The request takes effect at a transform boundary. The input accepts
       the rest of the transform and the drain waits for its results. An
       abort bit pads a partial transform and drops its results.
     - bench: test=power_cycle; bench: test=power_abort; run:
       checks-final-3 (power cycle on the signed-off netlists)
   * - R6. A ring access racing power-off hangs the ring
     - A read of engine 3 is forwarded as isolation and engine reset assert.
       The clamped acknowledge never comes, the ring stalls and the power-on
       write never reaches the cluster.
     - high
     - Each station gets a block flag through a synchronizer, finishes the
       access in progress and answers later ones with status 1. Isolation
       waits for all eight acknowledges, and the flags clear only after
       isolation is released.
     - bench: test=power_cycle
   * - R7. Scan shift toggles the clamps and the rail request
     - The isolation and rail request flops are on a top chain. In shift the
       clamps force all 32 engine scan outputs to 0 and ``pwr_req`` can
       drop VDD_SW.
     - high
     - ``scan_mode``, held at 1 for a test session, holds the clamps open
       and ``pwr_req`` high in always-on logic.
     - run: checks-final-3 (scan shift on the signed-off netlists, with
       ``pwr_req`` high and every clamp open in test mode)
   * - R8. The west port takes a beat as reset asserts
     - ``core_rst_n`` falls between two edges while ``s_in_valid`` is 1. The
       ready flop still shows 1, the source counts the beat, and the skid
       register is reset at that edge.
     - medium
     - ``s_in_ready`` is the ready flop ANDed with the synchronized reset,
       which asserts at once. ``ring_in_ready`` follows the same rule.
     - bench: test=core_reset; bench: test=ring_reset
   * - R9. The power handshake budget cannot be constrained
     - ``pwr_req`` and ``pwr_ack`` are budgeted on ``ring_clk`` but launched
       and captured on ``core_clk``. Asynchronous clock groups time nothing,
       and without them the nearest edges are 8 ps apart.
     - medium
     - Both ports have a ``ring_clk`` flop at the south edge, and only
       synchronizers cross to ``core_clk``.
     - signoff --early; run: top-place-c172638 (every end met at SS with
       ideal clocks); run: top-full-7 (slack and crossings met in func,
       func_off and shift at every corner)
   * - R10. Peak power is the run's average
     - The sustained workload issues in about 85% of its cycles, so a design
       that measures 2.4% on the average can exceed 3% at 1.25 times the
       peak.
     - medium
     - The power analysis takes its activity from the full-issue window, in
       which all 16 lanes issue every cycle while the drain runs. The bench
       prints the window's bounds. The split stays 0.5% for the engine and
       1.9% for the top at 1.0 times the peak.
     - model: cycle.py; bench: test=workload (prints the window); run:
       engine-full-7 and top-full-7 (power and drop over the window, and
       ``check-ir`` in checks-final-3 at 1.25 times)
   * - A1. ``s_in_ready`` has no time left after clock tree insertion
     - None. The port budget counts from the mean clock arrival at the
       registers, so insertion delay is not charged against the 411 ps.
     - high as reported, answered without a change
     - A short unbalanced clock branch would break the port-register skew
       limit of 5% or 30 ps. The skid and ready flops stay at the west edge
       on the balanced tree, and placed timing at the slow corner decides.
     - run: top-place-c172638 (``s_in_ready`` met by 94 ps with ideal
       clocks); run: top-full-7 (the sample ports met at every corner with
       the built tree)
   * - A2. The engine cell ceiling allows more than the outline holds
     - None. The outline is sized from the measured count at RTL freeze.
     - medium as reported, answered without a change
     - The ceiling stays at twice the estimate because synthesis settings
       alone move the count by half. The floorplan script holds engine
       utilization to 52%.
     - run: engine-place-c172638 (floorplan check passed at 52.3% with the
       taps); run: checks-final-3 (``check-area`` passes at 52.4% at the
       floorplan, the measure that the specification's 52% sets; placement
       and routing add repair and clock cells on top)
   * - C1. Stage 7 needs the exchange area before the results have left it
     - The results of a transform fill the exchange area at the end of its
       phase 2, and stage 7 of the next transform writes the same words
       about 780 cycles into that transform. Row-major results can only
       start to leave after the last column, and 1,024 beats need at least
       1,024 cycles. With a stage 7 that does not wait, the cycle model
       finds 336 overwritten or stale bank words at full rate and 12,177 with
       ``r_out_ready`` at 50%.
     - high
     - Results leave in column-major order, so each engine drains a column
       pair as soon as it is written. Stage 7 starts only when
       ``ctl_drained_all`` shows every bank drained.
     - model: cycle.py (``--fault no-drain-interlock`` fails); bench:
       test=workload; bench: test=backpressure
   * - C2. The last transform never leaves, so power-off hangs
     - If the drain runs only during the next transform's phase 1, the last
       transform before a pause stays in the banks, and the power-off drain
       waits for it forever.
     - high
     - The drain runs whenever results are in the bank and never waits for
       the next transform.
     - bench: test=lone_transform; bench: test=power_cycle
   * - C3. Phase 2 reads exchange words not yet written
     - An engine that starts stage 7 late still writes into every bank. The
       owner of a bank that starts phase 2 at the end of its own stage 7
       reads those words before they land.
     - high
     - Each bank counts the exchange writes that land in it, and phase 2
       waits until all 128 have landed.
     - engine: exchange_wait; bench: test=contention; model: cycle.py
   * - C4. A C operand made two operations earlier is read stale
     - The plan stalls only for A and B and forwards C. The forward path
       holds only the result of the operation just before, so an operation
       whose C comes from two operations back reads the register file before
       the write-back.
     - high
     - The sequencer interlocks on C like A and B, except when C is the
       result of the operation just before, which is forwarded.
     - bench: test=forward_hazard; engine: forward_hazard
   * - C5. A reset of one clock domain drops the engine rail with the clamps
       open
     - ``ring_rst_n`` alone clears the ring-side rail request flop, so
       VDD_SW falls while the clamps are open and the engines run.
       ``core_rst_n`` alone resets the sequencer, which can drop the request
       before isolation is asserted.
     - high
     - ``ring_rst_n`` never resets the rail request. ``core_rst_n`` closes
       the clamps, holds the engines in reset, requests the rail and then
       runs the power-on sequence.
     - bench: test=ring_reset; bench: test=core_reset
   * - C6. Samples are taken before the engines have a program
     - After power-on or reset ``s_in_ready`` rises while the program and
       twiddle memories are empty, and the first transforms are computed with
       them.
     - medium
     - A run bit, cleared by reset and by power-off, gates ``s_in_ready``
       and transform starts. Software sets it after loading.
     - bench: test=run_gate; bench: test=core_reset; bench: test=power_cycle
   * - M1. The input order cancels the exchange rotation
     - The last input word of position *p* reaches its engine 5 cycles after
       that of position *p* - 1. An engine that starts stage 7 as soon as its
       phase 1 ends does so 5 cycles after its upstream neighbour, and the
       engines meet on the banks. The first stage 7 after reset runs this
       way, and in the cycle model it takes 278 cycles instead of 130 with
       the first order, which stays on a bank for two butterflies.
     - high
     - Every engine waits for ``ctl_drained_all`` before stage 7, and
       ``ctl_drained`` is 1 after reset and after a transform's 128th drain
       read. In back-to-back operation the drain ends after phase 1, so all
       eight engines leave the wait in one cycle, and phase 2, the movers and
       the next transform then start in one cycle as well. Steady stage 7
       takes 130 cycles. Stage 7 also moves to the next bank with every
       butterfly, which cuts the first stage 7 after reset or a pause to 223
       cycles. The barrier first planned here, with ``ctl_drained`` at 1
       only while the engine waits, was not built, because the cycle model
       gives the same steady period with it.
     - model: cycle.py (also ``--order block`` and ``--barrier``); bench:
       test=workload
   * - M2. Position 0 fills the chain with its results
     - Position 0 inserts a result beat whenever it has one, so it refills
       every free slot of its output, and the input words behind it wait.
       The cycle model then gives a period of 1,769 cycles.
     - high
     - Position 0 passes a waiting input word before it inserts a result. It
       still finds a free slot each time it takes its own input word, one
       word in eight, which is the rate of the result groups.
     - model: cycle.py (``--fault greedy-insert`` fails); bench:
       test=workload
   * - S1. An engine's scan output passes an unknown in function
     - The stitching ended engine chain 0 on ``u_chain.capture_data[45]``, a
       data flop without reset. With isolation released the clamp is open,
       so ``scan_out[0]`` of six engines was unknown from the first checked
       cycle (173 ns), before any power-off.
     - high
     - The engines' scan outputs get clamps of their own, which pass only
       while ``scan_mode`` is 1. In function they stay at 0, whatever flop
       ends a chain. The scan shift simulation still shifts through every
       chain with ``scan_mode`` at 1.
     - run: checks-final-1 (fails before the fix); run: checks-final-2 and
       checks-final-3 (power cycle, scan shift and UPF check on the final
       netlists)
   * - S2. The top's scan outputs pass an unknown in function
     - The top's six chains are stitched after synthesis and reach
       ``scan_out[37:32]`` through port buffers alone. Five of them end on
       data flops without reset (``access_wdata``, ``ring_rdata`` and
       ``frame`` bits), so in release 1.1's netlist ``scan_out[32:34]`` and
       ``scan_out[36:37]`` were unknown after reset in every checked cycle,
       where the RTL gives 0.
     - medium
     - The scan stitch puts an AND2 enabled by ``scan_mode`` between each
       chain's last flop and the port buffer of ``scan_out[37:32]``, next to
       its port (``flow/scan_stitch.tcl``). Release 1.2 added the same gates
       by an ECO on its routed top. In function the outputs stay at 0, and
       with ``scan_mode`` at 1 the chains shift as before.
     - bench: every run of the top's testbench that sign-off makes, with
       ``tb/scan_out_check.patch``, which fails on release 1.1's netlist in
       core cycle 0 (run: eco-tb-1.1) and on the top with its clamps
       bypassed (``make check-scan-out-bad``, run: scan-out-bad-1); run:
       unknown-1.1 (``check-unknown`` fails on release 1.1's netlists),
       checks-final-8 (``check-unknown`` and scan shift on release 1.3's
       placed and final netlists) and scan-bad-eco (scan shift fails with a
       clamp closed)
