Top: VSS rail above the partitions
==================================

The first top sign-off run read a VSS drop of 1.34% against the top's 1% share of the 3% budget,
at the antenna diodes beside the partitions. On the tree-stage database the Metal1 VSS rail at
y = 1175.36 to 1175.80 um runs over the whole 6.4 mm strip, 0.9 um above the partitions' 5 um halo,
but the VSS TopMetal1 straps over the partitions start at y = 1180.64 um: pdngen starts each strap
above a halo at its first connection, which for VSS is the TopMetal2 strap. The VDD straps start
at 1178.73 um, under the next VDD rail, so only this VSS rail is left without vias.

Commit ``9533866`` removes the first row above the partitions (``ROW_308``), and with it the rail.
``scripts/grid_drop.tcl`` (OpenROAD ``analyze_power_grid``, sources over the top layer, slow corner,
placement estimate) on ``build/fld_top/4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``4a9fa6a``)
     - After (``9533866``)
   * - VSS worst node
     - 3.02 V (a rail fed only at the strip's ends)
     - 1.72 mV (0.16%)
   * - VSS nodes over 12 mV
     - 304, all on that rail
     - 0
   * - VDD worst drop
     - 0.27%
     - 0.41%

This analysis leaves out the partitions' own current and is not sign-off's. The routed top of the
clean ``make signoff`` run was built from ``4a9fa6a`` and still has the rail, so its ir check is
expected to miss again; the fix is first judged by sign-off on the next routed top.
