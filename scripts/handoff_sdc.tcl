# Plain SDC of one mode

source flow/common.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF_OUT)
set corner [lindex $corners 0]

puts "Reading $handoff/$level.odb"
read_db $handoff/$level.odb
puts "Reading $handoff/${level}_$corner.spef"
read_spef $handoff/${level}_$corner.spef

# Read the mode's constraints on the built tree
# The sources call at_mean_arrival from the sign-off command's sdc.tcl, which picks the register
# nearest the mean clock arrival as each port budget's reference pin. write_sdc keeps the pins that
# it picked, so the written file stands alone.
set ::clock_tree_built 1
set sdc constraints/$level.$mode.sdc
puts "Reading $sdc"
read_sdc $sdc

set written $handoff/${level}_$mode.sdc
puts "Writing $written"
write_sdc -no_timestamp $written

# Check that nothing outside plain SDC is left
set file [open $written]
set text [read $file]
close $file
foreach pattern {{^\s*source\s} {at_mean_arrival|mean_clock_arrival|clock_arrival} {^\s*(if|foreach|proc|set)\s}} {
  if {[regexp -line $pattern $text line]} {
    puts "FAIL: handoff, $level $mode: $written still holds '$line'"
    exit 1
  }
}
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  lappend references $pin
}
if {![llength $references] && [regexp {at_mean_arrival} [exec cat $sdc]]} {
  puts "FAIL: handoff, $level $mode: $written lost the reference pins of the port budgets"
  exit 1
}
puts "Reference pins, chosen at the $corner corner:"
foreach pin [lsort -unique $references] {
  puts "  $pin"
}
puts "PASS: $mode constraints of $level"
