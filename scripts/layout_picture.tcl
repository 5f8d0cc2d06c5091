# Layout picture of a routed database
# Writes the PNG files under runs/ that the README and the run records show. Power and ground
# wires are hidden so that the cells, macros and signal routing stay visible.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db [setting PICTURE_DB ""]
set image [setting PICTURE ""]
if {$db eq "" || $image eq ""} {
  error "set PICTURE_DB and PICTURE"
}
if {![file readable $db]} {
  error "missing $db"
}
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
puts "Reading $db"
read_db $db
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Aim at about 1,600 pixels across the die or the given area (x1 y1 x2 y2 in um)
set area [setting PICTURE_AREA [list 0 0 $width $height]]
lassign $area x1 y1 x2 y2
set resolution [expr {($x2 - $x1) / 1600.0}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Mark the instances that PICTURE_MARK matches, such as an ECO's cells
set marks [setting PICTURE_MARK ""]
if {$marks ne ""} {
  set marked 0
  foreach pattern $marks {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr marked
      }
    }
  }
  if {!$marked} {
    error "PICTURE_MARK matches no instance"
  }
  puts "Marked instances: $marked"
}
puts [format "Writing %s, %.0f x %.0f um at %.3f um a pixel" $image [expr {$x2 - $x1}] [expr {$y2 - $y1}] $resolution]
save_image -resolution $resolution -area $area $image
if {![file exists $image]} {
  error "no picture was written"
}
