# Insertion delay and skew of the dclk family

source [file join [file dirname [info script]] flat_design.tcl]

if {$mode ne "func"} {
  error "the divided clocks exist only in func"
}
set insertion_limit 5.1
set skew_limit 0.8

# Zero the uncertainty, so that clk_skew and report_clock_skew give the bare difference of the
# derated arrivals less the common-path pessimism.
set_clock_uncertainty 0 [all_clocks]
set failed 0
set lines {}

# Measure insertion delay from the dclk port
# The divided clocks are generated at their gates with dclk as source, so their propagated
# arrivals already count from the dclk port.
lappend lines [format "%-6s %7s %6s %9s %9s  %s" clock flops SRAMs "min (ns)" "max (ns)" "latest sink"]
foreach clock {dclk dclk2 dclk4} {
  if {[get_clocks -quiet $clock] eq ""} {
    error "$sdc does not define $clock"
  }
  set flops 0
  set srams 0
  set earliest ""
  set latest ""
  set latest_pin ""
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      incr srams
    } else {
      incr flops
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  if {$flops + $srams == 0} {
    error "$clock reaches no register"
  }
  puts "Insertion delay of $clock: $flops flops, $srams SRAMs, latest [format %.3f $latest] ns"
  if {$latest > $insertion_limit} {
    incr failed
  }
  lappend lines [format "%-6s %7d %6d %9.3f %9.3f  %s" $clock $flops $srams $earliest $latest $latest_pin]
}
lappend lines "limit $insertion_limit ns" ""

# Measure skew at every register pair, within each clock and at every crossing
# Take both clock arrivals from the pins, and the common-path pessimism from the path's own
# required time. Every edge of the family falls on a dclk edge, so the capture edge is the
# nearest multiple of the dclk period and the rest is the pessimism. The path end's clk_skew is
# printed for comparison only, because it adds the pessimism to the hold skew instead of taking
# it off; report_clock_skew does the same, and also counts the enable checks of the clock gates,
# whose clock pins stand 0.55 to 1.0 ns ahead of their registers. Only flops and SRAMs count here.
set dclk_period [expr {[get_property [get_clocks dclk] period]}]
proc is_register {inst_name} {
  set cell [get_cells $inst_name]
  if {[string match *lgcp* [get_property $cell ref_name]]} {
    return 0
  }
  return [expr {[get_pins -quiet [list $inst_name/CLK $inst_name/A_CLK]] ne ""}]
}

# Read each path end before asking for pin arrivals or other paths, which may free the path ends
proc path_items {path_ends {with_clocks 0}} {
  set items {}
  foreach path_end $path_ends {
    set start [[[$path_end path] start_path] pin]
    if {[$start is_top_level_port] || [[$path_end pin] is_top_level_port]} {
      continue
    }
    set item [list [get_full_name [$start instance]] [get_full_name [[$path_end pin] instance]] \
      [expr {[$path_end margin] * 1e9}] [expr {[$path_end data_required_time] * 1e9}] \
      [expr {[$path_end clk_skew] * 1e9}]]
    if {$with_clocks} {
      lappend item [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]]
    }
    lappend items $item
  }
  return $items
}

# Find the registers whose every pair is measured
# Twenty paths to an endpoint can all start elsewhere (the mac_drc scan enables have hundreds
# from THRESH), so these registers get one path to each endpoint of their own.
set named_registers {}
foreach pattern [setting SKEW_REGISTERS ""] {
  set cells [get_cells -quiet $pattern]
  if {$cells eq ""} {
    error "SKEW_REGISTERS names $pattern, which matches no cell"
  }
  foreach cell $cells {
    lappend named_registers [get_full_name $cell]
  }
}
set named_pairs {}

# Collect one path from each named register to every endpoint, and every path into it
set named_limit 1000
set named_ends {}
foreach {check path_delay} {setup max hold min} {
  foreach register $named_registers {
    set items [path_items [find_timing_paths -path_delay $path_delay -from [get_cells $register] \
                             -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] 1]
    set path_ends [find_timing_paths -path_delay $path_delay -to [get_cells $register] \
                     -group_path_count 1000000 -endpoint_path_count $named_limit -unique_paths_to_endpoint]
    set per_pin {}
    foreach path_end $path_ends {
      dict incr per_pin [get_full_name [$path_end pin]]
    }
    dict for {pin count} $per_pin {
      if {$count >= $named_limit} {
        error "$pin has $named_limit or more paths, so its pairs can't all be taken"
      }
    }
    lappend items {*}[path_items $path_ends 1]
    foreach item $items {
      dict lappend named_ends [list $check {*}[lrange $item 5 6]] [lrange $item 0 4]
    }
  }
  puts "Paths of the named registers, $check: [llength [concat {*}[dict values $named_ends]]] so far"
}

