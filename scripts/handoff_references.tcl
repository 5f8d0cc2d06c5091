# Launch of each input's port budget, as flat timing of the hand-off netlists sees it

# A port budget counts from a reference register that the constraints choose at the clock's mean
# arrival (at_mean_arrival), late for setup and early for hold, with the derates and the clock
# ports driven. The chip counts the same budget from the block's mean clock arrival. This session
# links the level's hand-off netlist, with the partition's at the top, reads their hand-off SPEF
# and then the functional constraints, so that the reference is chosen over every register of the
# clock, with its parasitics, as the flat session of the views check chooses it. It writes each
# input's budget clocks and each clock's reference arrivals for the view session of the corner.

source [file join [file dirname [info script]] view_margins.tcl]
set level $::env(LEVEL)
set corners $::env(CORNERS)
set handoff $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set partition_dir $::env(ABSTRACT_DIR)
if {[llength $corners] != 1} {
  puts "FAIL: handoff, $level: load exactly one corner, not $corners"
  exit 1
}
set corner [lindex $corners 0]
file mkdir $work
set result_file $work/${level}_${corner}_references.txt

proc require_file {path} {
  if {![file readable $path]} {
    puts "FAIL: handoff, $::level $::corner references: missing $path"
    exit 1
  }
  return $path
}

# Read the corner's cell and SRAM views
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty [require_file $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [require_file $::env(SRAM_DIR)/lib/${master}_$sram_corner($corner).lib]
}

# Link the level, the top with the partition's netlist, and read the parasitics of both
set partitions {}
if {$level eq "fld_top"} {
  read_verilog [require_file $partition_dir/fld_sector.v]
}
read_verilog [require_file $handoff/$level.v]
if {![link_design -no_black_boxes $level]} {
  puts "FAIL: handoff, $level $corner references: $level did not link"
  exit 1
}
if {$level eq "fld_top"} {
  set partitions [get_cells -filter "ref_name == fld_sector" *]
  if {[llength $partitions] != 4} {
    puts "FAIL: handoff, $level $corner references: expected 4 partitions, found [llength $partitions]"
    exit 1
  }
}
if {![read_spef [require_file $handoff/${level}_$corner.spef]]} {
  puts "FAIL: handoff, $level $corner references: could not read ${level}_$corner.spef"
  exit 1
}
foreach partition $partitions {
  if {![read_spef -path [get_full_name $partition] [require_file $partition_dir/fld_sector_$corner.spef]]} {
    puts "FAIL: handoff, $level $corner references: could not read fld_sector_$corner.spef"
    exit 1
  }
}

# Read the functional constraints with the built tree, keeping each input's budget reference
set ::clock_tree_built 1
set ::input_references {}
rename ::set_input_delay ::sdc_set_input_delay
proc ::set_input_delay {args} {
  set index [lsearch -exact $args -reference_pin]
  if {$index >= 0} {
    record_input_reference $args $index
  }
  uplevel 1 [list ::sdc_set_input_delay {*}$args]
}
set sdc [require_file constraints/$level.func.sdc]
puts "Reading $sdc"
read_sdc $sdc
rename ::set_input_delay {}
rename ::sdc_set_input_delay ::set_input_delay
if {![dict size $::input_references]} {
  puts "FAIL: handoff, $level $corner references: no input delay has a reference pin"
  exit 1
}

# Record each reference's arrivals and its clock's mean arrival
set clocks [dict create]
dict for {name pairs} $::input_references {
  foreach pair $pairs {
    lassign $pair clock pin
    if {[dict exists $clocks $clock] && [dict get $clocks $clock pin] ne $pin} {
      puts "FAIL: handoff, $level $corner references: $clock has two reference pins, [dict get $clocks $clock pin] and $pin"
      exit 1
    }
    dict set clocks $clock pin $pin
  }
}
dict for {clock entry} $clocks {
  set pin [get_pins [dict get $entry pin]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set mean [mean_clock_arrival $clock]
  foreach value [list $late $early $mean] {
    if {![string is double -strict $value]} {
      puts "FAIL: handoff, $level $corner references: no arrival of $clock at [dict get $entry pin] ($value)"
      exit 1
    }
  }
  dict set clocks $clock late $late
  dict set clocks $clock early $early
  dict set clocks $clock mean $mean
  puts [format "Budget reference of %s at %s: late %.3f, early %.3f, mean %.3f ns" $clock [dict get $entry pin] \
    $late $early $mean]
}
set inputs [dict map {name pairs} $::input_references {lsort -unique [lmap pair $pairs {lindex $pair 0}]}]
set file [open $result_file w]
puts $file [dict create corner $corner clocks $clocks inputs $inputs]
close $file
puts "Wrote $result_file"
puts "PASS: budget references of $level, $corner"
