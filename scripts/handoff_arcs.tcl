# Arcs of a Liberty view

set level $::env(HANDOFF_LEVEL)
set lib $::env(HANDOFF_LIB)

# Ports on the divided clocks, which must carry arcs against dclk
set divided_patterns [dict get {fld_top {dec_* mac_*} fld_sector {}} $level]

# Pins that need no arc
# scan_clk and scan_mode act only in shift, and ahb_htrans[0] is not read.
set free_pins {scan_clk scan_mode ahb_htrans[0] VDD VSS}

# Collect the related pins of each pin's arcs, and the clock pins
if {![file readable $lib]} {
  puts "FAIL: handoff, $level: missing $lib"
  exit 1
}
puts "Reading $lib"
set file [open $lib]
set text [read $file]
close $file
set related {}
set clock_pins {}
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set related $pin {}
  } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    dict lappend related $pin $clock
  } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
    lappend clock_pins $pin
  }
}
if {![dict size $related]} {
  puts "FAIL: handoff, $level: $lib has no pins"
  exit 1
}

# Sort the pins by what they lack
set bare {}
set unexpected {}
set divided 0
set missing {}
dict for {pin clocks} $related {
  set group [regsub {\[\d+\]$} $pin {[*]}]
  foreach pattern $divided_patterns {
    if {[string match $pattern $pin]} {
      incr divided
      if {"dclk" ni $clocks} {
        dict lappend missing $group $pin
      }
      break
    }
  }
  if {![llength $clocks] && $pin ni $clock_pins} {
    if {$pin in $free_pins} {
      lappend bare $pin
    } else {
      dict lappend unexpected $group $pin
    }
  }
}

proc summary {groups} {
  set names [lmap {group members} $groups {
    expr {[llength $members] > 1 ? "$group ([llength $members])" : [lindex $members 0]}
  }]
  return [join $names {, }]
}

# Report
if {[llength $bare]} {
  puts "Note: [file tail $lib], pins without an arc, as expected: [join $bare {, }]"
}
set failed 0
if {[dict size $missing]} {
  puts "FAIL: handoff, $level: $lib has no arc against dclk on [summary $missing]"
  set failed 1
}
if {[dict size $unexpected]} {
  puts "FAIL: handoff, $level: $lib has no arc on [summary $unexpected]"
  set failed 1
}
if {$failed} {
  exit 1
}
if {[llength $divided_patterns]} {
  puts "$divided pins of [join $divided_patterns {, }] have arcs against dclk"
}
puts "PASS: arcs of [file tail $lib]"
