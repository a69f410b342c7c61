Top placement: scan ports far from their chains
===============================================

The first placement of the top (run ``top-place-1``, on the RTL of the
working tree before commit c172638) missed setup by 112 ps in the func mode
at SS. The failing ends were all scan or test paths::

    g_stage[0].u_stage_fifo.u_fifo.u_fifo.entries[2][38]$_DFFE_PP_/SI  -112.07
    g_engine[3].u_engine/scan_en                                          -90.83
    s_in_ready (output)                                                   -31.72
    scan_out[28] (output)                                                  -8.25

The scan-in path crossed nine small buffers from the north edge to the first
flop of chain 32 (arrival 1,205 ps against 1,093). The pins had been placed at
the floorplan, when the scan inputs drove nothing, so ``scan_in[32]`` sat far
from the chain that the stitch later gave it. The shift budget on the core
clock in func holds these paths, because the scan flops' SI check is timed
whatever scan_en holds. scan_en into the engines failed only in the flow's own
mode, where it was timed on the core clock although it changes at the shift
clock.

The fix places the pins again right after the chains are stitched, so that
each scan port lands near its chain's ends within its edge, and gives scan_en
eight core cycles in the flow's own mode only. The sign-off modes are
unchanged.

=========================== ============ ===========
Figure (func, SS, placed)   Before       After
=========================== ============ ===========
WNS (ps)                    -112.07      +33.54
TNS (ps)                    -151.98      0
Worst end                   scan SI      scan_out[1]
=========================== ============ ===========

``s_in_ready`` recovered to +58.6 ps with the pins placed again, but it stays
the tightest functional port path of the top (376 ps from the clock edge).
Hold was not judged, since the clock tree is not built yet.
