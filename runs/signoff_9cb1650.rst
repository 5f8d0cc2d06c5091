The 9cb1650 run
===============

What was run
------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``9cb1650`` with ``build/`` linked to
an empty folder under ``/var/cache`` (defaults ``NUM_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_TOP_JOBS=12``), started at 20:48 and not interrupted; it ended at 22:19 (91 minutes).
It built the partition from RTL to its ECO and views, signed off the partition and its held power
beside the top's layout, then signed off the top, its standby power, and ran ``make own-checks``
and the summary.

It differs from the b9ec851 run (``runs/signoff_b9ec851.rst``) in the partition's tree (clock gates
across a macro from their leaf buffer hang one stage up) and ECO (slew margin, reset-tree buffers),
and in the top's register target, tap offset of the output bank, global router and the
partition-input uncertainty of the top's flow (``runs/closure_partition_tail.rst``); in no RTL. The
partition's ``7_eco.def`` equals that of the 4d5c263 run, and the top's ``7_eco.def`` that of the
trial of the same commit.

Partition
---------

``runs/fld_sector/signoff_9cb1650.log``::

    SIGNOFF PASS fld_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.105 ns (slow), hold +0.009 ns (fast), IR 0.063%, coverage 99.3% of lines and 98.8% of
branches, mutants 86.7% of all and 95.0% of control; the bench runs took 63 s in all. Power
5.068 mW in the workload run; held partition 0.380 mW, at most 0.526 mW
(``runs/fld_sector/held_power_9cb1650.log``).

Top
---

``runs/fld_top/signoff_9cb1650.log``::

    SIGNOFF PASS fld_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.217 ns, hold +0.047 ns, antenna, clocks, electrical, crossings, ``levels``, DRC and LVS
passed; IR 0.144%; coverage 97.8% of lines and 97.6% of branches, mutants 90.0% of all and 80.0%
of control. Power 23.841 mW for the block in the workload run (3.570 mW of the top's own cells
beside four partitions of 5.068 mW); the standby run read 23.839 mW with the partitions' views
(``runs/fld_top/standby_power_9cb1650.log``), so the block in standby (top, one running and three
held partitions) draws 3.568 + 5.068 + 3 x 0.380 = 9.78 mW. Cells 5,995 synthesized,
194,734 um2 placed.

Own checks
----------

``make own-checks`` (``runs/fld_top/own_checks_9cb1650.log``):

- flat timing PASS in func and shift at slow and fast: worst setup +0.111 ns (func, slow, inside a
  partition's ``u_sinr``), worst hold +0.009 ns (func and shift, fast);
- crossing report PASS: 881 endpoints, no negative slack, no check missing;
- clock check PASS at fast, FAIL at slow on 3 figures. Insertion delay 4.843 ns (``dclk``, at
  ``u_sector0/u_slotbuf/write_count[7]_reg``; ``dclk2`` 4.582 ns, ``dclk4`` 4.817 ns) against 5.1:
  met. Skew within ``dclk`` 0.625 ns (setup pairs) and 0.816 ns (hold pairs,
  ``u_clocks/released_reg`` to that register); within ``dclk4`` 0.805 ns (setup,
  ``u_sequencer/read_buffer_reg`` to ``g_sector_if[1].u_sector_if/rd_start_reg``) and 0.830 ns
  (hold, ``g_sector_if[1].u_sector_if/sinr[10]_reg`` to ``u_predictor/filtered[22]_reg``); every
  crossing pair within 0.660 ns (``dclk4`` to ``dclk`` setup);
- floorplan figures FAIL on the partition's utilization alone, 50.72% against 52% (channels
  40 um, IR 0.206% in all);
- scan shift PASS (2 chains in the partition, 10 at the top), four-state PASS.

The summary ended the run with exit 2: fld_sector SIGNOFF PASS, fld_top SIGNOFF PASS, both power
runs PASS, own checks FAIL on the clock check and the floorplan figures.

After the run, in the same checkout, ``make pictures`` drew the layout pictures, ``make handoff``
passed, and ``make views-check`` failed as in the b9ec851 run: the top's views read +0.022 ns
(slow) and +0.012 ns (fast) more slack than flat timing at ``ahb_*`` input setup
(``runs/fld_top/views_vs_flat_9cb1650.rst``).

``--release`` was not run at either level.
