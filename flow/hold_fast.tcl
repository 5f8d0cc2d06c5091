# Hold repair at the fast corner, in a session of its own
# The top times one corner a session (see fld_top.cfg.tcl), so the tree stage repairs hold at the slow
# corner only. After the tree, five top endpoints (dec_phase among them) still missed hold at the fast
# corner by up to 0.16 ns; this stage mends them on the same checkpoint.

source flow/common.tcl
read_checkpoint 4_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set corner [lindex $corners 0]
puts "Hold before repair, $corner corner"
puts [clock_slack_table $report_clocks $corner min]
repair_timing -hold -hold_margin $fast_hold_margin -verbose
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
puts "Hold after repair, $corner corner"
puts [clock_slack_table $report_clocks $corner min]
write_checkpoint 4_cts
