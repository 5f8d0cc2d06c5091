# Clock tree and timing repair

source flow/common.tcl
read_checkpoint 3_place
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

# Take the macro clock pins off the clock net
# The tree builder puts macros on a tree of their own and balances it with long delay chains. Each of
# these pins is hung on the register tree after it is built, beside the registers that capture the macro.
set block [ord::get_db_block]
set hung {}
foreach inst [macro_instances $register_tree_masters] {
  set name [$inst getName]
  set captures [capturing_registers $name]
  set iterm [$inst findITerm $register_tree_pin]
  set root [[$iterm getNet] getName]
  puts "Holding $name/$register_tree_pin off $root, [llength $captures] capturing registers"
  $iterm disconnect
  lappend hung [list $name $root $captures]
}

# Build the tree
if {[info exists cts_pre_script]} {
  source $cts_pre_script
}
repair_clock_inverters
clock_tree_synthesis {*}$cts_args
if {[info exists cts_post_script]} {
  source $cts_post_script
}
set_propagated_clock [all_clocks]

# Stop on a clock gate that the tree builder cloned
# The clone's net is not among the nets given to the tree builder, so its registers would have no tree.
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [string match clone_* [$inst getName]]} {
    error "the tree builder cloned the clock gate [$inst getName]; keep its registers together"
  }
}

