# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Look up the masters of one site
set masters {}
foreach name $spare_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "Spare master $name is not in the library"
  }
  lappend masters $master
}
set tie_master [$db findMaster sg13g2_tielo]

# Size one site
# Tie every input low, with at most eight loads on a tie cell to stay within the library's default fanout limit.
set tie_fanout 8
set inputs 0
set width 0
foreach master $masters {
  incr width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
incr width [expr {$ties * [$tie_master getWidth]}]

# Collect the rows and the fixed cells in them
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$row getOrigin] 0] \
    [[$row getSite] getWidth] [$row getOrient]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Find a place for a site in every grid square that holds rows
# A square keeps the spot nearest its centre where a whole site fits in one row and clears the fixed cells.
proc spare_grid {pitch} {
  global rows obstacles width core
  set x0 [$core xMin]
  set y0 [$core yMin]
  set squares [dict create]
  foreach row $rows {
    lassign $row row_x1 row_y1 row_x2 row_y2 origin site orient
    set j [expr {int(floor((($row_y1 + $row_y2) / 2.0 - $y0) / $pitch))}]
    set centre_y [expr {$y0 + ($j + 0.5) * $pitch}]
    set first [expr {int(floor(($row_x1 - $x0) / $pitch))}]
    set last [expr {int(floor(($row_x2 - 1 - $x0) / $pitch))}]
    for {set i $first} {$i <= $last} {incr i} {
      set x1 [expr {max($row_x1, round($x0 + $i * $pitch))}]
      set x2 [expr {min($row_x2, round($x0 + ($i + 1) * $pitch))}]
      set low [expr {$origin + int(ceil(double($x1 - $origin) / $site)) * $site}]
      set high [expr {$origin + int(floor(double($x2 - $width - $origin) / $site)) * $site}]
      if {$low > $high} continue
      set centre_x [expr {$x0 + ($i + 0.5) * $pitch}]
      set x [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set clear 1
      foreach box $obstacles {
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {$box_x1 < $x + $width && $box_x2 > $x && $box_y1 < $row_y2 && $box_y2 > $row_y1} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set distance [expr {hypot($x + $width / 2.0 - $centre_x, ($row_y1 + $row_y2) / 2.0 - $centre_y)}]
      set key [list $j $i]
      if {![dict exists $squares $key] || $distance < [lindex [dict get $squares $key] 0]} {
        dict set squares $key [list $distance $x $row_y1 $orient]
      }
    }
  }
  return $squares
}

# Widen the grid until it holds no more than the planned sites
set pitch [expr {0.5 * sqrt($row_area / $spare_sites)}]
set squares [spare_grid $pitch]
while {[dict size $squares] > $spare_sites} {
  set pitch [expr {$pitch * 1.02}]
  set squares [spare_grid $pitch]
}
puts [format "Spare grid: %d sites at a pitch of %.1f um, each %.2f um wide" \
  [dict size $squares] [in_microns $pitch] [in_microns $width]]

# Place each site and tie its inputs low
set index 0
set spares {}
set area 0.0
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $squares]]] {
  lassign [dict get $squares $key] distance x y orient
  set prefix [format spare_%02d $index]
  puts [format "Spare site %s at (%.2f, %.2f) um" $prefix [in_microns $x] [in_microns $y]]
  set site_insts {}
  set tie_insts {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    lappend tie_insts [odb::dbInst_create $block $tie_master ${prefix}_tielo_$tie]
  }
  foreach master $masters {
    lappend site_insts [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ ""} [$master getName]]]
  }
  foreach inst [concat $tie_insts $site_insts] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    set area [expr {$area + [in_microns [[$inst getMaster] getWidth]] * [in_microns [[$inst getMaster] getHeight]]}]
    lappend spares $inst
  }

  set pins {}
  foreach inst $site_insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend pins $iterm
      }
    }
  }
  set group [expr {([llength $pins] + $ties - 1) / $ties}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set net [odb::dbNet_create $block ${prefix}_tie_$tie]
    [[lindex $tie_insts $tie] findITerm L_LO] connect $net
    foreach iterm [lrange $pins [expr {$tie * $group}] [expr {($tie + 1) * $group - 1}]] {
      $iterm connect $net
    }
  }
  incr index
}

# Connect the supplies
# This comes ahead of dont_touch, because global_connect skips a dont_touch instance (ODB-0383).
global_connect
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Keep repair off the spares
# The flops stay free, because a dont_touch flop stops the clock tree builder (ODB-0370). The tie on
# the clock pin keeps each one off every clock net.
foreach inst $spares {
  set clocked 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    $inst setDoNotTouch 1
  }
}
puts [format "Spares: %d sites, %d cells, %.1f um2" $index [llength $spares] $area]
