# Clock arrivals by branch of the top tree

source [file join [file dirname [info script]] flat_design.tcl]

if {$mode ne "func"} {
  error "the divided clocks exist only in func"
}
set_clock_uncertainty 0 [all_clocks]
set partition_names [lmap sector $sectors {get_full_name $sector}]
set traced [dict create]

# Find the clock input that a tree cell passes on
# A cell with more than one input and no CLK pin (the root mux) ends the trace.
proc clock_input {inst} {
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock_pin ne ""} {
    return $clock_pin
  }
  set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
  if {[llength $inputs] == 1} {
    return $inputs
  }
  return ""
}

# Trace a clock pin back to the top branch buffer that it hangs from
# The trace keeps the branch, the clock gates and pad buffers passed, the tap (the input of the first
# cell below the branch and its pads) and the cell where it ended.
proc trace_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [dict create branch "" end "unconnected [get_full_name $pin]"]
  }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    return [dict create branch "" end "[llength $drivers] drivers on [get_full_name $net]"]
  }
  set driver [lindex $drivers 0]
  if {[$driver is_top_level_port]} {
    return [dict create branch "" end "port [get_full_name $driver]"]
  }
  return [trace_cell [$driver instance]]
}

proc trace_cell {inst} {
  global traced
  set name [get_full_name $inst]
  if {[dict exists $traced $name]} {
    return [dict get $traced $name]
  }
  if {[regexp {^clock_branch_(.+)_[0-9]+$} $name -> branch]} {
    set result [dict create branch $branch gates {} pads 0 tap "" end $name cell $name]
  } else {
    set input [clock_input $inst]
    if {$input eq ""} {
      set result [dict create branch "" end $name]
    } else {
      set result [trace_pin $input]
    }
    if {[dict get $result branch] ne ""} {
      set pad [string match clock_pad_* $name]
      if {$pad} {
        dict incr result pads
      }
      set above [dict get $result cell]
      set below_branch [expr {[string match clock_pad_* $above] || [string match clock_branch_* $above]}]
      if {!$pad && $below_branch && [dict get $result tap] eq ""} {
        dict set result tap [get_full_name $input]
      }
      if {[get_pins -quiet $name/GCLK] ne ""} {
        dict set result gates [linsert [dict get $result gates] 0 $name]
      }
      dict set result cell $name
    }
  }
  dict set traced $name $result
  return $result
}

# Name the group of a clock pin
proc group_of {pin} {
  global partition_names
  set trace [trace_pin $pin]
  set branch [dict get $trace branch]
  if {$branch eq ""} {
    return "no branch ([dict get $trace end])"
  }
  set inst [get_full_name [$pin instance]]
  set partition [lindex [split $inst /] 0]
  if {[get_pins -quiet $inst/GCLK] ne ""} {
    return "$branch clock gate"
  }
  if {$partition in $partition_names} {
    if {$partition ne $branch} {
      return "$partition tree on branch $branch"
    }
    return "$partition tree"
  }
  if {[llength [dict get $trace gates]]} {
    switch -glob $branch {
      u_sector* {return "$branch interface"}
      centre {return "output bank"}
      west {return "west dclk4 gate"}
      default {return "$branch gated"}
    }
  }
  switch $branch {
    west {return "west registers"}
    sample {return "sample register"}
    centre {return "centre registers"}
    default {return "$branch registers"}
  }
}

# Sort every register of the dclk family into its group
# A divided-clock register is reached by dclk as well, so it is taken once, under its own clock.
set groups [dict create]
set seen [dict create]
set no_branch 0
foreach clock {dclk2 dclk4 dclk} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  puts "Tracing [llength $pins] $clock clock pins"
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set group [group_of $pin]
    if {[string match "no branch*" $group]} {
      incr no_branch
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at $name"
    }
    set trace [trace_pin $pin]
    set tap ""
    set pads 0
    if {[dict exists $trace tap]} {
      set tap [dict get $trace tap]
      set pads [dict get $trace pads]
    }
    set sram [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]
    dict lappend groups $group [list $name $clock $sram $early $late $tap $pads]
  }
}
puts "Traced [dict size $traced] clock tree cells into [dict size $groups] groups"

