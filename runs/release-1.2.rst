Release 1.2
===========

Release 1.2 is release 1.1 with the scan output clamp ECO on the routed top
(``eco-scan-clamp.rst``), an early and a late arc on every output of the
cluster's hand-off Liberty, the cluster's clock insertion delays mended in
that Liberty, and two build fixes.

Build fixes
-----------

The Makefile now runs every recipe under bash with ``pipefail``, so a piped
rule (synthesis, every layout stage, the views, the GDS merge, the bumps)
fails when its tool does. ``tests/cases/stage_exits_after_write.mk`` runs
the layout rule on a stage script that writes its result and exits 1 (run
pipefail-probe)::

    $ make -f Makefile -f tests/cases/stage_exits_after_write.mk stage-exits-after-write
    Stage: wrote build/stage_exits_after_write/result.odb, exiting with status 1
    make[1]: *** [tests/cases/stage_exits_after_write.mk:14: build/stage_exits_after_write/result.odb] Error 1
    make: *** [tests/cases/stage_exits_after_write.mk:10: stage-exits-after-write] Error 2

With ``.SHELLFLAGS=-c`` on the command line, as before the fix, the same
call printed the same line and exited 0. A rebuild of both levels from
synthesis to GDS with the fix (run rebuild-1.1, 6 minutes 23 seconds) gave
DEFs byte-identical to release 1.1's at both levels, and the same
``signoff/gorai_fftc_bumps.toml``.

The README named release 1.0 by a tag that the repository does not hold.
It now names every release by its commit. ``doc/plan.rst`` gives the placed
cells of release 1.2 instead of release 1.0's.

Four-state check on the netlists
--------------------------------

``check-unknown`` ran the four-state reset check on the RTL alone, in which
the top's scan outputs are tied to 0. It now runs on the engine's and the
top's netlists, which ``checks-final`` takes from the sign-off runs, and
``check-unknown-rtl`` keeps the RTL run with its bad input. On release 1.1's
netlists it fails (run unknown-1.1, 5.6 s) and on the ECO's it passes (run
unknown-eco-1)::

    19000: unknown: scan_out[32] scan_out[33] scan_out[34] scan_out[36] scan_out[37]
    checked 5240 core cycles, 5240 with an unknown output
    ...
    checked 5240 core cycles, 0 with an unknown output

The netlist run reads the power state as the complement of its four flops'
``QN`` outputs. It reached state 5 (ON) in both runs. ``make checks`` runs
the same check on the placed netlists, which come before the ECO, so there
it fails on these five outputs.

Hand-off Liberty
----------------

OpenSTA's ``write_timing_model`` writes one late arc for each output. The
session that writes each corner's view now also records every output's
earliest and latest arrival without derates and port loads, and
``scripts/handoff_timing.py`` adds an early group with ``sdf_cond`` ahead of
each late one, whose table is the late table moved by that gap. It first
checks that each late arrival meets the late table at the pin's own
capacitance, which held within 0.0002 ps on all arcs of release 1.1 at SS,
TT and FF (run handoff-h1). ``handoff.py lib`` checks that every output arc
of both levels' views has one early and one late group, the early never
later, and a sixth bad input that drops ``pwr_req``'s early group fails it.
Against flat timing of release 1.1's netlist and extraction, the early and
late arrivals of the views were off by the same 0.4 to 2.4 ps, from the
way the view models the output load.

Clock insertion delays of the hand-off Liberty
----------------------------------------------

