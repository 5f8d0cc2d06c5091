Top views against flat timing, b9ec851
======================================

The top's Liberty views in ``build/handoff/fld_top`` were written by ``make handoff`` (``scripts/handoff_timing.tcl`` with the divided clocks deleted) from build/fld_top/7_eco and build/fld_sector/7_eco, at commit ``b9ec851``. ``make views-check`` then timed the top's ports twice at each corner, in sessions of one corner each.

* Flat: ``scripts/port_timing_flat.tcl`` links the hand-off netlists of both levels, reads their hand-off SPEF and ``constraints/fld_top.func.sdc``, and takes each group's worst slack against its budget clock.
* View: ``scripts/port_timing_view.tcl`` links ``fld_top_<corner>.lib`` alone in a wrapper, with ``dclk`` and ``hclk`` propagated from the ports, the multicycles of the integration notes, the drivers, loads, derates and uncertainties of the functional constraints, and each budget counted from the mean clock arrival that the flat session measured.

The hand-off databases have the SHA-256 prefixes ``fld_top.odb`` 223518fdd7be and ``fld_sector.odb`` 865e6b84c581.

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
     - 7.845
     - 7.639
     - -0.206
     - 0.494
     - 0.241
     - -0.253
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 3.782
     - 3.338
     - -0.444
     - 1.395
     - 0.881
     - -0.514
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.162
     - 14.970
     - -0.192
     - 0.411
     - 0.165
     - -0.246
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 1.792
     - 1.603
     - -0.189
     - 0.636
     - 0.401
     - -0.235
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 2.843
     - 2.768
     - -0.075
     - 0.357
     - 0.332
     - -0.025
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 4.235
     - 4.258
     - +0.023
     - 0.718
     - 0.659
     - -0.059
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 4.490
     - 4.421
     - -0.069
     - 0.896
     - 0.851
     - -0.045

Mean clock arrivals that the budgets count from: ``dclk`` 4.275 ns, ``hclk`` 1.122 ns, ``dclk2`` 4.612 ns, ``dclk4`` 4.409 ns.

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
     - 8.464
     - 8.369
     - -0.095
     - 0.173
     - 0.062
     - -0.111
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 6.909
     - 6.711
     - -0.198
     - 0.527
     - 0.271
     - -0.256
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.606
     - 15.515
     - -0.091
     - 0.140
     - 0.030
     - -0.110
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 3.119
     - 3.029
     - -0.090
     - 0.245
     - 0.140
     - -0.105
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 3.934
     - 3.907
     - -0.027
     - 0.142
     - 0.103
     - -0.039
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 5.264
     - 5.276
     - +0.012
     - 0.268
     - 0.212
     - -0.056
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 5.351
     - 5.321
     - -0.030
     - 0.326
     - 0.311
     - -0.015

Mean clock arrivals that the budgets count from: ``dclk`` 1.949 ns, ``hclk`` 0.446 ns, ``dclk2`` 2.063 ns, ``dclk4`` 2.025 ns.

Summary
-------

On outputs the view differs from flat timing by -0.253 to -0.015 ns.
On inputs the view differs from flat timing by -0.514 to +0.023 ns.

The views read more slack than flat timing at 2 group checks, so the check fails:

* ``ahb_*`` inputs setup at the slow corner, view +0.023 ns against flat
* ``ahb_*`` inputs setup at the fast corner, view +0.012 ns against flat

Not compared: the typical corner, the shift mode, ``rst_n``, ``hresetn`` and the scan ports. The phase rows hold only the ``dclk`` budget of ``dec_phase`` and ``mac_phase``, and their divided-clock budgets are not timed from the view.
