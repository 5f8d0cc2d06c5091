Top views against flat timing, 8fe9922
======================================

The top's Liberty views in ``build/handoff_drc_max/fld_top`` were written by ``make handoff`` (``scripts/handoff_timing.tcl`` with the divided clocks deleted) from build/eco/drc_max/fld_top/8_drc_max, at commit ``8fe9922``. ``make views-check`` then timed the top's ports twice at each corner, in sessions of one corner each.

* Flat: ``scripts/port_timing_flat.tcl`` links the hand-off netlists of both levels, reads their hand-off SPEF and ``constraints/fld_top.func.sdc``, and takes each group's worst slack against its budget clock.
* View: ``scripts/port_timing_view.tcl`` links ``fld_top_<corner>.lib`` alone in a wrapper, with ``dclk`` and ``hclk`` propagated from the ports, the multicycles of the integration notes, the drivers, loads, derates and uncertainties of the functional constraints, and each budget counted from the mean clock arrival that the flat session measured.

The hand-off databases have the SHA-256 prefixes ``fld_top.odb`` c36f690f8473 and ``fld_sector.odb`` ae2c9f925514.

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
     - 7.678
     - 7.421
     - -0.257
     - 0.478
     - 0.352
     - -0.126
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 4.144
     - 4.358
     - +0.214
     - 0.855
     - 0.967
     - +0.112
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.068
     - 14.829
     - -0.239
     - 0.468
     - 0.350
     - -0.118
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 1.933
     - 1.704
     - -0.229
     - 0.481
     - 0.367
     - -0.114
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 0.553
     - 1.020
     - +0.467
     - 0.084
     - 0.481
     - +0.397
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 2.698
     - 2.886
     - +0.188
     - 0.924
     - 1.090
     - +0.166
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 5.071
     - 4.959
     - -0.112
     - 0.522
     - 0.531
     - +0.009

Mean clock arrivals that the budgets count from: ``dclk`` 3.375 ns, ``hclk`` 0.865 ns, ``dclk2`` 3.608 ns, ``dclk4`` 3.388 ns.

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
     - 8.407
     - 8.299
     - -0.108
     - 0.166
     - 0.116
     - -0.050
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 7.066
     - 7.150
     - +0.084
     - 0.293
     - 0.336
     - +0.043
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.571
     - 15.469
     - -0.102
     - 0.161
     - 0.115
     - -0.046
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 3.199
     - 3.101
     - -0.098
     - 0.137
     - 0.090
     - -0.047
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 3.176
     - 3.367
     - +0.191
     - 0.031
     - 0.194
     - +0.163
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 4.628
     - 4.705
     - +0.077
     - 0.354
     - 0.420
     - +0.066
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 5.593
     - 5.545
     - -0.048
     - 0.184
     - 0.190
     - +0.006

Mean clock arrivals that the budgets count from: ``dclk`` 1.434 ns, ``hclk`` 0.351 ns, ``dclk2`` 1.488 ns, ``dclk4`` 1.405 ns.

Summary
-------

On outputs the view differs from flat timing by -0.257 to +0.009 ns.
On inputs the view differs from flat timing by +0.043 to +0.467 ns.

Not compared: the typical corner, the shift mode, ``rst_n``, ``hresetn`` and the scan ports. The phase rows hold only the ``dclk`` budget of ``dec_phase`` and ``mac_phase``, and their divided-clock budgets are not timed from the view.