The timer writes each clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path``. In the cluster's views the early table came from the
earliest flop, and for ``core_clk`` the late one from an engine's clock pin,
whose own tree the engine's view holds: 331.9 and 176.3 ps at SS, the late
below the early. Measured in OpenSTA on the netlist and extraction of
eco-full-2 at SS without derates, the top's 8,932 flops on ``core_clk`` see
the rising edge 331.9 to 356.3 ps early and 344.6 to 373.4 ps late, and the
engines' clock pins 165.9 to 176.3 ps, earliest early to latest late. ``scripts/timing_model.tcl`` now puts the mean early and
late latency of the cluster's port registers into both tables, as
``flow/views.tcl`` does for the engine, with each falling edge counted from
the port's falling edge. ``handoff.py lib`` fails a clock pin whose early
insertion delay lies above its late one. On the views of handoff-4 it named
``core_clk`` at SS (155.6 ps on the rising edge). A seventh bad input,
``tests/cases/handoff_lib_clock_tree_late.sed``, puts the timer's 176.3 ps
back into the late table and fails it. Run handoff-h3 (``make handoff`` and
``make handoff-bad`` on the layouts and sign-off runs of the second release
run, with the new scripts) passed in 12 minutes 8 seconds, and every bad
input failed::

    timing_model: core_clk on core_clk: 66 port registers, clock tree path rise 336.68239 early and 352.43971 late, fall 351.62019 and 367.14728 ps, where the view gave 331.88751, 344.63342, 176.33418, 183.65166
    timing_model: ring_clk on ring_clk: 67 port registers, clock tree path rise 352.31354 early and 364.39337 late, fall 386.15250 and 397.78672 ps, where the view gave 345.94119, 377.32440, 371.00119, 403.61136
    handoff_bad: handoff_lib_clock_tree_late: ... clock pin core_clk: min_clock_tree_path cell_rise up to 160.348 ps above max_clock_tree_path
    handoff_bad: PASS (every bad input failed)

The engine's views have the same fault of another kind: their ``cell_fall``
clock-tree-path tables count from the rising edge at the port and so lie
588 ps, half a period, above the falling edge's latency (752.4 ps against
162.5 ps on the rising edge at SS). They are an input of the top's layout,
which this release keeps byte-identical to release 1.1's, so they were left
as written, and ``doc/integration.rst`` says to read their ``cell_rise``
tables.

Scan shift's bad inputs with the mended tracer
----------------------------------------------

Run scan-bad-eco applied the scan shift's bad inputs to the netlists of the
second release run (engine-full-12 and eco-full-2) and ran
``scripts/scan_shift.sh`` with the mended tracer. Each failed:

- ``scan_shift_stuck_enable.sed`` on the engine: chain 1 with 300 of 300
  bits wrong, and 16 of the top's 38 chains wrong
- ``scan_shift_no_test_mode.sed`` on the top: the tracer no longer reaches
  ``scan_mode`` behind the clamps' enable, so chains 32 to 37 stop at their
  clamps and 32 chains are traced. It failed there, before the simulator,
  where it failed on ``pwr_req`` before the ECO.
- the new ``scan_shift_clamp_closed.sed``, which ties the enable of the
  clamp on ``scan_out[32]`` low: ``chain 32 broken after 2232 elements``.

Record
------

The ECO's configuration has a name of its own, ``gorai_fftc_eco``, so
``runs/signoff.csv`` gained its rows from partial ``--record`` runs of the
ECO's database before the release commit: eco-record-1 (design, bench,
size, placement, routing, slack, exceptions, frozen and goals),
eco-record-2 (power and levels, with the engine's run engine-full-10 of
the same build) and eco-record-3 (constrained). The rows of ``gorai_fftc``,
which ``make signoff-top-base`` still checks against, stay.

Those runs read the ECO's first layout (eco-1), whose clamps drove the
ports directly. The first release run (eco-full-1) failed on that, and the
final layout (eco-4) adds a port buffer behind each clamp. Its placement,
routing and power checks (eco-check-2) read 6,628.53 µm² of cells against
the recorded 6,628.01, 674,307 µm of wire against 674,391, and 173.59 mW
as recorded, and its slack (eco-frozen-2) equals the recorded slack. The
rows were not renewed again, and the second release run compared the final
layout against them.

Release runs
------------

