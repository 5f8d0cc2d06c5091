Integration notes
=================

Triglavit-FLD is delivered as one hard block, ``fld_top``, which holds four placed copies of the
hardened partition ``fld_sector``. You place it between the RF front end to the north and the
turbo decoder to the south, with the reverse-link MAC and the fabric to the west. Everything that
you need is built from this repository by ``make`` (see `Hand-off views`_).

Release 2.0 passes sign-off at both levels in the fbf7016 run but misses the partition's
utilization target, and it is not released (`Open items`_). Figures below name the run that made
them. "The fbf7016 run" is one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of ``fbf7016`` (``runs/signoff_fbf7016.rst``); no later commit changes a layout input.
Figures that name the a33c8df or b143e0f run are release 1.0's. "The a33c8df run" is a ``make
signoff SIGNOFF_ARGS=--record`` run from a clone of ``ddb889f`` that was pulled to ``a33c8df``
before the top's ECO stage, the only stage that the commits between them change
(``runs/fld_top/eco_closure.rst``). "The b143e0f run" is one ``make signoff`` from a clean checkout
of release 1.0 (``b143e0f``), which rebuilt both levels with byte for byte the same netlists and
the same sign-off figures and own-check reports (``runs/signoff_b143e0f.rst``). A figure that names
the a33c8df run therefore holds for the final databases of either run.

Outline and pins
----------------

The outline of the routed top in the a33c8df run is 6,434.88 x 1,284.5 um (8.266 mm2). Its
derivation is in :doc:`plan`. Standard cells sit at least 10 um inside the outline (the core
margin).

Pins are placed by ``flow/floorplan_top.tcl`` inside fixed spans of each edge, with the settings
in ``flow/fld_top.cfg.tcl``. The spans are the contract. The positions inside them can move
between runs, so take the exact positions from the LEF abstract of the run that you integrate.
Coordinates count from the south-west corner of the outline.

