Release 1.4
===========

Release 1.4 is a new build of both levels at 850 MHz that mends two RTL
faults and keeps two requirements that the build had not kept: the stop
bits, which could leave engines busy for ever when they were set while
transforms streamed, a power-off ended by RUN 0 that set
ERRORS.BANK_RESPONSE, the outlines, which followed every synthesis, and the
top's scan chains, which were balanced only within each clock. The outlines
and the chains have records of their own (``frozen-outline.rst``,
``scan-balance.rst``). Every layout run below used eight threads and every
sign-off run ``-j 6`` (engine) or ``-j 8`` (top), unless it says otherwise.

Stop bits while transforms stream
---------------------------------

Each engine decided its own start from its input and its stop bit. The stop
bits of a broadcast or of eight unicast writes reach the stations hundreds
of cycles apart, so an engine whose bit came after its next input was in
place started transform N+1, and one whose bit came earlier did not. Those
that started waited at the landed sync for exchange writes that never came.
The top unit test's new ``stop`` run streams transforms, writes the stop
bits 500 to 3,500 cycles in, by broadcast and by eight unicast writes, and
requires every engine idle within 3,300 cycles. On the RTL of a97f022 it
failed in both simulators (run stop-orig-1)::

    ERROR round 1: engines still busy 20693 cycles after the stop bits, STATUS 00000600 00000602 00000604 00000606 00000601 00000603 00000235 00000237

The first fix (run stop-joint-1, commit 6c8aa6a) started every transform in
all eight engines from one decision of the top, through a new engine output
``ctl_ready``. The stop run passed, but the top testbench's ``contention``
run, which holds the odd positions with their stop bits and requires the
even ones to start and wait, failed::

    BENCH FAIL position 0 STATUS 00000600 while the odd positions are held, expected phase 1

A stop bit must therefore hold its own engine alone while the others' bits
are 0. The fix that stands (commit c21a030, run stop-join-1) lets a stopped
engine join a transform that another stopped engine has started. The engine
shows its stop bit on ``ctl_stop``, and the top keeps a start parity per
engine, flipped as its ``ctl_busy`` rises, and raises ``ctl_join`` of engine
*k* while another engine with a different parity has its stop bit set.
Setting every stop bit then stops the cluster at one transform boundary.
In stop-join-1 the slowest engine read idle 1,493 cycles after its stop
write, the engine development bench's new ``join_stop`` run and the start
check of every run passed, and each planted fault (join ignored, join
always 1, join a cycle late, join without the parity, a parity that the
joiner does not flip) failed a check. All 12 runs of the top testbench
passed in both simulators, ``contention`` among them, and the workload
period stayed 1,505 cycles.

Bank answers while the clamps close
-----------------------------------

With RUN 0 the sequencer ends DRAIN at once and isolates the engines while
they still have bank reads in flight. For the two cycles until the datapath
reset, each bank port compared the clamped ``smb_rsp_valid`` with the reads
it expected and set the sticky BANK_RESPONSE. The top unit test's
``drain_cut`` run powers off with DRAIN cut after 0 to 2,000 cycles, seven
times, and requires ERRORS to read 0. On the RTL without the fix every
power-off failed (run drain-cut-orig-1)::

    ERROR power-off 0 after 0 cycles in DRAIN: ERRORS 00000200, status 0

The crossbar's mismatch now sets BANK_RESPONSE only while the clamps pass
(commit 48e1c32). In run drain-cut-1 (commit 744783a) the seven power-offs
cut 8, 8, 7, 4, 6, 4 and 6 bank reads in Verilator and left ERRORS at 0,
the transform after the next power-on was exact, and one bank answer
dropped while the engines ran still set BANK_RESPONSE (0x00000200). The unit
test runner passed all 26 runs in both simulators.

Builds before the release run
-----------------------------

The frozen outlines, the bank check and the balanced chains were merged
first (commit 17781de) and built from an empty ``build/`` in 4 min 12 s
(run merge-1). Sign-off's placement, structure, crossings, slack, clocks,
electrical and goals passed on both levels, the top's goals aside, whose
transform period needs the bench run that was left out. The top had setup
+101.6 ps and hold +9.2 ps (shift at FF), and the plain joins of the
balanced chains passed structure and crossings.

