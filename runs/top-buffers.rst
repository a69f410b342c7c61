Top: repair buffers on the always-on rail
==========================================

The top's cells all sit on VDD, which stays up while the engines are off, so
every buffer that repair adds leaks through exactly the hours that power-off
is meant to save. In ``top-route-7`` (signed off as ``top-full-4``)
global-route repair added 13,674 buffers for slew and hold repair 5,644,
against 20,618 cells of logic. This record counts the top's placed cells by
kind, finds the nets behind the buffers, and gives the fixes that followed.

Counting
--------

``scripts/cell_kinds.tcl`` sorts a level's placed cells by kind, by master
first and then by the name that the step which added a cell gave it (its
comments list the rules). The hold counts of ``top-route-7`` add up exactly
against the flow's logs (11 + 3,675 + 39 + 5 + 5,644 + 334 = 9,708).

============ ====== ===== ====== ===== ========= ====== ===== ===== ===== ======= =======
Layout       logic  flops clamps clock slew/wire hold   setup ports taps  fill    total
============ ====== ===== ====== ===== ========= ====== ===== ===== ===== ======= =======
top-route-6  20,280 9,721 1,847  1,232 16,353    7,697  2,579 268   6,857 101,901 168,782
top-route-7  20,618 9,721 1,917  1,155 15,341    9,708  2,140 279   6,857 104,113 171,895
top-route-8  20,444 9,721 2,008  1,199 15,993    12,865 473   296   6,857 99,886  169,787
top-route-11 20,353 9,721 2,008  1,143 1,899     9,812  748   300   6,857 104,926 157,812
top-route-13 20,431 9,721 2,008  1,323 1,889     11,724 877   332   6,857 104,375 159,582
top-route-15 20,409 9,721 2,008  1,171 1,898     12,409 867   332   6,857 103,993 159,710
============ ====== ===== ====== ===== ========= ====== ===== ===== ===== ======= =======

The totals include 37 or 38 tie cells and the 8 engines. ``top-route-6``
already held 16,353 slew and wire buffers, so the new engine views and grid
of ``top-route-7`` did not bring them, as ``top-grid.rst`` first supposed. The
7,500 that it gave for ``top-route-6`` were its hold buffers.

Slew buffers: the router's crosstalk cures
------------------------------------------

After global routing of ``top-route-7`` and before repair, no pin broke a slew
or capacitance limit of the flow or of sign-off: the report of violators was
empty. Repair still cut 12,122 nets, and its log says why::

    [INFO RSZ-9972] Found 11183 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 13546 buffers in 11842 nets.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.518.

The router keeps edges on nets into and over hardened blocks under 71.5 ps as
a cure for crosstalk, against the library's limit of 320 ps. At SS a scan
flop's output reaches 71.5 ps after about 18 µm of wire and a BUFx2 after
about 48 µm, and the buffers stood every 20 to 29 µm of wire, which fits that
aim. No sign-off limit asks for the cure. Tracing every buffer back to its
original net in ``top-route-7`` gave these classes:

================================================ ===== ===== ===== =================
Class                                            nets  slew  hold  HPWL median (max)
================================================ ===== ===== ===== =================
leg 6, bank port to the return register          1,333 2,336 124   41 (100) µm
leg 2, request queue to bank port                1,475 2,092 821   46 (147) µm
register ring                                    855   1,604 3,157 55 (363) µm
leg 3, bank requests into the engine pins        470   1,386 0     109 (187) µm
leg 7, read data into the engine pins            420   1,175 0     102 (188) µm
scan chains                                      1,177 1,158 417   19 (301) µm
``scan_en`` (10,451 loads)                       1     912   0     633 µm
engine outputs into the clamps                   840   872   399   56 (92) µm
stage FIFO chain, with its clamped inputs        1,318 1,208 1,052 2 to 434 µm
clamped outputs into the crossbar                993   690   2,652 2 to 41 µm
engine inputs from the ring stations             275   700   0     73 (219) µm
================================================ ===== ===== ===== =================

They fill the middle of the spine, two rows along its edges and the channels
(``top_buffers_route7.png``; ``top_buffers_route13.png`` shows the same view
after the fixes below, both drawn by ``scripts/buffer_picture.py``).
Layers were not the cause: holding the 7,842 nets of 30 µm and more to M6 and
M7 still left 13,612 buffers, since capacitance per micrometre differs by at
most 22% between the layers. Nor were the bank-port registers or the engines'
pin order: the outer engines 0, 3, 4 and 7 took 2,107 of the 2,561 slew
buffers of legs 3 and 7, so moving their registers could at best save that
many, and would lengthen legs 2 and 6, the spine's critical legs.

The fix turns the cure off for the top (``set_signoff_parts -noise_cures 0``
in ``tools/layout_hook.tcl``). Global-route repair of ``top-route-9`` then
inserted 4 buffers, and the slew and wire buffers of the whole flow fell to
about 1,900. The worst input slew at SS rose from 116 to about 231 ps, under
the 320 ps limit. Crosstalk itself is measured by nothing in the project or in
sign-off.

Hold buffers: the ring tree in shift
------------------------------------

