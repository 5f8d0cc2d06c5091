The partition's late registers and the top's global routing after the b9ec851 run
================================================================================

What the b9ec851 run left
-------------------------

The b9ec851 run's clock check (``runs/fld_top/own_checks_b9ec851.log``) read, at the slow corner,
insertion delay 5.137 ns at ``u_sector3/u_packer/word[33]_reg``, skew within ``dclk`` 0.939 ns
(hold pairs, ``u_clocks/released_reg`` to that register) and ``dclk``/``dclk2`` pairs of 0.922
and 0.920 ns between ``u_sector1`` registers and the output bank's ``rd_next`` registers. ``make
clock-branches`` on that run's databases, and the partition's routed ``7_eco`` read with its own
extraction at slow, gave:

- the partition's registers stood 2.24 to 2.94 ns after its clock pin; the 124 registers below
  ``u_packer/u_word_gate`` and ``u_slotbuf/g_buffer[1].u_read_gate`` stood 2.81 to 2.94 ns after
  it, 0.35 ns after the partition's mean, and set its latest register, which the insertion delay
  and the ``dclk`` hold pair follow;
- both gates stand in the channel between the two slot buffers, and the tree builder hung them on
  ``clkbuf_leaf_0_datapath_clk``, north of the upper slot buffer, whose other loads are gates 350
  to 450 um further north. Both gate nets ran round the upper slot buffer's east edge: 152 and
  141 fF routed against 61 and 77 fF in the tree stage's estimate, 0.27 ns of slew each. The
  buffer ahead of that leaf (on ``delaynet_31_dclk``) also drives the lower slot buffer's read
  gate in the same channel;
- the output bank's ``rd_next`` registers stood 0.92 ns after ``u_sector1``'s ``sec_active`` and
  ``next_sample`` registers at their ``dclk``/``dclk2`` pairs, at the late end of the top.

Changes (4d5c263)
-----------------

- ``flow/cts.tcl``: after the fanout split and before the macros are hung, a partition clock gate
  whose straight line to its driver (a ``clkbuf_*`` or ``delaybuf_*`` buffer) crosses a macro moves
  to that driver's input net where that net already has a load within ``leaf_join`` (80 um) of the
  gate; a driver left without loads is removed. In the partition it moves the two gates above.
- ``flow/eco.tcl`` (partition): ``repair_design -slew_margin 30`` (was 20), and each buffer of
  fewer than four drive units that the slew repair added to the ``rst_n`` tree becomes
  ``sg13g2_buf_4``.
- ``flow/clock_top.tcl``, ``flow/fld_top.cfg.tcl``: ``clock_register_latency`` fixes the top's
  register target at 2.751 ns after the partition pins, where the b9ec851 run's taps were measured
  from, rather than at the new view's latest register; the output bank's ``dclk2`` gate aims
  0.20 ns earlier (offset -0.28); global routing uses the stock router.

Trials
------

Each trial ran in a checkout of its own at eight threads, from synthesis.

1. Partition with the re-hung gates, otherwise as b9ec851: routed; at slow with its own
   extraction the registers stood 2.22 to 2.70 ns after the clock pin, and the slow view's latest
   clock path read 2.409 ns (2.620 in the b9ec851 run), its earliest 1.965 ns. ``signoff run
   signoff/fld_sector.toml`` on it passed every check but ``electrical``: ``u_slotbuf/_0876_``
   (``sg13g2_nor3_1``), which the ECO's repair read at 1.974 ns of slew, stood at 2.654 ns once
   routed, over its Liberty limit.
2. The ECO with the new slew buffers barred from ``sg13g2_buf_1`` and ``sg13g2_buf_2`` by
   ``set_dont_use``: the repair took delay cells on the reset tree, and recovery read -0.422 ns.
   Dropped.
3. The ECO at a slew margin of 30%: a new ``sg13g2_buf_1`` (``fanout3623``) drove eight reset pins
   at 1.03 ns of slew once extracted, and recovery at ``u_despread/value[24]_reg`` read -0.211 ns.
   With the new reset-tree buffers sized up to ``sg13g2_buf_4`` after the repair (the form of
   4d5c263), the ECO read setup +0.044 ns, hold +0.009 ns (fast) and recovery +0.47 ns, and its
   electrical report listed no violation; its ``6_final.def`` equalled trial 1's.
4. Top on trial 1's partition with resistance-aware global routing: ``repair_design``'s first
   reroute stopped with GRT-0183 (heap underflow during 3D maze routing) on ``u_output/net3767``.
   Again with diodes alone in the antenna repair (``net3774``), with no antenna repair ahead of the
   slew repair (``net1185``), and with the incremental routing started ahead of the repair
   (``net3733``).
