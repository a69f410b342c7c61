Flat timing on the signed-off netlists
======================================

Run ``flat-final-1`` linked the top's netlist of ``top-full-2`` with eight
copies of the engine's netlist of ``engine-full-3`` and read each engine's
extraction at its instance (``make check-flat-final``). Each mode and corner
ran in a session of its own.

The first attempt read the constraints before the parasitics and before the
trees counted as built, so the port budgets took no clock latency and the
sample ports missed by the insertion delay::

    Flat: func SS, propagated clocks: setup -300.7 ps (TNS -20398.4), hold -297.4 ps (TNS -39113.7)
    Startpoint: u_sample_input.ready$_DFF_P_
    Endpoint: s_in_ready (output port clocked by core_clk)
                   -300.69   slack (VIOLATED)

The script now reads the extraction first and the constraints after it with
the trees built, as the sign-off timing does.

======== ========== ========== ==========
Mode     Corner     Setup (ps) Hold (ps)
======== ========== ========== ==========
func     SS         +35.6      +28.1
func     FF         +171.6     +0.9
func_off SS         +35.6      +28.1
func_off FF         +171.6     +0.9
shift    SS         +790.2     +6.9
shift    FF         +979.8     -17.9
======== ========== ========== ==========

Shift misses hold at FF by 17.9 ps (TNS -384.5 ps) on paths across the
engines' boundary, which neither level sees alone: the top's own run met
hold in shift with 0 ps to spare. The miss stands in ``signoff/pending``
under ``flat_timing``. The SRAMs are derated by 10% in this run, since their
views are typical only.
