# Session setup

# Kit defaults for the later stages, which a level's settings can override
# Clock trees of sg13g2_buf_4 below an sg13g2_buf_8 root, with no dummy loads
# Buffer internal power was most of a partition's clock power with sg13g2_buf_16 trees and 254 dummy
# loads; at the same skew and slack the placed partition's clock cells drew a third of it.
set cts_args {-root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4} -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -dont_use_dummy_load -sink_clustering_size 8 -distance_between_buffers 200 \
  -apply_ndr none -repair_clock_nets}
set register_tree_masters {}
set register_tree_pin A_CLK
set register_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set setup_margin 0.05
set hold_margin 0.05
set trim_margin 0.05
# Rebuffer chains of this many cells or more are removed after setup repair (remove_rebuffer_chains)
set rebuffer_chain_length 8
set route_layer_adjustments {{Metal2 0.65} {Metal3 0.5} {Metal4 0.15} {Metal5 0.15}}
set antenna_iterations 3
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

source flow/$::env(LEVEL).cfg.tcl
set out $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set_thread_count $::env(NUM_THREADS)

# Read timing views
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
  foreach master $block_masters {
    read_liberty -corner $corner $::env(ABSTRACT_DIR)/${master}_$corner.lib
  }
}

proc read_physical_views {} {
  global platform_dir sram_dir sram_masters block_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach master $block_masters {
    read_lef $::env(ABSTRACT_DIR)/$master.lef
  }
}

proc read_checkpoint {name} {
  global out
  puts "Reading $out/$name.odb"
  read_db $out/$name.odb
}

proc write_checkpoint {name} {
  global out
  puts "Writing $out/$name.odb"
  write_db $out/$name.odb.tmp
  file rename -force $out/$name.odb.tmp $out/$name.odb
}

proc read_constraints {} {
  global sdc_func
  puts "Reading $sdc_func"
  read_sdc $sdc_func
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Free the scan enable so that repair buffers its tree, which a constant net never gets
  unset_case_analysis [get_ports scan_en]

  # Time the partitions' inputs with the level's own clock uncertainty at their clock pins
  # (partition_clock_uncertainty: setup, hold), which stands in place of the clock's there
  global partition_clock_uncertainty block_masters
  if {[info exists partition_clock_uncertainty]} {
    set pins [lmap inst [get_cells -quiet -filter "ref_name == [lindex $block_masters 0]" *] {
      get_pins [get_full_name $inst]/dclk
    }]
    set_clock_uncertainty -setup [lindex $partition_clock_uncertainty 0] $pins
    set_clock_uncertainty -hold [lindex $partition_clock_uncertainty 1] $pins
    puts "Partition clock pins: [llength $pins], uncertainty $partition_clock_uncertainty ns"
  }
}

proc macro_instances {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc in_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Worst and total negative slack by capture clock
proc clock_slack_table {clocks corner {delay max}} {
  set table [format "%-10s %10s %10s %10s\n" clock "WNS (ns)" "TNS (ns)" failing]
  foreach clock $clocks {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -corner $corner -path_delay $delay -to [get_clocks $clock] \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      append table [format "%-10s %10s %10s %10s\n" $clock none - -]
    } else {
      append table [format "%-10s %10.3f %10.3f %10d\n" $clock $worst $total $failing]
    }
  }
  return $table
}

# Setup and hold by clock at every loaded corner
proc write_slack_summary {name} {
  global out corners report_clocks
  set report $out/${name}_slack.rpt
  set file [open $report w]
  foreach corner $corners {
    foreach {delay check} {max Setup min Hold} {
      puts $file "$check, $corner corner"
      puts $file [clock_slack_table $report_clocks $corner $delay]
    }
  }
  close $file
  puts "Writing $report"
  puts [exec cat $report]
}

# Markers that the detailed router left on the block
proc marker_count {block} {
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL" || $category eq ""} {
    return 0
  }
  return [$category getMarkerCount]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Copy a clock buffer onto the net of a sink pin, a fraction of the way from the buffer to the pin
