# Crossings between dclk, dclk2 and dclk4

# Scale each level's final SPEF for the corner
# The flow extracts one nominal corner beside each final netlist, and sign-off reads it with the
# capacitance times 1.12 at slow and 0.88 at fast. The scaled copies stand in for the sign-off
# run's own, so that the report needs only the flow's final netlists and SPEF.
proc env_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner [env_setting CORNER slow]
set scale [dict get {slow 1.12 fast 0.88} $corner]
set work [env_setting WORK_DIR build/scripts/crossings]
file mkdir $work
foreach {level prefix} {fld_top TOP fld_sector SECTOR} {
  set variable ${prefix}_SPEF_[string toupper $corner]
  if {[env_setting $variable ""] ne ""} {
    continue
  }
  set netlist [env_setting ${prefix}_NETLIST build/$level/7_eco.v]
  set source [file rootname $netlist].spef
  if {![file readable $source]} {
    puts "FAIL: crossing report, $corner: missing $source"
    exit 1
  }
  set file [open $source]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    puts "FAIL: crossing report, $corner: $source has no nominal *C_UNIT line"
    exit 1
  }
  set scaled $work/${level}_$corner.spef
  puts "Writing $scaled from $source, capacitance times $scale"
  set file [open $scaled w]
  puts -nonewline $file $text
  close $file
  set ::env($variable) $scaled
}

source [file join [file dirname [info script]] flat_design.tcl]

if {$mode ne "func"} {
  error "the divided clocks exist only in func"
}

# Collect the worst path to every endpoint of each direction
set clocks {dclk dclk2 dclk4}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    error "$sdc does not define $clock"
  }
}
set raw $report_dir/crossings_$corner.csv
set file [open $raw w]
puts $file "corner,launch,capture,check,endpoint,startpoint,slack_ns"
set total 0
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    foreach {check path_delay} {setup max hold min} {
      set count 0
      foreach path_end [find_timing_paths -path_delay $path_delay \
                          -from [get_clocks $launch] -to [get_clocks $capture] \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_full_name [$path_end pin]]
        set startpoint [get_full_name [[[$path_end path] start_path] pin]]
        set slack [format %.4f [expr {[$path_end slack] * 1e9}]]
        puts $file "$corner,$launch,$capture,$check,$endpoint,$startpoint,$slack"
        incr count
      }
      puts "$launch to $capture $check: $count endpoints"
      incr total $count
    }
  }
}
close $file
puts "Wrote $raw"

if {$total == 0} {
  puts "FAIL: crossing report, $corner: no crossing path found"
  exit 1
}
puts "PASS: crossing endpoints collected at $corner, $total endpoint checks"
