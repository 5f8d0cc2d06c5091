Top views against flat timing, cfb6df1
======================================

The top's Liberty views in ``build/handoff/fld_top`` were written by ``make handoff`` (``scripts/handoff_timing.tcl`` with the divided clocks deleted) from build/fld_top/7_eco and build/fld_sector/7_eco, at commit ``cfb6df1``. ``make views-check`` then timed the top's ports twice at each corner, in sessions of one corner each.

* Flat: ``scripts/port_timing_flat.tcl`` links the hand-off netlists of both levels, reads their hand-off SPEF and ``constraints/fld_top.func.sdc``, and takes each group's worst slack against its budget clock.
* View: ``scripts/port_timing_view.tcl`` links ``fld_top_<corner>.lib`` alone in a wrapper, with ``dclk`` and ``hclk`` propagated from the ports, the multicycles of the integration notes, the drivers, loads, derates and uncertainties of the functional constraints, and each budget counted from the mean clock arrival that the flat session measured.

The hand-off databases have the SHA-256 prefixes ``fld_top.odb`` 515319116dcd and ``fld_sector.odb`` 743a7a527570.

A difference is view less flat, so a positive one means that the view reads more slack.

Slack at the slow corner (ns)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget clock
     - Ports timed
     - Setup, flat
     - Setup, view
     - Difference
     - Hold, flat
     - Hold, view
     - Difference
   * - ``dec_*`` outputs
     - output
     - ``dclk2``
     - 73
     - 7.824
     - 7.640
     - -0.184
     - 0.481
     - 0.245
     - -0.236
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 4.445
     - 4.058
     - -0.387
     - 0.834
     - 0.376
     - -0.458
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.051
     - 14.864
     - -0.187
     - 0.475
     - 0.238
     - -0.237
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 2.176
     - 1.989
     - -0.187
     - 0.618
     - 0.384
     - -0.234
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 2.643
     - 2.601
     - -0.042
     - 0.465
     - 0.463
     - -0.002
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 4.223
     - 4.215
     - -0.008
     - 0.714
     - 0.713
     - -0.001
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 4.083
     - 4.022
     - -0.061
     - 1.085
     - 1.037
     - -0.048

Mean clock arrivals that the budgets count from: ``dclk`` 4.240 ns, ``hclk`` 1.085 ns, ``dclk2`` 4.232 ns, ``dclk4`` 4.268 ns.

Slack at the fast corner (ns)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget clock
     - Ports timed
     - Setup, flat
     - Setup, view
     - Difference
     - Hold, flat
     - Hold, view
     - Difference
   * - ``dec_*`` outputs
     - output
     - ``dclk2``
     - 73
     - 8.459
     - 8.374
     - -0.085
     - 0.164
     - 0.062
     - -0.102
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 7.191
     - 7.017
     - -0.174
     - 0.293
     - 0.093
     - -0.200
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.567
     - 15.477
     - -0.090
     - 0.160
     - 0.055
     - -0.105
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 3.303
     - 3.215
     - -0.088
     - 0.225
     - 0.121
     - -0.104
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 3.887
     - 3.868
     - -0.019
     - 0.197
     - 0.195
     - -0.002
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 5.260
     - 5.257
     - -0.003
     - 0.267
     - 0.266
     - -0.001
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 5.192
     - 5.165
     - -0.027
     - 0.419
     - 0.403
     - -0.016

Mean clock arrivals that the budgets count from: ``dclk`` 1.933 ns, ``hclk`` 0.438 ns, ``dclk2`` 1.885 ns, ``dclk4`` 1.960 ns.

Summary
-------

On outputs the view differs from flat timing by -0.237 to -0.016 ns.
On inputs the view differs from flat timing by -0.458 to -0.001 ns.

No group reads more slack from the views than from flat timing.

Not compared: the typical corner, the shift mode, ``rst_n``, ``hresetn`` and the scan ports. The phase rows hold only the ``dclk`` budget of ``dec_phase`` and ``mac_phase``, and their divided-clock budgets are not timed from the view.