The first release run, in a clean clone of commit ee5ed9d, rebuilt both
levels with DEFs byte-identical to release 1.1's, ran the ECO (39 s) and
signed off the engine (engine-full-11, SIGNOFF PASS). The top's run
(eco-full-1) failed ``electrical:port_buffers``, because the clamps drove
the ports directly, and the release run was stopped 79 minutes after it
began (``eco-scan-clamp.rst``). A CI run in a clean clone of commit 71364c1
with an empty home passed in 15 minutes 27 seconds (ci-clone-6), beside it.

The second, in a clean clone of commit ebdd800, ran uninterrupted for 135
minutes 52 seconds. The rebuilt DEFs of both levels equalled release
1.1's, and the ECO's DEF equalled that of eco-4::

    SIGNOFF PASS gorai_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ECO: 12 cells added, 12 fill cells removed and 24 placed
    ECO: stage took 28 s
    SIGNOFF PASS gorai_fftc_eco: 31 passed; not applicable: antenna, rebuilt, faults
    checks-final: FAIL: check-scan
    signoff: FAIL: checks-final

These are runs engine-full-12, eco-full-2 and checks-final-5. The frozen
check passed with 12 cells added, 0 moved, 0 removed and 19 nets rerouted,
every goal passed, and the record check passed against the rows of
eco-record-1 to eco-record-3. The scan shift failed in the project's chain
tracer::

    chains: gorai_fftc chain 32 broken after 2232 elements: net _09469_ leads to nothing
    chains: gorai_fftc chain 37 broken after 392 elements: net _00715_ leads to nothing
    scan_shift: FAIL

The tracer passed an AND gate only where a hardened block drove one of its
inputs, which is how it finds the engines' clamps, so each top chain ended
at its new clamp. Every other check of checks-final-5 passed::

    checked 5240 core cycles, 0 with an unknown output
    reset_unknown: PASS
    power_x: 59999 cycles checked, 0 with an unknown clamp output, 0 with an unknown top output
    power_x: 0 cycles with an unknown end of the top's own chains (scan_out[37:32], not judged)
    Flat: func SS, propagated clocks: setup 45.8 ps (TNS 0.0), hold 24.6 ps (TNS 0.0)
    Flat: func FF, propagated clocks: setup 254.6 ps (TNS 0.0), hold 8.8 ps (TNS 0.0)
    Flat: shift FF, propagated clocks: setup 1018.2 ps (TNS 0.0), hold 11.4 ps (TNS 0.0)
    Area: 38988 logic cells, RVT 36286, LVT 2702, SLVT 0 (0.0%, limit 28%)
    read_latency: 7 to 7 cycles from request flop to input flop, limit 7
    ir_budget: VDD          0.000   0.534   0.534    0.668
    upf: PASS

Commit cd3f263 lets the tracer pass an AND gate whose other input is
``scan_mode`` through buffers. With that script copied into the same clone,
``make check-scan`` on the run's netlists traced all 38 chains and passed
(``scan_shift: PASS``), and ``make checks-final`` then passed every check (checks-final-6),
with the same figures as checks-final-5 and ``scan_shift: PASS``. The scan shift's bad inputs were not run
again with the mended tracer. A CI run in a clean clone of commit ebdd800
with an empty home passed in 10 minutes 57 seconds (ci-clone-7).

``make handoff`` ran in the same clone after the release run, on
engine-full-12 and eco-full-2 (handoff-4), and passed in 12 minutes 18
seconds with 46 files of 589 MB. Every standalone SDC read back within
0.000 ps of sign-off. The cluster's views give 133 timed outputs an early
and a late arc at each corner, the early 17.4 to 223.2 ps ahead at SS and
9.2 to 99.0 ps at FF, and the 38 scan outputs no arc in ``func``::

    handoff: build/handoff/lib/gorai_fftc_SS.lib: 133 output arcs with early and late groups, 38 outputs without arcs, early 17.44 to 223.23 ps ahead of late
    handoff: PASS, build/handoff

