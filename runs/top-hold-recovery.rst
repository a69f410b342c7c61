The top's hold buffers recovered at their cause
===============================================

``clock-balance-1.0.rst`` found three causes for the 12,409 hold buffers of
the released top: the flow's own mode took the engines' early arcs 15%
sooner, global-route estimates put the top's registers 53 ps late at FF, and
the engines' views gave the tree builder the span of every sink, the SRAMs'
late clock pins included, in their clock-tree-path tables. Each run below
rebuilt the top from synthesis with the released engine layout and was
judged at the clock tree and global route, then routed. The engine's
layout did not change in any of them.

Runs
----

``top-cts-16`` dropped the 0.85 derate and gave the engines a derate of 1.0
in the top's constraints, on the view that a view already held the engine's
derates. Hold buffers fell to 1,567 after the tree and 6,002 more at global
route, where hold read -11.7 ps before repair. It was not routed. Its new
view tables were not in: the step that writes them stopped on a Tcl brace
inside a quoted pattern, after the views were written, and the make rule
passed on.

``top-route-16`` added the tables (then the mean of every flop, since the
reset inputs reach every register) and estimates from the extraction rules
at the tree and global route. Hold read -2.1 ps at global route before
repair. The tree builder put the engines' port registers within about 3 ps
of the top's registers at FF, where ``top-route-15`` had them 19 to 37 ps
early. Sign-off timing gave setup +119.8 ps and hold +12.0 ps
(``top-slack-10``).

``top-route-17`` took the tables from the port registers alone (435 flops
that launch the outputs or capture inputs reaching eight registers or
fewer) and delayed the ring tree at its root to the core tree's mean at FF
rather than SS (12 buffers; ring 255.3 against core 252.1 ps at FF, 430.8
against 396.2 ps at SS). ``top-route-18`` is the same without the ring
change: the ring tree came 15 ps early at FF, and the ring stations' paths
into the station cores took 1,357 hold buffers against 748. The ring change
stays.

``top-route-19`` is ``top-route-17`` with the engines' selection written so
that OpenSTA reads it (``is_hierarchical == 0``; the router had read
``false``, OpenSTA matched nothing). Its layout equals ``top-route-17``.
Sign-off timing gave setup +103.1 ps and hold +11.3 ps (``top-slack-11``),
and flat timing on the stitched SPEF passed every mode with hold +8.8 ps
inside the engines (``flat-route-19``). The views, however, now read hold on
the engines' outputs 8.8 to 10.7 ps above flat timing on the same paths
(``balance-route-19``). The router writes a timing view without derates:
written with the engine's derates set and with them unset, the views were
equal. The derate of 1.0 was therefore wrong, and the released top had been
right to derate the views as any cell.

``top-route-20`` restores the top's derates on the engines and keeps the
rest. Hold read -9.6 ps at global route before repair. At FF the engines' clock pins see the edge at 111.4 to 116.0 ps
early, and with the views' early table their port registers come a few ps
after the top's registers, whose mean is 208.6 ps. Only 68
hold buffers start at engine outputs, and none end at engine inputs.

Figures
-------

Hold buffers by step, hold at global route before its repair, and the
layout's counts by ``scripts/cell_kinds.tcl`` and ``check-area``:

============= ======== ========= ========= ======== ========= ========== ====== =====================
Layout        Tree     Global    Global    Routed   Hold      Logic      LVT    Sign-off timing
              step     route WNS route     step     buffers   cells             (setup, hold)
============= ======== ========= ========= ======== ========= ========== ====== =====================
top-route-15  2,626    -51.8 ps  9,256     527      12,409    48,852     3,389  +99.0, +12.0 ps
top-cts-16    1,567    -11.7 ps  6,002     not run  not run   not run    n/a    not run
top-route-16  952      -2.1 ps   1,200     201      2,353     38,978     2,516  +119.8, +12.0 ps
top-route-17  961      -20.0 ps  1,312     250      2,523     39,536     2,216  +103.1, +11.3 ps
top-route-18  1,329    -23.2 ps  1,979     232      3,540     40,564     2,301  not run
top-route-20  755      -9.6 ps   1,190     207      2,152     38,976     2,702  +133.4, +11.0 ps
============= ======== ========= ========= ======== ========= ========== ====== =====================

The sign-off figures of ``top-route-17`` are those of ``top-route-19``, its
equal. ``top-route-16`` and ``top-route-17`` were timed in sign-off with the
engines' derates kept, as OpenSTA read them, while the router had dropped
them. The hold count moves by about 1,000 between layouts that differ in
small ways (``top-route-17`` against ``top-route-18``, and earlier
``top-buffers.rst``).

Power at TT over the full-issue window, from the sign-off command's power
check alone: the released top (run ``top-base-power``) 15.49 mW with
13.41 µW of leakage, ``top-route-19`` 14.61 mW with 11.12 µW
(``top-power-11``). The power figures rest on the SRAMs' typical views and
are estimates.

Flat timing of ``top-route-20`` in ``func`` at FF, on its sign-off run and
the released engine's, gave setup +254.6 ps and hold +8.8 ps, at the scan
inputs of the engines' sequencers, with every driver that reaches a load
annotated (run ``flat-route-20``).

Not tried
---------

An own step that delays each engine's clock pin after the tree until its
port registers meet the top's registers at FF was written and stopped on a
script fault in its first run (``top-cts-17``). It was not run again,
because the tree builder placed the engines within a few ps once the views'
tables held the port registers.