Counting the hold buffers of ``top-route-8`` by the register they end at put
about 650 in front of each of the eight station cores, 13 to 18 on each bit of
``access_wdata`` and ``access_addr``. These words cross from the ring clock to
the core clock. In function the crossing has no hold check, but in shift one
clock drives both trees, and the flow models that with ``ring_shift``. The
ring tree reached its registers about 170 ps before the core tree at SS
(265 to 270 ps against up to 441 ps), so every ring-to-core bit took a chain of
hold buffers. The same gap made the ring outputs miss hold in shift at FF:

======================= ================================ ==================
Run                     Layout                           Shift hold at FF
======================= ================================ ==================
top-slack-4             top-route-8                      -9.7 ps, 8 ends
top-slack-5             top-route-9 (cures off)          -13.9 ps, 28 ends
top-slack-7             top-route-11 (ring tree delayed) +10.1 ps (worst of all)
======================= ================================ ==================

The tree step now delays the ring tree at its root with one BUFx4f at a time
until its registers' mean arrival reaches the core tree's. In
``top-route-11`` it took 13 buffers: 459.6 ps against 452.9 ps at SS and 279.3
ps against 284.7 ps at FF. The station cores' hold buffers fell from about
4,800 to 1,758. Constraining the ring outputs against the core tree in the
flow's own mode instead was tried first (``top-route-10``). It left the cause
in place and raised the hold buffers to 14,816, and its sign-off timing was
stopped before it ended, once the delayed ring tree had passed.

The clamps
----------

Repair had sized 396 of the clamps in ``top-route-7`` and merged others into
the gates behind them, so that 21 engine outputs reached the top through gates
that the UPF does not name. The floorplan now keeps the fenced clamps from
repair. In ``top-route-11`` all 2,008 clamps are ``AND2x2_ASAP7_75t_R``.

The engine outputs
------------------

Hold repair of ``top-route-11`` put 1,676 buffers between engine outputs and
their clamps. Such a buffer sits on the always-on rail with its input
floating while the engine is off, so the floorplan now keeps each engine
output's net from repair as well, and the UPF check fails any buffer there.
In ``top-route-12`` the hold buffers moved behind the clamps. Port buffering
then skipped the 32 scan outputs, whose clamps drive the ports, and
sign-off's ``port_buffers`` check failed in ``top-full-5``. The kept cells are
released while the ports are buffered, and ``top-route-13`` has a buffer on
every scan output.

What stays
----------

================================================= ======
Hold buffers of top-route-13, by the register      count
they end at
================================================= ======
station cores (register ring)                      2,778
crossbar master queues (engine requests)           2,383
crossbar bank ports (engine responses)             1,650
stage FIFOs (engine chain outputs)                 1,167
sample input                                       270
result output                                      57
logic behind the clamps and elsewhere              3,419
================================================= ======

Most of these are on paths out of the engines at FF. The engine's own tree
takes 92 to 144 ps at FF and 156 to 238 ps at SS from its clock pin, and the
top's registers sit about 280 ps behind the top's clock port at FF and 450 ps
at SS. The tree is balanced at SS, and the top's tree, which has long wires,
shrinks less from SS to FF than the engine's, so at FF the top captures the
engines' outputs about 50 ps late. With the ring tree stopped at 12 buffers
in ``top-route-13`` it reached its registers 3.6 ps before the core tree at SS
and 15.5 ps before it at FF. Balancing the sum of both corners instead
(``top-route-14``, 13 buffers, 12.8 ps late at SS and 6.2 ps early at FF)
left 11,400 hold buffers and cut the flow's own setup slack from +84.2 to
+62.0 ps, so the slow corner alone sets the delay. The hold count moves by up
to 2,000 between layouts that differ only in small ways (9,812 in
``top-route-11``, 11,724 in ``top-route-13``). Rebalancing the engines' clock
pins against the top's tree at FF was not tried.

Figures
-------

Sign-off figures of the layouts above. Power is at TT over the full-issue
window, with the engines' 159.1 mW from their own run, and the drop is the
top's share at 1.0 times the peak (limit 1.9%). The top's own leakage is the
part that stays on while the engines are off.

============ ============ ======== ======== =========== ======== ======= ======= =======
Run          Layout       Setup    Hold     Top leakage Power    VDD     VDD_SW  VSS
============ ============ ======== ======== =========== ======== ======= ======= =======
top-full-4   top-route-7  +36.9 ps +6.0 ps  22.9 µW     175.1 mW 0.671%  0.867%  0.879%
top-slack-4  top-route-8  +80.2 ps -9.7 ps  not run     not run  not run not run not run
top-slack-5  top-route-9  +63.0 ps -13.9 ps not run     not run  not run not run not run
top-slack-7  top-route-11 +92.5 ps +10.1 ps not run     not run  not run not run not run
top-record-5 top-route-13 +83.0 ps +10.2 ps 13.8 µW     175.1 mW 0.637%  0.867%  0.791%
============ ============ ======== ======== =========== ======== ======= ======= =======

``top-route-13`` is the layout that ``make signoff`` rebuilt in the first
release run (top-full-6, ``release-1.0.rst``), byte for byte. Its power and
drop come from ``top-record-6`` on the same layout. Flat timing of that run
then failed hold on engine outputs at FF, and the flow's own mode now repairs
hold behind the clamps with the engines' outputs taken 10% sooner
(``top-route-15``: 12,409 hold buffers, 685 more than ``top-route-13``).
