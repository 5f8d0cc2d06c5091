# ECO on the routed top, one corner a session
# The top times one corner a session (see fld_top.cfg.tcl). The first session (CORNERS=slow, from
# 6_final) repairs slew, capacitance and setup on the extracted wires; the second (CORNERS=fast, from
# 7_eco) repairs hold. Each session reroutes only the nets that it touched and writes 7_eco again.
#
# The top's first sign-off run found 307 pins over the 1 ns slew limit, on partition output wires
# that repair had judged on estimated wires, and the setup misses into the output bank that those
# slews drive. Repair on the extracted wires sees them as sign-off does.

source flow/common.tcl
set source $::env(ECO_SOURCE)
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "The top's ECO times one corner a session, not $corners"
}
read_checkpoint $source
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set scratch $out/eco_top
file mkdir $scratch

# Read the SPEF with the sign-off RC scaling of this corner
# Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with
# 0.88 times it, and resistance unchanged. The unit line is rewritten to match, because the flow's
# own extraction is nominal.
proc read_corner_parasitics {spef} {
  global scratch corner
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set file [open $spef]
  set text [read $file]
  close $file
  set scaled $scratch/[file rootname [file tail $spef]]_$corner.spef
  set file [open $scaled w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF"]
  close $file
  puts "Reading $scaled"
  read_spef $scaled
}

# Master and connections of every instance, to find what repair changed
proc instance_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set signature [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend signature [[$iterm getMTerm] getName]=[$net getName]
      }
    }
    dict set signatures [$inst getName] $signature
  }
  return $signatures
}

proc report_state {name} {
  global out corner
  write_slack_summary $name
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${name}_drv.rpt
  puts [exec head -30 $out/${name}_drv.rpt]
  set delay [expr {$corner eq "fast" ? "min" : "max"}]
  report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/${name}_timing.rpt
}

# Time the routed top as sign-off does
read_corner_parasitics $out/$source.spef
report_state 7_eco_${corner}_before

# Open the global routes for incremental repair
# The resizer crashes in the router's callback on a freshly read routed database unless incremental
# routing is started before the first edit.
remove_fillers
set before [instance_signatures]
global_route -start_incremental

if {$corner eq "slow"} {
  # Slew and capacitance first, with room for the wires that rerouting changes
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
  # Setup by sizing, pin swaps and a bounded number of buffers
  repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent 1 -skip_gate_cloning -verbose
} else {
  # Hold only where it is missed, since the routed hold repair carried its own margin
  repair_timing -hold -hold_margin 0.0 -verbose
}

# Collect the changed instances
set block [ord::get_db_block]
set after [instance_signatures]
set resized {}
set reconnected {}
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    lappend resized $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
    lappend resized $name
  } elseif {[dict get $before $name] ne [dict get $after $name]} {
    lappend reconnected $name
  }
}
set removed {}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
puts "ECO ($corner): [llength $resized] resized or added, [llength $reconnected] reconnected, [llength $removed] removed"

set report $out/7_eco_${corner}_changes.rpt
set file [open $report w]
foreach name $resized {
  set old [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
  puts $file [format "%-50s %-20s %s" $name $old [lindex [dict get $after $name] 0]]
}
foreach name $reconnected {
  puts $file [format "%-50s %-20s %s" $name pins [lindex [dict get $after $name] 0]]
}
foreach name $removed {
  puts $file [format "%-50s %-20s %s" $name [lindex [dict get $before $name] 0] removed]
}
close $file
puts "Writing $report"

# Legalize only the changed cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
puts "ECO ($corner): rerouting [llength $touched] nets"

# Route the touched nets
global_route -end_incremental -congestion_report_file $out/7_eco_${corner}_congestion.rpt
set drc_report $out/7_eco_${corner}_drc.rpt
set detail_args [list -output_drc $drc_report -or_seed 42 -verbose 1]
if {[info exists detailed_route_iterations]} {
  lappend detail_args -droute_end_iter $detailed_route_iterations
}
if {[llength $touched]} {
  detailed_route {*}$detail_args
  # Repair antennas on the new wires
  for {set round 1} {$round <= $antenna_iterations && [check_antennas]} {incr round} {
    puts "Antenna repair after the ECO route, round $round"
    repair_antennas -iterations 1
    detailed_route {*}$detail_args
  }
}
check_antennas -report_file $out/7_eco_${corner}_antennas.rpt

# Fill the empty sites
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

# Count the router markers
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL" && $category ne ""} {
  set markers [$category getMarkerCount]
}
puts "Router markers: $markers"

# Write the layout and the netlist ahead of extraction
write_checkpoint 7_eco
puts "Writing $out/7_eco.def"
write_def $out/7_eco.def
puts "Writing $out/7_eco.v"
write_verilog -remove_cells $fill_cells $out/7_eco.v

# Extract and time the patched top
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "Writing $out/7_eco.spef"
write_spef $out/7_eco.spef
read_corner_parasitics $out/7_eco.spef
report_state 7_eco_$corner
set file [open $out/7_eco_${corner}_slack.rpt a]
puts $file "Router markers: $markers"
close $file