With the stop-bit join merged (commit 1c35888), run dev-2 rebuilt both
levels in 3 min 8 s, and ``make checks`` passed on the placed layouts, with
the top's chains at 1,622 and 1,623 flops (24 more than in
``scan-balance.rst``: the start parity, busy and join flops). The engine's
whole sign-off on that build passed, with setup +24.8 ps and hold +4.5 ps,
in 13 min 20 s (run engine-record-1.4). The top's first sign-off run on it
failed hold in shift at FF (run top-slack-1.4)::

    fail hold/shift/FF: -0.007512 ns (at least 0), ring_in_data[56] to u_ring_input.u_fifo.entries[0][56]$_DFFE_PP_/D; 24 of 22306 endpoints miss, by 0.065 ns in all

In shift the register ring's inputs are timed from the mean arrival of the
one shift clock, a core flop of the crossbar in this layout, while the flow
repaired them from the ring tree's mean. The ring chains' scan inputs had
the same cause in release 1.3. The flow's own mode now gives ``ring_in_*``,
``ring_out_ready`` and ``pwr_ack`` the core tree's mean as a second
reference for hold against ``ring_shift`` (commit b975288). The top, rebuilt
in 1 min 30 s, passed bench, size, placement, routing, power, slack,
constraints, exceptions, clocks, drop, levels and goals, with setup +99.8 ps
and hold +9.7 ps (run top-record-1.4), and flat timing on both runs gave
setup +47.6 ps at SS and hold +9.1 ps at FF, +9.7 ps in shift (run
flat-1.4). ``runs/signoff.csv`` was renewed from engine-record-1.4 and
top-record-1.4 (commit 182e6b9).

A clean clone of commit 744783a passed ``.ci/run`` with an empty home in
8 min 32 s (run ci-clone-10).

First release run
-----------------

In a clean clone of commit 182e6b9, ``make signoff SIGNOFF_FLAGS=--release``
ran from 01:54 to 02:57 (3,745 s). Both levels gave SIGNOFF PASS (runs
engine-full-15 and top-full-11, record 18 of 18 and 20 of 20), with the
layouts of engine-record-1.4 and top-record-1.4 byte for byte, but
``checks-final`` failed on the spare cells of the routed top (run
checks-final-9)::

    Spares: worst cell ring_clk_shift_delay3743 (BUFx4f_ASAP7_75t_L) at (223.67, 4.72), 53.92 um from group g09
    Spares: 9 logic cells beyond 50 um, within (223.4, 4.5) to (223.7, 6.6)

The spares are placed after detailed placement, before the clock tree. The
tree builder put the core clock's root buffer and the ring clock's delay
chain by the clock pins, in the channel between engines 5 and 6 at the
south edge, where placement had put no logic, so no group had been placed
near them. The spare placement now holds the clock pins within its 40 µm
reach as well, without a tile of their own (commit 173ee36). The engine's
groups and routed DEF are unchanged, and the top gets a 34th group. On the
rebuilt top the spare check passed with the worst cell 39.3 µm from a group
(run spares-1.4). Every other part of checks-final-9 passed, among them the
scan shift through all 38 chains, with the top's at 1,622 and 1,623 flops.

Release run
-----------

In a clean clone of commit 173ee36, ``make signoff SIGNOFF_FLAGS=--release``
ran uninterrupted from 03:17:30 to 04:22:46 (3,916 s), and ``make handoff``
then took 360 s and ``make handoff-bad`` 47 s in the same clone. The engine's layout and
DEFs equal those of engine-full-15, and the top's its own rebuild with the
34th spare group. These are runs engine-full-16, top-full-12,
checks-final-10 and handoff-7::

    SIGNOFF PASS gorai_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gorai_fftc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    Spare cells of build/gorai_engine/6_final.def: PASS
    Spare cells of build/gorai_fftc/6_final.def: PASS
    checks-final: PASS
    signoff: PASS
    handoff: PASS, build/handoff
    handoff_bad: PASS (every bad input failed)

