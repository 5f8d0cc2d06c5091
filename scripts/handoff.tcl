# Layout hand-off views

set level $::env(HANDOFF_LEVEL)
set source $::env(HANDOFF_SOURCE)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Check the inputs
foreach suffix {odb gds spef} {
  if {![file readable $source.$suffix]} {
    puts "FAIL: handoff, $level: missing $source.$suffix"
    exit 1
  }
}
if {[file mtime $source.gds] < [file mtime $source.odb]} {
  puts "FAIL: handoff, $level: $source.gds is older than $source.odb"
  exit 1
}

puts "Reading $source.odb"
read_db $source.odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "FAIL: handoff, $level: $source.odb holds [$block getName]"
  exit 1
}

# Copy the database and the layout
puts "Writing $out/$level.odb and $out/$level.gds"
file copy -force $source.odb $out/$level.odb
file copy -force $source.gds $out/$level.gds

# Write the abstract
# write_abstract_lef writes no antenna data on the pins (no ANTENNAGATEAREA or ANTENNADIFFAREA),
# so scripts/handoff_lef_antenna.py adds the areas from the database afterwards.
puts "Writing $out/$level.lef"
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Sort the instances into logic and physical-only cells
# Fill, decap, tap and end cells carry no signal and stay out of the integration netlist.
# Antenna diodes stay in, because they load signal nets and the netlist must keep the layout's connections.
set physical_masters {}
set physical 0
set diodes 0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  incr instances
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    incr physical
    if {[$master getName] ni $physical_masters} {
      lappend physical_masters [$master getName]
    }
  } elseif {$type eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
puts "Instances: $instances, of which $physical physical-only ([join [lsort $physical_masters] {, }])\
  and $diodes antenna diodes"

# Write both netlists
puts "Writing $out/$level.v"
write_verilog -remove_cells $physical_masters $out/$level.v
puts "Writing $out/${level}_phys.v"
write_verilog -include_pwr_gnd $out/${level}_phys.v

# List the spare cells
set spares {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend spares [format "%-40s %-24s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
}
set file [open $out/spares.txt w]
puts $file "# Spare cells of $level in $source.odb"
puts $file [format "# %-38s %-24s %10s %10s %s" instance master x_um y_um orientation]
foreach line [lsort -dictionary $spares] {
  puts $file $line
}
close $file
puts "Writing $out/spares.txt, [llength $spares] spare cells"

# Write the parasitics of each corner
# The flow extracts one nominal corner. Sign-off and the ECO stage read it with the capacitance
# scaled by 1.12 at the slow corner and by 0.88 at the fast one, so the hand-off SPEF of each corner
# carries that scale on its unit line.
set file [open $source.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set spef $out/${level}_$corner.spef
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    puts "FAIL: handoff, $level: $source.spef has no nominal *C_UNIT line"
    exit 1
  }
  puts "Writing $spef (capacitance times $scale)"
  set file [open $spef w]
  puts -nonewline $file $scaled
  close $file
}
puts "PASS: layout views of $level"
