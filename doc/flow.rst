Physical flow
=============

The design is built in two levels. The partition ``fld_sector`` is synthesized, floorplanned and
placed on its own, and its abstract (a LEF and one Liberty view per corner) is placed four times
in the strip of ``fld_top``. Every stage is a plain Yosys or OpenROAD Tcl script in ``flow/`` that
reads the previous checkpoint from ``build/<level>/`` and writes its own. The level-specific
settings are in ``flow/fld_sector.cfg.tcl`` and ``flow/fld_top.cfg.tcl``. The platform files
under ``$FLOW_HOME/platforms/ihp-sg13g2`` and the SRAM views under ``$PDK_ROOT/ihp-sg13g2`` are
read in place.

Running the flow
----------------

You run a stage with make, for example::

    make place LEVEL=fld_sector
    make place LEVEL=fld_top
    make ci-flow

The top's targets depend on the partition's views, which are written from the partition's ECO
database (``7_eco``), so ``make place LEVEL=fld_top`` first brings the partition up to ``eco``.
The top sees the same partition that signs off: its views, its netlist in the project's flat
checks and its GDS all come from ``7_eco``. Make decides by content: before each stage it writes
``build/<level>/<stage>.inputs`` with the hashes of the stage's scripts, settings, constraints and
input checkpoint, and touches that file only when a hash changes. A stage whose inputs are
unchanged is skipped even when its files are newer.

``NUM_THREADS`` (default 8) is passed to every OpenROAD session, so runs repeat. Run times and
peak memory of each stage are appended to ``build/<level>/runtime.txt``.

.. list-table:: Stages and checkpoints
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
   * - ``synth``
     - ``synth.tcl`` (Yosys)
     - ``1_synth.v``
   * - ``floorplan``
     - ``floorplan_sector.tcl`` or ``floorplan_top.tcl``, ``scan_replace.tcl``, ``pdn.tcl``
     - ``2_1_floorplan.odb``, ``2_2_scan.odb``, ``2_floorplan.odb``
   * - ``place``
     - ``global_place.tcl`` (with ``scan_stitch.tcl``), ``place.tcl``
     - ``3_1_global.odb``, ``3_place.odb``
   * - ``cts``
     - ``cts.tcl``; at the top also ``hold_fast.tcl`` and ``hold_shift.tcl``
     - ``4_cts.odb``
   * - ``global-route``
     - ``global_route.tcl``
     - ``5_1_global.odb``
   * - ``route``
     - ``route.tcl``
     - ``5_route.odb``
   * - ``finish``
     - ``finish.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
   * - ``gds``
     - ``gds.py`` (KLayout)
     - ``6_final.gds``
   * - ``eco``
     - ``eco.tcl`` (partition) or ``eco_top.tcl`` (top, two sessions), then ``gds.py``
     - ``7_eco.odb``, ``7_eco.def``, ``7_eco.v``, ``7_eco.spef``, ``7_eco.gds``
   * - ``views`` (or ``abstract``)
     - ``abstract.tcl`` on ``7_eco``, one session per corner
     - ``fld_sector.lef``, ``fld_sector_slow.lib``, ``fld_sector_typ.lib``, ``fld_sector_fast.lib``
   * - ``check``
     - ``scripts/check_floorplan.tcl``
     - none
   * - ``ci-flow``
     - the partition through global placement, then ``check``
     - none
   * - ``signoff``
     - both levels to GDS, ``signoff run`` on each, then ``make own-checks``
     - ``build/signoff/<level>/`` and the verdicts in ``build/signoff/<level>.log``

Settings by stage
-----------------

Synthesis
~~~~~~~~~

Yosys reads the RTL with ``read_slang`` and keeps every module, so cell names carry the module
path (``u_sinr/...``). Logic is mapped against the slow corner for a delay target of one ``dclk``
period. The dont-use list is the platform's, less the kit cells that the RTL instantiates
(``sg13g2_slgcp_1`` and ``sg13g2_mux2_2``). The SRAMs are black boxes from their Liberty views, and
at the top the partition is a black box from its own slow view. Flops are named after the
register bit that they drive (``sample_q[3]_reg``) to ease equivalence checking.

