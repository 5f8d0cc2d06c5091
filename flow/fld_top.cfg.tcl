# Top-level settings

set design fld_top
set kind top
set sram_masters {}
set block_masters {fld_sector}

# Timing corners
# Time the top at one corner a session. With two loaded, OpenSTA takes a divided clock's latency from
# the other corner (the fast dclk2 tree against slow data), which showed setup misses of 2.2 ns that a
# single-corner session does not have, and repair chased them with hold buffers.
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) slow
}

# Synthesis
set synth_period_ps 8477

# Constraints
set sdc_func constraints/fld_top.func.sdc
set sdc_shift constraints/fld_top.shift.sdc
set report_clocks {dclk dclk2 dclk4 hclk}

# Floorplan
set core_margin 10.0
set west_region 380.0
set partition_gap 40.0
set east_margin 20.0
set south_channel 155.0
set north_channel 70.0
set macro_halo 5.0
# Leave no rows in the 30 um between two partition halos. Repair buffers legalized there pulled
# wires straight across the partitions, where the top has no routing resources.
set row_min_width 35.0
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set north_pins {smp_*}
set south_pins {dec_*}
set west_pins {dclk hclk scan_clk rst_n hresetn ahb_* mac_* scan_*}
set north_span 400.0
set south_span 600.0
set west_ahb_span {520.0 900.0}
set west_other_span {150.0 500.0}

# Clock structure
set clock_gate_master sg13g2_slgcp_1
set divider_gates {u_clocks/*}
set clock_mux_master sg13g2_mux2_2
set partition_clock dclk
set interface_width 240.0
set output_width 600.0
set west_register_clocks {hclk}
set west_modules {u_clocks/* u_ahb/* u_regbus/* u_registers/* u_predictor/* u_sequencer/*}

# Power grid
set rail_width 0.44
set pdn_pin_layer TopMetal2
set pdn_straps {{TopMetal1 2.2 75.6 37.8} {TopMetal2 5.0 75.6 37.8}}
set pdn_connects {{Metal1 TopMetal1} {TopMetal1 TopMetal2}}
set pdn_macro_masters $block_masters
set pdn_macro_straps {}
set pdn_macro_connects {{TopMetal1 TopMetal2}}

# Scan
set scan_chains 10
set scan_groups {{dclk 8 1} {hclk 9 1}}
set scan_partitions {{fld_sector 2}}
set scan_band 40.0
# Synthesis names the divider counter bits after the wires they drive
set scan_excluded {u_clocks/count* u_clocks/div_phase* u_clocks/enable_dclk2_reg}
set scan_excluded_count 2
set sync_first_stage {*/stage1_reg}

# Placement
set utilization_range {}
set max_displacement {1000 700}
set place_density 0.55
set report_paths {
  {"SINR capture, dclk to dclk4" {-through [get_pins {u_sector*/sinr_value[*] u_sector*/sinr_toggle}] -to [get_clocks dclk4]}}
  {"Read select, dclk4 to dclk" {-from [get_clocks dclk4] -to [get_pins {u_sector*/rd_buf u_sector*/rd_start}]}}
  {"Output mux, dclk to dclk2" {-through [get_pins {u_sector*/slot_data[*] u_sector*/slot_last}] -to [get_clocks dclk2]}}
  {"Register bus, hclk and dclk" {-from [get_clocks hclk] -to [get_clocks dclk]}}
}

# Spare cells
set spare_masters {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_2 sg13g2_sdfrbpq_1}
set spare_sites 32

