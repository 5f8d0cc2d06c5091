The fbf7016 run
===============

What was run
------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``fbf7016`` with ``build/`` linked to
an empty folder under ``/var/cache`` (defaults ``NUM_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_TOP_JOBS=12``), started at 01:00 and not interrupted; it ended at 02:56 (116 minutes,
with other runs beside it on the machine). It built the partition from RTL to its ECO and views,
signed off the partition and its held power beside the top's layout, then signed off the top, its
standby power, and ran ``make own-checks`` and the summary.

It differs from the 9cb1650 run (``runs/signoff_9cb1650.rst``) in two of the top's tap offsets
(the predictor's ``dclk4`` gate aims 0.10 ns earlier, the west registers 0.07 ns later) and in the
top's ECO, which now splits a net over the slew limit whose driver has no larger size
(``runs/closure_partition_tail.rst``); in no RTL and nothing of the partition. The partition's
``7_eco.def`` equals that of the 9cb1650 run, and the top's ``6_final.def`` that of the bb59655
trial.

Partition
---------

``runs/fld_sector/signoff_fbf7016.log``::

    SIGNOFF PASS fld_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.105 ns (slow), hold +0.009 ns (fast), IR 0.063%, coverage 99.3% of lines and 98.8% of
branches, mutants 86.7% of all and 95.0% of control; the bench runs took 74 s in all. Power 5.068 mW in the workload run; held
partition 0.380 mW, at most 0.526 mW (``runs/fld_sector/held_power_fbf7016.log``).

Top
---

``runs/fld_top/signoff_fbf7016.log``::

    SIGNOFF PASS fld_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.065 ns (func, slow: ``u_registers/out_enable_reg`` to
``g_sector_if[3].u_sector_if/rd_buf_reg``, ``dclk`` to ``dclk4``), hold +0.061 ns; antenna,
electrical (slew, capacitance, fanout), clocks, crossings, ``levels``, DRC and LVS passed; IR
0.123%; coverage 97.8% of lines and 97.6% of branches, mutants 90.0% of all and 80.0% of control,
the same survivors as the 9cb1650 run at both levels. Power 23.847 mW for the block in the workload
run (3.575 mW of the top's own cells beside four partitions of 5.068 mW); the standby run read
23.846 mW with the partitions' views (``runs/fld_top/standby_power_fbf7016.log``), so the block in
standby (top, one running and three held partitions) draws 3.574 + 5.068 + 3 x 0.380 = 9.78 mW.
Cells 5,995 synthesized, 196,167 um2 placed.

The top's ECO (``build/fld_top/7_eco_slow.log``) split two nets: ``net845`` of the ``rst_dclk_n``
tree (driver ``fanout848``, ``sg13g2_buf_16``, 3,169 um to its farthest load) got ``split_slew_1``
at (1673.9, 194.5) um for 2 of its 6 loads, and ``read_start[2]`` (driver ``u_sequencer/_749_``,
``sg13g2_nor2_2``, 435 um) got ``split_slew_2`` for its one load. After both slow rounds the
flow's extraction read no slew, capacitance or fanout violation at the slow corner.

Own checks
----------

``make own-checks`` (``runs/fld_top/own_checks_fbf7016.log``):

- flat timing PASS in func and shift at slow and fast: worst setup +0.066 ns (func, slow, the
  ``dclk`` to ``dclk4`` path above), worst hold +0.009 ns (func and shift, fast);
- crossing report PASS: 881 endpoints, no negative slack, no check missing;
- clock check PASS at slow and at fast. Insertion delay 4.838 ns (``dclk``, at
  ``u_sector0/u_slotbuf/write_count[7]_reg``; ``dclk2`` 4.460 ns, ``dclk4`` 4.627 ns) against 5.1.
  Skew at slow within ``dclk`` 0.651 ns (setup) and 0.665 ns (hold, ``u_clocks/released_reg`` to
  that register), within ``dclk2`` 0.060 ns, within ``dclk4`` 0.651 ns (setup,
  ``u_sequencer/read_buffer_reg`` to ``g_sector_if[2].u_sector_if/rd_buf_reg``) and 0.675 ns
  (hold, ``g_sector_if[2].u_sector_if/sinr[9]_reg`` to ``u_predictor/filtered[33]_reg``); every
  crossing pair within 0.557 ns (``dclk`` to ``dclk4`` setup);
- floorplan figures FAIL on the partition's utilization alone, 50.72% against 52% (channels
  40 um, IR 0.186% in all);
- scan shift PASS (2 chains in the partition, 10 at the top), four-state PASS.

The summary ended the run with exit 2: fld_sector SIGNOFF PASS, fld_top SIGNOFF PASS, both power
runs PASS, own checks FAIL on the floorplan figures alone.

After the run, in the same checkout, ``make pictures`` drew the layout pictures, ``make handoff``
and ``make views-check`` ran (``runs/fld_top/views_vs_flat_fbf7016.rst``).

``--release`` was not run at either level.

CI
--

``.ci/run`` on a clean clone of ``fbf7016`` with an empty ``HOME`` and ``CI_JOBS=4`` passed
(exit 0).
