# Liberty view of one corner

source flow/common.tcl
source scripts/view_margins.tcl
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
set ::clock_drivers {}
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  set driven {}
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    if {[get_full_name $port] ni $::clock_ports} {
      lappend driven $port
    } else {
      dict set ::clock_drivers [get_full_name $port] [lrange $args 0 end-1]
    }
  }
  if {[llength $driven]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $driven
  }
}

# Drop the reference pins of the port budgets
# write_timing_model sets every port delay aside, so the reference pins change no arc. OpenSTA
# crashes in the next update when a port delay with a reference pin loses its clock, which the
# divided clocks do below. The check arcs' margins take the references from the session of
# scripts/handoff_references.tcl, which chooses them as flat timing does.
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set index [lsearch -exact $args -reference_pin]
    if {$index >= 0} {
      set args [lreplace $args $index [expr {$index + 1}]]
    }
    uplevel 1 [list ::sdc_COMMAND {*}$args]
  }]
}
puts "Reading $sdc_func"
read_sdc $sdc_func
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

# Clock the divided registers by dclk through their gates
# write_timing_model writes arcs only against clocks defined at ports. The divided clocks are gated
# dclk pulses, and each gate's GCLK has an arc from CLK alone, so with the generated clocks deleted
# dclk reaches their registers with the same latency. Their ports then get arcs against dclk,
# which the chip times with the multicycles of the integration notes.
set generated [lmap clock [all_clocks] {
  expr {[$clock is_generated] ? [get_name $clock] : [continue]}
}]
if {[llength $generated]} {
  delete_generated_clock [get_clocks $generated]
  puts "Note: $corner view of $level, generated clocks [join $generated {, }] deleted, so that their registers take their master clock"
}

# Keep the scan arcs
# scan_mode stays at 0, because at the top it switches the root clock muxes to scan_clk.
unset_case_analysis [get_ports scan_en]

# Take the constraints' load off the outputs before the parasitics are read
# write_timing_model adds the integrator's load to arrivals at the block's own load, but the
# parasitics keep the 20 fF that they were read with, so the view counted it twice. The ahb_ output
# arcs were 0.08 ns late at slow, which the chip's hold check read as slack.
set_load -pin_load 0 [all_outputs]

puts "Reading $handoff/${level}_$corner.spef"
read_spef $handoff/${level}_$corner.spef

# Take the derates and the budget references
set constrained $work/${level}_${corner}_derates.sdc
write_sdc -no_timestamp $constrained
lassign [constraint_derates $constrained] early late
puts "Derates of the constraints: early $early, late $late"
set references $work/${level}_${corner}_references.txt
if {![file readable $references]} {
  puts "FAIL: handoff, $level $corner view: missing $references"
  exit 1
}
set budgets [exec cat $references]
if {[dict get $budgets corner] ne $corner} {
  puts "FAIL: handoff, $level $corner view: $references is of the [dict get $budgets corner] corner"
  exit 1
}
dict for {clock entry} [dict get $budgets clocks] {
  puts [format "Budget reference of %s at %s: setup term %.3f ns, hold term %.3f ns" $clock [dict get $entry pin] \
    [expr {[dict get $entry late] - [dict get $entry mean]}] [expr {[dict get $entry mean] - [dict get $entry early]}]]
}

# Time the input checks without the derates, as the view's check arcs are written
# The integrator's derates scale the view's delay arcs but never its check arcs, so the margin that
# the derates take from each input's check paths is added to its arcs once the view is written.
launch_inputs_ideally $clock_ports [get_property [lindex [all_clocks] 0] period]
unset_timing_derate
set nominal [input_check_slacks $clock_ports]
set driver_delays [input_driver_delays $clock_ports]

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

# Time the input checks again as flat timing does: with the derates, and the clock ports driven
# The arcs are written from an ideal edge at each clock port, but the constraints drive the clock
# ports like the other inputs, and the driving cell's delay and slew make every register's clock
# later. A clock port that the constraints leave undriven for the view takes the driving cell of
# the other inputs.
set driver_options [lsort -unique [lmap line [split [exec cat $written] "\n"] {
  expr {[regexp {^set_driving_cell (.*) \[get_ports } $line -> options] ? $options : [continue]}
}]]
foreach name $clock_ports {
  if {[dict exists $::clock_drivers $name]} {
    set options [dict get $::clock_drivers $name]
  } elseif {[llength $driver_options] == 1} {
    set options [lindex $driver_options 0]
  } else {
    puts "FAIL: handoff, $level $corner view: no single driving cell for clock port $name ([llength $driver_options] among the inputs)"
    exit 1
  }
  set_driving_cell {*}$options [get_ports $name]
  puts "Clock port $name driven for the margins: $options"
}
set derate_lines [lmap line [split [exec cat $constrained] "\n"] {
  expr {[string match "set_timing_derate *" $line] ? $line : [continue]}
}]
if {![llength $derate_lines]} {
  puts "FAIL: handoff, $level $corner view: the constraints set no derate"
  exit 1
}
foreach line $derate_lines {
  eval $line
}
set derated [input_check_slacks $clock_ports]
set margins [check_margins $nominal $derated $budgets $early $late]
set unreferenced [lmap name [dict keys $margins] {
  expr {[dict exists $budgets inputs $name] ? [continue] : $name}
}]
puts "Inputs without a reference pin, margined by their capturing register's clock derate: [join $unreferenced {, }]"
set margins [add_driver_delays $margins $driver_delays]
set largest [lindex [lsort -stride 2 -index 1 -real -decreasing $driver_delays] 0]
puts [format "Driver delays added to the hold arcs: %d inputs, median %.3f ns, largest %.3f ns at %s" \
  [dict size $driver_delays] [lindex [lsort -real [dict values $driver_delays]] [expr {[dict size $driver_delays] / 2}]] \
  [dict get $driver_delays $largest] $largest]

report_check_margins $margins
set file [open $work/${level}_${corner}_margins.txt w]
dict for {name checks} $margins {
  puts $file [format "%-24s %s" $name [lmap {check margin} $checks {format "%s %.3f" $check $margin}]]
}
close $file
puts "Check arcs with the derates' margin added: [add_check_margins $lib $margins]"

puts "PASS: $corner view of $level"