# Summarize each group
# The tap arrival is the mean over the group's taps, and the tree column is the group's mean less it.
set rows {}
foreach group [dict keys $groups] {
  set flops 0
  set srams 0
  set clocks {}
  set early_min ""
  set late_min ""
  set late_max ""
  set latest ""
  set sum 0.0
  set taps [dict create]
  set pad_counts {}
  foreach sink [dict get $groups $group] {
    lassign $sink pin clock sram early late tap pads
    if {$sram} {
      incr srams
    } else {
      incr flops
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {$early_min eq "" || $early < $early_min} {
      set early_min $early
    }
    if {$late_min eq "" || $late < $late_min} {
      set late_min $late
    }
    if {$late_max eq "" || $late > $late_max} {
      set late_max $late
      set latest $pin
    }
    set sum [expr {$sum + $late}]
    if {$tap ne ""} {
      dict set taps $tap 1
    }
    if {$pads ni $pad_counts} {
      lappend pad_counts $pads
    }
  }
  set mean [expr {$sum / ($flops + $srams)}]
  set tap_sum 0.0
  foreach tap [dict keys $taps] {
    set tap_arrival [get_property [get_pins $tap] arrival_max_rise]
    if {![string is double -strict $tap_arrival]} {
      error "no clock arrival at the tap $tap"
    }
    set tap_sum [expr {$tap_sum + $tap_arrival}]
  }
  if {[dict size $taps]} {
    set tap_mean [format %.3f [expr {$tap_sum / [dict size $taps]}]]
    set tree [format %.3f [expr {$mean - $tap_mean}]]
  } else {
    set tap_mean -
    set tree -
  }
  set pad_counts [join [lsort -integer $pad_counts] ,]
  lappend rows [list $group [join $clocks ,] $flops $srams $early_min $late_min $mean $late_max \
    $tap_mean $pad_counts $tree $latest]
}
set rows [lsort -real -index 6 $rows]
set lines {}
set trunk [lsort -dictionary [lmap cell [get_cells -quiet clock_trunk_*] {get_full_name $cell}]]
if {[llength $trunk]} {
  set hub_output [get_pins -of_objects [get_cells [lindex $trunk end]] -filter "direction == output"]
  lappend lines [format "Trunk end %s, late arrival %.3f ns at its output" [lindex $trunk end] \
    [get_property $hub_output arrival_max_rise]] ""
}
lappend lines [format "%-24s %-10s %6s %5s %7s %7s %7s %7s %7s %5s %7s  %s" group clocks flops SRAMs \
  "early" "late" "late" "late" "tap" pads "below" "latest sink"]
lappend lines [format "%-24s %-10s %6s %5s %7s %7s %7s %7s %7s %5s %7s" "" "" "" "" min min mean max mean "" tap]
foreach row $rows {
  lappend lines [format "%-24s %-10s %6d %5d %7.3f %7.3f %7.3f %7.3f %7s %5s %7s  %s" {*}$row]
}
lappend lines ""

# Take the skew of one register pair from its path end
# As in clock_check.tcl, both arrivals come from the clock pins and the common-path pessimism from
# the path's own required time, since every edge of the family falls on a dclk edge.
set period [expr {[get_property [get_clocks dclk] period]}]
proc pair_skew {launch_pin capture_pin check margin required} {
  global period
  if {$check eq "setup"} {
    set launch_arrival [get_property $launch_pin arrival_max_rise]
    set capture_arrival [get_property $capture_pin arrival_min_rise]
    set offset [expr {$required + $margin - $capture_arrival}]
    set pessimism [expr {$offset - round($offset / $period) * $period}]
    set skew [expr {$launch_arrival - $capture_arrival - $pessimism}]
  } else {
    set launch_arrival [get_property $launch_pin arrival_min_rise]
    set capture_arrival [get_property $capture_pin arrival_max_rise]
    set offset [expr {$required - $margin - $capture_arrival}]
    set pessimism [expr {round($offset / $period) * $period - $offset}]
    set skew [expr {$capture_arrival - $pessimism - $launch_arrival}]
  }
  if {$pessimism < -0.001 || $pessimism > $period / 2} {
    error [format "no capture edge found for %s to %s, %.3f ns left over" \
      [get_full_name $launch_pin] [get_full_name $capture_pin] $pessimism]
  }
  return $skew
}

proc clock_pin_of {inst_name} {
  set pin [get_pins -quiet [list $inst_name/CLK $inst_name/A_CLK]]
  if {[llength $pin] != 1} {
    error "no single clock pin on $inst_name"
  }
  return $pin
}

# Read the path ends between two clocks, before any pin arrival is asked for
proc pair_ends {launch capture path_delay} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $path_delay -from $launch -to $capture \
                      -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [[[$path_end path] start_path] pin]
    if {[$start is_top_level_port] || [[$path_end pin] is_top_level_port]} {
      continue
    }
    lappend ends [list [get_full_name [$start instance]] [get_full_name [[$path_end pin] instance]] \
      [expr {[$path_end margin] * 1e9}] [expr {[$path_end data_required_time] * 1e9}]]
  }
  return $ends
}