proc copy_clock_buffer {original master fraction sink name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$original getLocation] x y
  set pin [$sink getBBox]
  $buffer setLocation [expr {round($x + $fraction * ([$pin xCenter] - $x))}] \
    [expr {round($y + $fraction * ([$pin yCenter] - $y))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$original findITerm A] getNet]
  [$buffer findITerm X] connect [$sink getNet]
  estimate_parasitics -placement
  return $buffer
}

# Buffers of the clock tree below a net, up to the first clock gate
proc clock_tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[[$iterm getMTerm] getName] ne "A" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend found $inst
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $found
}

# Clock tree buffers nearest a pin
proc nearest_clock_buffers {buffers sink count} {
  set pin [$sink getBBox]
  set found {}
  foreach inst $buffers {
    lassign [$inst getLocation] x y
    lappend found [list $inst [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]]
  }
  return [lmap item [lrange [lsort -integer -index 1 $found] 0 [expr {$count - 1}]] {lindex $item 0}]
}

# Largest difference in late clock arrival between a pin and a set of registers
proc clock_spread {pin registers} {
  set clock [get_property $pin arrival_max_rise]
  set spread 0.0
  foreach register $registers {
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    set spread [expr {max($spread, abs($arrival - $clock))}]
  }
  return $spread
}

# Registers that capture a macro's outputs
proc capturing_registers {name} {
  set found {}
  foreach path [find_timing_paths -corner slow -from [get_cells $name] -group_path_count 10000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    if {![$endpoint is_top_level_port] && [llength [get_pins -quiet [get_full_name [$endpoint instance]]/CLK]]} {
      lappend found [get_full_name [$endpoint instance]]
    }
  }
  return [lsort -unique $found]
}

# Late clock arrival at each macro against its capturing registers
proc write_macro_clock_report {name} {
  global out register_tree_masters register_tree_pin
  set report $out/${name}_macro_clock.rpt
  set file [open $report w]
  puts $file [format "%-50s %10s %10s %10s %10s" macro "pin (ns)" "min (ns)" "max (ns)" registers]
  foreach inst [macro_instances $register_tree_masters] {
    set macro [$inst getName]
    set clock [get_property [get_pins $macro/$register_tree_pin] arrival_max_rise]
    set offsets {}
    foreach register [capturing_registers $macro] {
      lappend offsets [expr {[get_property [get_pins $register/CLK] arrival_max_rise] - $clock}]
    }
    puts $file [format "%-50s %10.3f %10.3f %10.3f %10d" $macro $clock \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
  }
  close $file
  puts "Writing $report"
  puts [exec cat $report]
}

# Remove the chains of rebuffer cells that setup repair strings on one net
# In the release 2.0 run (5acf194) the repair after the tree left 50 rebuffer cells in series, each
# driving the next alone, between u_combiner/_3967_ and combined[2]_reg: 5.6 ns of a path that then
# missed setup by 0.087 ns at sign-off, where the ECO's sizing could not shorten it. A chain is a run
# of buffers named rebuffer* whose output drives only the next one; every chain of min_length cells
# or more is removed. remove_buffers strips every buffer of the design when it is given no instance
# or a name that matches none, so the names are checked against the design before the call.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set rebuffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [file tail [$inst getName]]]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set rebuffers [$inst getName] $inst
    }
  }
  # Link each rebuffer to the rebuffer that is its output's only load
  set next [dict create]
  set has_previous [dict create]
  dict for {name inst} $rebuffers {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [dict exists $rebuffers [[lindex $loads 0] getName]]} {
      dict set next $name [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  set chains 0
  dict for {name inst} $rebuffers {
    if {[dict exists $has_previous $name] || ![dict exists $next $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      puts "Rebuffer chain of [llength $chain] cells from $name"
      lappend names {*}$chain
      incr chains
    }
  }
  if {![llength $names]} {
    puts "No rebuffer chain of $min_length cells or more"
    return 0
  }
  set cells [get_cells [lmap name $names {string map {[ \\[ ] \\]} $name}]]
  if {[llength $cells] != [llength $names]} {
    error "remove_rebuffer_chains: [llength $names] names matched [llength $cells] cells"
  }
  remove_buffers {*}[lmap name $names {string map {[ \\[ ] \\]} $name}]
  puts "Removed [llength $names] rebuffer cells in $chains chains"
  return [llength $names]
}
