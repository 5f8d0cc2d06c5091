Integration notes
=================

Triglavit-FLD is delivered as one hard block, ``fld_top``, that holds four placed copies of the
hardened partition ``fld_sector``. You integrate it between the RF front end to the north, the
turbo decoder to the south and the reverse-link MAC and fabric to the west.

Views
-----

``make`` builds every view from a clean checkout and the installed tools. Nothing in the list is
committed, since each is rebuilt.

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - netlist
     - ``build/fld_sector/7_eco.v``
     - ``build/fld_top/7_eco.v``
   * - database
     - ``build/fld_sector/7_eco.odb``
     - ``build/fld_top/7_eco.odb``
   * - GDS
     - ``build/fld_sector/7_eco.gds``
     - ``build/fld_top/7_eco.gds``
   * - LEF abstract
     - ``build/fld_sector/fld_sector.lef``
     - ``build/fld_top/fld_top.lef``
   * - Liberty (slow, typical, fast)
     - ``build/fld_sector/fld_sector_{slow,typ,fast}.lib``
     - ``build/fld_top/fld_top_{slow,typ,fast}.lib``
   * - SPEF
     - the sign-off run's ``parasitics/`` folder
     - the sign-off run's ``parasitics/`` folder
   * - SDC
     - ``constraints/fld_sector.func.sdc``, ``constraints/fld_sector.shift.sdc``
     - ``constraints/fld_top.func.sdc``, ``constraints/fld_top.shift.sdc``

Clocks and resets
-----------------

``dclk`` (117.9648 MHz) comes from the modem PLL, ``hclk`` (80 MHz) from the fabric, and
``scan_clk`` (25 MHz) from the tester. All three enter on the west edge. ``dclk2`` and ``dclk4`` are
made on the block, so you do not route them. The decoder and the MAC find the divided clocks'
edges from ``dec_phase`` and ``mac_phase``, which toggle on every ``dclk2`` and ``dclk4`` edge.

``rst_n`` resets the ``dclk`` family and may be asserted at any time. ``hresetn`` must be released
on an ``hclk`` edge, as AHB-Lite requires. Either reset may be pulsed alone.

Modes
-----

In functional mode you hold ``scan_mode`` and ``scan_en`` at 0. For scan shift you set both to 1
and clock ``scan_clk``. The ten chains are listed in :doc:`interface`. The divider counter is off
the chains and is held at 0 in shift, so the phase outputs are static then.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``smp_*`` inputs
     - ``dclk``
     - 3.4 ns
   * - ``dec_*`` inputs and outputs
     - ``dclk2``
     - 7.6 ns
   * - ``ahb_*`` inputs and outputs, ``hresetn``
     - ``hclk``
     - 6.2 ns
   * - ``mac_*`` outputs
     - ``dclk4``
     - 17 ns
   * - ``dec_phase`` and ``mac_phase``, in addition
     - ``dclk``
     - at most 4.2 ns, at least 0 ns
   * - every port in shift
     - ``scan_clk``
     - 10 ns

The second window of the phase outputs lets you sample them with ``dclk``: each arrives within the
``dclk`` cycle after its divided-clock edge at both corners. Budgets count from the mean clock
arrival at the block's port registers. Every input is timed as
driven by ``sg13g2_buf_4`` and every output as loading 20 fF.

Power
-----

The top carries its grid on TopMetal2, joined to each partition's TopMetal1 supply pins. You
connect ``VDD`` and ``VSS`` to the TopMetal2 straps. The static IR-drop budget is 1.0% in the top
and 2.0% in each partition.
