Landing and floorplan checks on bad inputs
==========================================

Both checks that the project wrote were run once on a bad input, against the
placed engine of a scratch dry run, and both failed as they must. The bad
inputs stay in ``tests/cases``.

The landing checks (``flow/ci_checks.tcl``) read
``tests/cases/ci_checks_bad.sdc``, which names a port that the engine lacks and
gives no port delays. The run exited with 1::

    Checks of gorai_engine in mode flow failed:
      constraint matches nothing in mode flow: get_ports ctl_missing
    Warning: There are 3424 unconstrained endpoints.

The floorplan check (``scripts/check_floorplan.tcl``) read
``tests/cases/check_floorplan_bad_settings.tcl``, which claims signals up to
M6, supply pins on M7 and every pin on the far edge. It exited with 1::

    Check of gorai_engine failed:
      signal layers M2-M6 reach above M5
      supply pins on M7, not on M6
      pin cfg_req_addr[0] on the bottom edge, not the top

With the flow's own constraints and settings both pass on the same layout.
The chain trace of the floorplan check first stopped at a hold buffer that
repair had put between two chain links, which read as broken chains; it now
follows buffers, inverters and hold cells.
