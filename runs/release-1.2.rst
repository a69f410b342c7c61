Release 1.2
===========

Release 1.2 is release 1.1 with the scan output clamp ECO on the routed top
(``eco-scan-clamp.rst``), an early and a late arc on every output of the
cluster's hand-off Liberty, and two build fixes.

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

Release 1.2 therefore still needs one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout of
commit cd3f263 or later. Release 1.1 stays the signed-off release until
then.
