Top views against flat timing, 9cb1650
======================================

The top's Liberty views in ``build/handoff/fld_top`` were written by ``make handoff`` (``scripts/handoff_timing.tcl`` with the divided clocks deleted) from build/fld_top/7_eco and build/fld_sector/7_eco, at commit ``9cb1650``. ``make views-check`` then timed the top's ports twice at each corner, in sessions of one corner each.

* Flat: ``scripts/port_timing_flat.tcl`` links the hand-off netlists of both levels, reads their hand-off SPEF and ``constraints/fld_top.func.sdc``, and takes each group's worst slack against its budget clock.
* View: ``scripts/port_timing_view.tcl`` links ``fld_top_<corner>.lib`` alone in a wrapper, with ``dclk`` and ``hclk`` propagated from the ports, the multicycles of the integration notes, the drivers, loads, derates and uncertainties of the functional constraints, and each budget counted from the mean clock arrival that the flat session measured.

The hand-off databases have the SHA-256 prefixes ``fld_top.odb`` 547daba47961 and ``fld_sector.odb`` 2160f9f1be9f.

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
     - 7.820
     - 7.628
     - -0.192
     - 0.489
     - 0.249
     - -0.240
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 4.371
     - 3.952
     - -0.419
     - 0.854
     - 0.370
     - -0.484
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.082
     - 14.829
     - -0.253
     - 0.487
     - 0.298
     - -0.189
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 2.076
     - 1.887
     - -0.189
     - 0.765
     - 0.530
     - -0.235
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 2.903
     - 2.848
     - -0.055
     - 0.289
     - 0.270
     - -0.019
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 4.226
     - 4.248
     - +0.022
     - 0.728
     - 0.669
     - -0.059
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 4.136
     - 4.070
     - -0.066
     - 1.073
     - 1.031
     - -0.042

Mean clock arrivals that the budgets count from: ``dclk`` 4.268 ns, ``hclk`` 1.065 ns, ``dclk2`` 4.349 ns, ``dclk4`` 4.390 ns.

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
     - 8.457
     - 8.369
     - -0.088
     - 0.170
     - 0.065
     - -0.105
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 7.167
     - 6.981
     - -0.186
     - 0.298
     - 0.056
     - -0.242
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.575
     - 15.470
     - -0.105
     - 0.165
     - 0.070
     - -0.095
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 3.258
     - 3.169
     - -0.089
     - 0.265
     - 0.160
     - -0.105
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 3.980
     - 3.957
     - -0.023
     - 0.138
     - 0.099
     - -0.039
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 5.261
     - 5.273
     - +0.012
     - 0.271
     - 0.215
     - -0.056
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 5.208
     - 5.180
     - -0.028
     - 0.416
     - 0.401
     - -0.015

Mean clock arrivals that the budgets count from: ``dclk`` 1.947 ns, ``hclk`` 0.432 ns, ``dclk2`` 1.939 ns, ``dclk4`` 2.001 ns.

Summary
-------

On outputs the view differs from flat timing by -0.253 to -0.015 ns.
On inputs the view differs from flat timing by -0.484 to +0.022 ns.

The views read more slack than flat timing at 2 group checks, so the check fails:

* ``ahb_*`` inputs setup at the slow corner, view +0.022 ns against flat
* ``ahb_*`` inputs setup at the fast corner, view +0.012 ns against flat

Not compared: the typical corner, the shift mode, ``rst_n``, ``hresetn`` and the scan ports. The phase rows hold only the ``dclk`` budget of ``dec_phase`` and ``mac_phase``, and their divided-clock budgets are not timed from the view.