# Trim the tree builder's delay chains to the register mean
# Balancing each gate's tree against the datapath gate, the tree builder put 21 sg13g2_buf_8 delay
# buffers ahead of the sector registers' gates, which left those registers 0.8 ns after the
# partition's mean clock arrival, against the 0.5 ns that the port budgets allow. The last buffer of
# a chain is removed while the registers below it arrive more than trim_margin after the mean.
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm GCLK]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL" && $pin in {A CLK}} {
          lappend next [$output getNet]
        } elseif {$pin eq "CLK"} {
          lappend sinks "[$inst getName]/CLK"
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Spare flops have no clock, so their arrival is not a number and they are left out
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

# The top balances its taps itself (flow/clock_top.tcl), against the partitions' latency.
estimate_parasitics -placement

# Delay buffers of delay_buffer_size
# The tree builder makes its delay buffers of the root buffer, sg13g2_buf_8. In the held partition of
# the release 2.0 run (5acf194), 31 of them on branches that the hold leaves running (the trees
# below the always-open gate and ahead of the other gates) drew 0.33 of the 0.588 mW. A delay buffer
# whose one load is the next delay buffer of its chain is swapped to the smaller size ahead of the
# trim below, which then removes the buffers that the slower chains no longer need; the last buffer
# of a chain keeps its size, since it drives the tree below. A trial that swapped the last buffers
# too (sg13g2_buf_2 driving a tree's root) spread the registers' arrivals from 1.90 to 2.86 ns to
# 1.92 to 3.15 ns, and the routed partition missed setup at 52 endpoints in u_sinr. With the last
# buffers kept, sg13g2_buf_2 still left u_sinr 0.077 ns short at sign-off (held power 0.358 mW),
# and sg13g2_buf_4 met setup after the ECO stage (+0.065 ns), in trials on release 2.0's placement.
set swapped 0
if {[info exists delay_buffer_size]} {
  set small [[ord::get_db] findMaster $delay_buffer_size]
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [file tail [$inst getName]]]} continue
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match delaybuf_* [file tail [[[lindex $loads 0] getInst] getName]]]} {
      $inst swapMaster $small
      incr swapped
    }
  }
  estimate_parasitics -placement
}
puts "Swapped $swapped delay buffers to [expr {[info exists delay_buffer_size] ? $delay_buffer_size : {no other size}}]"
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match */CLK [get_full_name $pin]]
      && ![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers [get_full_name $pin]
  }
}
set trimmed 0
for {set round 1} {$kind eq "partition" && $round <= 200} {incr round} {
  set mean [mean_arrival $registers]
  set removed 0
  foreach inst [$block getInsts] {
    # Delay buffers inside a unit's hierarchy count too: until release 2.0 the trim matched only
    # top-level names, and the six buffers ahead of u_packer/u_word_gate (two of them named
    # u_packer/u_word_gate/delaybuf_*) left the packer's word registers the partition's latest, 0.4 ns
    # after the register mean, which set the latency that the top's tree aims at.
    if {![string match delaybuf_* [file tail [$inst getName]]]} continue
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match delaybuf_* [file tail [[lindex $loads 0] getName]]]} continue
    set below [clock_sinks_below $output]
    if {![llength $below] || [mean_arrival $below] - $mean <= $trim_margin} continue
    set input [[$inst findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  if {!$removed} break
  incr trimmed $removed
  estimate_parasitics -placement
}
puts [format "Trimmed %d delay buffers, register mean %.3f ns" $trimmed [mean_arrival $registers]]

# Gather each leaf buffer's registers
# The partition's slot buffers cover the rows where the tree builder puts some leaves of the
# datapath register gate, and legalization moved those leaves to the row above the upper slot buffer,
# 250 to 300 um from their registers in the channel between the slot buffers or in u_mac 300 um
# above them. In the make signoff run of b447e35 sign-off read up to 233 ps of clock slew at those
# registers (limit 150 ps, typical corner). Each leaf's registers are grouped, two joined while they
# stand within 80 um of each other; the largest group keeps the leaf, moved to the group's centre
# when it stands more than 60 um away, and each other group gets a copy of the leaf at its own
# centre, driven from the leaf's input. The fanout split below then serves the parents. In a trial
# on 0f45b14 the step moved 29 leaves and copied 29, and sign-off of the routed partition read no
# clock slew over the limit (runs/signoff_0f45b14_trial.rst).
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centre_of {points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc place_at_centre {inst centre} {
  lassign $centre x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}

proc leaf_groups {loads join} {
  # Single linkage: a load joins every group that holds a load within join of it
  set groups {}
  foreach load $loads {
    lassign [pin_xy $load] x y
    set merged [list [list $load $x $y]]
    set kept {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign $member - mx my
        if {abs($mx - $x) + abs($my - $y) <= $join} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend merged {*}$group
      } else {
        lappend kept $group
      }
    }
    set groups [concat $kept [list $merged]]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

set leaf_join [microns 80.0]
set leaf_reach [microns 60.0]
set moved 0
set copied 0
foreach inst [$block getInsts] {
  if {$kind ne "partition" || ![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  set leaf 1
  # A leaf drives register clock pins only; a buffer that drives clock gates stays where the tree
  # builder balanced it
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock] || [string match *lgcp* [$master getName]]} {
      set leaf 0
      break
    }
    lappend loads $iterm
  }
  if {!$leaf || ![llength $loads]} continue
  set groups [leaf_groups $loads $leaf_join]
  set box [$inst getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set centre [centre_of [lmap member [lindex $groups 0] {lrange $member 1 2}]]
  set distance [expr {abs([lindex $centre 0] - [lindex $here 0]) + abs([lindex $centre 1] - [lindex $here 1])}]
  if {$distance > $leaf_reach} {
    place_at_centre $inst $centre
    incr moved
    puts [format "Leaf %s moved %.1f um to its %d registers" [$inst getName] [in_microns $distance] \
      [llength [lindex $groups 0]]]
  }
  set input [[$inst findITerm A] getNet]
  set part 0
  foreach group [lrange $groups 1 end] {
    incr part
    set name [$inst getName]_part_$part
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    place_at_centre $copy [centre_of [lmap member $group {lrange $member 1 2}]]
    [$copy findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm X] connect $net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr copied
    puts [format "Leaf %s: %d of its registers moved to %s" [$inst getName] [llength $group] $name]
  }
}
puts "Leaf buffers moved to their registers: $moved; copies for distant registers: $copied"
estimate_parasitics -placement

# Split tree buffers that drive more than the fanout limit
# The tree builder gave the root buffer of a small gated tree 16 leaf buffers, against the Liberty
# limit of 8. Each copy takes a group of eight loads, taken in order of x.
set fanout_limit 8
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm [lindex [$iterm getAvgXY] 1]]
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  set original [$driver getInst]
  set loads [lmap item [lsort -integer -index 1 $loads] {lindex $item 0}]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  for {set group 1} {$group < $groups} {incr group} {
    set name [$original getName]_split_$group
    set buffer [odb::dbInst_create $block [$original getMaster] $name]
    $buffer setLocation {*}[$original getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$original findITerm A] getNet]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm X] connect $split_net
    foreach iterm [lrange $loads [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]] {
      $iterm disconnect
      $iterm connect $split_net
    }
  }
  puts "Split [$original getName] into $groups buffers for [llength $loads] loads"
}
estimate_parasitics -placement