5. Global-route repair with the partition's nets read from a saved extraction of the global
   routes: the partition pins' nets were annotated wrongly, and 20 slew violations up to 6.4 ns
   were read. Repair on placement estimates: -0.905 ns worst setup and slews to 6.4 ns once routed
   globally. ``global_route -start_incremental`` after the repair: OpenROAD stopped with a
   segmentation fault in ``addDirtyNet``. All three dropped; ``flow/global_route.tcl`` is as at
   b9ec851.
6. Trial 4's tree database routed globally by the stock router: ``repair_design`` buffered 99 nets
   (296 buffers); the global routes then read +0.342 ns worst setup and +0.283 ns worst hold at
   slow, with one slew violation left (1.26 ns at ``u_output/wire3767``). The trial was not carried
   further. This is the router of 4d5c263.

The 4d5c263 run
---------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``4d5c263`` (defaults ``NUM_THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_TOP_JOBS=12``, 92 minutes). Its partition ECO read the same setup and hold slack as trial 3's.

- ``SIGNOFF PASS fld_sector`` (29 passed): setup +0.105 ns, hold +0.009 ns; held partition
  0.380 mW. ``SIGNOFF PASS fld_top`` (30 passed): setup +0.261 ns, hold +0.051 ns, antenna passed.
- Own checks (``runs/fld_top/own_checks_4d5c263.log``): clock check at slow, insertion 4.916 ns
  (``u_predictor/filtered[26]_reg``), every crossing pair within 0.711 ns, within ``dclk`` hold
  pairs 0.651 ns, but setup pairs 0.803 ns (``u_clocks/released_reg`` to
  ``u_sector1/u_sinr/noise_square[46]_reg``); flat timing failed in func at slow, -0.176 ns from
  ``u_regbus/cfg_addr[2]_reg`` into ``u_sector3/u_regs/bad_finger_reg``; the crossing report, scan
  shift and four-state passed; floorplan figures missed the partition's utilization (50.72%).
- The top's view-based timing read that path at +0.229 ns. The slow view's setup arc from
  ``cfg_addr[2]`` is 1.885 ns; flat, the partition's data path, its clock path and the setup time
  come to 2.30 ns. The views are written without derates: a slow view written with the derates
  loaded is the same file byte for byte, and the top's derates do not scale check arcs.
- Skew by pair class at slow (``scripts/skew_classes.tcl`` on the run's databases and sign-off
  parasitics): top to partition, setup 0.237 to 0.803 ns and hold -0.175 to 0.430 ns;
  partition to top, setup 0.028 to 0.179 ns and hold 0.545 to 0.651 ns; within the top 0.512 ns
  and within a partition 0.564 ns at most. Moving every top register earlier by a delta takes it
  from the first and the last class and adds it to the other two, so a delta of about 0.2 ns
  balances them; the partition view's own target (2.415 ns, derated 2.536 ns) gives 0.215 ns.

Changes (9cb1650)
-----------------

- ``flow/clock_top.tcl``, ``flow/fld_top.cfg.tcl``: the fixed register target is gone; the target
  is again the view's latest register, derated (2.536 ns), and every tap moves 0.215 ns earlier.
