Release 1.0
===========

The release was built from clean checkouts with ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff``, in a clone of the
repository with an empty ``build/``. The release bars run every check and
allow nothing open.

First run, commit f3ceba1
-------------------------

``make signoff`` rebuilt both levels from synthesis to GDS and ran the
sign-off command on each with the release bars (runs engine-full-7 and
top-full-6), then ``checks-final`` (run checks-final-2). It took 115 minutes
on eight threads, and ``make handoff`` 9 more (run handoff-1). The rebuilt
engine's DEF was byte for byte that of engine-full-6, and the top's that of
top-route-13.

::

    SIGNOFF PASS gorai_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gorai_fftc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks-final: FAIL: check-flat-final
    handoff: PASS, build/handoff

Flat timing failed hold in ``func`` at FF, on five paths from engine outputs
through their clamps into top registers::

    Flat: func FF, propagated clocks: setup 215.7 ps (TNS 0.0), hold -10.0 ps (TNS -43.9)
    u_crossbar.g_bank[0].u_port.return_data[57]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  304.38  294.34  -10.04 (VIOLATED)

The top's own sign-off met hold by +10.2 ps on the same layout, because it
times the engine by its timing view, whose clock-to-output arc from
``core_clk`` to ``smb_rsp_rdata[57]`` reads 161.4 ps at FF against about
142 ps in the flat netlist. Before this release the hold buffers that repair
put between engine outputs and their clamps covered the gap. Those buffers
are gone (``top-buffers.rst``, The engine outputs), and the repair behind the
clamps trusted the view. Commit bbb835e gives the engines' cells an early
derate of 0.85 in the flow's own mode. On the rebuilt top (top-route-15)
flat timing passed with hold +2.6 ps in ``func`` at FF (run flat-route-15)
and the top's sign-off timing read setup +99.0 ps and hold +12.0 ps (run
top-slack-9).

Second run, commit bbb835e
--------------------------

``git pull`` brought commit bbb835e into the same clone. Its only change to
the build is the top's SDC, so make rebuilt the top from synthesis to GDS
and left the engine as it was. ``make signoff-top SIGNOFF_FLAGS=--release``
signed off the top again (run top-full-7, 81 minutes with its rebuild), then
``make checks-final`` (run checks-final-3) and ``make handoff`` (run
handoff-2) ran on engine-full-7 and top-full-7. Beside them the engine's
release run was repeated on the same checkout (run engine-full-8). The
rebuilt top's DEF was byte for byte that of top-route-15.

::

    SIGNOFF PASS gorai_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gorai_fftc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks-final: PASS
    handoff: PASS, build/handoff

``checks-final`` on the released layouts::

    scan: loaded isolation 1 and rail request 0, pwr_req 1, 2008 of 2008 clamps open
    scan_shift: PASS
    reset_unknown: PASS
    power_x: 59999 cycles checked, 0 with an unknown clamp output, 0 with an unknown top output
    power_cycle: PASS
    Flat: func FF, propagated clocks: setup 214.7 ps (TNS 0.0), hold 2.6 ps (TNS 0.0)
    flat_timing: PASS
    Area: 48852 logic cells, RVT 45163, LVT 3179, SLVT 0 (0.0%, limit 28%)
    check_area: PASS
    read_latency: 7 to 7 cycles from request flop to input flop, limit 7
    ir_budget: VSS          0.476   0.836   1.311    1.639
    ir_budget: PASS
    upf: 2008 engine output bits, 2008 clamps, 0 outputs read by nothing
    upf: PASS
    checks-final: PASS

``.ci/run`` passed in clean clones with an empty home, of f3ceba1 in 9
minutes 39 seconds (run ci-clone-3) and of 9d8b06b in 10 minutes 24 seconds
(run ci-clone-4). Commits after bbb835e change only ``doc/``, ``runs/``,
``tools/README.rst`` and ``README.rst``.

Figures
-------

======================== ============== ============= =============
Figure                   engine-full-7  top-full-6    top-full-7
======================== ============== ============= =============
verdict, release bars    SIGNOFF PASS   SIGNOFF PASS  SIGNOFF PASS
setup slack (SS)         +15.5 ps       +83.0 ps      +99.0 ps
hold slack (FF)          +8.8 ps        +10.2 ps      +12.0 ps
flat hold, func at FF    not run        -10.0 ps      +2.6 ps
cells after synthesis    19,694         32,915        32,915
cells as placed          24,990         48,342        48,852
power, full-issue window 19.9 mW        175.1 mW      174.6 mW
drop VDD                 0.42%          0.64%         0.63%
drop VDD_SW              not applicable 0.87%         0.87%
drop VSS                 0.48%          0.79%         0.84%
coverage, lines/branches 99.5% / 99.3%  99.2% / 99.2% 99.2% / 99.2%
mutants, all/control     28/30, 17/20   29/30, 16/20  29/30, 16/20
DRC markers              0              0             0
die area                 10,355.7 um2   120,412.9 um2 120,412.9 um2
======================== ============== ============= =============

The drop is the top's share at 1.0 times the peak (0.5% for the engine, 1.9%
for the top); at 1.25 times the sums reach 0.79%, 1.61% and 1.64% against 3%
(``check-ir``). Power and drop rest on the SRAMs' typical views and are
estimates. The flat figure of top-full-6 is from checks-final-2, and that of
top-full-7 from checks-final-3.

Hand-off folder
---------------

``make handoff`` (run handoff-2) wrote 45 files, 624.1 MB, into
``build/handoff`` in 12 minutes, with ``MANIFEST.txt`` giving each file's
size, SHA-256 and origin. Nothing of it is committed.

=============== ===================================================================
Folder          Files
=============== ===================================================================
``gds``         ``gorai_fftc.gds`` (the top with the engines merged, 118.5 MB; only
                the three SRAM models are empty cells) and ``gorai_engine.gds``
``lef``         ``gorai_fftc.lef`` with VDD, VDD_SW and VSS on the M9 straps, and
                ``gorai_engine.lef``, each checked against its signed-off DEF
``lib``         ``gorai_fftc_{SS,TT,FF}.lib``, one session a corner, and the
                engine's three views
``netlist``     both levels with and without physical-only cells, checked to be
                the same design
``spef``        both levels at SS, TT and FF, as sign-off extracted them
``sdc``         15 standalone files, one per level, mode and corner, and
                ``readback.txt``
``upf``         ``gorai_fftc.upf``
``ir``          the five drop maps of ``check-ir`` and ``drop.txt``
``power_cycle`` the log of ``check-power-cycle`` and ``verdict.txt`` (PASS)
=============== ===================================================================

Each SDC, read back in OpenSTA on the signed-off netlist and SPEF at its
corner, gave sign-off's worst setup and hold within 0.000 ps in all 15
cases::

    gorai_engine  func      FF        173.067    173.067      8.770      8.770   0.000  ok
    gorai_fftc    func      SS         99.049     99.049     30.840     30.840   0.000  ok
    gorai_fftc    shift     FF       1093.649   1093.649     11.976     11.976   0.000  ok

Sign-off's SPEF files of the three corners are byte for byte the same at
each level: it extracts once and copies the result to every corner.