The third release run (release-stop-1), in a clean clone of commit
b498c84, was stopped by hand 26 minutes in, during the engine's sign-off, when the cluster's clock
insertion delays above were found wrong, so that the release commit would
carry the mended hand-off scripts. It decided nothing.

The fourth and last, in a clean clone of commit 404e91d (build folder
``/var/cache/gorai-rel12d``), ran ``make signoff SIGNOFF_FLAGS=--release``
uninterrupted in 120 minutes 5 seconds, and then ``make handoff`` in 9
minutes 59 seconds. The rebuilt DEFs of the engine and the top were
byte-identical to release 1.1's, and the ECO's DEF to that of the second
release run. The top's layout took 126 s from its synthesized netlist
(01:35:55) to the routed database (01:38:01), by the files' times::

    SIGNOFF PASS gorai_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ECO: 12 cells added, 12 fill cells removed and 24 placed
    ECO: stage took 22 s
    SIGNOFF PASS gorai_fftc_eco: 31 passed; not applicable: antenna, rebuilt, faults
    scan_shift: chains traced at the top: 38
    scan_shift: PASS
    checks-final: PASS
    handoff: PASS, build/handoff

These are runs engine-full-13, eco-full-3, checks-final-7 and handoff-5.
Every figure equals the second release run's. In ``frozen``: 12 cells added,
0 moved, 0 removed, 0 resized and 19 nets rerouted, with ports, pins, pin
order, outline, placement and clock tree unchanged. Every goal passed::

    cells_added 12 (at most 24), cells_moved 0 (at most 0), nets_rerouted 19 (at most 412)
    setup_slack_ns 0.1334 (from 0.1284 to 0.1384), hold_slack_ns 0.010977 (from 0.006 to 0.016)

The engine gave setup +15.5 ps and hold +8.8 ps, the top +133.4 and +11.0
ps, 173.59 mW at TT with 12.0 µW of leakage, and drop of 0.53, 0.87 and
0.86% on VDD, VDD_SW and VSS. The top's DRC ran 258 rules on 252 of the die's
1,260 windows with no marker in a judged rule, and 261,356 markers in 16
rules that the sign-off command does not judge. ``checks-final`` gave::

    checked 5240 core cycles, 0 with an unknown output
    power_x: 59999 cycles checked, 0 with an unknown clamp output, 0 with an unknown top output
    Flat: func SS, propagated clocks: setup 45.8 ps (TNS 0.0), hold 24.6 ps (TNS 0.0)
    Flat: func FF, propagated clocks: setup 254.6 ps (TNS 0.0), hold 8.8 ps (TNS 0.0)
    Flat: shift FF, propagated clocks: setup 1018.2 ps (TNS 0.0), hold 11.4 ps (TNS 0.0)
    Area: 38988 logic cells, RVT 36286, LVT 2702, SLVT 0 (0.0%, limit 28%)
    ir_budget: VDD_SW       0.421   0.867   1.288    1.610

``make handoff`` wrote 46 files of 589 MB. Every standalone SDC read back
within 0.000 ps of sign-off, the cluster's views give 133 timed outputs
an early and a late arc at each corner, and their clock pins the port
registers' insertion delay, as in handoff-h3. ``make handoff-bad`` in the
same clone then failed on all seven bad inputs (handoff-bad-5)::

    timing_model: core_clk on core_clk: 66 port registers, clock tree path rise 336.68239 early and 352.43971 late, fall 351.62019 and 367.14728 ps, where the view gave 331.88751, 344.63342, 176.33418, 183.65166
    handoff: build/handoff/lib/gorai_fftc_SS.lib: 133 output arcs with early and late groups, 38 outputs without arcs, early 17.44 to 223.23 ps ahead of late
    handoff: PASS, build/handoff
    handoff_bad: PASS (every bad input failed)

A CI run in a clean clone of commit 404e91d with an empty home passed in 11
minutes 24 seconds (ci-clone-8), beside the release run's engine stage.

Release 1.2 is commit 404e91d.
