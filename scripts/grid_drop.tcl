# Static drop on the top's grid at placement

# Read the placed top
source flow/common.tcl
set database [expr {[info exists ::env(GRID_DB)] ? $::env(GRID_DB) : "build/fld_top/4_cts.odb"}]
if {![file exists $database]} {
  error "No database at $database"
}
read_db $database
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Analyze each supply, fed over the whole top layer
foreach net {VDD VSS} {
  puts "Analyzing $net"
  analyze_power_grid -net $net -source_type FULL -voltage_file $out/grid_drop_$net.csv
}
