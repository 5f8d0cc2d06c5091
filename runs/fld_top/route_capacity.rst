Top routing capacity and repair before the route
================================================

The partition abstract blocks every layer over each partition, so every top-level wire runs in the
west region and the two channels. The flow had hidden the overflow in the middle of the south
channel by leaving Metal3 to Metal5 whole to the global router (adjustments 0.3, 0, 0, 0). Detailed
routing of the 7c1bf83 build then started at 22,288 violations and took 11,432 s, wires detoured,
and the routed top of 785a2ac had 248 slew pins over 1 ns, which a post-route ECO of 189 buffers
and 1,156 rerouted nets had to mend.

Cause
-----

``scripts/channel_cuts.tcl`` counts the nets with a pin in the south channel that cross each cut,
against the horizontal tracks of Metal3 and Metal5 after the layer adjustments
(``route_capacity/*.csv``). On the tree of the 7c1bf83 build the worst cut (x = 3,500 um) had 440
nets against 468 tracks with no adjustment. Reading the nets at that cut showed why: the output
mux was free, and it settled at the mean of the four partitions' ports (about 3,560 um), east of
the output bank, which stood at the strip's centre (3,217 um). The slot buses of ``u_sector0`` and
``u_sector1`` ran past the bank to the mux, and the mux outputs came back to the ``dec_data``
registers::

  slot_data\[65\]: antenna_partition_338/A@3626 {u_sector1/slot_data[1]@2822} u_output/_1502_/A1@3618
  u_output/_0021_: {u_output/dec_data\[40\]_reg/D@3354} u_output/_1073_/Y@3559

Fix
---

* The output bank and the south pins are centred on the mean of the partitions' clock pins
  (3,633 um), and the whole output module is placed in the bank (``flow/floorplan_top.tcl``).
* The south channel is 155 um instead of 110 um, which keeps the strip at 8.266 mm2 under the
  8.3 mm2 goal.
* The top uses the project's layer adjustments (0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5).
* Routing is split into a global stage (``5_1_global.odb``) and a detailed one. The global stage
  repairs slew and capacitance with a 20% margin and setup, so that the post-route ECO has little
  to do.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst cut
     - Global route
     - Detailed route
     - Routed top
   * - 7c1bf83 build (110 um, bank at the centre, adjustments 0.3, 0, 0, 0)
     - 440 nets, 468 tracks
     - 0 overflow, 2,557,173 um
     - 22,288 violations at the first pass, 11,432 s
     - 248 slew pins over 1 ns (785a2ac)
   * - 155 um channel, bank at the centre, project adjustments (trial)
     - 447 nets, 462 tracks
     - 0 overflow after 33 extra rounds
     - not run
     - not run
   * - make signoff run of 306916a (155 um, bank on the ports)
     - 363 nets, 462 tracks
     - 0 overflow after 5 extra rounds, 2,716,869 um, 64 s for the stage
     - 6,722 violations at the first pass, 0 after five, stage 539 s with the antenna rounds
     - setup +0.386 ns (dclk) at slow, 116 slew pins over 1 ns

Slew after the route
--------------------

The 116 slew pins of the 306916a run were partition outputs into the output bank. The global
stage had read them below the 20% margin, at 0.66 ns, and the extracted top read 1.46 ns. A fit of
the extracted wire capacitance of 10,539 routed nets against their length per layer (r2 0.95)
gave::

  Metal2 0.152 fF/um (platform 0.169)   Metal3 0.178 (0.183)   Metal4 0.140 (0.166)
  Metal5 0.211 fF/um (platform 0.086)

The platform's Metal5 figure is less than half the extracted one, and the channel's long wires are
on Metal5. ``flow/fld_top.route_pre.tcl`` sets 0.211 fF/um for the top's global-route stage. The
ECO of the 306916a run repaired the 116 pins (110 cells added or resized, 401 nets rerouted) and
left 5 pins up to 1.71 ns behind buffers that it had judged without wires, so the slow ECO session
now runs a second round on the extracted wires.

Clock nets in the ECO
---------------------

Held as special nets, the clock nets of the 306916a run left 6 router markers (4 in sign-off, at
clock leaf wires over new cells' pins). On a copy of its routed top, the same slow session with the
clock nets left regular (``eco_hold_clocks 0``) ended at 0 markers; the router changed 31 of 318
clock wires and every clock pin was kept. The slow session now runs that way.

Left regular in every session, the clock nets stopped the make signoff run of 7a37ac3 in the
typical shift session with DRT-0206 (pin not visited) on dclk_root,
clock_branch_u_sector3_2_net and clock_branch_sample_0_net: a session that reads 7_eco gets the
routed top's guides for clock wires that the slow session's router had rewritten. The sessions that
start from 7_eco therefore hold the clock nets again. On a copy of that run's 7_eco, the typical
shift session so held added 8 hold buffers and ended at 2 router markers, so the shorts at held
clock wires can remain in the shift sessions.

Not yet measured
----------------

The runs after 306916a (Metal5 capacitance, clock nets regular, two slow ECO rounds) are judged in
the make signoff runs that follow, and are not in this table.
