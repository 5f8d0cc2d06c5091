The b9ec851 run
===============

What was run
------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``b9ec851`` with ``build/`` linked to
an empty folder under ``/var/cache`` (defaults ``NUM_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_TOP_JOBS=12``), started at 12:34 and not interrupted. It built the partition from RTL to
its ECO and views, signed off the partition and its held power beside the top's layout, then
signed off the top, its standby power, and ran ``make own-checks`` and the summary, which ended
at 14:58.

It differs from the 1210d82 run (``runs/signoff_1210d82.rst``) in the top's clock tree and the
top's ECO (``flow/clock_top.tcl``, ``flow/fld_top.cfg.tcl``, ``flow/eco_top.tcl``; trials in
``runs/closure_top_tree.rst``), and in no RTL. The partition's ``7_eco.def`` and its three views
equal the 1210d82 run's byte for byte, and the top's ``6_final.def`` equals that of the trial of
the same flow.

Partition
---------

``runs/fld_sector/signoff_b9ec851.log``::

    SIGNOFF PASS fld_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.021 ns (slow), hold +0.002 ns (fast), IR 0.060%, utilization 50.75%, coverage 99.3% of
lines and 98.8% of branches, mutants 86.7% of all and 95.0% of control; the bench runs took 90 s
in all. Held partition 0.378 mW, at most 0.526 mW (``runs/fld_sector/held_power_b9ec851.log``).

Top
---

``runs/fld_top/signoff_b9ec851.log``::

    SIGNOFF PASS fld_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.133 ns, hold +0.056 ns, antenna, clocks 19 of 19, electrical 19 of 19, crossings 8 of 8,
``levels``, DRC and LVS passed; IR 0.148%; coverage 97.8% of lines and 97.6% of branches, mutants
90.0% of all and 80.0% of control. Power 23.983 mW for the block in the workload run (3.677 mW of
the top's own cells beside four partitions of 5.077 mW); the standby run read 23.982 mW with the
partitions' views (``runs/fld_top/standby_power_b9ec851.log``), so the block in standby (top, one
running and three held partitions) draws 3.676 + 5.077 + 3 x 0.378 = 9.89 mW. Cells 5,995
synthesized, 192,043 um2 placed. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

Own checks
----------

``make own-checks`` (``runs/fld_top/own_checks_b9ec851.log``):

- flat timing PASS in func and shift at slow and fast: worst setup +0.021 ns (func, slow), worst
  hold +0.002 ns (func and shift, fast);
- crossing report PASS: 881 endpoints, no negative slack, no check missing;
- clock check PASS at fast, FAIL at slow on 4 figures: insertion delay 5.137 ns (``dclk``, at
  ``u_sector3/u_packer/word[33]_reg``; ``dclk2`` 4.862 ns, ``dclk4`` 4.946 ns) against 5.1; skew
  within ``dclk`` 0.939 ns (hold pairs, ``u_clocks/released_reg`` to that register), ``dclk`` to
  ``dclk2`` pairs 0.922 ns (hold) and ``dclk2`` to ``dclk`` pairs 0.920 ns (setup), both between
  ``u_output/rd_next`` and ``u_sector1`` registers, against 0.8;
- floorplan figures FAIL on the partition's utilization alone, 50.75% against 52% (channels
  40 um, IR 0.207% in all);
- scan shift PASS (2 chains in the partition, 10 at the top), four-state PASS.

The summary (``make signoff-summary``) ended the run with exit 2: fld_sector SIGNOFF PASS, fld_top
SIGNOFF PASS, both power runs PASS, own checks FAIL on the clock check and the floorplan figures.

After the run, in the same checkout, ``make pictures`` drew ``runs/fld_top/layout.png``,
``make handoff`` passed, and ``make views-check`` failed: the top's views read +0.023 ns (slow)
and +0.012 ns (fast) more slack than flat timing at ``ahb_*`` input setup
(``runs/fld_top/views_vs_flat_b9ec851.rst``).

``--release`` was not run at either level.