# Hang a clock gate that stands across a macro from its driver on the net that already reaches it
# The tree builder hung the packer's word gate and the upper slot buffer's read gate, both in the
# channel between the slot buffers, on a leaf buffer north of the upper slot buffer, whose other
# loads are gates 350 to 450 um further north; the buffer ahead of that leaf also drives the lower
# slot buffer's read gate in the same channel. Both nets ran round the slot buffer's east edge, at
# 152 and 141 fF routed against 61 and 77 fF estimated here (0.27 ns of slew each), and the 124
# registers below the two gates arrived 2.81 to 2.94 ns after the partition's clock pin, 0.35 ns
# after the partition's mean (the b9ec851 run at the slow corner): they set the partition's latest
# register, which the top's insertion delay and its skew at the partition's ports follow. A gate
# whose straight line to its driver crosses a macro moves to the driver's own input net when that
# net already has a load within leaf_join of the gate, since its wire then reaches the gate anyway.
proc segment_crosses {x1 y1 x2 y2 box} {
  # Sample the straight line every micron against the box
  set steps [expr {max(1, int((abs($x2 - $x1) + abs($y2 - $y1)) / [microns 1.0]))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$x1 + ($x2 - $x1) * $step / double($steps)}]
    set y [expr {$y1 + ($y2 - $y1) * $step / double($steps)}]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set macro_boxes [lmap inst [macro_instances $register_tree_masters] {$inst getBBox}]
set rehung 0
foreach inst [$block getInsts] {
  if {$kind ne "partition" || ![string match *lgcp* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {![string match clkbuf_* [file tail [$driver getName]]]
      && ![string match delaybuf_* [file tail [$driver getName]]]} continue
  lassign [inst_centre $inst] gx gy
  lassign [inst_centre $driver] dx dy
  set across 0
  foreach box $macro_boxes {
    if {[segment_crosses $dx $dy $gx $gy $box]} {
      set across 1
      break
    }
  }
  if {!$across} continue
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL"} continue
  set near ""
  foreach iterm [$parent getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $driver} continue
    lassign [inst_centre [$iterm getInst]] lx ly
    if {abs($lx - $gx) + abs($ly - $gy) <= $leaf_join} {
      set near [[$iterm getInst] getName]
      break
    }
  }
  if {$near eq ""} continue
  $clock disconnect
  $clock connect $parent
  incr rehung
  # A driver left without loads goes
  set output [[$driver findITerm X] getNet]
  if {![llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    puts "Removed [$driver getName], left without loads"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
  }
  puts [format "Gate %s hung from %s on %s, beside %s" [$inst getName] [$driver getName] [$parent getName] $near]
}
puts "Clock gates hung one stage up, across a macro from their driver: $rehung"
estimate_parasitics -placement

# Hang each macro clock pin on the register tree
# Try a buffer of each size on the input of the leaf buffer that clocks most of the capturing registers,
# of its driver one level up and of the tree buffers nearest the pin, halfway to the pin, and keep the one
# that brings the pin closest to those registers. The capturing registers of one macro span up to 0.25 ns
# of the tree.
set index 0
foreach item $hung {
  lassign $item name root captures
  set sink [[$block findInst $name] findITerm $register_tree_pin]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  $sink connect $net
  set leaves {}
  foreach register $captures {
    dict incr leaves [[[sta::sta_to_db_inst [get_cells $register]] findITerm CLK] getNet]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set candidates [list [[$leaf getFirstOutput] getInst]]
  set parent [[[[lindex $candidates 0] findITerm A] getNet] getFirstOutput]
  if {$parent ne "NULL"} {
    lappend candidates [$parent getInst]
  }

  # Keep only buffers of the pin's own tree
  # Output registers behind a read clock gate hang below that gate, and a buffer there would pass
  # the gate's clock to the macro.
  set tree [clock_tree_buffers [$block findNet $root]]
  set candidates [lmap candidate $candidates {expr {$candidate in $tree ? $candidate : [continue]}}]
  lappend candidates {*}[nearest_clock_buffers $tree $sink 6]
  set best ""
  foreach candidate $candidates {
    foreach master $register_tree_buffers {
      set buffer [copy_clock_buffer $candidate $master 0.5 $sink clkbuf_macro_$index]
      set spread [clock_spread [get_pins $name/$register_tree_pin] $captures]
      if {$best eq "" || $spread < [lindex $best 2]} {
        set best [list $candidate $master $spread]
      }
      odb::dbInst_destroy $buffer
    }
  }
  lassign $best candidate master spread
  copy_clock_buffer $candidate $master 0.5 $sink clkbuf_macro_$index
  puts [format "Hung %s/%s on %s beside %s, registers within %.3f ns" $name $register_tree_pin $master [$candidate getName] $spread]
  incr index
}
global_connect
detailed_placement -max_displacement $max_displacement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_latency -include_internal_latency
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# Repair setup at the slow corner and hold at both
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
# Remove the rebuffer chains that it strings (see remove_rebuffer_chains), and repair what remains
# by sizing and pin swaps
if {[remove_rebuffer_chains $rebuffer_chain_length]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -verbose
}

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Legalize
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
report_design_area

# Report timing
estimate_parasitics -placement
write_slack_summary 4_cts
set report $out/4_cts_timing.rpt
puts "Writing $report"
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -corner [lindex $corners end] -path_delay min -group_path_count 3 -digits 3 >> $report
report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 >> $report
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
write_macro_clock_report 4_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/4_cts_drv.rpt
puts [exec head -40 $out/4_cts_drv.rpt]

write_checkpoint 4_cts
