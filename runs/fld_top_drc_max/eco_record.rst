DRC ceiling ECO on the release 1.0 top
======================================

``flow/eco_drc_max.tcl`` at ``0b18bcf`` (run by ``make eco-layout``) changed the routed release
1.0 top ``build/fld_top/7_eco.odb`` into ``build/eco/drc_max/fld_top/8_drc_max.odb``. It adds
``DRC_LIMIT`` and the ceiling of ``doc/interface.rst`` (the plan is in
``doc/plan.rst``, DRC ceiling ECO). Figures below are from that run and from the first sign-off run
of ``signoff/fld_top_drc_max.toml`` on its database, unless a line names another.

Spares and new cells
--------------------

No spare cell is used. The three west spare sites hold three flops and 15 two-input gates, and the
compare of the count with ``DRC_MAX`` lies on the one-``dclk`` crossing from ``THRESH``, whose
slack at the ``mac_drc`` flops was 1.06 to 1.59 ns at the slow corner. From NAND, NOR and mux2
cells the compare is a ripple chain of nine cells for ``D[0]``. The ECO therefore places 43 new
cells in free sites of the west region, with no release cell moved or removed. Their names,
masters and places are in ``cells_0b18bcf.txt``, and ``west.png`` shows them marked (190 x 180 um
at x 40, y 380, cells without wires, drawn by ``make pictures-eco`` from the 608c97c run's
database). One pin of ``u_ahb/_316_`` moves from ``u_ahb/phase_addr[2]`` to
``u_ahb/phase_addr[3]``, which maps word 5.

.. list-table::
   :header-rows: 1

   * - Unit
     - New cells
   * - ``u_registers``: decode, four ``DRC_MAX`` flops (``sg13g2_dfrbp_1``) with hold muxes, read muxes
     - 18
   * - ``u_predictor``: clamp into the ``mac_drc`` flops' ``SCE``, ``DRC_MAX`` into their ``SCD``
     - 25

Routing
-------

78 nets changed their pins (``nets_0b18bcf.txt``), one of them the leaf clock net
``clknet_leaf_15_clock_tap_west_10_net``, which takes the four new flops (3 sinks before, 7
after). The 28 trunk and branch clock nets were held as special nets, and the other leaf clock
nets were routed within guides from their own wires. The router's lines::

    Nets to route: 78, of which clock nets: clknet_leaf_15_clock_tap_west_10_net
    Clock nets: 28 held, 299 regular within their wires' guides, 1 rerouted
    [INFO DRT-0199]   Number of violations = 0.
    Clock wires changed by the router: 1 of 299 (clknet_leaf_11_clock_tap_west_10_net)
    Router markers: 0

Sign-off counted 104 nets rerouted (the goal allows 117), and ``frozen`` passed with
``ports``, ``pins``, ``pin_order``, ``outline`` and ``placement`` kept and TopMetal2 untouched.
The layers touched, as the net change of signal wire length between the two sign-off runs of
the 608c97c run (``fld_top`` and ``fld_top_drc_max``, figures ``wire_length_*_um`` and ``vias``;
a net change, so wires that moved within a layer do not show):

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0 (um)
     - ECO (um)
     - Change (um)
   * - Metal2
     - 209,215.8
     - 210,581.4
     - +1,365.6
   * - Metal3
     - 938,803.6
     - 940,145.6
     - +1,342.0
   * - Metal4
     - 303,610.8
     - 304,401.5
     - +790.6
   * - Metal5
     - 1,007,435.7
     - 1,007,743.0
     - +307.3
   * - TopMetal1
     - 6,504.8
     - 6,748.4
     - +243.6
   * - TopMetal2
     - 0
     - 0
     - 0
   * - vias
     - 88,725
     - 89,191
     - +466

Timing before and after
-----------------------

Slack at the paths that the ECO changed, from the script's own sessions with the release's and the
ECO's extracted wires scaled as sign-off scales them (``8_drc_max_{before,after}_*_paths.rpt``).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Check
     - Before
     - After
   * - ``mac_drc[3:0]`` ``D``
     - setup, slow
     - 1.06, 1.18, 1.40, 1.59 ns
     - 1.01, 1.09, 1.20, 1.41 ns
   * - ``mac_drc[3:0]`` ``SCE``
     - setup, slow
     - scan enable only
     - 0.17 ns (from ``thresh[49]``)
   * - ``mac_drc[3:0]`` ``SCD``
     - setup, slow
     - 6.56 ns or more (chain)
     - 6.15 ns or more
   * - ``mac_drc[3:0]`` ``SCD``, ``D``, ``SCE``
     - hold, fast
     - not reported
     - 0.26, 0.30, 0.33 ns at least
   * - every ``dclk4`` endpoint
     - setup, slow
     - 1.024 ns
     - 0.169 ns

