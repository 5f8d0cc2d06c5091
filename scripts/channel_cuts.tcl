# South channel cut count

source flow/common.tcl
read_physical_views
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find the channel between the core's bottom and the partitions
set partition_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    set partition_bottom [expr {min($partition_bottom, [in_microns [[$inst getBBox] yMin]])}]
  }
}
set core [$block getCoreArea]
set channel_bottom [in_microns [$core yMin]]
puts [format "South channel from %.1f to %.1f um" $channel_bottom $partition_bottom]

# Name a net's group by the partition pin or the clock it carries
proc net_group {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] ne "fld_sector"} continue
    set pin [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] ""]
    switch -glob -- $pin {
      slot_data - slot_tag - slot_last - slot_toggle - slot_empty - slot_full {return slot_bus}
      cfg_rdata {return read_data}
      cfg_wdata - cfg_addr - cfg_wr - cfg_rd - cfg_sel {return register_bus}
      sinr_* - pcb_* - sec_active - rd_* - div_phase {return sector_interface}
      dclk {return clock}
      default {return other_partition}
    }
  }
  return other
}

# Collect each net's extent in the channel
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set in_channel 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set x [in_microns $x]
    set y [in_microns $y]
    lappend xs $x
    if {$y <= $partition_bottom + 1.0} {
      set in_channel 1
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    lappend xs [in_microns $x]
    if {[in_microns $y] <= $partition_bottom} {
      set in_channel 1
    }
  }
  if {!$in_channel || [llength $xs] < 2} continue
  lappend nets [list [net_group $net] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
puts "[llength $nets] nets with a pin in the south channel"

# Count the tracks of the horizontal layers across the channel
set height [expr {$partition_bottom - $channel_bottom}]
set tracks {}
foreach layer_name {Metal3 Metal5} {
  set layer [$tech findLayer $layer_name]
  set pitch [in_microns [$layer getPitch]]
  dict set tracks $layer_name [expr {int($height / 0.42)}]
}
set adjustments [dict create]
foreach adjustment $route_layer_adjustments {
  dict set adjustments {*}$adjustment
}
set capacity 0.0
dict for {layer_name count} $tracks {
  set fraction [expr {[dict exists $adjustments $layer_name] ? [dict get $adjustments $layer_name] : 0.0}]
  set capacity [expr {$capacity + $count * (1.0 - $fraction)}]
  puts [format "%s: %d tracks, adjustment %.2f" $layer_name $count $fraction]
}
puts [format "Horizontal capacity after adjustment: %.0f tracks" $capacity]

# Count the nets across each cut
set groups {slot_bus read_data register_bus sector_interface clock other_partition other}
set step 250.0
set die_width [in_microns [[$block getDieArea] xMax]]
set report [open $::env(CUT_REPORT) w]
puts $report [join [concat cut_x $groups total capacity] ,]
set worst 0
for {set cut $step} {$cut < $die_width} {set cut [expr {$cut + $step}]} {
  set counts [dict create]
  foreach group $groups {
    dict set counts $group 0
  }
  set total 0
  foreach entry $nets {
    lassign $entry group low high
    if {$low < $cut && $high > $cut} {
      dict incr counts $group
      incr total
    }
  }
  set worst [expr {max($worst, $total)}]
  set row [list [format %.0f $cut]]
  foreach group $groups {
    lappend row [dict get $counts $group]
  }
  lappend row $total [format %.0f $capacity]
  puts $report [join $row ,]
  puts [join $row ,]
}
close $report
puts [format "Worst cut: %d nets against %.0f tracks" $worst $capacity]
