# Liberty view of one corner

source flow/common.tcl
set level $::env(LEVEL)
set handoff $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $work

# Time one corner a session
# With slow and fast loaded, write_timing_model -scene fast wrote the partition's clock-to-output
# arcs at about the slow corner's delays.
if {[llength $corners] != 1} {
  error "load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
puts "Reading $handoff/$level.odb"
read_db $handoff/$level.odb

# Read the functional constraints with the built tree, and no driving cell on a clock port
# write_timing_model counts a port's driving cell into every arc that starts at the port, so the
# clock-to-output arcs of the view would carry a buffer that the integrator's own tree replaces.
# OpenSTA has no command that removes a driving cell: set_drive 0 and set_input_transition leave it
# in force. The partition's SDC leaves its clock out under ::timing_view, the top's does not, so
# set_driving_cell drops the clock ports from its list while the SDC is read.
set ::clock_tree_built 1
set ::timing_view 1
set clock_ports {}
foreach name {dclk hclk scan_clk} {
  if {[llength [get_ports -quiet $name]]} {
    lappend clock_ports $name
  }
}
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  set driven {}
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    if {[get_full_name $port] ni $::clock_ports} {
      lappend driven $port
    }
  }
  if {[llength $driven]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $driven
  }
}
puts "Reading $sdc_func"
read_sdc $sdc_func
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# Keep the scan arcs and leave the derates to the integrator
# scan_mode stays at 0, because at the top it switches the root clock muxes to scan_clk.
unset_case_analysis [get_ports scan_en]
unset_timing_derate

puts "Reading $handoff/${level}_$corner.spef"
read_spef $handoff/${level}_$corner.spef

# Check the port drivers as the view sees them
set written $work/${level}_${corner}_view.sdc
write_sdc -no_timestamp $written
set driven {}
set file [open $written]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]} $line -> names]} {
    lappend driven {*}$names
  }
}
close $file
foreach name $clock_ports {
  if {$name in $driven} {
    puts "FAIL: handoff, $level $corner view: clock port $name has a driving cell"
    exit 1
  }
  puts "Clock port $name has no driving cell"
}
if {![llength $driven]} {
  puts "FAIL: handoff, $level $corner view: no input port has a driving cell"
  exit 1
}
puts "[llength $driven] other input ports keep their driving cell"

report_clock_latency -include_internal_latency -digits 3

set lib $handoff/${level}_$corner.lib
puts "Writing $lib"
write_timing_model -library_name ${level}_$corner -cell_name $level $lib

# List the signal pins that the view gives no arc
# write_timing_model writes no arc for a port on a clock generated inside the level (dclk2 and
# dclk4 at the top), so those ports must be timed from the netlist, SPEF and SDC.
set arcs {}
set file [open $lib]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin 0
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    dict set arcs $pin 1
  }
}
close $file
set groups {}
set bare 0
dict for {pin count} $arcs {
  if {!$count && $pin ni {VDD VSS}} {
    dict lappend groups [regsub {\[\d+\]$} $pin {[*]}] $pin
    incr bare
  }
}
if {$bare} {
  set names [lmap {group members} $groups {
    expr {[llength $members] > 1 ? "$group ([llength $members])" : [lindex $members 0]}
  }]
  puts "Note: $corner view of $level, pins without an arc ($bare): [join $names {, }]"
}
puts "PASS: $corner view of $level"