``build/<level>/synth_cells.rpt`` gives the cell count with and without buffers and ties.

Floorplan
~~~~~~~~~

The partition outline is derived below. Tracks are built on the cell grid (0.48 um in x, 0.42 um
in y on Metal1 to Metal5). Signals route on Metal2 to Metal5 in the partition and on Metal2 to
TopMetal1 at the top.

Scan
~~~~

``scan_replace`` swaps every flop for its scan twin before the power grid is built, because it
fails on this kit once the grid exists. The divider counter is kept out by marking it
dont-touch for that command. Chains are stitched after global placement by
``flow/scan_stitch.tcl``: flops are grouped by the clock port that they trace back to, ordered in a
serpentine through 40 um bands of rows, and cut into chains of equal length. A chain never ends
on the first stage of a synchronizer.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Contents
   * - ``fld_sector``
     - 0, 1
     - every register, split by location
   * - ``fld_top``
     - 0 to 7
     - the partitions' chains (sector ``s`` has ``2s`` and ``2s+1``)
   * - ``fld_top``
     - 8
     - the top's ``dclk``, ``dclk2`` and ``dclk4`` registers, the divider counter excluded
   * - ``fld_top``
     - 9
     - the top's ``hclk`` registers

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - ``fld_sector``
     - Metal1
     - rails, 0.44 um
   * - ``fld_sector``
     - Metal5
     - straps of 2.2 um every 25.2 um over each SRAM, crossing its Metal4 supply pins
   * - ``fld_sector``
     - TopMetal1
     - straps of 5.0 um every 75.6 um, joined to the rails, and the supply pins
   * - ``fld_top``
     - Metal1
     - rails, 0.44 um
   * - ``fld_top``
     - TopMetal1
     - straps of 2.2 um every 75.6 um outside the partitions
   * - ``fld_top``
     - TopMetal2
     - straps of 5.0 um every 75.6 um, joined to the partitions' TopMetal1 pins, and the supply pins

Metal5 runs in the same direction as the rails, so the rails are joined straight to TopMetal1 and
Metal5 is used only over the SRAMs. Of the 3% static IR-drop limit, the partition takes 2.0% and
the top 1.0%.

Placement
~~~~~~~~~

Global placement runs twice: once to place the partition pins by their cells, and once with the
pins fixed. It is not timing-driven, because the scan pins are open until the chains are stitched.
``place.tcl`` spreads the tie cells, repairs slew, capacitance and fanout with the scan enable
freed from case analysis (a constant net is never buffered), legalizes and reports timing at the
slow corner with the constraints' 5% derates. The reports are ``3_place_slack.rpt`` (worst and
total negative slack per clock), ``3_place_timing.rpt`` and ``3_place_drv.rpt``.

Clock tree
~~~~~~~~~~

``cts.tcl`` builds the tree with ``cts_args`` from the settings. The kit's Liberty limits every
net to a fanout of 8, clock nets included, so leaves are clustered in groups of 8 and buffers are
placed every 200 um on the trunk. From release 2.0 the trees are ``sg13g2_buf_4`` below an
``sg13g2_buf_8`` root, with no dummy loads. Release 1.1's trees of ``sg13g2_buf_16`` spent half
of a partition's power (``runs/power_baseline.rst``). The tree builder can still give one buffer
more than eight loads, so the stage splits such a buffer into copies of eight loads each. In a
partition, a clock gate whose straight line to its leaf buffer crosses a macro then moves to that
buffer's input net where the net already has a load within ``leaf_join`` (80 um), and a buffer
left without loads is removed, since the gate's wire would otherwise run round the macro. It
stops on a clock gate that the tree builder cloned, because the clone's net gets no tree where the
top lists the nets to build.

