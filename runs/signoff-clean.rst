Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 5ae82bb with an empty
``build/``: both levels from synthesis to GDS and timing views, the sign-off
command on the engine (run engine-full-6) and on the top (run top-full-3),
and then ``checks-final`` on the signed-off layouts. It took 104 minutes on
eight threads, 67 of them in the top's sign-off, most of that in its DRC of
252 windows. The rebuilt engine's and top's final DEF and the engine's
netlist were byte for byte those of engine-route-9 and top-route-7 in the
working tree, so the flat timing of ``flat-final-3`` and the drop runs of
``runs/top-grid.rst`` hold for these layouts too.

Verdicts
--------

::

    SIGNOFF PASS gorai_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL gorai_fftc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    checks-final: FAIL: check-power-cycle

The top failed only its record check, which wants a row of its main figures
in ``runs/signoff.csv``::

    run error runs/signoff.csv has no row for gorai_fftc: run once with --record, and commit it

Run top-record-1 renewed those figures with ``--record`` on the same build
(commit f7900cf), and the top's whole sign-off then ran again in the same
checkout at that commit, whose flow and design are those of 5ae82bb (run
top-full-4)::

    SIGNOFF PASS gorai_fftc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of top-full-3. Run engine-record-1 renewed the
engine's recorded figures, which were still those of engine-full-3, on the
same layout. Every other check of the top
passed, among them drc (258 rules, no marker), lvs (0 of 63,151 nets open),
levels (the engine's run says PASS) and slack in ``func``, ``func_off`` and
``shift`` at SS, TT and FF.

Figures
-------

======================== ======================= =======================
Figure                   engine-full-6           top-full-3
======================== ======================= =======================
cells after synthesis    19,694                  33,377 (limit 51,000)
setup slack              +15.5 ps (SS)           +36.9 ps (SS)
hold slack               +8.8 ps (FF)            +6.0 ps (FF, shift)
power, full-issue window 19.9 mW                 175.1 mW with the engines
static drop              0.42% VDD, 0.48% VSS    0.67% VDD, 0.87% VDD_SW,
                                                 0.88% VSS
coverage, lines/branches 99.5% / 99.3%           99.2% / 99.2%
mutants, all/control     28 of 30 / 17 of 20     29 of 30 / 16 of 20
DRC markers              0                       0
======================== ======================= =======================

The drop and power figures rest on the SRAMs' typical, abstract views and are
estimates. The IR maps ``runs/ir_gorai_engine_VDD.png``,
``ir_gorai_engine_VSS.png``, ``ir_gorai_fftc_VDD.png``,
``ir_gorai_fftc_VDD_SW.png`` and ``ir_gorai_fftc_VSS.png`` are drawn by
``scripts/ir_budget.py`` from these two runs; VDD_SW feeds no cell of the top,
so its map shows the eight engines' pins alone.

Project checks
--------------

================= ======= ==============================================
Check             Result  Figures
================= ======= ==============================================
check-scan        PASS    38 chains traced at the top, 0 wrong bits
check-unknown     PASS    no control output unknown after reset
check-power-cycle FAIL    unknown on scan_out[0] of six engines' clamps
check-flat-final  PASS    setup +36.9 ps, hold +8.3 ps, every mode
check-area        PASS    SLVT 0%, 52.4% at the floorplan, 8.57-8.71 um
check-latency     PASS    7 cycles
check-ir          PASS    at most 1.69% per rail at 1.25 times the peak
================= ======= ==============================================

The power cycle fails from its first checked cycle, 173 ns after the start
and before any power-off::

    power_x: unknown clamp output of u_engine_0/scan_out[0], first at 173000
    power_x: 59999 cycles checked, 22451 with an unknown clamp output, 22478 with an unknown top output
    POWER_X FAIL

The chains were stitched anew with the engine's layout, and chain 0 now ends
on ``u_chain.capture_data[45]``, a data flop without reset that stays unknown
until the stage chain first captures. In engine-full-4 it ended on
``u_smm.response_data[22]``, which the first shared-memory response writes
early. Every other clamp output and top output stayed known, the rail
dropped and rose once, all 16 engine power-ups flushed, and transform 2 was
delivered after power-up. Ending each chain on a flop that reset clears is
the next step; it changes the engine's layout and needs both levels signed
off again, so it is listed in ``signoff/pending`` and not done here.
