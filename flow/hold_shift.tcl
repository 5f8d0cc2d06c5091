# Shift-mode balance and hold on the hclk side, in a session of its own
# In shift, scan_clk reaches the hclk registers through the hclk root mux and their own short tree,
# and every other register through the dclk root mux and the trunk. The first top sign-off run found
# the hclk registers 2.4 ns early: port skew twice its limit of 1.2 ns, and hclk-to-dclk paths 2.3 ns
# short of hold. This session times shift, pads the hclk mux's scan_clk input until both groups of
# registers see scan_clk alike, and then repairs hold on paths that start or end at an hclk register.
# The pads sit on the mux input that func deselects, so the functional hclk tree keeps its latency.

source flow/common.tcl
read_checkpoint 4_cts
set ::clock_tree_built 1
puts "Reading $sdc_shift"
read_sdc $sdc_shift
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Estimate the clock wires as the tree stage does
# The long dclk branches read about 0.15 ns a millimetre slower on the default clock wire than they
# route, and the short hclk tree hardly changes.
lassign $clock_estimate_rc wire_resistance wire_capacitance
set_wire_rc -clock -resistance $wire_resistance -capacitance $wire_capacitance
estimate_parasitics -placement

# Find the hclk root mux and its scan_clk input
set block [ord::get_db_block]
set hclk_net [[$block findBTerm $hclk_pad_port] getNet]
set mux ""
foreach iterm [$hclk_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $clock_mux_master]} {
    set mux [$iterm getInst]
  }
}
if {$mux eq ""} {
  error "No $clock_mux_master is fed by the $hclk_pad_port port"
}
set scan_input ""
foreach pin {A0 A1} {
  set iterm [$mux findITerm $pin]
  if {[$iterm getNet] ne $hclk_net} {
    set scan_input $iterm
  }
}
puts "hclk root mux [$mux getName], scan_clk on [[$scan_input getMTerm] getName]"

# Find the registers of the hclk tree: every sink behind the mux, through buffers, inverters and
# clock gates
set pending [list [[$mux findITerm X] getNet]]
set hclk_registers {}
set tree_cells 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master]} continue
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      lappend hclk_registers [$inst getName]
    }
  }
}
set hclk_registers [lsort -unique $hclk_registers]
puts "hclk tree: $tree_cells buffers and gates, [llength $hclk_registers] registers"
if {[llength $hclk_registers] < 10} {
  error "Too few registers found behind the hclk root mux"
}

# Sort the registers into the hclk tree's and the others
# Names are compared as the database gives them, since STA escapes brackets in its own. The spare
# flops are left out, because their tied clock pins have no arrival.
set hclk_cells {}
set others {}
set registers {}
foreach cell [all_registers] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[string match spare_* $name]} continue
  lappend registers $cell
  if {$name in $hclk_registers} {
    lappend hclk_cells $cell
  } else {
    lappend others $cell
  }
}
puts "Registers: [llength $registers], of the hclk tree [llength $hclk_cells], others [llength $others]"
if {[llength $hclk_cells] != [llength $hclk_registers] || [llength $others] == 0} {
  error "The hclk registers were not told apart from the others"
}

proc mean_clock_arrival {cells} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects $cells -filter "is_register_clock == 1"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Pad the scan_clk input of the hclk mux to the other registers' mean arrival
set pad_count 0
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  set hclk_arrival [mean_clock_arrival $hclk_cells]
  set target [mean_clock_arrival $others]
  set count [expr {int(floor(($target - $hclk_arrival) / $clock_pad_delay))}]
  puts [format "Round %d: scan_clk at the hclk registers %.3f, at the others %.3f, pad %d" \
    $round $hclk_arrival $target $count]
  if {$count <= 0} {
    break
  }
  set net [$scan_input getNet]
  $scan_input disconnect
  set box [$mux getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pad_master] scan_pad_hclk_[incr pad_count]]
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block scan_pad_hclk_${pad_count}_net]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
  }
  $scan_input connect $net
}
puts "scan_clk pad buffers on the hclk mux: $pad_count"
global_connect
detailed_placement -max_displacement $max_displacement

# Keep only the hold checks that involve an hclk register
set_false_path -hold -from $others -to $others
set_false_path -hold -from $others -to [all_outputs]
set_false_path -hold -from [all_inputs] -to $others

set corner [lindex $corners 0]
estimate_parasitics -placement
puts "Shift hold before repair, $corner corner"
report_worst_slack -min -digits 3
report_checks -path_delay min -digits 3 -group_path_count 3
repair_timing -hold -hold_margin $shift_hold_margin -verbose
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
puts "Shift hold after repair, $corner corner"
report_worst_slack -min -digits 3
report_checks -path_delay min -digits 3 -group_path_count 3
write_checkpoint 4_cts