The tree builder gives macros a tree of their own and balances it against the registers with long
chains of delay buffers (2.0 ns of latency at the SRAMs in the first run). To avoid this, the clock
pins of the masters in ``register_tree_masters`` are disconnected before the tree is built. Each is
then driven by a new buffer (``clkbuf_macro_<n>``) on the register tree. The stage tries every buffer
size on the input of the leaf that clocks most of the SRAM's capturing registers, on its driver and
on the 6 nearest tree buffers, and keeps the one whose arrival is closest to those registers.
``4_cts_macro_clock.rpt`` gives the result.

With the tree built, the constraints are read again with ``::clock_tree_built`` set, so that the
port budgets count from the mean clock arrival. Setup is then repaired at the slow corner and hold
at both corners, with margins of 0.05 ns, and the cells are legalized. The top times one corner
a session (``CORNERS`` = slow), so ``hold_fast.tcl`` then repairs hold at the fast corner in a second
session on the same checkpoint, with ``fast_hold_margin`` (0.05 ns).

In shift, both root muxes pass ``scan_clk``. The ``hclk`` registers then sit on a short tree of their
own, and they saw ``scan_clk`` 2.4 ns before the rest of the top in the first top sign-off run, which
broke the port skew limit and hold on every ``hclk`` to ``dclk`` path. ``hold_shift.tcl`` reads the
shift constraints in a third session, estimates the clock wires as the tree stage does, and
puts ``sg13g2_buf_2`` stages on the ``scan_clk`` input of the ``hclk`` root mux until the ``hclk``
registers' mean arrival is within one stage of the other registers'. Func deselects that input, so
the functional ``hclk`` latency, from which the AHB-Lite port budgets count, does not move. The
session then repairs hold with ``shift_hold_margin`` (0.1 ns) on the paths that start or end at an
``hclk`` register only, so that no shift repair lands on the ``dclk`` family's functional paths.
Shift hold at the typical and fast corners is repaired later, in the ECO stage, on the extracted
wires: a fast-corner session here, on the tree stage's estimated wires, still left the routed top
0.043 ns short of shift hold at fast.

Note that the flow times
on nominal RC and sign-off on max RC at the slow corner, which costs the worst paths about 0.19 ns
(``runs/fld_sector/route_signoff.rst``). The hooks
``cts_pre_script`` and ``cts_post_script`` are sourced around ``clock_tree_synthesis`` when a level
sets them. Hook scripts are named ``flow/<level>.<hook>.tcl`` so that make tracks them.

Routing
~~~~~~~

