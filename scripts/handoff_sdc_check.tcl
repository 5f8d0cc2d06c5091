# Read a hand-off SDC back

set level $::env(HANDOFF_LEVEL)
set handoff $::env(HANDOFF_OUT)
set sdc $::env(HANDOFF_SDC)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# Read the level as the integrator gets it
# The top's partitions are read through their hand-off views.
source flow/$level.cfg.tcl
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
foreach master $block_masters {
  read_liberty $::env(ABSTRACT_DIR)/${master}_slow.lib
}
puts "Reading $handoff/$level.v"
read_verilog $handoff/$level.v
if {![link_design $level]} {
  puts "FAIL: handoff, $level: $handoff/$level.v did not link"
  exit 1
}

# Read the SDC and keep every message
puts "Reading $sdc"
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts "FAIL: handoff, $level: $sdc does not read back: $error"
  exit 1
}
set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $messages]
foreach warning $warnings {
  puts $warning
}
if {[llength $warnings]} {
  puts "FAIL: handoff, $level: $sdc gave [llength $warnings] warnings on reading back"
  exit 1
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  puts "FAIL: handoff, $level: $sdc defines no clock"
  exit 1
}
puts "Clocks: [join $clocks {, }]"
puts "PASS: $sdc reads back with no warning"