.. list-table:: Signal pins of the routed top, a33c8df run
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span allowed
     - Span used
   * - north
     - ``smp_data[31:0]``, ``smp_valid`` (33)
     - Metal4
     - x = 3,017.44 to 3,417.44 um (400 um at the centre)
     - x = 3,194.40 to 3,225.12 um
   * - south
     - every ``dec_`` pin (75)
     - Metal4
     - x = 3,332.96 to 3,932.96 um (600 um centred on the mean of the partitions' clock pins)
     - x = 3,333.60 to 3,404.64 um
   * - west
     - ``dclk``, ``hclk``, ``scan_clk``
     - Metal3
     - y = 30 to 90 um
     - y = 87.78, 88.62 and 89.46 um
   * - west
     - ``rst_n``, ``hresetn``, every ``mac_`` and ``scan_`` pin (45)
     - Metal3
     - y = 150 to 500 um
     - y = 150.78 to 499.38 um
   * - west
     - every ``ahb_`` pin (86)
     - Metal3
     - y = 520 to 900 um
     - y = 606.90 to 677.46 um, and ``ahb_htrans[0]`` at 899.22 um

Each signal pin is a 0.2 x 0.72 um rectangle that reaches 0.72 um into the outline.
``ahb_htrans[0]`` is not read, because the slave answers SEQ as it answers NONSEQ, so you may
leave it unconnected.

The supply pins are ``VDD`` and ``VSS``, horizontal TopMetal2 straps 5.0 um wide that run over
the core from x = 10.08 to 6,424.80 um at a pitch of 75.6 um. The 16 ``VDD`` straps are centred at
y = 86.94 + 75.6 k um for k = 0 to 15, and the 17 ``VSS`` straps at y = 49.14 + 75.6 k um for
k = 0 to 16.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Drives
   * - ``dclk``
     - 117.9648 MHz (8.477 ns)
     - modem PLL
     - the partitions, their SRAMs and the top's ``dclk`` registers, and through the divider
       ``dclk2`` and ``dclk4``
   * - ``hclk``
     - 80 MHz (12.5 ns)
     - fabric, asynchronous to ``dclk``
     - the AHB-Lite slave
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - tester
     - every register in scan shift

``dclk2`` (58.98 MHz) and ``dclk4`` (29.49 MHz) are made inside the block by clock gates on the
``dclk`` tree, so you route neither of them. Their rising edges fall on ``dclk`` rising edges. The
decoder and the MAC find these edges from ``dec_phase`` and ``mac_phase`` (see `Phase outputs`_).

What the dclk source must give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints take ``dclk`` as an ideal clock of 8.477 ns with a 50% duty cycle at the port,
driven like every input by an ``sg13g2_buf_4``. The setup uncertainty of 0.255 ns (3% of the
period) and the hold uncertainty of 50 ps are all that they allow for the jitter of the source. A
source with a shorter high or low phase, more jitter or a slower edge at the pin has not been
timed.

The clock must run while ``rst_n`` is released, since the release passes a synchronizer and the
divider (see `Resets`_). The root clock muxes are plain multiplexers (``sg13g2_mux2_2``), not
glitch-free ones. Change ``scan_mode`` only while ``dclk``, ``hclk`` and ``scan_clk`` are stopped
low, to avoid a runt pulse on the trees.

Clock latency
~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's own port registers. Your
clock tree must therefore bring the edge to the neighbours' port registers at the same time as
the block brings it to its own. A difference comes out of the budgets in `Port budgets`_. The
Liberty views are written with the propagated tree, so their arcs include this latency.

.. list-table:: Mean clock arrival at the port registers, from the clock port (sign-off figures ``clock_arrival_*``, fbf7016 run)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``dclk``
     - 4.235 ns
     - 2.798 ns
     - 1.970 ns
   * - ``dclk2``
     - 4.232 ns
     - 2.726 ns
     - 1.885 ns
   * - ``dclk4``
     - 4.268 ns
     - 2.810 ns
     - 1.962 ns
   * - ``hclk``
     - 1.085 ns
     - 0.671 ns
     - 0.438 ns
   * - ``scan_clk`` (shift)
     - 4.348 ns
     - 2.834 ns
     - 1.974 ns

The insertion delay from the ``dclk`` port to any flop or SRAM of the block, divided clocks
included, is 3.745 to 4.838 ns at the slow corner and 1.679 to 2.239 ns at the fast corner
(``make clock-check`` on the final databases of the fbf7016 run), within the 5.1 ns that the
specification allows.

Port budgets
------------

"Outside" is the part of the clock period that the neighbour's register and wire may take. For an
input it is the latest (max) and earliest (min) arrival at the pin after the clock edge. For an
output it is the time that the neighbour needs after the pin before its capturing edge (max), and
the hold that it needs (min). Both count from the mean arrival in `Clock latency`_. Every input
is timed as driven by ``sg13g2_buf_4`` and every output as loading 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, min and max
   * - ``smp_data``, ``smp_valid``
     - ``dclk``
     - 0 and 3.4 ns
   * - ``dec_ready``, and every ``dec_`` output
     - ``dclk2``
     - 0 and 7.6 ns
   * - ``dec_phase`` and ``mac_phase``, in addition
     - ``dclk``
     - 0 and 4.2 ns
   * - every ``ahb_`` input and output, and ``hresetn``
     - ``hclk``
     - 0 and 6.2 ns
   * - every ``mac_`` output
     - ``dclk4``
     - 0 and 17 ns
   * - ``rst_n``
     - ``dclk``
     - 0, and at most 8.477 ns from the pin to the reset synchronizers
   * - every port, in scan shift
     - ``scan_clk``
     - 0 and 10 ns

In the functional mode ``scan_clk`` is given 10 ns like a shift input, and the scan ports are
given no outside time but a 30 ns bound on their wires (see `Timing exceptions`_).

Phase outputs
~~~~~~~~~~~~~

``dec_phase`` toggles on every ``dclk2`` edge and ``mac_phase`` on every ``dclk4`` edge. Besides
their divided-clock budgets, both are held to a ``dclk`` window at both corners. Each changes at
the pin between 0 and 4.277 ns (the period less 4.2 ns) after the ``dclk`` edge on which its
divided clock rises, counted from the mean ``dclk`` arrival. A ``dclk`` register of yours that
samples it therefore has 4.2 ns for its wire and setup, and it never sees the new value on the
launching edge itself.

If you sample a phase output with ``dclk``, it differs between two consecutive samples exactly
when the earlier edge was an edge of its divided clock. The next ``dclk2`` edge then follows one
``dclk`` edge after the later sample, and the next ``dclk4`` edge three ``dclk`` edges after it.

Resets
------

``rst_n`` resets the ``dclk`` family and ``hresetn`` the AHB-Lite slave. Each can be asserted at
any time, even with the clocks stopped, and each can be pulsed alone. The outcome of every access
that meets a reset is given in :doc:`interface`.

``dclk`` family (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Asserting ``rst_n`` resets at once every ``dclk``, ``dclk2`` and ``dclk4`` register, the
   partitions included, and both ends of the register handshake. Every ``dclk``-side output goes
   to 0. From the second or third ``hclk`` edge after the assertion, the slave answers every
   access to the ``dclk`` side with ERROR, and only the ``ID`` register answers normally.
#. After ``rst_n`` rises, a two-stage synchronizer releases on the second or the third ``dclk`` edge
   (which of the two is not specified, since the ``rst_n`` wire may take up to a ``dclk`` period).
   The divider, held at 0 until then, counts 1 and 2 on the next two edges, and the edge after
   them releases the ``dclk`` family in divider phase 3.
#. The next edge, the sixth or the seventh after ``rst_n`` rises, is a common ``dclk``, ``dclk2``
   and ``dclk4`` edge. It is the first edge out of reset. The first toggle of ``dec_phase`` and
   ``mac_phase`` shows it, and the sample port can take its first pair on it.
#. On the ``hclk`` side, ``rst_n`` passes its own reset synchronizer and then a two-stage
   synchronizer into the slave, and is released after four or five ``hclk`` edges (at most
   62.5 ns). This can come after the first ``dclk`` edge out of reset. From then on an access to
   the ``dclk`` side waits in the handshake until the ``dclk`` family runs, and it is then
   performed.

After the release every sector is held (``CTRL.hold`` = 1) and the sequencer is off
(``OUT_CTRL.enable`` = 0). You configure the sectors, enable the sequencer and release each sector.

AHB-Lite slave (``hresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Asserting ``hresetn`` resets at once the slave, which then drives ``ahb_hreadyout`` = 1 and
   ``ahb_hresp`` = 0, and the ``hclk`` end of the handshake. The ``dclk`` end follows through a
   reset synchronizer. No register, partition or other output changes.
#. ``hresetn`` must rise on an ``hclk`` edge, as AHB-Lite requires, within the 6.2 ns budget of
   the bus inputs. The slave takes an address phase in the first ``hclk`` cycle after that. The
   ``dclk`` end leaves reset two ``dclk`` edges later, and an access to the ``dclk`` side waits
   for it.

The two resets can be released in either order. While ``rst_n`` has not been released on the
``hclk`` side, accesses to the ``dclk`` side end with ERROR.

Scan shift
----------

The block has full scan and two modes only. In the functional mode you hold ``scan_mode`` and
``scan_en`` at 0. For scan shift you set both to 1 and run ``scan_clk``. This changes the
following:

* Both root muxes pass ``scan_clk``, so ``dclk`` and ``hclk`` are ignored.
* ``scan_en`` opens every clock gate (the ``dclk2`` and ``dclk4`` gates and those of the register
  banks), so every register on a chain shifts on every ``scan_clk`` edge.
* ``scan_mode`` blocks ``rst_n``, ``hresetn`` and the reset synchronizers' outputs, so no register
  is reset.
* The divider counter is held at 0 by a synchronous clear and is left off the chains.
* Every output that comes from a scan flop carries chain data, ``dec_valid``, ``mac_valid``,
  ``dec_phase`` and ``mac_phase`` included. The decoder and the MAC must ignore the block while
  ``scan_mode`` is 1.
* Every port is timed against ``scan_clk`` with 10 ns outside.

A capture cycle (``scan_mode`` = 1 with ``scan_en`` = 0) is not one of the two modes, and the
constraints do not time it.

.. list-table:: Scan chains of the a33c8df run (``make scan-shift``)
   :header-rows: 1

   * - Chains
     - Through
     - Length
   * - 0 to 7
     - the partitions, two each (sector ``s`` has chains ``2s`` and ``2s + 1``)
     - 1,555 flops on even chains, 1,554 on odd chains
   * - 8
     - the top's ``dclk``, ``dclk2`` and ``dclk4`` registers
     - 756 flops
   * - 9
     - the top's ``hclk`` registers
     - 104 flops

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The scan shift simulation shifts a
pattern through every chain at its traced length on the final netlists, with the registers off the
chains static (:doc:`checks`).

Power
-----

You connect ``VDD`` and ``VSS`` to the top's TopMetal2 straps. The top's own grid runs from them
to TopMetal1 and to the partitions' TopMetal1 supply pins, and the partitions carry their grid on
Metal5 and TopMetal1. Signals use no layer above TopMetal1.

The specification limits the static IR drop to 3% per rail. The drops of the levels add, so the
partition takes 2.0% and the top 1.0%. The partition's share counts from its own supply pins and
the top's from its TopMetal2 straps, so the sum counts from the top's pins. The drop in your grid
up to those pins is outside it.

.. list-table:: Static IR drop, a33c8df run (sign-off ``ir`` of each level, summed by ``make floorplan-figures``)
   :header-rows: 1

   * - Level
     - Share
     - Measured
   * - ``fld_sector``
     - 2.0%
     - 0.097%
   * - ``fld_top``
     - 1.0%
     - 0.097%
   * - sum
     - 3%
     - 0.194%

Sign-off takes every point of the 16 ``VDD`` and 17 ``VSS`` strap shapes as an ideal supply. A
strap fed only at its ends drops more along its 6.4 mm than these figures show, and that case was
not analysed. The sign-off power of the a33c8df run is 64.0 mW on the bench's workload, 56.8 mW of
it in the four partitions (14.19 mW each, from the partition's own sign-off).

The ``standby`` case (``model/cases.rst``) gives the activity of a handset whose active set holds
one sector: sector 0 runs and streams, and sectors 1 to 3 stay held. You measure its power with
the variable ``power_case`` of the sign-off configurations, which selects a design file whose
bench runs that case alone::

    signoff run signoff/fld_sector.toml -D power_case=_held --only power
    signoff run signoff/fld_top.toml -D power_case=_standby --only power

The partition's variant (``designs/fld_sector_held.json``) takes the activity of ``u_sector1``, a
held partition, and reports into ``build/signoff/fld_sector_held``. The top's variant
(``designs/fld_top_standby.json``) runs the whole block. Note that the top counts each partition
at the power of the partition's own sign-off run, whose workload runs all four sectors. The top's
standby figure is therefore its own cells in standby plus four active partitions, and the block's
standby power is that figure less three partitions at the workload power plus three at the held
power.

Keep-outs and blockages
-----------------------

The block uses every layer from Metal1 to TopMetal2 over its whole outline. The partitions and
the top's signals take Metal1 to TopMetal1, and TopMetal2 carries the top's supply straps across
the whole width. Treat the outline as a placement and routing blockage on every layer, whatever
the abstract leaves open.

No space is reserved inside the outline for the RF front end or the turbo decoder, and no
keep-out is required of them beyond the kit's spacing rules at the shared boundary. Sign-off ran
DRC on the block alone and checked metal density at neither level, so the boundary and the density
must be checked in the chip's DRC. Note what runs close to each long edge:

* South edge, beside the decoder: the ``dclk`` trunk at y = 25 um from the west edge to
  the middle of the strip, its branches at y = 55 um, the ``dclk4`` sector interfaces, the
  ``dclk2`` output register bank at the centre, and the slot data buses in the south channel.
* North edge, beside the RF front end: the sample registers at the centre of the north channel
  and the sample fan-out along it.

No coupling or substrate-noise analysis between the block and its neighbours has been run.

Timing exceptions
-----------------

Each exception is written next to its reason in the constraint files. The sign-off ``exceptions``
check passed on both levels in the a33c8df run (12 exceptions at the top, 196 endpoints under them,
and 4 in the partition).

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Exception
     - Mode
     - Reason
     - Support
   * - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en`` (both levels)
     - func
     - The functional mode. The root muxes pass ``dclk`` and ``hclk``, and every flop takes its
       functional input.
     - The bench runs with both at 0. Equivalence is checked with both at 0.
   * - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en`` (both levels)
     - shift
     - The shift mode. The root muxes pass ``scan_clk``, the clock gates are open and the resets
       are blocked.
     - The scan shift simulation passes through all 10 chains of the top and both of the
       partition with both at 1.
   * - generated clocks ``dclk2`` and ``dclk4`` on the clock gates' ``GCLK`` pins (top)
     - func
     - The divided clocks are gated ``dclk`` pulses (edges 1, 2, 5 and 1, 2, 9). The gate's
       ``GCLK`` has an arc from ``CLK`` alone, so their latency is traced through the tree.
     - The bench checks that ``dec_phase`` toggles every 2 and ``mac_phase`` every 4 ``dclk``
       cycles, on common edges, and that the decoder and MAC ports change only on their own edges.
   * - ``set_max_delay 8.477 -ignore_clock_latency`` from ``rst_n``, with ``set_false_path -hold``
       (top)
     - func
     - ``rst_n`` is asynchronous and enters only the two reset synchronizers. The AHB-Lite slave
       reads the output of the ``hclk`` one only through a further two-stage synchronizer, which
       ``hresetn`` alone resets, so the assertion reaches the slave's state on ``hclk`` edges. The
       bound makes an assertion reach both reset synchronizers within a ``dclk`` period. The
       release is synchronized, so removal against the pin has no meaning.
     - The sign-off ``crossings`` check passed in the a33c8df run with ``rst_n`` listed as a reset
       crossing into the two synchronizers. The slave's synchronizer of the ``hclk`` one is a
       reset-domain crossing, which the ``crossings`` check does not judge; the extra bench
       ``fld_top_reset_race_tb`` asserts ``rst_n`` at every ``hclk`` edge of an access. The bench
       run ``rst_dclk`` asserts ``rst_n`` in mid-traffic
       and during a ``mac_pcb_valid`` pulse and checks every ``dclk``-side output at 0. The
       four-state simulation finds no control output unknown after reset.
   * - ``set_max_delay 8.477 -ignore_clock_latency`` from ``hclk`` to the ``dclk`` family and back,
       with ``set_false_path -hold`` both ways (top)
     - func
     - The register handshake passes its request and acknowledge through two-stage synchronizers
       and holds the address, data and direction, and the read data, while its flag is up. Each
       wire must settle within a ``dclk`` period, well inside the two cycles before it is read.
     - The sign-off ``crossings`` check passes with the two flags listed as synchronized and the
       held registers as qualified by them. The bench reads back every register write of its setup,
       and its
       ``ahb``, ``rst_dclk`` and ``rst_hclk`` runs cover wait states, back-to-back transfers and
       an access cut by either reset.
   * - ``set_max_delay 30.0`` from ``scan_in[*]`` and to ``scan_out[*]`` (top)
     - func
     - The chains carry no function in this mode, but their wires run the length of the strip.
       They are held to the shift budget, 40 ns less 10 ns outside.
     - The sign-off ``crossings`` check lists ``scan_in`` as static into the partitions. The
       shift mode times the same ports with 10 ns outside, and the scan shift simulation passes.

Apart from the hold false paths above there is no false path, and there is no multicycle path or
clock group. Every crossing between ``dclk``, ``dclk2`` and ``dclk4`` is timed as synchronous.

Crossing report
---------------

``make crossing-report`` (``scripts/checks.mk``) lists every endpoint launched by one of
``dclk``, ``dclk2`` and ``dclk4`` and captured by another, with its setup and hold slack at the slow
and fast corners. It reads the final netlists of both levels flat with the sign-off parasitics,
and writes ``build/reports/crossings.csv`` (one row an endpoint) and ``build/reports/crossings.txt``
(worst slack per direction and every negative or missing figure). The method is in
:doc:`checks`.

.. list-table:: Crossing report of the a33c8df run, worst slack (ns)
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``dclk``
     - ``dclk2``
     - 178
     - 0.704
     - 1.396
     - 5.104
     - 0.559
   * - ``dclk``
     - ``dclk4``
     - 523
     - 1.024
     - 0.399
     - 4.956
     - 0.141
   * - ``dclk2``
     - ``dclk``
     - 5
     - 1.933
     - 1.141
     - 3.199
     - 0.384
   * - ``dclk2``
     - ``dclk4``
     - 41
     - 8.834
     - 0.803
     - 13.158
     - 0.265
   * - ``dclk4``
     - ``dclk``
     - 67
     - 3.424
     - 0.320
     - 3.811
     - 0.076
   * - ``dclk4``
     - ``dclk2``
     - 81
     - 10.129
     - 0.593
     - 13.979
     - 0.167

All 895 endpoints are timed at both corners, and no slack is negative. The least setup slack is
0.704 ns at the slow corner (``u_output/dec_data[60]``, launched in ``u_sector3``), and the least
hold slack 0.076 ns at the fast corner (the scan input of ``u_registers/hysteresis[8]``, launched
in ``u_predictor``). ``runs/fld_top/crossings_a33c8df.txt`` is an excerpt of this report with the
three worst setup and hold rows of each direction.

Spare cells
-----------

Spare cells are spread over the rows of each level after global placement, for later metal-only
changes (``flow/spares.tcl``). Each site holds one ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_mux2_2`` and ``sg13g2_sdfrbpq_1`` with two
``sg13g2_tielo`` cells, and every input, the flop's clock included, is tied low. The gates are
dont-touch. The flops are not, so that the tree builder runs, and they are on no scan chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Sites
     - Cells
     - Area
   * - ``fld_sector``
     - 20 (a 5 x 4 grid)
     - 160
     - 2,722 um2
   * - ``fld_top``
     - 31 (14 in the south channel, 14 in the north channel, 3 in the west region)
     - 248
     - 4,219 um2

The figures are from placement and tree-stage runs of the script. Every spare instance is named
``spare_<site>_<cell>``, and ``make handoff`` lists name, master and location in
``build/handoff/<level>/spares.txt`` (``scripts/list_spares.tcl`` gives the same list for any
database). To use a spare, untie its inputs and connect it in a metal-only ECO.

Hand-off views
--------------

``make handoff`` builds, for each level from its final database (``7_eco``), the views below
under ``build/handoff/<level>/``, with ``<level>`` being ``fld_top`` or ``fld_sector``. You
integrate ``fld_top``. ``make handoff`` writes the ``fld_sector`` views with the same scripts as
the top's, and reads them for the top's views. The top itself is built and timed with the views
that ``make abstract`` writes (``flow/abstract.tcl``, in ``build/fld_sector``). Nothing here is
committed, since each view is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents and use
   * - ``<level>.gds``
     - The layout. The top's contains the four partitions and the kit's cells and SRAMs. You
       stream it into the chip for DRC, LVS and tape-out.
   * - ``<level>.odb``
     - The OpenROAD database of the final stage. You read it with ``read_db`` for reports or an
       ECO.
   * - ``<level>.lef``
     - The abstract: outline, pins and obstructions. You place and route the chip with it.
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - Timing views at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
       corners. Each is written in a session with its corner alone, from an SDC without a driving
       cell on the clock ports, so that no arc includes a clock driver of the block's own; the
       check arcs hold the inputs' driving cell (`Views against flat timing`_). At the top
       the ``dec_`` and ``mac_`` ports carry arcs against ``dclk``, which need the multicycles of
       `Divided-clock ports`_. You time the chip with them, with propagated clocks.
   * - ``<level>.v``
     - The final netlist without physical-only cells. You use it for simulation, equivalence and
       timing.
   * - ``<level>_phys.v``
     - The final netlist with the physical-only cells. You use it for the chip's LVS.
   * - ``<level>_<corner>.spef``
     - Parasitics at each extraction corner (slow with maximum RC, typical, fast with minimum
       RC). With ``<level>.v`` they time the block flat inside the chip (``read_spef -path``).
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - The constraints of the two modes with every reference resolved, so that they read without
       the sign-off scripts. You time the block's ports and exceptions with them.
   * - ``spares.txt``
     - The spare cells (see `Spare cells`_).

The crossing report of `Crossing report`_ is handed over with these views.

Divided-clock ports
~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes arcs only against clocks that are defined at ports, and ``dclk2``
and ``dclk4`` are generated inside the block. The session that writes the top's views therefore
deletes both generated clocks, so that ``dclk`` reaches their registers through the clock gates
with the latency that the tree gives them. Every ``dec_`` and ``mac_`` pin of the top's views
then has arcs against ``dclk``. ``make handoff`` checks each view for them
(``scripts/handoff_arcs.tcl``) and fails a view in which one of these pins has none.

A view cannot tell the edges of a divided clock from the other ``dclk`` edges, so by itself it
times these ports as if they changed on every ``dclk`` edge. Your SDC must give them back the
cycle of their own clock with the multicycles below, counted in ``dclk`` cycles. The hold
multicycle moves the hold check back to the launching edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers in the block
     - Setup multicycle
     - Hold multicycle
   * - ``dec_data``, ``dec_valid``, ``dec_last``, ``dec_abort``, ``dec_slot``, ``dec_sector``
     - ``dclk2``
     - 2
     - 1
   * - ``dec_ready``
     - ``dclk2``
     - 2
     - 1
   * - ``mac_drc``, ``mac_drc_cover``, ``mac_valid``, ``mac_rpc``, ``mac_drclock``,
       ``mac_pcb_valid``
     - ``dclk4``
     - 4
     - 3
   * - ``dec_phase``, ``mac_phase``
     - ``dclk2``, ``dclk4``
     - none
     - none

These multicycles hold only if your side of each port moves on the edges of the divided clock
alone. A register of yours that captures a ``dec_`` output must load only on ``dclk2`` edges,
the register that drives ``dec_ready`` must change only on them, and a register that captures a
``mac_`` output must load only on ``dclk4`` edges. You find these edges from ``dec_phase`` and
``mac_phase`` as described in `Phase outputs`_. A register that loads on every ``dclk`` edge gets
no multicycle. ``dec_phase`` and ``mac_phase`` themselves are sampled on every ``dclk`` edge and
keep their single-cycle ``dclk`` budget. For an instance ``u_fld`` the exceptions are:

.. code-block:: tcl

   set decoder_outputs [get_pins {u_fld/dec_data[*] u_fld/dec_valid u_fld/dec_last u_fld/dec_abort
     u_fld/dec_slot[*] u_fld/dec_sector[*]}]
   set mac_outputs [get_pins {u_fld/mac_drc[*] u_fld/mac_drc_cover[*] u_fld/mac_valid
     u_fld/mac_rpc[*] u_fld/mac_drclock[*] u_fld/mac_pcb_valid[*]}]
   set_multicycle_path -setup 2 -through $decoder_outputs
   set_multicycle_path -hold 1 -through $decoder_outputs
   set_multicycle_path -setup 2 -to [get_pins u_fld/dec_ready]
   set_multicycle_path -hold 1 -to [get_pins u_fld/dec_ready]
   set_multicycle_path -setup 4 -through $mac_outputs
   set_multicycle_path -hold 3 -through $mac_outputs

Time the views with propagated clocks. With an ideal clock OpenSTA leaves the block's own clock
latency out of the view's arcs, and every port slack is then wrong by about that latency. Sign-off gives these ports the setup uncertainty of their own clock (0.509 ns for
``dclk2`` and 1.018 ns for ``dclk4``), while ``dclk`` carries 0.255 ns. To keep that margin, add
the difference (0.254 ns and 0.763 ns) to the max outside time of the ``dec_`` and ``mac_`` ports.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The views carry no derates, and a chip that times the block from them counts each port budget
from the block's mean clock arrival, while the block's own constraints count it from a reference
register and derate the whole clock tree. Each view's arcs are written so that timing from the
view reads no more slack than flat timing of both levels with the functional constraints:

* Clock-to-output arcs hold the block's clock latency, which your derates scale with the rest of
  the arc. On outputs the view therefore reads less slack than flat timing, which takes back the
  common clock path.
* Setup and hold arcs are timing checks, which your derates do not scale. Each input's check arcs
  get a margin, and ``<level>_<corner>_margins.txt`` beside the hand-off logs lists it for every
  pin (``scripts/view_margins.tcl``). The margin is the largest, over the pin's check paths, of
  the slack that the derates take from the data path and the capturing clock path, plus the
  distance of the budget's launch from the mean arrival.
* The constraints set each input budget on a reference register, the one nearest the clock's mean
  arrival, so that flat timing launches a setup budget at that register's late arrival and a hold
  budget at its early one. Setup arcs get the late arrival less the mean and hold arcs the mean
  less the early arrival. A hand-off step of its own (``scripts/handoff_references.tcl``) finds the
  reference and the mean as flat timing does: it links the hand-off netlists, the partition's
  included at the top, reads their SPEF and then the constraints. At the slow corner ``hclk``'s
  reference reads 1.176 ns late and 1.063 ns early against a mean of 1.085 ns, so the ``ahb_``
  setup arcs get 0.091 ns and the hold arcs 0.022 ns (hand-off of the fbf7016 run's databases at
  ``cfb6df1``). ``scan_en`` has no budget and takes the derate of its capturing register's clock
  arrival instead.
* The arcs are written from an ideal edge at each clock port, while the constraints drive the
  clock ports like the other inputs, which makes every register's clock later. The derated timing
  of the margins drives the clock ports as the constraints do.
* Each check arc already holds the delay of the input's driving cell, which your own driver adds
  again. Every hold arc gets that delay, bounded by the port's arrival at its nearest load; the
  setup arcs keep it, which makes them pessimistic by that delay.

``make views-check`` tests this. It times the top's ports at the slow and fast corners twice. The
flat session links the hand-off netlists of both levels with their SPEF and the functional
constraints. The view session links ``fld_top_<corner>.lib`` alone in a wrapper, with ``dclk`` and
``hclk`` at its ports, the multicycles above, the drivers, loads, derates and uncertainties of the
functional constraints, and the budgets of `Port budgets`_ counted from the mean clock arrivals
that the flat session measures. It fails when any group reads more slack from the views than from
flat timing. On the fbf7016 run's databases, with the views written at ``cfb6df1``, every group
reads less slack or the same from the views, at both corners
(``runs/fld_top/views_vs_flat_cfb6df1.rst``):

.. list-table:: View less flat, worst slack of each group (ns), views-check run of cfb6df1
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``dec_`` outputs (``dclk2``)
     - -0.184
     - -0.236
     - -0.085
     - -0.102
   * - ``dec_ready`` (``dclk2``)
     - -0.387
     - -0.458
     - -0.174
     - -0.200
   * - ``mac_`` outputs (``dclk4``)
     - -0.187
     - -0.237
     - -0.090
     - -0.105
   * - ``dec_phase``, ``mac_phase`` (``dclk``)
     - -0.187
     - -0.234
     - -0.088
     - -0.104
   * - ``smp_`` inputs (``dclk``)
     - -0.042
     - -0.002
     - -0.019
     - -0.002
   * - ``ahb_`` inputs (``hclk``)
     - -0.008
     - -0.001
     - -0.003
     - -0.001
   * - ``ahb_`` outputs (``hclk``)
     - -0.061
     - -0.048
     - -0.027
     - -0.016

The ``smp_`` and ``ahb_`` inputs read within 0.042 ns of flat timing. The outputs read up to
0.237 ns less, the derate of the block's clock latency inside each arc, and ``dec_ready`` up to
0.458 ns less, which that run did not trace further. Where a port's slack from the views is negative but no
more negative than its difference in the table, time that port flat before you change the design.

Open items
----------

Release 2.0 is not released. In the fbf7016 run the sign-off logs end in ``SIGNOFF PASS
fld_sector`` (29 passed) and ``SIGNOFF PASS fld_top`` (30 passed)
(``runs/fld_sector/signoff_fbf7016.log``, ``runs/fld_top/signoff_fbf7016.log``). Of its own checks
(``runs/fld_top/own_checks_fbf7016.log``), flat timing, the crossing report, the clock check, scan
shift and four-state passed, and the floorplan figures failed on the partition's utilization
alone: 50.72% against the 52% target, on the partition outline held from release 1.1. That miss
is the one row of ``signoff/pending``. ``signoff run --release`` was not run on the fbf7016 run's
databases. Release 1.1 (``608c97c``) is the last release signed off with ``--release``
(``runs/signoff_608c97c.rst``).

The top's sign-off antenna check has one limit:

* It cannot see the partitions' inputs, because the partition abstract carries no gate area.
  ``make strict-antenna`` covers them with a copy of the kit's deck that counts no diode joined
  only through a higher metal. On the GDS of release 1.0's routed top
  (``7_eco.gds``) it found 0 markers (worst cumulative ratio 0.0, limit 220), in the a33c8df run
  (``runs/fld_top/antenna_strict.rst``) and in the b143e0f run (``runs/signoff_b143e0f.rst``), and
  on release 1.1's GDS in the 608c97c run (``runs/fld_top_drc_max/eco_record.rst``). It was not
  run on the fbf7016 run's GDS.

``README.md`` gives the status of the whole project and lists every item that is open.