``global_route.tcl`` routes globally on Metal2 to Metal5 with the capacity adjustments in
``route_layer_adjustments`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above), which keeps Metal2
uncrowded for the detailed router, and repairs antennas on the guides. Design rules and hold are
repaired again on the global routes, because routing moves the SRAM clock pins against their input
registers by up to 0.15 ns and the SRAMs' hold times are 0.9 ns. The top also repairs setup there,
and slew and capacitance with a 20% margin for the gap to the extracted wires
(``global_slew_margin``, ``global_setup_margin``), so that the detailed route starts from a
database that needs only a small ECO. The stage writes ``5_1_global.odb`` with its guides, and
``5_1_global_slack.rpt`` gives slack on the global routes.

``route.tcl`` routes in detail from that database, and repairs antennas after detailed routing for
up to ``antenna_iterations`` rounds. The detailed router runs with a fixed seed and the pinned
thread count, and ``5_route_drc.rpt`` holds its remaining markers. A level may cap the detailed
router's rounds with ``detailed_route_iterations`` (the top stops at 24). After the router, the nets
that its remaining markers name (``5_route_markers_<round>.rpt``) lose their wires and are routed
again from their guides, every other wire kept, for up to ``marker_rounds`` rounds (3), and the log
ends with the count of markers left. ``route_pre_script`` and ``route_post_script`` are the hooks.

Finishing
~~~~~~~~~

``finish.tcl`` fills the empty sites with ``sg13g2_fill_1`` and ``sg13g2_fill_2``. The decap cells
are left out because they break M1.b beside routed wires. The database, the DEF and the netlist (no
fill cells) are written before extraction, since ``extract_parasitics`` drops the router's patches.
The design is then extracted with the platform's rules and timed at both corners
(``6_final_slack.rpt``, ``6_final_timing.rpt``, ``6_final_macro_clock.rpt``).

``gds.py`` streams the DEF with KLayout, using the platform's layer map, and merges the kit's cell
and SRAM layouts. The LEF files are given with absolute paths, because the technology file counts
relative ones from the DEF's folder and the vias are then lost with only a warning. The script
fails on a cell without layout other than the SRAMs' empty placeholder cells.

ECO
~~~

``eco.tcl`` works on the routed partition. It times ``6_final.odb`` with the extracted parasitics
scaled to the sign-off RC corners (capacitance times 1.12 at slow and 0.88 at fast), repairs setup
by sizing and pin swaps only, with a 0.25 ns margin because the resizer re-estimates the nets it
touches low, and repairs hold at zero margin. Slew and capacitance are repaired first with margins
of 30% and 10%, and each buffer of fewer than four drive units that this repair adds to the
``rst_n`` tree becomes ``sg13g2_buf_4``, because the resizer times a net that it has just buffered
without parasitics. Unchanged cells are locked while the changed ones
are legalized, the wires of every net on a changed cell are removed, and those nets are routed
again incrementally before antenna repair and fill. ``global_route -start_incremental`` must come
before ``repair_timing`` on a routed database, which otherwise stops in the global router. The
partition's sign-off configuration names ``7_eco.odb`` and ``7_eco.gds``.

Both ECO scripts take the SPEF scaling, the instance signatures, the changes report and the
legalization of the changed cells from ``eco_common.tcl``, which make counts among the stage's
inputs.

``eco_top.tcl`` does the same on the routed top, one corner and one mode a session, in rounds.
The first session (``CORNERS`` = slow, from ``6_final``) repairs slew and capacitance with margins
of 20% and then setup with a 0.2 ns margin, with buffering capped at 1% of the cells, because the
first top sign-off run found partition output wires at up to 1.565 ns of slew that repair had
judged under 1 ns on estimated wires. The resizer has no parasitics for the nets that it creates
(EST-0027), and the first run's ``sg13g2_buf_1`` stages left 21 slew misses once extracted.
Keeping ``sg13g2_buf_1`` and ``_2`` out of repair was tried (commit ``325b177``) and made it worse:
its ``sg13g2_buf_8`` and ``_16`` repeaters drove wires of up to 1.2 pF, slews reached 4.04 ns and a
register-bus path missed setup by 1.094 ns, so repair keeps every buffer size. Before setup repair
the session sizes up each gate that ``check_antennas`` names over its ratio to a size with the gate
area that the ratio needs; where no size of the gate has it, the smallest buffer that has it goes
ahead of the pin (the 1210d82 run's top failed sign-off on one such pin, ``slot_data[97]`` at an
``sg13g2_a22oi_1``). After the slew passes and the pin-slew passes at the partitions' ``rst_n``
pins, a net still over the limit whose driver has no larger size gets an ``sg13g2_buf_16``
halfway along the straight line from the driver to its farthest load, and that buffer drives every
load farther from the driver than itself (``split_slew_nets``; the bb59655 trial's top failed
sign-off on such a net of the ``rst_dclk_n`` tree, 3.06 mm from an ``sg13g2_buf_16``, at 1.195 ns
against 1.0). ``eco_rounds`` (default 1) sets how many rounds of
repair, route and extraction a session runs; a second slow round would judge the first round's
extracted wires, at the cost of another detailed route (25 to 70 minutes at the top).
The second session (``CORNERS`` = fast, from ``7_eco``) repairs func hold at zero margin and then
starts two sessions of its own with the shift constraints (``ECO_MODE`` = shift), at the typical
and at the fast corner, which repair shift hold at zero margin. A round that changes nothing ends
its session without writing.

Each round reroutes every net on a resized, added or reconnected cell, clock nets apart, fills,
extracts and writes ``7_eco`` again, with ``7_eco_<corner>[_shift]_<round>_slack.rpt``, ``_drv.rpt``
and ``_changes.rpt`` beside it. Rerouting only the nets whose own pins had changed (commit
``ae93f8e``) kept the other nets of those cells in the south channel, and 49 new nets then went round
a partition through the north channel, up to 5 mm for a 0.4 mm connection, with slews up to 7.2 ns.

After the incremental global route the clock wires are attached, the guides of every net without
a wire are cleared and ``global_route`` runs again. The incremental route starts while every wire
of the routed top stands, and the global router counts a net's wire as taken, so the old wires of
the rerouted nets still filled the south channel and 66 new nets went round the partitions (run of
``103c4d7``); routed again from the wires that stand, none did (``runs/fld_top/eco_second.rst``).

The clock network stays as routed. Clock nets (those that the tree built) are dont-touch during
repair, the register families on them are dont-use for the session, and any cell on a clock net
that repair resized is restored to its size. The router rips up any regular net beside a marker,
clock nets included: in the runs of ``ae93f8e`` it left ``clock_trunk_5_net`` and four clock branch
nets open although the script never rerouted them, and a ``FIXED`` first path on each clock wire
(``e201630``) did not stop it. Around each detailed route the script therefore holds every clock
net as a special net, which the router never routes and reads only as fixed shapes: each clock net
gets a special wire that repeats every shape of its routed wire (segments as rectangles with
truncated ends, vias as vias), its routed wire is detached and kept aside, and its guides are kept
aside too, since the router stops on a special net's guides (DRT-0218) and destroys a special
net's wire when it writes its result. The pin access stored by the route stage is cleared first,
since the router crashed in ``dbITerm::setAccessPoint`` while writing it back with special nets
among the pins; the router then computes every instance's pin access again. After the route and
the antenna rounds the special wires are removed, each wire and its guides return to its net, and
the script stops if any clock wire differs in a single shape from the routed top, or if a clock
net's pins change other than by an antenna diode. The wires are detached ahead of the incremental
global route already, since that route destroys the wire of every net that repair touched, clock
nets whose cells were resized and restored among them. A held wire can stand over the pin of a
changed cell, where the router cannot clear its short (``runs/fld_top/eco_second.rst``). Releasing
the clock nets that the router's markers name and routing again was tried and taken out again: with
their guides of the routed top the router stopped (DRT-0218, pins not covered by a guide), and
marked for a new incremental global route they lost their wires and got no guides. The first run of the stage had sized registers and rerouted their whole clock nets, and its
antenna rounds left three clock nets open (``runs/fld_top/eco_first.rst``).

Since the repair on the global routes, the slow session changes a few dozen cells. Which clock
nets are held is now set by ``eco_clock_guides`` (``flow/fld_top.cfg.tcl``: 1), in every session:

* The 28 nets of the trunk and branches, which carry the tree's non-default rule, are held as
  above. Left regular in the slow session of the ``56e974b`` run, the router rerouted
  ``clock_branch_u_sector*_2_net`` into the partitions' edges, with 0 markers of its own: on a
  copy of that top taken to sign-off, 8 Metal4 shorts with the partitions and
  ``clock_branch_u_sector3_2_net`` open at ``u_sector3/dclk``. Rerouted in a session from
  ``7_eco``, such nets stopped the router with DRT-0206 (pin not visited): ``dclk_root``,
  ``clock_branch_u_sector3_2_net`` and ``clock_branch_sample_0_net`` in the run of ``7a37ac3``.
* The other clock nets, the leaf nets, are regular nets for the router, each with guides made
  from its own wire (every gcell that a segment or a via touches, on the layers of the shape), so
  that the router may move a leaf wire beside a new cell's pin instead of leaving a short. Held,
  they were where the shorts of the runs of ``7c1bf83`` and ``306916a`` stood. A leaf net whose
  wire antenna repair took off keeps the global route's guides and is routed again.

Every round records the clock wires again, since the extraction at the end of a round orders
every wire anew, which splits and merges its segments without moving a shape: the ``56e974b``
run, with every clock net held in its shift sessions, stopped at the typical shift session's
second round on all 326 held wires. The count of changed leaf wires that a round prints compares
those records, so after an extraction it counts reordered wires too.

Each round's checkpoint is extracted in an OpenROAD session of its own
(``flow/extract_top.tcl``), which writes only the SPEF. ``extract_parasitics`` orders every wire of
the database that it reads: done in the ECO session, that ordering stayed in memory, and the next
round's router met 8,044 markers in a 300 x 140 um window of the south channel (a probe on
``6_final`` of the ``56e974b`` top, with 0 before the extraction). It repaired those of the
regular nets and left the held trunk and branch nets without their minimum-area patches: 28 Min
Area markers at sign-off of the top of ``ae13c2b``.

The last slow round adds no cell. The resizer judges the nets that it creates without wires
(EST-0027, wire load models), so a repeater that it adds in the last round is judged only at
sign-off: in the ``56e974b`` run the second round's ``repair_design`` put an ``sg13g2_buf_1``
(``wire3948``) at the head of a 1.2 mm scan-enable net to ``u_sample``, and sign-off read 2.26 ns
at its sinks. The last round instead sizes up the driver of each net with a pin over 0.9 ns, one
drive strength a pass, on the extracted wires (registers, cells on clock nets and the partitions
apart), and repairs setup with sizing and pin swaps only. The top's sign-off configuration also
names ``7_eco.odb`` and ``7_eco.gds``.

Timing views
~~~~~~~~~~~~

The views are written from ``7_eco.odb`` and its SPEF, one corner per OpenROAD session, because
with several corners loaded the fast view gets the slow corner's clock-to-output. The session
reads the functional constraints with ``::timing_view`` set, which leaves the clock port without a
driving cell (``write_timing_model`` would otherwise add it to every arc). Case analysis and derates
are removed, so that the scan arcs stay in the view and the top applies its own derates. The
abstract LEF is written in the slow session.

The top's derates scale the views' delay arcs but not their setup and hold arcs, which are timing
checks, so a setup arc into a partition lacks the 5% on the partition's own data and clock paths
(``write_timing_model`` writes the same view with the derates loaded). The top's flow therefore times
the partitions' inputs with 0.40 ns more setup uncertainty at their clock pins than ``dclk``'s
0.255 ns (``partition_clock_uncertainty`` in ``flow/fld_top.cfg.tcl``, applied by
``read_constraints``). Sign-off's constraints keep the clock's own uncertainty, and flat timing
(``make own-checks``) judges these paths.

Partition floorplan
-------------------

The two slot buffers stand at the south-west corner of the core, the lower one mirrored in X, so
that both pin edges face the 70 um channel between them. The write and read registers are placed
in that channel. The delay buffer is centred on the north edge with its pins facing south into the
fingers. Every macro has a 10 um halo with no rows.

The sample pins (``smp_``) are on the north edge. Every other pin is on the south edge, east of
the lower slot buffer.

The outline is sized from the synthesized netlist. The height is fixed by the strip, and the width
follows from the target utilization of 52% (standard cells and macros over the core) on the
routed partition:

.. math::

   A_\mathrm{core} = \frac{g \, A_\mathrm{cells} + A_\mathrm{macros}}{0.52}, \qquad
   W_\mathrm{core} = \frac{A_\mathrm{core}}{H_\mathrm{core}}

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - partition height
     - strip height less the south and north channels, 1,284.5 - 155 - 70
     - 1,059.5 um
   * - core height
     - 274 rows of 3.78 um inside a 10 um margin
     - 1,035.7 um
   * - macro area
     - 2 x 784.48 x 191.34 + 416.64 x 118.78
     - 349,693 um2
   * - growth ``g``
     - scan flops 1.138, placement repair 1.071, clock tree and timing repair 1.094
     - 1.30
   * - outline
     - 1,434 x 1,040 um of core holds 327,000 um2 of synthesized cells
     - 1,454 x 1,060 um

The three factors were measured on the routed partition (standard-cell area rose by 13.8% at scan
replacement, by 7.1% in placement repair and by 9.4% in the clock tree stage). Their product is
1.333, so the routed partition reaches 53% rather than 52% with ``g`` at 1.30. Most of the
difference is the clock tree, which is built from ``sg13g2_buf_16`` cells at every level
(29,000 um2 of buffers). A tree of ``sg13g2_buf_8`` cells or a ``g`` of 1.34 brings the routed
partition back to 52%. The width is never less than the lower slot buffer with its halos plus the
span of the south pins. The floorplan stage prints the derived
outline. Set ``die_width`` in the partition settings to freeze it once the RTL is frozen. It is
set to release 1.1's 1,478.72 um, since release 2.0's gated RTL is 1,100 cells smaller.

After placement the utilization must lie between 44% and 52%, which leaves room for the clock tree
and timing repair.

Top floorplan
-------------

The strip is sized around the partition abstract:

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
   * - width
     - 380 (west region) + 4 x partition width + 3 x 40 (gaps) + 20 (east margin)
   * - height
     - 155 (south channel) + partition height + 70 (north channel)

The four partitions stand upright in a row, 40 um apart, with a 5 um halo. Rows narrower than 35
um are removed, so the gaps between partitions hold only wires. The sample pins are in a 400 um
span at the centre of the north edge. The decoder pins are in a 600 um span on the south edge,
centred on the mean of the partitions' clock pins (3,633 um), where every slot bus meets in the
output mux. The clocks, resets, AHB-Lite, MAC and scan pins are on the west edge.

The south channel is sized by the nets that cross it. ``scripts/channel_cuts.tcl`` counts the
nets with a pin in the channel that cross each cut, against the horizontal tracks of Metal3 and
Metal5 after the layer adjustments. With the output bank at the strip's centre and a 110 um
channel, the worst cut (x = 3,500 um) had 440 nets against 468 tracks with no adjustment at all,
because the output mux settled east of the bank and the west partitions' slot buses crossed the
bank twice. With the bank on the partitions' ports and a 155 um channel, the worst cut has 363
nets against 462 tracks with the adjustments above (``runs/fld_top/route_capacity.rst``).

The clock structure is prepared as follows, with the objects found from the netlist:

* The two root muxes (the ``sg13g2_mux2_2`` cells fed by the ``dclk`` and ``hclk`` ports) are fixed at
  the west edge beside their pins.
* Each sector interface, that is the ``dclk4`` gate whose registers talk to one partition, is kept
  with its registers in a 240 um wide region of the south channel centred on that partition's
  clock pin.
* The ``dclk2`` gate of the output register bank is kept with its registers and the whole output
  mux in a 600 um wide region of the south channel, beside the decoder pins.
* The predictor and sequencer gate, its registers and the ``hclk`` registers are kept in the west
  region. The sample register is kept beside the sample pins.

The trunk, its branches and the taps are built by the clock tree stage.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database to the settings of its level. You run it
with ``make check LEVEL=<level> CHECK_DB=<database>``. It prints each check and exits with an error
when any check fails or the database is missing.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - placement
     - every instance is placed
   * - utilization
     - 44% to 52% in the partition, reported at the top
   * - halos
     - no row within the halo of a macro, and no cell once cells are legalized
   * - macros
     - partition: the arrangement above, macros fixed. Top: upright, the channels and gaps above
   * - pins
     - every signal pin on its edge, within the signal layers
   * - routing layers
     - the block's layer range, supply pins on the top supply layer
   * - scan
     - every chain runs from its ``scan_in`` to its ``scan_out`` port, every scan flop is on a chain,
       the divider counter is on none, and no chain ends on a synchronizer's first stage

``make check-faults`` turns the lower slot buffer and moves one sample pin to the south edge
(``tests/faults/turned_slot_buffer.tcl``) and passes only when the check rejects the result.