# Find the pairs that bind the skew within each clock
# report_clock_skew subtracts the common-path pessimism at hold too, where it should be added back,
# so each binding pair is timed again from its own path end.
lappend lines "Skew within each clock, binding pairs (ns)"
lappend lines [format "%-6s %-6s %9s %9s  %-28s %-28s %s" clock check report "pair" "launch group" "capture group" "launch, capture"]
foreach check {setup hold} {
  set skew_file $report_dir/clock_branches_skew_${check}_$corner.rpt
  report_clock_skew -$check -digits 4 > $skew_file
  set file [open $skew_file]
  set skew_report [read $file]
  close $file
  set found [dict create]
  set clock ""
  foreach line [split $skew_report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set source ""
      set target ""
    } elseif {[regexp {^ *-?[0-9.]+ source latency (\S+) } $line -> source]} {
    } elseif {[regexp {^ *-?[0-9.]+ target latency (\S+) } $line -> target]} {
    } elseif {[regexp "^ *(-?\[0-9.\]+) $check skew$" $line -> skew] && $clock ne ""} {
      dict set found $clock [list $source $target $skew]
    }
  }
  foreach clock {dclk dclk2 dclk4} {
    if {![dict exists $found $clock]} {
      error "could not read the $clock $check skew from $skew_file"
    }
    lassign [dict get $found $clock] source target skew
    if {$source eq "" || $target eq ""} {
      error "could not read the $clock $check pins from $skew_file"
    }
    set launch_pin [get_pins $source]
    set capture_pin [get_pins $target]
    set path_delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [pair_ends [$launch_pin instance] [$capture_pin instance] $path_delay]
    if {![llength $ends]} {
      error "no $check path from $source to $target"
    }
    set pair ""
    foreach item $ends {
      lassign $item launch_name capture_name margin required
      set pair_value [pair_skew $launch_pin $capture_pin $check $margin $required]
      if {$pair eq "" || abs($pair_value) > abs($pair)} {
        set pair $pair_value
      }
    }
    puts [format "Skew within %s, %s: %.3f ns in the report, %.3f ns for the pair %s to %s" \
      $clock $check $skew $pair $source $target]
    lappend lines [format "%-6s %-6s %9.3f %9.3f  %-28s %-28s %s, %s" $clock $check $skew $pair \
      [group_of $launch_pin] [group_of $capture_pin] $source $target]
  }
}
lappend lines ""

