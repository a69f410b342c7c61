Engine: bank-port hold and the program SRAM's drop
==================================================

Run ``engine-route-9`` took the engine from synthesis to its timing views
(commit e1f3812), and ``engine-full-5`` ran the whole sign-off on it. They
closed the two misses that ``engine-full-4`` had left open.

Hold at the bank SRAM
---------------------

The bank port's inputs go straight to the bank SRAM's pins. The SRAM needs
50 ps of setup and 50 ps of hold (its typical view, derated by 10%), its clock
arrives 38 ps after the registers' mean at FF, and each input already carried
seven hold buffers. In the 30% of the cycle that the port left, setup read
+14 ps at SS and hold -0.5 ps at FF, so neither could give to the other::

    fail hold/func/FF: -0.000496 ns (at least 0), smb_req_addr[0] to u_bank.u_bank_ram.u_ram/addr_in[0];
         4 of 12607 endpoints miss, by 0.001143 ns in all

The top's bank-port paths into the engine had met with 163 ps to spare in
``top-full-2`` (``u_crossbar.g_bank[0].u_port.bank_wdata[62]`` to
``u_engine_0/smb_req_wdata[62]``), so the engine's inputs now count from 65%
of the cycle in ``func``, and its outputs still from 70%. The flow's hold
repair then had room for its 6 ps margin.

Drop at the program SRAM
------------------------

The program SRAM dropped 7.2 mV (1.03%), against 0.8 mV at the bank SRAM of
the same power. It draws 2.4 mW through eight M4 supply bars of 14.4 µm,
which the core's M5 straps crossed only twice each per rail. A grid of its
own now crosses the bars with M5 straps every 1.08 µm, joined to M6. A first
version kept the SRAMs' 1.08 µm halo, which left one M2 rail under the SRAM
without a via up over 27 µm (PDN-0257); the program grid has no halo.

Results
-------

============== ========= ========= ============ ============ ============
Run            Setup     Hold      Drop VDD     Drop VSS     Verdict
============== ========= ========= ============ ============ ============
engine-full-4  +14.0 ps  -0.5 ps   1.03%        1.03%        FAIL
engine-full-5  +15.5 ps  +8.8 ps   0.42%        0.48%        FAIL (stale rows)
============== ========= ========= ============ ============ ============

Setup is the worst over SS, TT and FF and hold over every corner, both in
``func`` and ``shift``. The worst drop is now at the clock buffer of lane 1's
data memory (2.95 mV on VDD, 3.33 mV on VSS)::

    drop/VDD pass 0.42086 % (at most 0.5), 2.95 mV at g_lane__1___u_lane_u_dm_u_ram_clock_buffer (90.882, 65.61)
    drop/VSS pass 0.47557 % (at most 0.5), 3.33 mV at g_lane__1___u_lane_u_dm_u_ram_clock_buffer (90.882, 65.88)

Every check of ``engine-full-5`` passed on its own items. Its verdict is FAIL
only because the pending rows of hold and drop still stood when it started,
and a row with nothing failing under it fails the check; the rows were taken
out in commit ca5ad8e. The run counted 19,694 cells after synthesis, 19.9 mW
over the full-issue window, and mutants 28 of 30 and 17 of 20 as before.
The SRAM paths and the SRAMs' power rest on typical, abstract views and are
estimates. VSS keeps 0.02 percentage points to its share.
