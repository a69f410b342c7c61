Release 1.2 scan output clamp ECO
=================================

These are the ECO stage of release 1.2, which added the top's six scan output
clamps and their port buffers to release 1.1's routed top, and the patch that
made a copy of the testbench check ``scan_out`` in functional operation. The
current layout builds the clamps in its scan stitch, so neither the build nor
CI reads these files.

They run at commit 404e91d, where they stand as ``flow/scan_clamp_eco.tcl``,
``mk/eco.mk``, ``signoff/gorai_fftc_eco.toml`` and
``eco/gorai_fftc_tb.patch``. To rerun the ECO, check that commit out in a
clean clone and run ``make signoff SIGNOFF_FLAGS=--release``
(``runs/eco-scan-clamp.rst``).
