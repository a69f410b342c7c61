Frozen outlines
===============

The engine's floorplan sized a square core from every synthesis at 52%
utilization, and the cluster's die followed from the engine's abstract. A
change of the RTL would therefore have moved both outlines, the engines'
places, the pins and the bumps, and the floorplan check would still have
passed at 52% of the new outline. The outlines are now read from the layout
settings (engine 101.736 × 101.790 µm, cluster 441.558 × 272.700 µm), and
the cores follow with the existing margins on whole sites and rows. The
engine's floorplan stage stops when its netlist fills more than 53% of the
frozen core, and the floorplan check holds the die to the settings.

Same layout on the current RTL
------------------------------

Run outline-base built both levels through placement with the previous
scripts (commit a97f022) in an empty ``build/``, with ``make THREADS=4
place-engine place-top``, in 2 min 48 s. Run outline-frozen-1 ran the same
command with the new scripts in the same ``build/``, where make kept the
engine's netlist and redid the engine's layout to its timing views, the
top's synthesis and the top's layout through placement, in 2 min 47 s.
Placed timing at SS is the same in both: engine +58.3 ps setup and -9.5 ps
hold before repair, top +72.9 ps and +27.5 ps. The engine's floorplan log of
outline-base, then of outline-frozen-1::

    Outline: cells 3800.8 um2, macros 1351.8 um2, core 99.58 x 99.63 um at 52%
    Outline: die 101.736 x 101.790 um, core 99.576 x 99.630 um, 1844 sites by 369 rows
    Floorplan: 5198.9 um2 of cells, taps and macros, utilization 52.4% of the frozen core, at most 53.0%

Every DEF that the two runs wrote was compared with ``cmp``, and all are
byte-identical: the floorplan, grid and placed DEFs of both levels (die,
core, rows, macros, engine places, fences and pins), the engine's routed
DEF, and the engine's abstract and slow-corner timing view that the top
reads.

================================ ======================== ========================
Figure                           outline-base             outline-frozen-1
================================ ======================== ========================
engine die (DEF units)           (0 0) (101736 101790)    the same
engine rows                      369 rows of 1,844 sites  the same
cluster die (DEF units)          (0 0) (441558 272700)    the same
engine places, north row x       4320, 114768, 225072,    the same
                                 335520
DEFs through placement           6 files                  byte-identical
engine routed DEF                ``6_final.def``          byte-identical
engine abstract                  ``SIZE 101.736 BY        byte-identical
                                 101.79``
================================ ======================== ========================

Checks
------

``make check-floorplan`` passed at both levels (run floorplan-check-2)::

    Check: die 101.736 x 101.790 um at (0.000, 0.000), frozen 101.736 x 101.790 um
    Check: floorplan utilization 52.4%, at most 53.0%
    Check of gorai_engine passed (6 groups)
    Check: die 441.558 x 272.700 um at (0.000, 0.000), frozen 441.558 x 272.700 um
    Check of gorai_fftc passed (5 groups)

``make check-floorplan-bad`` passed in 5 s (run floorplan-bad-1). The good
settings passed, and each bad input failed with its own fault::

    check_floorplan_bad: check_floorplan_bad_settings: signal layers M2-M6 reach above M5
    check_floorplan_bad: check_floorplan_bad_settings: supply pins on M7, not on M6
    check_floorplan_bad: check_floorplan_bad_settings: pin cfg_req_addr[0] on the bottom edge, not the top
    check_floorplan_bad: check_floorplan_bad_outline: die 101.736 x 101.790 um is not the frozen 100.220 x 100.440 um
    check_floorplan_bad: floorplan_small_die: Floorplan: FAIL, the netlist no longer fits the frozen core of 97.200 x 97.200 um at 53.0%
    check_floorplan_bad: PASS (all 3 bad inputs failed)

In the 99.36 µm die the engine's netlist reads 55.0%, and the stage exits
with 1 before it writes its database.

The early checks (``make early``, run outline-early-1) passed lock,
placement, sdc, constrained and exceptions on the engine. The top's first
stopped for want of the engine's TT view, which ``place-top`` does not
build. After ``make views-engine`` the same command passed the same five
groups on the top, with 66,695 timed endpoints. ``signoff run
signoff/gorai_engine.toml --only placement,goals`` on the engine's routed
layout measured ``die_area_um2=10356`` and passed the locked goal of 10,355 to
10,356 µm². The top was not routed, so its goal was not measured. Its die in
DEF units is that of the locked figure, 441.558 × 272.700 µm or
120,412.9 µm².

``make check-area`` passed with the engine at 52.4% of its floorplan
without spares and 52.9% with them. The floorplan stage and the floorplan
check count no spares, so their bound leaves 0.6 points. ``check-area``
judges the floorplan with the spares within 1 point of 52%, which leaves
0.1 points, about 7 µm² of cells.
