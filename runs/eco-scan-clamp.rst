Scan output clamp ECO
=====================

In release 1.1's netlist the top's six scan chains reach ``scan_out[37:32]``
through port buffers alone, while the RTL ties those outputs to 0. Five of
the chains end on data flops that reset does not clear, so the outputs are
unknown after reset and then follow functional data. The fix is an ECO on
the released routed top. Its RTL, constraints and layout scripts are
unchanged, and make still rebuilds release 1.1's routed top byte for byte.

Cause
-----

The patched testbench (``eco/gorai_fftc_tb.patch``) fails every run on
release 1.1's netlist, from every start, and passes every run on the
synthesized netlist, which has no chains yet. This is the sign-off command's
gatesim check with the ECO's configuration pointed at the released top
(``-D layout=build/gorai_fftc``, run eco-tb-1.1)::

    FAIL  gatesim      12 of 24 items passed, 446 s
    0.6 ns: BENCH FAIL scan_out[37:32] = 011111, scan_out[31:0] = 00000000 in core cycle 0 with scan_mode at 0

The other starts fail at 0.6 ns with ``110110`` and ``111101``, and the
all-ones start at 1.8 ns (core cycle 1) with ``001000``. The four-state
reset check on release 1.1's netlists (run unknown-1.1) gives the same
outputs, but for ``scan_out[35]``::

    19000: unknown: scan_out[32] scan_out[33] scan_out[34] scan_out[36] scan_out[37]
    checked 5240 core cycles, 5240 with an unknown output

Chain 35 ends on ``engine_rst_n[3]``, which reset loads, so that output is
known but still carries functional data. The other five end on
``access_wdata``, ``ring_rdata`` and ``frame`` bits.

Fix
---

``flow/scan_clamp_eco.tcl`` reads ``build/gorai_fftc/6_final.odb``. For each
of the six ports it moves the old port buffer's output onto a new net into
an ``AND2x2_ASAP7_75t_R`` (``scan_out_clamp_N``), whose other input is the
buffered ``scan_mode`` (``net169``), and the clamp drives a new
``BUFx3_ASAP7_75t_R`` (``scan_out_buffer_N``) on the port's own net. Each
new cell takes the start of the closest run of fill that covers its width,
and what it leaves of the run is filled again, so no cell moves. The 19
touched nets are routed again in an incremental global route and a
detailed route, and the stage writes ``build/gorai_fftc_eco/6_final.*``,
from which make merges the GDS (run eco-4)::

    ECO: scan_out_buffer_32 at (222.480, 268.110) um, 4.6 um away, in place of FILLER_977_4040
    ECO: scan_out_clamp_32 at (222.480, 267.840) um, 4.9 um away, in place of FILLER_976_4040
    ECO: scan_out_clamp_37 at (220.104, 267.300) um, 5.6 um away, in place of FILLER_974_3996
    ECO: 12 cells added, 12 fill cells removed and 24 placed

Every new cell lies within 5.7 µm of its port. The stage repeats exactly.

Attempts
--------

- eco-1 took only runs of fill of exactly a clamp's width. Within 20 µm
  there was none for ``scan_out[36]``, and with 40 µm the clamps lay 6.7 to
  26.0 µm from their ports, in a column of decap cells. The first try also
  marked the clamps ``dont_touch`` before joining their supply pins, which
  the router refuses (ODB-0369). With both mended the clamps drove the
  ports directly, added 6 cells, moved none and rerouted 13 nets, and every
  slack equalled release 1.1's (eco-frozen-1, eco-record-1 to
  eco-record-3, flat-eco-1).
- eco-full-1, the first release run, failed one item::

      FAIL  electrical   18 of 19 items passed, 1016 s
          fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[32], scan_out[33], scan_out[34], scan_out[35], scan_out[36] and 1 more

  The run was stopped there. A port must meet a buffer, so eco-4 adds a
  port buffer behind each clamp. With exact-width runs the twelve cells
  would have lain up to 38.5 µm from the ports, and there was no run at all
  for the last buffer, so the cells now take any run of fill that covers
  them and the rest is filled again.
- eco-3 placed the new fill without joining its supply pins, which the
  top's connection rules leave to the last stage's join by name. eco-4
  joins them the same way.

Figures
-------

================================ ===================== =====================
Figure                           Release 1.1           ECO
================================ ===================== =====================
cells added, moved, removed      (target: at most 24)  12, 0, 0
nets rerouted                    (target: at most 412) 19
placed cells, top                38,976                38,988
cell area, top                   6,627.5 um2           6,628.5 um2
wire length, top                 674,233 um            674,307 um
vias, top                        544,064               544,133
top setup, hold                  +133.4, +11.0 ps      +133.4, +11.0 ps
flat setup at SS                 +45.8 ps              +45.8 ps
flat hold at FF, func and shift  +8.8, +11.4 ps        +8.8, +11.4 ps
power with engines, full issue   173.59 mW             173.59 mW
top leakage at TT                12.0 µW               12.0 µW
top drop VDD, VDD_SW, VSS        0.53, 0.87, 0.86%     0.53, 0.87, 0.86%
verdict                          SIGNOFF PASS          SIGNOFF PASS
================================ ===================== =====================

Release 1.1's figures are those of top-full-9 and checks-final-4. The ECO's
come from the release run on commit ebdd800 (eco-full-2 and
checks-final-5), whose ``frozen`` check kept ports, pins, pin order,
outline, placement and clock tree unchanged and whose goals all passed. The
first ``frozen`` run (eco-frozen-1) named removed fill under ``except``,
which failed as matching no change, because the placement comparison
leaves fill out. Power and drop rest on the SRAMs' typical views and are
estimates.

In the release run (eco-full-2) the stage took 28 s by its own clock with
eight threads, and the GDS merge 26 s more. The top's layout before it took
188 s, from the synthesized netlist (written at 22:32:30) to the routed
database (22:35:38), by the files' times. In a make call of its own on the
first ECO, while two sign-off runs shared the machine, the top's whole rebuild from
synthesis to GDS took 415 s and the ECO stage 48 s, 73 s with the merge
(top-rebuild-t).

The clamps add about 49 ps at SS to the chain-end paths into
``scan_out[37:32]``. The func modes hold ``scan_mode`` at 0 by case
analysis, so those outputs are constant there, and shift holds it at 1. The
worst slack of every mode and corner is that of release 1.1.