# Tabulate the worst pair between each launch and capture group
proc group_table {launch capture check ends} {
  set by_group [dict create]
  set overall ""
  foreach item $ends {
    lassign $item launch_name capture_name margin required
    set launch_pin [clock_pin_of $launch_name]
    set capture_pin [clock_pin_of $capture_name]
    set skew [pair_skew $launch_pin $capture_pin $check $margin $required]
    set key [list [group_of $launch_pin] [group_of $capture_pin]]
    set pair "$launch_name $capture_name"
    if {![dict exists $by_group $key]} {
      dict set by_group $key [list [dict create] 0.0 ""]
    }
    lassign [dict get $by_group $key] pairs worst worst_pair
    dict set pairs $pair 1
    if {abs($skew) >= abs($worst)} {
      set worst $skew
      set worst_pair $pair
    }
    dict set by_group $key [list $pairs $worst $worst_pair]
    if {$overall eq "" || abs($skew) >= abs([lindex $overall 0])} {
      set overall [list $skew $key $pair]
    }
  }
  if {![dict size $by_group]} {
    error "no $launch to $capture register pair found"
  }
  puts [format "Skew %s to %s, %s: worst %.3f ns, %s to %s (%s)" $launch $capture $check \
    [lindex $overall 0] {*}[lindex $overall 1] [lindex $overall 2]]
  set group_rows {}
  dict for {key value} $by_group {
    lassign $value pairs worst worst_pair
    lappend group_rows [list [expr {abs($worst)}] {*}$key [dict size $pairs] $worst $worst_pair]
  }
  set rows {}
  foreach row [lsort -real -decreasing -index 0 $group_rows] {
    lappend rows [format "%-6s %-6s %-6s %-28s %-28s %6d %9.3f  %s" $launch $capture $check {*}[lrange $row 1 end]]
  }
  return $rows
}

# Find the worst pair within each clock between groups
# Only pairs with a top-level register or clock gate at one end are timed, since the partition's own
# pairs are its sign-off's. A clock gate captures its enable at its CLK pin, ahead of its own tree.
set table_header [format "%-6s %-6s %-6s %-28s %-28s %6s %9s  %s" launch capture check "launch group" "capture group" pairs worst "worst pair"]
lappend lines "Skew within each clock by group, pairs with a top-level end (ns)" $table_header
foreach clock {dclk dclk2 dclk4} {
  set top_cells {}
  dict for {group sinks} $groups {
    if {[string match "* tree*" $group]} continue
    foreach sink $sinks {
      if {[lindex $sink 1] eq $clock} {
        lappend top_cells [file dirname [lindex $sink 0]]
      }
    }
  }
  set top_cells [get_cells $top_cells]
  foreach {check path_delay} {setup max hold min} {
    puts "Timing $clock $check pairs with a top-level end"
    set ends [pair_ends $top_cells [get_clocks $clock] $path_delay]
    lappend ends {*}[pair_ends [get_clocks $clock] $top_cells $path_delay]
    lappend lines {*}[group_table $clock $clock $check $ends]
  }
}
lappend lines ""

# Find the worst crossing pair between each launch and capture group
lappend lines "Skew at crossing register pairs by group (ns)" $table_header
foreach {launch capture} {dclk dclk2 dclk2 dclk dclk dclk4 dclk4 dclk} {
  foreach {check path_delay} {setup max hold min} {
    puts "Timing $launch to $capture $check pairs"
    set ends [pair_ends [get_clocks $launch] [get_clocks $capture] $path_delay]
    lappend lines {*}[group_table $launch $capture $check $ends]
  }
}
lappend lines ""

# Write the report
set report $report_dir/clock_branches_$corner.txt
set file [open $report w]
puts $file "Clock arrivals of fld_top by branch, corner $corner (ns, derated, without uncertainty)"
puts $file "A pair's skew is launch less capture at setup and capture less launch at hold, net of the"
puts $file "common-path pessimism.\n"
puts $file [join $lines "\n"]
close $file
puts "\n[join $lines "\n"]"
puts "Wrote $report"

if {$no_branch} {
  puts "FAIL: clock branches, $corner: $no_branch clock pins reach no branch of the top tree"
  exit 1
}
puts "PASS: clock branches, $corner"
