Runs
====

Each row is one run of the flow; the record beside it gives the paths and
what the run decided. Timing is at SS (0.63 V, 100 C) with 5% derates and
35 ps of setup uncertainty, on placement parasitics with ideal clocks, so hold
is shown before repair. Figures that cross an SRAM rest on its typical-only
view and are estimates.

======================= ================ ======== ======== ======== ========= ========= =========================
Run                     Stage reached    WNS (ns) TNS (ns) Hold (ns) Overflow DRC count Area
======================= ================ ======== ======== ======== ========= ========= =========================
cmac-unit-synth         synthesis        +0.002   0        not run  not run   not run   446.6 um2 of cells
top-place-1             placement        -0.112   -0.152   +0.022   not run   not run   die 435.89 x 270.00 um
engine-place-c172638    placement        +0.058   0        -0.009   not run   not run   die 100.22 x 100.44 um
top-place-c172638       placement        +0.088   0        +0.022   not run   not run   die 435.51 x 270.00 um
======================= ================ ======== ======== ======== ========= ========= =========================

Records: ``cmac-unit-synth.rst``, ``top-place-scan-ports.rst`` (run
``top-place-1``), ``place-c172638.rst`` and ``landing-checks-bad-input.rst``.
The pictures ``gorai_engine_place.png`` and ``gorai_fftc_place.png`` show the
placed layouts of the c172638 runs.
