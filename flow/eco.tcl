# Setup ECO on the routed partition

source flow/common.tcl
source flow/eco_common.tcl
read_checkpoint 6_final
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set scratch build/eco
file mkdir $scratch

# Time the routed partition as sign-off does
read_corner_parasitics $out/6_final.spef
write_slack_summary 7_eco_before
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > $out/7_eco_before_timing.rpt

# Open the global routes for incremental repair
# The resizer crashes in the router's callback (addDirtyNet) on a freshly read routed database,
# unless incremental routing is started before the first edit.
remove_fillers
set before [instance_signatures]
global_route -start_incremental

# Size the reset tree
# The input budget leaves about 5 ns to reach every reset pin, and the tree that repair built had
# sg13g2_buf_1 stages with over 1 ns of slew, which missed recovery by 0.55 ns.
set reset_nets [list [get_nets rst_n]]
set reset_pins {}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach pin [get_pins -quiet -of_objects [lindex $reset_nets $index] -filter "direction == input"] {
    lappend reset_pins $pin
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend reset_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
puts "Reset tree: [llength $reset_nets] nets, [llength $reset_pins] pins"
for {set pass 1} {$pass <= 4} {incr pass} {
  set sized 0
  foreach net $reset_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_buf_([0-9]+)$} [get_property $cell ref_name] -> size] || $size >= 16} continue
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $eco_reset_slew} continue
    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {2 * $size}]]
    incr sized
  }
  puts "Reset tree pass $pass: $sized buffers sized up"
  if {!$sized} break
}

# Repair slew and capacitance on the extracted wires
# With spare cells placed, the routed partition of d648726 kept five slot-buffer pins at 2.68 ns
# behind u_slotbuf/_0705_ (Liberty limit 2.507 ns), which the global-route repair had read within
# the limit. A margin of 10% left u_slotbuf/_0839_ (sg13g2_nor3_1, about 700 um from
# slot_data[24]_reg) at 2.754 ns in a trial on fb42e33, which sign-off reads with its own
# extraction. A margin of 20% left u_slotbuf/_0876_ (sg13g2_nor3_1), which it read at 1.974 ns, at
# 2.654 ns once routed in a trial on the partition with re-hung gates: the margin is 30%.
repair_design -slew_margin 30 -cap_margin 10 -verbose

# Size up the buffers that the slew repair added to the reset tree
# The resizer times a net that it has buffered without parasitics, and it splits a reset net over
# the fanout limit with sg13g2_buf_1. In a trial, one of them drove eight reset pins at 1.03 ns of
# slew once extracted, and recovery at u_despread/value[24]_reg missed by 0.211 ns. Each new buffer
# on the reset tree takes sg13g2_buf_4 at least.
set reset_driven [list [get_nets rst_n]]
set new_reset_buffers 0
for {set index 0} {$index < [llength $reset_driven]} {incr index} {
  foreach pin [get_pins -quiet -of_objects [lindex $reset_driven $index] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_buf_([0-9]+)$} [get_property $cell ref_name] -> size]} continue
    lappend reset_driven [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {![dict exists $before [get_full_name $cell]] && $size < 4} {
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      incr new_reset_buffers
    }
  }
}
puts "Reset tree: $new_reset_buffers buffers of the slew repair sized up to sg13g2_buf_4"

# Repair setup by sizing and pin swaps only
# Buffering on these paths has strung long rebuffer chains before, and sizing the placement
# repair's buf_1 fanout buffers is enough here. The margin is wide because the resizer drops the
# extracted parasitics of every net that it touches and estimates their wire capacitance about a
# quarter low. A margin of 0.1 ns ended 0.04 ns short once the nets were routed and extracted.
set eco_setup_margin 0.25
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap" -verbose

# Keep hold met at the fast corner
# The margin is zero so that only real misses are touched, since the routed hold repair already
# carries its own margin.
repair_timing -hold -hold_margin 0.0 -setup_margin $eco_setup_margin -verbose

# Collect the changed instances
set block [ord::get_db_block]
set after [instance_signatures]
lassign [changed_instances $before $after] resized reconnected removed
puts "ECO: [llength $resized] resized or added, [llength $reconnected] with swapped pins, [llength $removed] removed"
write_changes_report $out/7_eco_changes.rpt $before $after $resized $reconnected $removed

# Legalize only the changed cells
legalize_changed $resized

# Drop the wires of every net on a changed cell
set touched {}
foreach name [concat $resized $reconnected] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: rerouting [llength $touched] nets"

# Route the touched nets
global_route -end_incremental -congestion_report_file $out/7_eco_congestion.rpt
set drc_report $out/7_eco_drc.rpt
detailed_route -output_drc $drc_report -or_seed 42 -verbose 1

# Repair antennas on the new wires
for {set round 1} {$round <= $antenna_iterations && [check_antennas]} {incr round} {
  puts "Antenna repair after the ECO route, round $round"
  repair_antennas -iterations 1
  detailed_route -output_drc $drc_report -or_seed 42 -verbose 1
}
check_antennas -report_file $out/7_eco_antennas.rpt

# Fill the empty sites
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

# Count the router markers
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
set summary "Router markers: $markers"
puts $summary

# Write the layout and the netlist ahead of extraction, which drops the router's patches
write_checkpoint 7_eco
puts "Writing $out/7_eco.def"
write_def $out/7_eco.def
puts "Writing $out/7_eco.v"
write_verilog -remove_cells $fill_cells $out/7_eco.v

# Extract and time the patched partition
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "Writing $out/7_eco.spef"
write_spef $out/7_eco.spef
read_corner_parasitics $out/7_eco.spef
write_slack_summary 7_eco
set file [open $out/7_eco_slack.rpt a]
puts $file $summary
close $file

set report $out/7_eco_timing.rpt
puts "Writing $report"
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report
report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 >> $report
write_macro_clock_report 7_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_eco_drv.rpt
puts [exec head -40 $out/7_eco_drv.rpt]