Both records passed (18 of 18 and 20 of 20 rows) against the figures of
engine-record-1.4 and top-record-1.4: the spare group moved the top's setup
from +99.8 to +95.4 ps and its cell area by 0.3%. The top's DRC took 2,485 s
and counted 253,488 markers in 17 rules that the sign-off command does not
judge, and none in a judged rule. ``checks-final`` gave::

    scan: chain 32, 1622 flops, output true: 1924 bits compared, 0 wrong
    scan: chain 37, 1623 flops, output inverted: 1923 bits compared, 0 wrong
    checked 5240 core cycles, 0 with an unknown output
    power_x: 59999 cycles checked, 0 with an unknown clamp output, 0 with an unknown top output
    Flat: func SS, propagated clocks: setup 47.6 ps (TNS 0.0), hold 19.9 ps (TNS 0.0)
    Flat: func FF, propagated clocks: setup 220.0 ps (TNS 0.0), hold 9.1 ps (TNS 0.0)
    Flat: shift FF, propagated clocks: setup 981.0 ps (TNS 0.0), hold 10.4 ps (TNS 0.0)
    ir_budget: VDD          0.000   0.678   0.678    0.847
    ir_budget: VDD_SW       0.405   0.864   1.269    1.586
    ir_budget: VSS          0.408   0.757   1.165    1.457
    read_latency: 7 to 7 cycles from request flop to input flop, limit 7

The hand-off wrote 45 files of 604.5 MB, and every standalone SDC read back
within 0.000 ps of sign-off (run handoff-7). ``make handoff-bad`` failed on
every bad input (run handoff-bad-7).

Before and after
----------------

Release 1.3's figures are those of its release run (engine-full-14,
top-full-10, checks-final-8), release 1.4's those of the runs above unless
the row names another. Power is at TT over the full-issue window. The SRAMs'
views are typical only, so power and drop are estimates.

================================== ====================== ======================================
Figure                             Release 1.3            Release 1.4
================================== ====================== ======================================
engine outline                     drawn from synthesis   frozen, 101.736 x 101.790 um (same)
cluster die                        drawn from the engine  frozen, 441.558 x 272.700 um (same)
engine signal pins                 518                    520 (``ctl_stop``, ``ctl_join``)
engine setup and hold              +22.0 / +8.5 ps        +24.8 / +4.5 ps
top setup and hold                 +120.6 / +6.5 ps       +95.4 / +10.4 ps
flat setup (SS) and hold (FF)      +46.3 / +8.5 ps        +47.6 / +9.1 ps (shift +10.4)
top scan chains                    2,232 x 4, 391, 392    1,622 x 3, 1,623 x 3, 4 joins
top hold buffers                   3,324                  2,179 (hold-buffers-1.4)
top spare groups, worst reach      32, 39.0 um            34, 39.3 um
cluster power, TT                  173.99 mW              173.12 mW (engine 19.82 mW each)
drop VDD / VDD_SW / VSS, sum       0.97 / 1.27 / 1.38%    0.68 / 1.27 / 1.17%
clamp outputs                      2,008                  2,016
release run, signoff               111 min 59 s           65 min 16 s
================================== ====================== ======================================

The top's setup is limited by the sample input's paths from ``s_in_data``
into ``u_sample_input.edge_*``, as in release 1.3, and stays below release
1.3's target of +128.4 ps. No attempt in this release aimed at it. The
engine's hold fell to +4.5 ps with its new layout, and flat timing holds the
cluster's at +9.1 ps.

What was not run: the top's unit tests and the engine's development bench
are not part of CI or of ``make signoff``, and were run by hand on the
final RTL (``tests/engine/run.sh both``, 13 of 13, and
``tests/unit_top/run.sh both``, 26 of 26, at commit 744783a, whose RTL the
release has). A clean clone of commit 6904696, which adds only records and
documents to the release commit, passed ``.ci/run`` with an empty home in
8 min 12 s (run ci-clone-11).
