Top global routing after the leaf step (aa13a83 to 1210d82)
===========================================================

The aa13a83 run
---------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``aa13a83`` (build under
``/var/cache``, 8 threads). The partition signed off:

    SIGNOFF PASS fld_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=21898 ... cell_area_um2=4.1683e+05 ... power_mw=5.0765
             period_ns=8.477 setup_slack_ns=0.02137 hold_slack_ns=0.002426

(``runs/fld_sector/signoff_aa13a83.log``; held partition 0.378 mW against at most 0.526 mW). The
top's global-route stage did not converge: its setup repair started at -1.417 ns (7 endpoints, all
``u_sector3/cfg_*``), took over an hour where the b447e35 run's took 150 s, and stopped at
-0.876 ns (``5_1_global.log``, RSZ-0062). The run was stopped during the top's detailed routing,
so it gave no top verdict.

The cause
---------

``report_checks`` on the run's ``4_cts.odb`` after a stock ``global_route`` (same layer
adjustments and Metal5 capacitance as the flow) read ``u_regbus/cfg_addr[7]_reg`` to
``u_sector3/cfg_addr[7]`` at -1.293 ns, slow corner. The placement estimate read +0.308 ns on the
same path. Six ``wire*`` buffers carry the net along the south channel, and one stage took
1.868 ns: ``wire1333/X`` drove 0.963 pF, where its three pins span about 860 um
(``wire1333`` at x = 2,528 um, ``u_sector1/cfg_addr[7]`` at 2,793 um, ``wire1332`` at 3,353 um),
so the global router had taken that net round a detour of several millimetres. No layer overflowed.

Probes on the same database, each a stock session up to ``estimate_parasitics -global_routing``:

=====================================  ======================  ====================================
global_route option                    worst setup, slow       ``wire1333/X`` load
=====================================  ======================  ====================================
none (the flow)                        -1.293 ns (that path)   0.963 pF
``-critical_nets_percentage 10``       -1.747 ns               0.963 pF
``-resistance_aware``                  +0.030 ns               0.219 pF
=====================================  ======================  ====================================

With ``-resistance_aware`` the whole flow's global-route stage then stopped in the antenna
repair's reroute with ``GRT-0183`` (heap underflow during 3D maze routing) on
``clock_branch_centre_0_net``, one of the 35 trunk and branch nets that ``flow/clock_top.tcl``
gives double width and spacing. A probe that took the rule off those nets before
``pin_access`` routed, repaired the antennas, and read +0.046 ns worst setup, then +0.044 ns after
``repair_design`` and the incremental reroute.

Both changes are in the flow (``flow/global_route.tcl``, ``global_route_args`` and
``global_route_clear_ndr`` in ``flow/fld_top.cfg.tcl``), for the top only: the partition's global
routing is unchanged.