# Clock tree
# The trunk starts with a buffer beside the root mux and keeps one every 1,100 um at most; the
# branches take two stages. In the 1210d82 run the mux drove 547 um to the first of six
# sg13g2_buf_8 trunk stages (0.36 ns), each stage took 0.18 to 0.26 ns of cell delay against about
# 0.03 ns of wire, and the far partition's clock pin arrived at 2.88 ns at slow (derated), against
# the plan's 2.3 ns. With sg13g2_buf_16 stages of up to 1,100 um on the trunk and two on each branch,
# the tree stage's estimate of the latest partition pin fell from 2.613 to 1.814 ns. Each branch
# ends in a buffer beside its taps, and the trunk's last stage of wire drives the branches' first
# buffers directly, without a hub buffer beside them: the estimate is then 1.931 ns, and the routed
# pins arrived at 1.92 to 2.12 ns (make clock-branches on the trial's 6_final).
set cts_pre_script flow/clock_top.tcl
set cts_post_script flow/clock_top.tcl
set clock_trunk_y 25.0
set clock_branch_y 55.0
set clock_trunk_at_root 1
set clock_trunk_distance 1100.0
set clock_branch_distance 1700.0
set clock_trunk_master sg13g2_buf_16
set clock_branch_master sg13g2_buf_16
set clock_branch_end_buffer 1
set clock_hub_master ""
set clock_tap_master sg13g2_buf_4
set clock_ndr_width {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set clock_ndr_spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
# Estimate clock wires at 0.73 ohm/um and 0.15 fF/um (kohm/um and pF/um below), the mean of the
# trunk and branch nets of the routed top of 7c1bf83 at the slow corner (14.5 mm). A Metal5 estimate
# had the resistance but half the capacitance, and put the west register tap 0.42 ns earlier than it
# routed.
set clock_estimate_rc {7.3E-04 1.5E-04}
set clock_max_fanout 8
# Take the partition latency from its view at the late cell derate of the constraints
set clock_partition_derate 1.05
# A pad stage is taken at its slowest delay with a light load, so that padding never overshoots
set clock_pad_master sg13g2_buf_2
set clock_pad_delay 0.15
# Tap targets moved from the register target (ns)
# The register target is the latest partition pin plus the view's latest register, derated. Each
# offset was set against a target of 2.751 ns (1210d82 and b9ec851 runs) as 2.57 ns less the distance
# that its tap routed at after the pins, the sample port's earlier 0.15 ns included, so that a top
# register stands inside the window in which its skew with both ends of a partition's registers stays
# within 0.8 ns; the gates of the west region share the predictor gate's offset. With the partition's
# re-hung gates (flow/cts.tcl) the view's latest register reads 2.415 ns, the target 2.536 ns, and
# every tap moves 0.215 ns earlier with it: on the 4d5c263 run's top, which kept the 2.751 ns target,
# the worst pairs were top registers late against a partition's early ones (0.803 ns, setup) and a
# top register early against a partition's late ones (0.430 ns, hold), and flat setup into
# u_sector3/u_regs/bad_finger_reg from u_regbus/cfg_addr[2]_reg missed by 0.176 ns.
# The output bank's rd_next registers stood 0.92 ns after u_sector1's sec_active and next_sample
# registers at their dclk/dclk2 pairs in the b9ec851 run (make clock-branches at slow): its dclk2
# gate aims 0.2 ns earlier than that run's.
# In the 9cb1650 run (own clock check at slow) the predictor's dclk4 gate stood 0.044 ns past its
# target with three pads, and its registers 0.8 ns after sector interface 1's (0.830 ns hold pairs,
# 0.805 ns setup pairs with the sequencer): it aims 0.10 ns earlier, which takes one pad. The west
# registers stood 0.086 ns short of their target with no pad, and u_clocks/released_reg met
# u_sector0's latest registers at 0.816 ns (hold pairs): they aim 0.07 ns later, which takes one pad.
set clock_tap_offsets {
  west_registers -0.34
  u_clocks/u_gate_dclk4_pred/u_cell -0.47
  u_registers/u_gate_write/u_cell -0.37
  u_regbus/u_gate_rdata/u_cell -0.37
  u_regbus/u_gate_access/u_cell -0.37
  u_clocks/u_gate_dclk4_sector0/u_cell -0.40
  u_clocks/u_gate_dclk4_sector1/u_cell -0.43
  u_clocks/u_gate_dclk4_sector2/u_cell -0.46
  u_clocks/u_gate_dclk4_sector3/u_cell -0.14
  u_clocks/u_gate_dclk2/u_cell -0.28
  sample_registers -0.24
  u_sample/u_gate_pair/u_cell -0.24
}
# In shift, pad the hclk root mux's scan_clk input to the dclk family's register arrival
# (flow/hold_shift.tcl)
set hclk_pad_port hclk
# Repair hold at the slow corner with room for the fast one, which read up to 0.1 ns worse on
# flop-to-flop scan paths, since each session times one corner
set hold_margin 0.15
# Repair setup after the tree with room for sign-off's wires
# Sign-off times the slow corner with the extracted capacitance times 1.12, and the routed top's ECO
# only sizes cells. In the release 2.0 run, u_registers/thresh[*]_reg to u_predictor/mac_drc[*]_reg
# read +0.08 ns at the tree stage, where the default margin of 0.05 ns let repair stop, +0.074 ns
# extracted at nominal capacitance and -0.155 ns at sign-off's. With this margin a trial tree stage
# read +0.340 ns at dclk against +0.135 ns (dclk4 stayed at +0.119 ns: that path is mended in the RTL).
set setup_margin 0.3
# The partition views are written without derates (write_timing_model leaves them out), so a setup
# arc into a partition lacks the 5% on the partition's own data and clock paths: up to about 0.34 ns
# at the view's latency. Flat timing of the 4d5c263 run read 0.405 ns less slack than the views from
# u_regbus/cfg_addr[2]_reg to u_sector3/cfg_addr[2]. The flow times the partitions' inputs with
# 0.40 ns more setup uncertainty than dclk's 0.255 ns (flow/common.tcl, read_constraints). Sign-off's
# constraints keep the clock's own: its sdc check reads an uncertainty on a pin against every clock's
# floor, dclk4's 1.018 ns among them. Flat timing judges these paths.
set partition_clock_uncertainty {0.655 0.05}
# The fast corner gets its own session after the tree (flow/hold_fast.tcl)
set fast_hold_margin 0.05
# Shift hold on the hclk side gets its own session after the tree (flow/hold_shift.tcl), at the slow
# corner, where the two trees' mismatch is largest
set shift_hold_margin 0.1

# Routing
# Repair on the global routes
# Slew and capacitance keep 20% for the gap to the extracted wires. Setup takes no margin, because
# the global routes read setup pessimistic: 0.26 ns worse than the extracted top at 785a2ac.
set global_slew_margin 20
set global_cap_margin 20
set global_setup_margin 0.0
set route_pre_script flow/fld_top.route_pre.tcl
# Route globally with the stock router
# Resistance-aware routing stops with GRT-0183 (heap underflow during 3D maze routing) in
# repair_design's first reroute on this tree, with or without the antenna repair ahead of it; the
# stock router routes it. The stock router once took a cfg_addr net round a 4 to 5 mm detour at the
# tree stage of the aa13a83 run (0.963 pF for an 860 um span, -1.29 ns at slow): the repair on the
# global routes and sign-off's timing read such a net.
set global_route_args {}
# With the trunk's double width and spacing (flow/clock_top.tcl), resistance-aware routing stopped
# in the antenna repair's reroute with GRT-0183 (heap underflow during 3D maze routing) on
# clock_branch_centre_0_net. With the rule taken off its 35 nets, the same database routed,
# repaired its antennas and read +0.044 ns worst setup after slew repair on the global routes.
# With the tree of two-stage branches and the rule kept, global routing stopped twice with GRT-0183
# in repair_design's reroute of a signal net (u_output/net3754, u_output/net3763), and the stock
# router with the rule left a clock pad input at 1.12 ns of slew.
set global_route_clear_ndr 1

# Detailed routing
# Stop after 24 rounds. The south channel's middle kept one marker from round 14 to round 32
# in an earlier run, and an ECO mends what remains faster than further rounds.
set detailed_route_iterations 24
# Antenna rounds after detailed routing: each routes again from the router's first passes. On the
# first whole run, round 1 (84 nets, 150 diodes) took 70 minutes, round 2 (8 nets, 9 diodes) ended at
# 0 markers and round 3 (1 net, 2 diodes) was at 12 markers within a minute. OpenROAD writes its log
# in blocks, so the log's date can lag a round by an hour: judge progress from the process.

# ECO on the routed top (flow/eco_top.tcl)
# The slow rounds size cells, swap pins and buffer partition outputs only (see flow/eco_top.tcl), with
# slew sized to 0.9 ns against the 1.0 ns limit. The resizer estimates the wires of the nets that it
# touches, so the setup margin allows for the touched nets' estimate.
set eco_setup_margin 0.2
# The fast and shift sessions repair hold with a margin over the ECO's own extraction. In the trial
# top of ca92a09 they read +0.007 ns where sign-off read -0.0245 ns in shift (ahb_hready to
# u_ahb/u_gate_phase/u_cell/GATE) and -0.003 ns in func (scan_in[8] to u_predictor/filtered[27]_reg/SCD)
set eco_fast_hold_margin 0.03
set eco_shift_hold_margin 0.05
# A second round repairs on the extracted wires of the first round's changes.
set eco_rounds 2
# Hold the clock trunk and branch nets as special nets while the ECO routes, in every session, and
# route the leaf clock nets as regular nets within guides made from their wires (eco_clock_guides).
# With every clock net held, the router could not clear shorts where new cells' pins lay under leaf
# clock wires (306916a); with every one regular, it rerouted the partitions' clock branches into
# their edges (56e974b) and stopped later sessions with DRT-0206 (7a37ac3). See
# runs/fld_top/eco_closure.rst.
set eco_hold_clocks 0
set eco_clock_guides 1