foreach {launch capture} {dclk dclk dclk2 dclk2 dclk4 dclk4 hclk hclk dclk dclk2 dclk2 dclk dclk dclk4 dclk4 dclk} {
  # Edges within one clock fall on its own period, and every crossing edge on a dclk edge
  set period [expr {$launch eq $capture ? [get_property [get_clocks $capture] period] : $dclk_period}]
  foreach {check path_delay} {setup max hold min} {
    set ends [path_items [find_timing_paths -path_delay $path_delay \
                            -from [get_clocks $launch] -to [get_clocks $capture] \
                            -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint]]

    if {[dict exists $named_ends [list $check $launch $capture]]} {
      lappend ends {*}[dict get $named_ends [list $check $launch $capture]]
    }

    set pairs {}
    set skipped 0
    set worst 0.0
    set worst_pair ""
    set worst_detail ""
    foreach item $ends {
      lassign $item launch_name capture_name margin required clock_skew
      if {![is_register $launch_name] || ![is_register $capture_name]} {
        incr skipped
        continue
      }
      set launch_pin [get_pins -quiet [list $launch_name/CLK $launch_name/A_CLK]]
      set capture_pin [get_pins -quiet [list $capture_name/CLK $capture_name/A_CLK]]
      if {$check eq "setup"} {
        set launch_arrival [get_property $launch_pin arrival_max_rise]
        set capture_arrival [get_property $capture_pin arrival_min_rise]
        set offset [expr {$required + $margin - $capture_arrival}]
        set edge [expr {round($offset / $period) * $period}]
        set pessimism [expr {$offset - $edge}]
        set skew [expr {$launch_arrival - $capture_arrival - $pessimism}]
      } else {
        set launch_arrival [get_property $launch_pin arrival_min_rise]
        set capture_arrival [get_property $capture_pin arrival_max_rise]
        set offset [expr {$required - $margin - $capture_arrival}]
        set edge [expr {round($offset / $period) * $period}]
        set pessimism [expr {$edge - $offset}]
        set skew [expr {$capture_arrival - $pessimism - $launch_arrival}]
      }
      if {$pessimism < -0.001 || $pessimism > $period / 2} {
        error [format "no capture edge found for %s to %s, %.3f ns left over" $launch_name $capture_name $pessimism]
      }
      set pair "$launch_name $capture_name"
      if {![dict exists $pairs $pair] || abs($skew) > abs([dict get $pairs $pair])} {
        dict set pairs $pair $skew
      }
      if {abs($skew) >= abs($worst)} {
        set worst $skew
        set worst_pair $pair
        set worst_detail [format "launch %.3f, capture %.3f, pessimism %.3f, clk_skew %.3f" \
          $launch_arrival $capture_arrival $pessimism $clock_skew]
      }
    }
    if {[dict size $pairs] == 0} {
      error "no $launch to $capture register pair found"
    }
    dict for {pair skew} $pairs {
      if {[lindex $pair 0] in $named_registers || [lindex $pair 1] in $named_registers} {
        lappend named_pairs [list $launch $capture $check $skew {*}$pair]
      }
    }
    puts "Skew $launch to $capture, $check: [dict size $pairs] register pairs ($skipped checks at clock gates left out), worst [format %.3f $worst] ns ($worst_detail)"
    if {abs($worst) > $skew_limit} {
      incr failed
    }
    lappend lines [format "%-6s %-6s %-6s %6d pairs %9.3f  %s" $launch $capture $check [dict size $pairs] $worst $worst_pair]
  }
}
lappend lines "limit $skew_limit ns"

# List the pairs of the named registers
if {[llength $named_registers]} {
  lappend lines "" "Register pairs of [join [setting SKEW_REGISTERS ""] {, }]" ""
  foreach register $named_registers {
    set count [llength [lsearch -all -exact -index 4 $named_pairs $register]]
    incr count [llength [lsearch -all -exact -index 5 $named_pairs $register]]
    if {$count == 0} {
      error "$register forms no register pair"
    }
  }
  foreach item [lsort -index 5 [lsort -index 4 $named_pairs]] {
    lassign $item launch capture check skew launch_name capture_name
    lappend lines [format "%-6s %-6s %-6s %9.3f  %s %s" $launch $capture $check $skew $launch_name $capture_name]
  }
  puts "[llength $named_pairs] pair figures of the named registers"
}

# Write the report
set report $report_dir/clock_check_$corner.txt
set file [open $report w]
puts $file "Insertion delay and skew of fld_top, corner $corner (ns, derated, without uncertainty)\n"
puts $file [join $lines "\n"]
close $file
puts "\n[join $lines "\n"]\n"
puts "Wrote $report"

if {$failed} {
  puts "FAIL: clock check, $corner: $failed figures over their limit"
  exit 1
}
puts "PASS: clock check, $corner"
