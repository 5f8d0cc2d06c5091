# Global routing

source flow/common.tcl
read_checkpoint 4_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Set the layer range and the capacity left to global routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach adjustment $route_layer_adjustments {
  lassign $adjustment layer fraction
  set_global_routing_layer_adjustment $layer $fraction
}

# Route globally
if {[info exists route_pre_script]} {
  source $route_pre_script
}
# Take the clock trunk's non-default rule off where a level asks for it (global_route_clear_ndr)
if {[info exists global_route_clear_ndr] && $global_route_clear_ndr} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Non-default rules taken off $cleared nets"
}

pin_access
# A level may add options of its own (global_route_args)
if {![info exists global_route_args]} {
  set global_route_args {}
}
global_route -congestion_iterations 50 -congestion_report_file $out/5_route_congestion.rpt -verbose \
  {*}$global_route_args

# Repair antennas on the guides
repair_antennas -iterations $antenna_iterations
check_placement -verbose

# Repair design rules and hold on the global routes
# Routing moves the SRAM clock pins against their input registers by up to 0.15 ns, and the SRAMs'
# 0.9 ns hold times leave no room for it.
estimate_parasitics -global_routing
set repair_args {}
if {[info exists global_slew_margin]} {
  lappend repair_args -slew_margin $global_slew_margin -cap_margin $global_cap_margin
}
repair_design {*}$repair_args
if {[info exists global_setup_margin]} {
  repair_timing -setup -setup_margin $global_setup_margin -verbose
  if {[remove_rebuffer_chains $rebuffer_chain_length]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $global_setup_margin -skip_buffering -verbose
  }
}
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $out/5_route_congestion_repair.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
write_slack_summary 5_1_global
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_1_global_drv.rpt
puts [exec head -20 $out/5_1_global_drv.rpt]

write_checkpoint 5_1_global
