# Check arc margins of timing views

# Launch every input from an ideal clock of its own
# write_timing_model sets the port delays aside, so only this timing sees them. A generated clock
# that the view session deletes takes its port delays with it, and a budget clock's reference pin
# would add its own latency, so the constraints' port delays are replaced for this timing.
proc launch_inputs_ideally {clock_ports period} {
  create_clock -name view_margin -period $period
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    unset_input_delay $port
    set_input_delay -clock view_margin 0 $port
  }
}

# Worst slack and capture clock latency of every input's check paths, by transition and endpoint
# Paths to output ports carry no check arc, so they are left out.
proc input_check_slacks {clock_ports} {
  set slacks [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      foreach {transition from} {rise -rise_from fall -fall_from} {
        foreach end [find_timing_paths $from $port -path_delay $delay -group_path_count 100000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set endpoint [get_property $end endpoint]
          if {[$end is_unconstrained] || [$endpoint is_top_level_port]} {
            continue
          }
          dict set slacks $name $check $transition [get_full_name $endpoint] \
            [list [expr {[$end slack] * 1e9}] [expr {[$end target_clk_delay] * 1e9}]]
        }
      }
    }
  }
  return $slacks
}

# Delay of each input's driving cell, bounded by the port's arrival at its nearest load (ns)
# Timed from the ideal launch of launch_inputs_ideally. OpenSTA gives a port's own pin no arrival
# beyond its input delay, and counts the driver's delay on the way to the loads of the port's net,
# which carries the port's name. Each load's later transition bounds the driver's delay, and the
# load reached first bounds it closest.
proc input_driver_delays {clock_ports} {
  set delays [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set delay ""
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set arrival ""
        foreach property {arrival_max_rise arrival_max_fall} {
          set value [get_property $pin $property]
          if {[string is double -strict $value]} {
            set arrival [expr {$arrival eq "" ? $value : max($arrival, $value)}]
          }
        }
        if {$arrival ne ""} {
          set delay [expr {$delay eq "" ? $arrival : min($delay, $arrival)}]
        }
      }
    }
    dict set delays $name [expr {$delay eq "" ? 0.0 : $delay}]
  }
  return $delays
}

# Add each input's driver delay to its hold arcs
# write_timing_model times the check arcs with the inputs driven as the constraints drive them, so
# each arc already holds the driving cell's delay, and the chip, which drives the pin again, counts
# it twice. That makes a setup arc pessimistic and a hold arc optimistic by the driver's delay.
proc add_driver_delays {margins delays} {
  dict for {name checks} $margins {
    if {[dict exists $checks hold] && [dict exists $delays $name]} {
      dict set margins $name hold [expr {[dict get $checks hold] + [dict get $delays $name]}]
    }
  }
  return $margins
}

# Keep the clock and the reference pin of an input delay, from the arguments of set_input_delay
# index is the position of -reference_pin in args, and the ports are the last argument.
proc record_input_reference {arguments index} {
  set clock_index [lsearch -exact $arguments -clock]
  if {$clock_index < 0} {
    error "set_input_delay with a reference pin and no clock: $arguments"
  }
  set clock [get_name [get_clocks [lindex $arguments [expr {$clock_index + 1}]]]]
  set pin [get_full_name [get_pins [lindex $arguments [expr {$index + 1}]]]]
  foreach port [sta::get_ports_error ports [lindex $arguments end]] {
    set name [get_full_name $port]
    if {![dict exists $::input_references $name] || [list $clock $pin] ni [dict get $::input_references $name]} {
      dict lappend ::input_references $name [list $clock $pin]
    }
  }
}

# How far a port budget's launch stands from the mean arrival that the chip counts it from (ns)
# budgets is the record of scripts/handoff_references.tcl. A budget counts from its reference
# register's derated arrival, late for setup and early for hold, while the chip counts it from the
# block's mean clock arrival. An input with budgets on several clocks takes the largest term.
proc reference_term {budgets name check} {
  if {![dict exists $budgets inputs $name]} {
    return ""
  }
  set term ""
  foreach clock [dict get $budgets inputs $name] {
    set late [dict get $budgets clocks $clock late]
    set early [dict get $budgets clocks $clock early]
    set mean [dict get $budgets clocks $clock mean]
    set value [expr {$check eq "setup" ? $late - $mean : $mean - $early}]
    set term [expr {$term eq "" ? $value : max($term, $value)}]
  }
  return $term
}

# Margin that each input's check arcs lack against timing with the derates
# write_timing_model sets the derates aside, so a check arc holds the nominal margin. Two terms are
# missing from it for each path. The first is the slack that the derates and the clock ports'
# driving cell take from the data path and the capture clock path, since the arcs are written
# with an ideal clock edge at the port (nominal: nominal timing without the driving cell; derated:
# derated timing with it). The second is the distance of the port budget's launch from the mean
# clock arrival that the chip counts the budget from (reference_term). An input without a
# reference pin takes the derate of the capturing register's clock arrival instead. The largest
# sum over the paths bounds what the arc lacks, whichever path the derates make the worst.
proc check_margins {nominal derated budgets early late} {
  set margins [dict create]
  dict for {name checks} $derated {
    dict for {check transitions} $checks {
      set reference [reference_term $budgets $name $check]
      set margin 0.0
      set factor [expr {$check eq "setup" ? $late - 1.0 : 1.0 - $early}]
      dict for {transition ends} $transitions {
        dict for {endpoint timing} $ends {
          if {![dict exists $nominal $name $check $transition $endpoint]} {
            error "No nominal $check path from $name ($transition) to $endpoint"
          }
          lassign [dict get $nominal $name $check $transition $endpoint] slack latency
          set launch [expr {$reference eq "" ? $factor * $latency : $reference}]
          set lost [expr {$slack - [lindex $timing 0] + $launch}]
          set margin [expr {max($margin, $lost)}]
        }
      }
      dict set margins $name $check $margin
    }
  }
  return $margins
}

# Early and late derates that the constraints set
proc constraint_derates {sdc} {
  set early 1.0
  set late 1.0
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_timing_derate .*-early.* ([0-9.]+)$} $line -> value]} {
      set early [expr {min($early, $value)}]
    } elseif {[regexp {^set_timing_derate .*-late.* ([0-9.]+)$} $line -> value]} {
      set late [expr {max($late, $value)}]
    }
  }
  close $file
  return [list $early $late]
}

# Add each pin's margin to its setup and hold arcs in a written Liberty view
proc add_check_margins {lib margins} {
  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set check ""
  set constraint 0
  set changed 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> check]} {
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set check ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
      set constraint 1
    } elseif {$constraint && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      set constraint 0
      if {$check ne "" && [dict exists $margins $pin $check]} {
        set line $head[format %.5f [expr {$value + [dict get $margins $pin $check]}]]$tail
        incr changed
      }
    }
    lappend output $line
  }
  set file [open $lib.tmp w]
  puts -nonewline $file [join $output "\n"]
  close $file
  file rename -force $lib.tmp $lib
  return $changed
}

# Largest margin of each check, with its pin
proc report_check_margins {margins} {
  foreach check {setup hold} {
    set largest 0.0
    set where none
    set pins 0
    dict for {name checks} $margins {
      if {![dict exists $checks $check]} {
        continue
      }
      incr pins
      if {[dict get $checks $check] > $largest} {
        set largest [dict get $checks $check]
        set where $name
      }
    }
    puts [format "Check arc margin, %s: %d pins, largest %.3f ns at %s" $check $pins $largest $where]
  }
}
