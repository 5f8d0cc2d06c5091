# Floorplan and scan check

set level $::env(LEVEL)
set database $::env(CHECK_DB)
puts "Checking $database against flow/$level.cfg.tcl"
if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}
source flow/$level.cfg.tcl
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc masters_of {names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $names} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]
set macros [masters_of [concat $sram_masters $block_masters]]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, %d macros" $die_x2 $die_y2 \
  [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] [llength $macros]]

# Utilization
puts "Utilization"
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
if {[llength $utilization_range]} {
  lassign $utilization_range low high
  check {$utilization >= $low && $utilization <= $high} \
    [format "utilization %.1f%% lies in %s%% to %s%%" $utilization $low $high]
} else {
  puts [format "  info  utilization %.1f%%, no target at this level" $utilization]
}

# Macro halos
# Rows must stop at every halo. Cells are held to the halos too once they sit on legal sites,
# because global placement may still overlap them by a few microns.
puts "Macro halos"
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getOrigin] x y
  set column [expr {([um $x] - $core_x1) / $site_width}]
  if {![dict exists $row_origins $y] || abs($column - round($column)) > 0.01} {
    set legal 0
    break
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[um [$box xMin]] - $macro_halo + 0.01}]
  set y1 [expr {[um [$box yMin]] - $macro_halo + 0.01}]
  set x2 [expr {[um [$box xMax]] + $macro_halo - 0.01}]
  set y2 [expr {[um [$box yMax]] + $macro_halo - 0.01}]
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[um [$area xMax]] > $x1 && [um [$area xMin]] < $x2 && [um [$area yMax]] > $y1 && [um [$area yMin]] < $y2} {
      incr rows
    }
  }
  check {$rows == 0} "no row within $macro_halo um of [$macro getName] ($rows found)"
  if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[um [$cell xMax]] > $x1 && [um [$cell xMin]] < $x2 && [um [$cell yMax]] > $y1 && [um [$cell yMin]] < $y2} {
        incr intruders
      }
    }
    check {$intruders == 0} "no cell within $macro_halo um of [$macro getName] ($intruders found)"
  }
}
if {!$legal} {
  puts "  info  cells are not legalized yet, so only the rows are held to the halos"
}

