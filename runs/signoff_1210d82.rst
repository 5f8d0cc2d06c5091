The 1210d82 run
===============

What was run
------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``1210d82`` with ``build/`` linked to
an empty folder under ``/var/cache`` (defaults ``NUM_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_TOP_JOBS=12``), started at 06:21 and not interrupted. It built the partition from RTL to
its ECO and views, signed off the partition and its held power beside the top's layout, then
signed off the top, its standby power, and ran ``make own-checks`` and the summary.

It differs from the b447e35 run (``runs/signoff_b447e35.rst``) by three flow changes and no RTL:

- the partition's tree stage gathers each leaf buffer to its registers (``flow/cts.tcl``; trial in
  ``runs/signoff_0f45b14_trial.rst``);
- the partition's ECO repairs slew to a 20% margin (``flow/eco.tcl``);
- the top routes globally with ``-resistance_aware`` and without the trunk's non-default rule
  (``flow/global_route.tcl``, ``flow/fld_top.cfg.tcl``; probes in ``runs/closure_top_route.rst``).

Partition
---------

``runs/fld_sector/signoff_1210d82.log``::

    SIGNOFF PASS fld_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=21898 ... cell_area_um2=4.1683e+05 wire_length_um=1.1043e+06
             power_mw=5.0765 period_ns=8.477 setup_slack_ns=0.02137 hold_slack_ns=0.002426

Setup +0.021 ns (slow), hold +0.002 ns (fast), no clock pin over the slew limit, IR 0.060%,
utilization 50.75%, coverage 99.3% of lines and 98.8% of branches, mutants 86.7% of all and 95.0%
of control, bench runs 95 s in all. The figures equal those of the aa13a83 run's partition, built
from the same inputs. Held partition 0.378 mW, at most 0.526 mW
(``runs/fld_sector/held_power_1210d82.log``).

Top
---

``runs/fld_top/signoff_1210d82.log``::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: slot_data[97] on Metal3 at u_output/_0937_/A2
            (ratio 336.27, at most 200.00)
    SIGNOFF FAIL fld_top (not signed off): 29 passed; failed: antenna; not applicable: frozen,
    rebuilt, faults, record

Every other check passed, ``levels`` among them (the partition's run said PASS on the same GDS and
RTL): setup +0.104 ns (func, slow), hold +0.040 ns (shift, fast), clocks 19 of 19, electrical 19
of 19, crossings 8 of 8, IR 0.095%, coverage 97.8% of lines and 97.6% of branches, mutants 90.0%
of all and 80.0% of control. Power 23.954 mW for the block in the workload run (3.648 mW of the
top's own cells beside four partitions of 5.077 mW); the standby run read 23.953 mW with the
partitions' views (``runs/fld_top/standby_power_1210d82.log``), so the block in standby (top, one
running and three held partitions) draws 3.647 + 5.077 + 3 x 0.378 = 9.86 mW. Cells 5,995
synthesized, 193,326 um2 placed.

The antenna net: ``slot_data[97]`` leaves ``u_sector1`` (its output ``slot_data[33]``) and runs on
Metal3 to ``u_output/_0937_/A2`` (``sg13g2_a22oi_1``). The flow's own ``check_antennas`` read the
same net at every step from ``6_final`` on (``6_final_antennas.rpt``, ``7_eco_*_antennas.rpt``); the
diode rounds left 18 ``ANTENNA_*`` cells and one ``antenna_partition_*`` cell on it, and the ECO's
gate sizing reported "no size of sg13g2_a22oi gives u_output/_0937_/A2 0.454 um2 of gate"
(``7_eco_slow.log``). The b447e35 run's top, routed before the resistance-aware global routing,
passed the antenna check.

Own checks
----------

``make own-checks`` ran after the standby power run (``runs/fld_top/own_checks_1210d82.log``):

- flat timing FAIL: func at slow, setup -0.133 ns at ``u_sector3/u_regs/bad_finger_reg/D`` and
  hold -0.063 ns at ``u_predictor/filtered[26]_reg/SCD`` (from ``scan_in[8]``, dclk4); func at
  fast, hold -0.080 ns at the same pin; shift hold -0.078 ns at fast (7 endpoints) and -0.061 ns at
  slow (1);
- crossing report FAIL: 881 endpoints, two negative slacks, both that ``scan_in[8]`` hold
  (dclk to dclk4);
- clock check FAIL at slow (PASS at fast): insertion 5.996 ns for ``dclk`` and ``dclk4`` at
  ``u_predictor/filtered[9]_reg`` and 5.707 ns for ``dclk2``, against 5.1; skew within ``dclk``
  1.175 ns (setup pairs) and 0.849 ns (hold pairs), crossing pairs up to 0.977 ns, against 0.8;
- floorplan figures FAIL on the partition's utilization alone, 50.75% against 52% (channels
  40 um, IR 0.155% in all);
- scan shift PASS (2 chains in the partition, 10 at the top), four-state PASS.

The summary (``make signoff-summary``) ended the run with exit 2: fld_sector SIGNOFF PASS, fld_top
SIGNOFF FAIL on antenna, both power runs PASS, own checks FAIL. The run started at 06:21 and ended
at 08:50.

``make handoff`` and ``make views-check`` were not part of the run. They ran in a second checkout
of ``5f44e67`` (a later commit with the same build inputs) on databases equal to the run's: its
top ``7_eco.def`` equals the run's byte for byte, and its partition was the aa13a83 run's, whose
``7_eco.def`` and views equal this run's. ``make handoff`` passed; ``make views-check`` failed:
the top's view reads +0.002 ns more slack than flat timing at ``ahb_*`` input setup at the fast
corner, and less everywhere else (``runs/fld_top/views_vs_flat_5f44e67.rst``).

``--release`` was not run at either level.
