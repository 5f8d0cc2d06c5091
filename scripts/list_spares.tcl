# Spare cell list

set database $::env(SPARE_DB)
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the spares
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![$inst isPlaced]} {
    error "Spare [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend spares [list [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
if {![llength $spares]} {
  error "$database holds no spare_ instances"
}

# Write the list
set report [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "[file rootname $database]_spares.txt"}]
set file [open $report w]
puts $file [format "%-24s %-20s %10s %10s %6s" name master "x (um)" "y (um)" orient]
set area 0.0
set masters [dict create]
foreach spare [lsort -dictionary -index 0 $spares] {
  lassign $spare name master x y orient
  puts $file [format "%-24s %-20s %10.2f %10.2f %6s" $name $master $x $y $orient]
  set cell [[ord::get_db] findMaster $master]
  set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  dict incr masters $master
}
close $file
puts "Writing $report"
dict for {master count} $masters {
  puts [format "  %-20s %4d" $master $count]
}
puts [format "Spares: %d cells, %.1f um2" [llength $spares] $area]
