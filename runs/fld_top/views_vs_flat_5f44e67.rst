Top views against flat timing, 5f44e67
======================================

The top's Liberty views in ``build/handoff/fld_top`` were written by ``make handoff`` (``scripts/handoff_timing.tcl`` with the divided clocks deleted) from build/fld_top/7_eco and build/fld_sector/7_eco, at commit ``5f44e67``. ``make views-check`` then timed the top's ports twice at each corner, in sessions of one corner each.

* Flat: ``scripts/port_timing_flat.tcl`` links the hand-off netlists of both levels, reads their hand-off SPEF and ``constraints/fld_top.func.sdc``, and takes each group's worst slack against its budget clock.
* View: ``scripts/port_timing_view.tcl`` links ``fld_top_<corner>.lib`` alone in a wrapper, with ``dclk`` and ``hclk`` propagated from the ports, the multicycles of the integration notes, the drivers, loads, derates and uncertainties of the functional constraints, and each budget counted from the mean clock arrival that the flat session measured.

The hand-off databases have the SHA-256 prefixes ``fld_top.odb`` 97bbc01a44b3 and ``fld_sector.odb`` c32083e3ba0d.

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
     - 7.856
     - 7.611
     - -0.245
     - 0.499
     - 0.205
     - -0.294
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 4.464
     - 3.939
     - -0.525
     - 0.807
     - 0.215
     - -0.592
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.124
     - 14.869
     - -0.255
     - 0.429
     - 0.124
     - -0.305
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 2.493
     - 2.261
     - -0.232
     - 1.009
     - 0.730
     - -0.279
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 2.750
     - 2.666
     - -0.084
     - 0.268
     - 0.250
     - -0.018
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 3.808
     - 3.803
     - -0.005
     - 0.901
     - 0.847
     - -0.054
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 5.128
     - 5.066
     - -0.062
     - 0.283
     - 0.233
     - -0.050

Mean clock arrivals that the budgets count from: ``dclk`` 5.131 ns, ``hclk`` 1.125 ns, ``dclk2`` 5.422 ns, ``dclk4`` 5.627 ns.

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
     - 8.468
     - 8.365
     - -0.103
     - 0.172
     - 0.052
     - -0.120
   * - ``dec_ready``
     - input
     - ``dclk2``
     - 1
     - 7.193
     - 6.980
     - -0.213
     - 0.284
     - 0.013
     - -0.271
   * - ``mac_*`` outputs
     - output
     - ``dclk4``
     - 20
     - 15.581
     - 15.475
     - -0.106
     - 0.158
     - 0.036
     - -0.122
   * - ``dec_phase``, ``mac_phase``
     - output
     - ``dclk``
     - 2
     - 3.360
     - 3.265
     - -0.095
     - 0.383
     - 0.271
     - -0.112
   * - ``smp_*``
     - input
     - ``dclk``
     - 33
     - 3.975
     - 3.942
     - -0.033
     - 0.075
     - 0.036
     - -0.039
   * - ``ahb_*`` inputs
     - input
     - ``hclk``
     - 51
     - 5.087
     - 5.089
     - +0.002
     - 0.322
     - 0.268
     - -0.054
   * - ``ahb_*`` outputs
     - output
     - ``hclk``
     - 34
     - 5.614
     - 5.586
     - -0.028
     - 0.072
     - 0.055
     - -0.017

Mean clock arrivals that the budgets count from: ``dclk`` 2.082 ns, ``hclk`` 0.447 ns, ``dclk2`` 2.229 ns, ``dclk4`` 2.280 ns.

Summary
-------

On outputs the view differs from flat timing by -0.305 to -0.017 ns.
On inputs the view differs from flat timing by -0.592 to +0.002 ns.

The views read more slack than flat timing at 1 group checks, so the check fails:

* ``ahb_*`` inputs setup at the fast corner, view +0.002 ns against flat

Not compared: the typical corner, the shift mode, ``rst_n``, ``hresetn`` and the scan ports. The phase rows hold only the ``dclk`` budget of ``dec_phase`` and ``mac_phase``, and their divided-clock budgets are not timed from the view.