The first sign-off run read 0.169 ns of setup (func, slow) and 0.020 ns of hold (shift, fast)
over the top, which ``make own-checks-eco`` matched in flat timing.

Mappings that missed
--------------------

Three earlier mappings were routed and timed by the same script. Four output muxes after a rippled
compare missed setup by 0.32 ns through the carry of ``D[1]``, and its SPEF lost 14 nets that had
the names of their driving instances (705 STA-1652 warnings), so the true miss was larger. With
``D[3:1]`` on mux selects, ``D[0]`` passed five cells and missed by 0.22 ns. With the clamp on
``SCE``, mux4s placed by connection alone loaded the driver of ``D[2]`` with 36 fF (0.58 ns of
slew) and missed by 0.13 ns. Buffers beside the drivers of ``D[3:2]`` and the clamp placed between
them and the ``mac_drc`` flops gave the 0.17 ns above.

First sign-off run
------------------

``signoff run signoff/fld_top_drc_max.toml`` on this database, in a build folder whose partition
sign-off had been copied from the b143e0f run, gave 28 passed (``equiv``, ``rtl``, ``frozen``,
``gatesim``, ``slack``, ``crossings``, ``routing``, ``mutants``, ``coverage`` and ``goals`` among
them) and failed these::

    FAIL  drc          fail rule/metal1_pin_Offgrid: 10240 of '3.1 metal1_pin_Offgrid ...' in fld_top
    ERROR lvs          error inside/fld_sector: nothing shows that this macro is clean
    FAIL  levels       fail fld_sector: no run of its own has judged this GDS
    ERROR record       error run: runs/signoff.csv has no row for fld_top_drc_max

The ``metal1_pin_Offgrid`` markers lie inside the SRAMs of ``u_sector3`` (cell
``RM_IHPSG13_1P_BLDRV``), which the deck reaches only because no partition run of this build
folder was found, so the partition was not taken as a black box. The partition's shapes there are
those of release 1.0's GDS. The partition's sign-off was run again in this build folder, and
the ECO's with ``--record``, as the README records.

Second sign-off run
-------------------

With ``signoff run signoff/fld_sector.toml`` repeated in the same build folder (SIGNOFF PASS, 30
passed), and the ECO's design file naming the four patched RTL files from the copy and the rest
from ``rtl/``, ``signoff run signoff/fld_top_drc_max.toml --record`` at ``707d3e4`` gave::

    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed, 853 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS fld_top_drc_max: 31 passed; not applicable: rebuilt, faults, record

The record was written by that run (``runs/signoff.csv``), so it was not compared.

Clean run of release 1.1
------------------------

``make signoff`` of ``608c97c`` from a clean checkout (``runs/signoff_608c97c.rst``) rebuilt
release 1.0 and then ran this stage on its ``7_eco.odb``. The stage wrote the same netlist, DEF,
cell report and net report, byte for byte, as the run above, and its GDS differs only in date
fields. The ECO's sign-off in that run compared the record too::

    PASS  frozen       6 of 6 items passed, 143 s
    PASS  drc          3 of 3 items passed, 839 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fld_top_drc_max: 32 passed; not applicable: rebuilt, faults

``make pictures-eco`` drew ``layout.png`` (the whole die, the new cells framed by rulers, since at
4 um a pixel they are smaller than a pixel) and ``west.png`` from that run's database.

Strict antenna
--------------

``sh scripts/strict_antenna.sh build/eco/drc_max/fld_top/8_drc_max.gds fld_top DIR``, the command
that ``make strict-antenna-eco`` (``eco/eco.mk``, added after this run) holds, on the GDS of the
build that the 707d3e4 run signed off, whose geometry equals the 608c97c run's, and on the
608c97c run's own GDS, ended each time in::

    0 markers, worst cumulative ratio 0.0, limit 220
    PASS: strict antenna

Bench after release 1.1
-----------------------

The ECO's ``ahb`` run now also expects ERROR at 0x01C, 0x034, 0x094 and 0x814, the unmapped
addresses one address bit from ``DRC_LIMIT``. ``signoff run signoff/fld_top_drc_max.toml --only
lock,design,bench,gatesim,coverage,mutants`` with that bench, on the ECO's netlists (equal to the
608c97c run's), passed all six checks with the same mutant survivors (``bench_probe.log``). No
other check was rerun for it.
