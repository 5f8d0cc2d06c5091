# Flat timing of the port groups

set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl
source $script_dir/port_groups.tcl
set result_file [setting PORT_RESULT $report_dir/flat_$corner.txt]

# Record the clocks and the mean arrivals that the budgets count from
set result [dict create corner $corner]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set result period $name [sta::time_sta_ui [$clock period]]
  dict set result arrival $name [format %.4f [mean_clock_arrival $name]]
}
puts "Mean clock arrival (ns): [dict get $result arrival]"

# Record the uncertainties as the constraints set them
set written $report_dir/flat_$corner.sdc
write_sdc -no_timestamp $written
set file [open $written]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
    dict set result uncertainty $clock $check $value
  }
}
close $file
puts "Uncertainty (ns): [dict get $result uncertainty]"

# Time each group against its budget clock
# A phase output also has a divided-clock budget. Ends on another clock than the group's are left
# out of the slack, so that each row compares like with like, and count only for the register check.
set failed 0
foreach {group label patterns direction budget_clock multicycle outside_max outside_min} $port_groups {
  set ports [get_ports $patterns]
  foreach {check path_delay} {setup max hold min} {
    puts "Timing $check of $label"
    if {$direction eq "output"} {
      set ends [find_timing_paths -to $ports -path_delay $path_delay -group_path_count 100000 \
                  -endpoint_path_count 4]
    } else {
      set ends [find_timing_paths -from $ports -path_delay $path_delay -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set worst ""
    set count 0
    set register_clocks {}
    foreach end $ends {
      set launch [get_name [get_property $end startpoint_clock]]
      set capture [get_name [get_property $end endpoint_clock]]
      set outside [expr {$direction eq "output" ? $capture : $launch}]
      set register [expr {$direction eq "output" ? $launch : $capture}]
      if {$register ni $register_clocks} {
        lappend register_clocks $register
      }
      if {$outside ne $budget_clock} {
        continue
      }
      incr count
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set pin [get_full_name [get_property $end [expr {$direction eq "output" ? "endpoint" : "startpoint"}]]]
      }
    }
    if {$worst eq ""} {
      puts "FAIL: port timing, $corner: no $check path of $label against $budget_clock"
      set failed 1
      continue
    }

    # The multicycles on dclk hold only where the block's registers are on the budget clock
    if {$multicycle > 1 && $register_clocks ne [list $budget_clock]} {
      puts "FAIL: port timing, $corner: $label meet registers on [join $register_clocks {, }], not $budget_clock alone"
      set failed 1
    }
    dict set result group $group $check [dict create slack [format %.3f $worst] pin $pin paths $count \
      registers $register_clocks]
    puts [format "  worst %.3f ns at %s, %d paths, registers on %s" $worst $pin $count [join $register_clocks {, }]]
  }
}

set file [open $result_file w]
puts $file $result
close $file
puts "Wrote $result_file"
if {$failed} {
  exit 1
}
puts "PASS: flat port timing, $corner"