- ``flow/common.tcl``, ``flow/fld_top.cfg.tcl``: the top's flow times the partitions' inputs with
  0.655 ns of setup uncertainty at their clock pins (``dclk``'s 0.255 ns and 0.40 ns for the
  views' missing derates). On the 4d5c263 top, the path above then read -0.171 ns (flat: -0.176).
  The same uncertainty in the top's sign-off constraints failed sign-off's ``sdc`` check, which reads
  a pin's uncertainty against each clock's floor (``dclk4 setup: 0.655 ns``, at least 1.018), so it
  stays in the flow.

Trial of 9cb1650's top on the 4d5c263 run's partition (eight threads; its ``7_eco.def`` equals that of
the 9cb1650 run): flat timing and the clock check's script on the flow's own extraction (``7_eco.spef``
of both levels) read func setup +0.291 ns and hold +0.077 ns at slow, hold +0.020 ns at fast;
insertion 4.637 ns, within ``dclk`` 0.582 ns (setup) and 0.758 ns (hold, ``u_clocks/released_reg``
to ``u_sector0/u_slotbuf/write_count[7]_reg``), crossing pairs within 0.565 ns.

The 9cb1650 run
---------------

``runs/signoff_9cb1650.rst``: sign-off passed at both levels, flat timing, the crossing report and
insertion delay (4.843 ns) passed, and the clock check missed skew within ``dclk`` (0.816 ns, hold
pairs of ``u_clocks/released_reg`` with ``u_sector0``'s latest registers) and within ``dclk4``
(0.805 and 0.830 ns, sector interface 1 against the predictor and sequencer). Pair skews by unit
(``SKEW_CLASS=unit SKEW_SHOWN=0.55 scripts/skew_classes.tcl``) read the
released register's hold pairs with the partitions' ``write_count[7]_reg`` at 0.816 (``u_sector0``),
0.642, 0.698 and 0.692 ns, and the sector interfaces' ``dclk4`` pairs with the predictor and
sequencer only in one direction: hold from interfaces 0 to 3 at 0.731, 0.830, 0.782 and 0.616 ns,
setup from the sequencer at 0.695, 0.805, 0.746 and 0.637 ns. The tree stage's last padding round
left the predictor's gate 0.044 ns past its target with three pads and the west registers
0.086 ns short of theirs with none.

Trial of bb59655
----------------

``bb59655`` (not on main) moves the predictor's ``dclk4`` gate 0.10 ns earlier (offset -0.47) and
the west registers 0.07 ns later (-0.34) in ``flow/fld_top.cfg.tcl``, otherwise as 9cb1650.
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of it (eight threads, started at 22:36):

- the tree stage put the predictor's gate at 4.037 ns (4.137 in the 9cb1650 run, still 0.044 ns
  past its target) and the west registers at 4.063 ns (3.967);
- ``SIGNOFF PASS fld_sector``, the partition equal to the 9cb1650 run's;
- ``clock_check.tcl`` on its databases and sign-off's parasitics at slow: PASS
  (``runs/fld_top/clock_check_bb59655_trial.txt``). Insertion 4.838 ns,
  within ``dclk`` 0.649 ns (setup) and 0.666 ns (hold), within ``dclk4`` 0.657 and 0.680 ns,
  every crossing pair within 0.559 ns;
- flat timing (``make own-checks`` of the trial) PASS in func and shift at slow and fast: worst
  setup +0.111 ns, worst hold +0.009 ns (fast);
- ``SIGNOFF FAIL fld_top``: 29 passed, ``electrical`` failed on slew at two pins,
  ``fanout845/A`` 1.195 ns and ``fanout807/A`` 1.128 ns against the constraints' 1.0 ns at slow
  (setup +0.269 ns, hold +0.061 ns). Both load ``net845`` on the ``rst_dclk_n`` tree, whose
  driver ``fanout848`` is an ``sg13g2_buf_16``. The flow's extraction of ``6_final`` already read
  1.08 and 1.06 ns there (2.07 and 1.97 ns on the global routes); the ECO's slew passes only size
  drivers, and this one has no larger size. Its pin-slew passes then sized ``fanout807``, which
  drives ``u_sector1/rst_n``, from ``sg13g2_buf_1`` to ``sg13g2_buf_8``, and the larger input took
  ``net845`` to 1.195 ns (``runs/fld_top/eco_slew_bb59655_trial.txt``; sign-off's log in
  ``runs/fld_top/signoff_bb59655_trial.log``). The
  9cb1650 run's routes left that net within the limit.

A mend needs the ECO to split such a net (a buffer where the driver is at its largest size) and to
leave a buffer's size alone when its input net is over the limit. Neither was built or run before
this record.

Split nets in the top's ECO, and the fbf7016 run
------------------------------------------------

``fbf7016`` carries bb59655's two offsets and a step of the top's ECO, ``split_slew_nets`` in
``flow/eco_top.tcl``: after the slew passes and the pin-slew passes at the partitions' ``rst_n``
pins, each net with a pin over the limit (0.9 ns in that part of the slow round) whose driver is a
cell with no larger size gets an ``sg13g2_buf_16`` halfway along the straight line from the driver
to its farthest load, and the buffer takes every load farther from the driver than itself; antenna
diodes stay on the driver's net, and registers, partitions and clock cells are left to the other
passes. Since the step follows the pin-slew passes, it judges the loads that they leave, so the
sizing of ``fanout807`` no longer lands on an unmended net.

Trial on the bb59655 run's databases (its checkout, ``flow/eco_top.tcl`` of ``fbf7016``, the top's
``eco`` stage and then ``make signoff-top`` and ``make own-checks``): the ECO split ``net845``
(``split_slew_1`` at (1673.9, 194.5) um for ``fanout807`` and ``fanout845``) and ``read_start[2]``
(435 um from an ``sg13g2_nor2_2``); the flow's extraction then read no slew, capacitance or fanout
violation at slow, sign-off passed every check but ``record`` (run without ``--record``: setup
+0.065 ns against bb59655's recorded +0.269 ns), and the own checks passed flat timing, the crossing
report and the clock check.

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``fbf7016`` (``runs/signoff_fbf7016.rst``)
gave the same databases (the top's ``6_final.def`` equals bb59655's, the partition's ``7_eco.def``
the 9cb1650 run's) and SIGNOFF PASS at both levels. The clock check passed at both corners:
insertion 4.838 ns, within ``dclk`` 0.651 and 0.665 ns, within ``dclk4`` 0.651 and 0.675 ns, every
crossing pair within 0.557 ns. Flat timing passed with worst setup +0.066 ns (``dclk`` to ``dclk4``,
``u_registers/out_enable_reg`` to ``g_sector_if[3].u_sector_if/rd_buf_reg``, +0.111 ns in the
9cb1650 run) and hold +0.009 ns.
