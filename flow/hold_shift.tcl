# Shift-mode hold repair on the hclk side, in a session of its own
# In shift, scan_clk reaches the hclk registers through the hclk tree and every other register through
# the dclk trunk. The two trees are matched only to a pad stage (flow/clock_top.tcl), and the flow's
# other sessions time the functional mode, where hclk and the dclk family are asynchronous and their
# crossings have no hold check. This session times shift and repairs hold only on paths that start or
# end at a register of the hclk tree: every other pair is taken out of the hold check here, so that no
# shift repair lands on the dclk family's functional paths.

source flow/common.tcl
read_checkpoint 4_cts
set ::clock_tree_built 1
puts "Reading $sdc_shift"
read_sdc $sdc_shift
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Find the registers of the hclk tree: every sink behind the hclk root mux, through buffers,
# inverters and clock gates
set block [ord::get_db_block]
set hclk_net [[$block findBTerm $hclk_pad_port] getNet]
set root ""
foreach iterm [$hclk_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $clock_mux_master]} {
    set root [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$root eq ""} {
  error "No $clock_mux_master is fed by the $hclk_pad_port port"
}
set pending [list $root]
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

# Keep only the hold checks that involve an hclk register
# Names are compared as the database gives them, since STA escapes brackets in its own
set others {}
set matched 0
set registers [all_registers]
foreach cell $registers {
  if {[[sta::sta_to_db_inst $cell] getName] in $hclk_registers} {
    incr matched
  } else {
    lappend others $cell
  }
}
puts "Registers: [llength $registers], of the hclk tree [llength $hclk_registers], matched $matched, others [llength $others]"
if {$matched == 0 || [llength $others] == 0} {
  error "The hclk registers were not told apart from the others"
}
set_false_path -hold -from $others -to $others
set_false_path -hold -from $others -to [all_outputs]
set_false_path -hold -from [all_inputs] -to $others

set corner [lindex $corners 0]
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
