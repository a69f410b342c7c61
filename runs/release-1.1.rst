Release 1.1
===========

Release 1.1 keeps the RTL and the engine's layout of release 1.0 and
rebuilds the top with the changes of ``top-hold-recovery.rst``. It was built
on a new machine, on which neither Matplotlib nor Pillow was installed.

First run, commit c30153a
-------------------------

In a clean clone of commit c30153a with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` first ran ``make deps``, which installed
Matplotlib and Pillow with pip::

    install_packages: missing matplotlib PIL in /root/.pyenv/shims/python3
    install_packages: numpy, matplotlib and PIL import in /root/.pyenv/shims/python3

It then rebuilt both levels from synthesis to GDS and signed off the engine
(run engine-full-9, 47 minutes with its rebuild, beside a CI run in another
clone). The rebuilt engine's DEF was byte for byte that of the released
engine rebuilt before (run engine-base), and the engine's figures are
those of engine-full-7. The rebuilt top's DEF was byte for byte that of
``top-route-20``::

    SIGNOFF PASS gorai_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off run (top-full-8) was stopped during DRC, its last long
check, with every check before it passed. The figures in
``runs/signoff.csv`` were still those of ``top-route-13``, and the new
layout's setup slack (+133.4 ps against +83.0 ps) and cell area (6,627
against 7,412 µm²) lay beyond the record check's bounds. Runs top-record-7
and top-record-9 renewed the top's figures on ``top-route-20`` in another
tree, the second with the power and levels checks on the engine's run of
engine-full-9, since the power check alone (top-record-8) counted the top
without its engines (14.47 mW). Commit 4611b88 holds the new file.

Second run, commit 4611b88
--------------------------

``git pull`` brought commit 4611b88 into the same clone. It changes only
``runs/signoff.csv``, which no build step reads, so make rebuilt nothing.
``make signoff-top SIGNOFF_FLAGS=--release`` signed off the top (run
top-full-9), then ``make checks-final`` (run checks-final-4) and ``make
handoff`` (run handoff-3) ran on engine-full-9 and top-full-9.

::

    SIGNOFF PASS gorai_fftc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks-final: PASS
    handoff: PASS, build/handoff

``checks-final`` on the released layouts::

    scan: loaded isolation 1 and rail request 0, pwr_req 1, 2008 of 2008 clamps open
    scan_shift: PASS
    reset_unknown: PASS
    power_x: 59999 cycles checked, 0 with an unknown clamp output, 0 with an unknown top output
    power_cycle: PASS
    Flat: func SS, propagated clocks: setup 45.8 ps (TNS 0.0), hold 24.6 ps (TNS 0.0)
    Flat: func FF, propagated clocks: setup 254.6 ps (TNS 0.0), hold 8.8 ps (TNS 0.0)
    Flat: shift FF, propagated clocks: setup 1018.2 ps (TNS 0.0), hold 11.4 ps (TNS 0.0)
    flat_timing: func at FF: 0 drivers without their wires
    flat_timing: PASS
    Area: 38976 logic cells, RVT 36274, LVT 2702, SLVT 0 (0.0%, limit 28%)
    check_area: PASS
    read_latency: 7 to 7 cycles from request flop to input flop, limit 7
    ir_budget: rail      engine %   top %   sum %  x1.25 %  limits 0.5, 1.9, 2.4 (3 at x1.25)
    ir_budget: VDD          0.000   0.534   0.534    0.668
    ir_budget: VDD_SW       0.421   0.867   1.288    1.610
    ir_budget: VSS          0.476   0.858   1.333    1.667
    ir_budget: PASS
    upf: 2008 engine output bits, 2008 clamps, 0 outputs read by nothing
    upf: PASS
    checks-final: PASS

func_off gives the figures of func at both corners, and every mode reads 0
drivers without their wires. checks-final took 6 minutes 47 seconds, and the
top's sign-off run 81 minutes.

Figures
-------

Release 1.0 against release 1.1:

========================== =============== ===============
Figure                     Release 1.0     Release 1.1
========================== =============== ===============
verdict, engine            SIGNOFF PASS    SIGNOFF PASS
verdict, top               SIGNOFF PASS    SIGNOFF PASS
engine setup, hold         +15.5, +8.8 ps  +15.5, +8.8 ps
top setup, hold            +99.0, +12.0 ps +133.4, +11.0 ps
flat setup, hold           +45.8, +2.6 ps  +45.8, +8.8 ps
top hold buffers           12,409          2,152
top logic cells            48,852          38,976
top LVT cells              3,389           2,702
top cells after synthesis  32,915          33,224
top cell area              7,412 um2 (a)   6,627 um2
top wire length            671.6 mm (a)    674.2 mm
top leakage, TT            13.4 µW         12.0 µW
top power, full issue      15.5 mW         14.5 mW
top drop VDD               0.63%           0.53%
top drop VDD_SW            0.87%           0.87%
top drop VSS               0.84%           0.86%
top LVS nets               51,080          41,203
coverage, top              99.2% / 99.2%   99.2% / 99.2%
mutants, top all/control   29/30, 16/20    29/30, 16/20
========================== =============== ===============

Release 1.0's figures are those of engine-full-7, top-full-7 and
checks-final-3. (a) These are the recorded figures of ``top-route-13``,
since ``runs/signoff.csv`` held them; top-full-7 passed the record check
against them. Power and drop rest on the SRAMs' typical views and are
estimates. Release 1.0's flat figures came from reading each level's SPEF
on its own, which dropped the top's wires on every net at an engine pin.
Read from one stitched SPEF of the router's own extraction, the rebuilt
release 1.0 layouts gave flat hold +9.5 ps in ``func`` at FF, inside an
engine, where the per-instance reading of the same files gave +3.9 ps.

``make handoff`` (run handoff-3) wrote 45 files, 616.5 MB, in 8 minutes.
Every standalone SDC read back on the signed-off netlists within 0.000 ps of
sign-off's worst setup and hold, and the engine's Liberty in ``lib`` equals
the views that the top was built and signed off with, early and late arcs
included. Nothing of it is committed.

Clock arrival between the levels
--------------------------------

``make report-balance`` (``scripts/clock_balance.sh``) on engine-full-9 and
the top's sign-off timing run of the same layout (``top-slack-12``) in
``func`` (run balance-full-9), in ps, early:

======== ============ ============ ============ ============ =========== ===========
Engine   Pin, SS      Pin, FF      Flops, SS    Flops, FF    Hold, FF    Hold, FF
                                   (flat)       (flat)       views       flat
======== ============ ============ ============ ============ =========== ===========
0        167.2        111.4        330.1        210.3        68.9        67.2
1        168.9        113.3        332.1        212.6        39.4        37.9
2        172.8        113.4        336.8        212.6        39.7        37.6
3        172.4        116.0        335.3        215.0        58.6        57.1
4        170.3        111.8        334.3        210.9        60.7        59.2
5        167.3        111.5        330.2        210.5        37.9        36.0
6        171.9        112.4        335.9        211.3        46.5        43.8
7        171.8        115.3        334.7        214.3        50.8        49.3
======== ============ ============ ============ ============ =========== ===========

The top's registers after engine outputs have their mean at 332.8 to
338.2 ps at SS and 207.8 to 210.8 ps at FF. They are clocked within 8 ps
of the engines' flops at SS and up to 7 ps before them at FF, where release
1.0 clocked them 31 to 46 ps and 19 to 37 ps after. The views read hold on the paths out of
each engine 1.5 to 2.7 ps above flat timing on the same paths (1.7 to
3.6 ps in release 1.0). The top's own registers have their mean at 335.5,
254.6 and 208.6 ps at SS, TT and FF on ``core_clk`` and at 351.9, 263.4 and
212.2 ps on ``ring_clk``. The engine alone gives the figures of
``clock-balance-1.0.rst``, since its layout is the same.

Other runs
----------

``.ci/run`` passed in a clean clone of c30153a with an empty home in 11
minutes 45 seconds (run ci-clone-5), with the stitcher's checks in it. In a
clean clone with an empty home and a Python environment without NumPy,
Matplotlib or Pillow, ``make deps`` installed all three in 23 seconds (run
deps-clone-1).
