Partition trial of the leaf step (0f45b14 and flow changes)
===========================================================

What was run
------------

The partition's layout of the b447e35 run (``runs/signoff_b447e35.rst``) was taken from its
placement (``3_place.odb``, same RTL, constraints and settings) and built again from the tree stage
with two changes, now in the flow:

- ``flow/cts.tcl``, after the delay-buffer trim: each leaf buffer that drives register clock pins
  only has its registers grouped (two joined within 80 um); the largest group keeps the leaf, moved
  to the group's centre when it stands more than 60 um away, and each other group gets a copy of
  the leaf at its own centre. 29 leaves moved and 29 copies were made (``4_cts.log``), most on the
  datapath register gate, whose leaves stood on the row above the upper slot buffer.
- ``flow/eco.tcl``: the ECO's slew repair works to a 20% margin (10% before).

Then ``make LEVEL=fld_sector build/fld_sector/7_eco.gds`` (8 threads) and
``signoff run signoff/fld_sector.toml --only slack,clocks,electrical,antenna`` on its result.

Result
------

``runs/fld_sector/trial_0f45b14_leaves.log``::

    FAIL  slack        42 of 43 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  clocks       10 of 11 items passed
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ...
    figures: period_ns=8.477 setup_slack_ns=0.02137 hold_slack_ns=0.002426

The two fails are the pending rows of the b447e35 misses, under which nothing fails any more: setup
+0.021 ns (the flow's ECO report read +0.021 ns too), hold +0.002 ns, no clock pin over 150 ps of
slew, no slew, capacitance or fanout miss. The flow's ECO report reads the fast-corner hold at
+0.002 ns as well, so the margin is thin. The rows were removed from ``signoff/pending`` ahead of
a whole ``make signoff``; the other checks were not run in this trial.