# Macro arrangement
puts "Macro arrangement"
if {$kind eq "partition"} {
  lassign [masters_of $slot_buffer_master] lower upper
  set delay_buffer [lindex [masters_of $delay_buffer_master] 0]
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set delay_box [$delay_buffer getBBox]
  check {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} \
    "slot buffers face each other (lower [$lower getOrient], upper [$upper getOrient])"
  check {abs([um [$lower_box xMin]] - $core_x1) < 1.0 && abs([um [$lower_box yMin]] - $core_y1) < 1.0} \
    "lower slot buffer sits at the south-west corner of the core"
  set channel [expr {[um [$upper_box yMin]] - [um [$lower_box yMax]]}]
  check {abs($channel - $slot_channel) < 0.5} [format "slot buffer channel %.2f um (%.1f um)" $channel $slot_channel]
  check {[$delay_buffer getOrient] eq "R0" && abs([um [$delay_box yMax]] - $core_y2) < 1.0} \
    "delay buffer at the north edge with its pins facing south ([$delay_buffer getOrient])"
  foreach macro $macros {
    check {[$macro getPlacementStatus] in {FIRM LOCKED}} "[$macro getName] is fixed ([$macro getPlacementStatus])"
  }
} else {
  set previous ""
  foreach macro $macros {
    set box [$macro getBBox]
    check {[$macro getOrient] eq "R0"} "[$macro getName] is upright ([$macro getOrient])"
    check {abs([um [$box yMin]] - $south_channel) < 0.5} [format "[$macro getName] south channel %.2f um" [um [$box yMin]]]
    check {abs($die_y2 - [um [$box yMax]] - $north_channel) < 1.0} \
      [format "[$macro getName] north channel %.2f um" [expr {$die_y2 - [um [$box yMax]]}]]
    if {$previous eq ""} {
      check {abs([um [$box xMin]] - $west_region) < 0.5} [format "west region %.2f um" [um [$box xMin]]]
    } else {
      set gap [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
      check {$gap <= $partition_gap + 0.5} [format "gap before [$macro getName] %.2f um (at most %.1f)" $gap $partition_gap]
    }
    set previous $macro
  }
}

# Pins
puts "Pin sides"
set misplaced {}
set pin_count 0
set min_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set bad_layers {}
if {$kind eq "partition"} {
  set south_start [um [[[lindex [masters_of $slot_buffer_master] 0] getBBox] xMax]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$y > $die_y2 - 1.0} {
    set edge north
  } elseif {$y < 1.0} {
    set edge south
  } elseif {$x < 1.0} {
    set edge west
  } else {
    set edge east
  }
  if {[matches_any $name $north_pins]} {
    set expected north
  } elseif {$kind eq "partition"} {
    set expected south
  } elseif {[matches_any $name $south_pins]} {
    set expected south
  } else {
    set expected west
  }
  if {$edge ne $expected} {
    lappend misplaced "$name on $edge"
  }
  if {$kind eq "partition" && $edge eq "south" && $x < $south_start} {
    lappend misplaced "$name west of the lower slot buffer"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $min_level || $level > $max_level} {
        lappend bad_layers "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
check {![llength $misplaced]} "all $pin_count signal pins on their edge [lrange $misplaced 0 4]"

# Routing layers
puts "Routing layers"
check {![llength $bad_layers]} "signal pins within $min_routing_layer to $max_routing_layer [lrange $bad_layers 0 4]"
check {[$block getMaxRoutingLayer] == $max_level} "block routes up to $max_routing_layer (level [$block getMaxRoutingLayer])"
check {[$block getMinRoutingLayer] == $min_level} "block routes from $min_routing_layer (level [$block getMinRoutingLayer])"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  check {$layers eq [list $pdn_pin_layer]} "$net_name pins on $pdn_pin_layer ($layers)"
}

# Scan chains
puts "Scan chains"
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a net through buffers to the pins that it finally reaches
proc reached_pins {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend found {*}[reached_pins [[[$iterm getInst] findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc reached_ports {net} {
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [net_loads $net] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend found {*}[reached_ports [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $found
}

set on_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "chain $chain has a connected scan_in port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set through ""
  set ended 0
  while {$length < 100000} {
    if {"scan_out\[$chain\]" in [reached_ports $net]} {
      set ended 1
      break
    }
    set next ""
    foreach iterm [reached_pins $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        set next [[$inst findITerm Q] getNet]
        set last $inst
        lappend on_chains [$inst getName]
        incr length
        break
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        set out_pin [string map {scan_in scan_out} $pin]
        set next [[$inst findITerm $out_pin] getNet]
        set through "[$inst getName]/$out_pin"
        break
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  if {$through ne ""} {
    check $ended "chain $chain passes through $through to scan_out\[$chain\]"
  } else {
    check {$ended && $length > 0} "chain $chain links $length flops from scan_in to scan_out\[$chain\]"
    if {$last ne ""} {
      check {![matches_any [$last getName] $sync_first_stage]} "chain $chain ends on [$last getName], no synchronizer first stage"
    }
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled [lmap iterm [reached_pins $scan_enable] {[$iterm getInst] getName}]
set missing 0
set excluded_on_chain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  if {[matches_any [$inst getName] $scan_excluded]} {
    if {[$inst getName] in $on_chains} {
      incr excluded_on_chain
    }
    continue
  }
  if {[$inst getName] ni $on_chains} {
    incr missing
  }
}
check {$missing == 0} "every scan flop is on a chain ($missing missing)"
check {$excluded_on_chain == 0} "the divider counter stays off the chains"

if {$failures} {
  puts "FAIL: $failures checks failed"
  exit 1
}
puts "PASS: all checks passed"
