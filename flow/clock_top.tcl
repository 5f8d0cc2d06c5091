# Top clock trunk and taps

# Snap a point to the site grid
proc clock_point {x y} {
  global clock_grid
  lassign $clock_grid core_x core_y site_width row_height
  set column [expr {round(($x - $core_x) / $site_width)}]
  set row [expr {round(($y - $core_y) / $row_height)}]
  return [list [expr {$core_x + $column * $site_width}] [expr {$core_y + $row * $row_height}]]
}

# Place a buffer that drives a new clock net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [clock_point $x $y] x y
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

# Find the centre of an instance
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [in_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [in_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Average a list of points
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Find the point at a distance along a path of corner points
proc along_path {path distance} {
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x1 y1
    lassign $end x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length && $length > 0} {
      set fraction [expr {$distance / $length}]
      return [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $path end]
}

# Measure a path of corner points
proc path_length {path} {
  set length 0.0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x1 y1
    lassign $end x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

# Average the late arrival at a tap's sinks
proc tap_arrival {tap} {
  set sum 0.0
  foreach pin [dict get $tap sinks] {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength [dict get $tap sinks]]}]
}

# Insert delay buffers ahead of a tap
# The first pad of a chain stands beside the buffer that drives the branch net, so that the branch
# net's loads stay beside its driver and each long wire drives one pad. With every pad at its tap,
# the west branch net ran to five pad inputs up to 0.4 mm away, and in a trial the router's antenna
# repair hung nine diodes on it: fanout 14 against the Liberty limit of 8. A partition's pads go
# ahead of the last branch buffer, and stand beside it: beside the buffer before it, the first pad
# would drive the branch's last stage of wire (on a trial tree with two 1,288 um stages, one
# sg13g2_buf_2 there added 0.39 ns).
proc pad_tap {tap count} {
  global clock_pad_master clock_pad_count
  set block [ord::get_db_block]
  set driver [$block findInst [dict get $tap driver]]
  set input [$driver findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [inst_centre $driver] x y
  set source [$net getFirstOutput]
  for {set index 0} {$index < $count} {incr index} {
    set pad_x $x
    set pad_y $y
    if {$index == 0 && [dict get $tap kind] ne "partition" && $source ne "NULL"
        && ![string match clock_pad_* [[$source getInst] getName]]} {
      lassign [inst_centre [$source getInst]] pad_x pad_y
    }
    set pad [clock_buffer clock_pad_[incr clock_pad_count] $clock_pad_master $pad_x $pad_y $net]
    set net [[$pad findITerm X] getNet]
  }
  $input connect $net
}

# The tree stage sources this file twice. Before the tree builder it lays the trunk, the branches
# and the taps, and after it pads each tap to its target.
if {![info exists clock_taps]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_grid [list [in_microns [$core xMin]] [in_microns [$core yMin]] 0.48 3.78]
  set clock_pad_count 0
  set centre_x [expr {[in_microns [[$block getDieArea] xMax]] / 2.0}]

  # Find the root mux and its net
  set port_net [[$block findBTerm $partition_clock] getNet]
  set root_mux ""
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $clock_mux_master]} {
      set root_mux [$iterm getInst]
    }
  }
  if {$root_mux eq ""} {
    error "No $clock_mux_master is fed by the $partition_clock port"
  }
  set root_net [[$root_mux findITerm X] getNet]
  puts "Clock root [$root_mux getName] drives [$root_net getName]"

  # Find the partitions and their clock pins
  set partitions [macro_instances $block_masters]
  set partition_top 0.0
  foreach inst $partitions {
    set partition_top [expr {max($partition_top, [in_microns [[$inst getBBox] yMax]])}]
  }

  # Sort the sinks of the root net into taps
  # Each partition clock pin and each clock gate is a tap of its own. Registers are grouped by
  # region, and each group gets one tap at its centre.
  set taps {}
  set west_registers {}
  set north_registers {}
  set channel_registers {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [inst_centre $inst] x y
    set master [[$inst getMaster] getName]
    if {$inst in $partitions} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set location [list [in_microns $pin_x] [expr {$south_channel - 2 * $macro_halo}]]
      lappend taps [dict create name [$inst getName] kind partition branch [$inst getName] \
        location $location iterms [list $iterm] sinks [list $pin]]
    } elseif {$master eq $clock_gate_master} {
      set gated [[$inst findITerm GCLK] getNet]
      set sinks {}
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      # Judge a gate by where its registers are, since the output bank and a sector interface overlap
      lassign [centroid [lmap pin $sinks {inst_centre [$block findInst [file dirname $pin]]}]] sinks_x
      set branch centre
      if {$sinks_x < $west_region} {
        set branch west
      }
      foreach partition $partitions {
        set pin_x [in_microns [lindex [[$partition findITerm $partition_clock] getAvgXY] 1]]
        if {abs($sinks_x - $pin_x) < $interface_width / 2} {
          set branch [$partition getName]
        }
      }
      lappend taps [dict create name [$inst getName] kind gate branch $branch location [list $x $y] \
        iterms [list $iterm] sinks $sinks gated [$gated getName]]
    } elseif {$x < $west_region} {
      lappend west_registers $iterm
    } elseif {$y > $partition_top} {
      lappend north_registers $iterm
    } else {
      lappend channel_registers $iterm
    }
  }
  foreach {name branch iterms} [list west_registers west $west_registers \
                                   sample_registers sample $north_registers \
                                   channel_registers centre $channel_registers] {
    if {![llength $iterms]} continue
    set points [lmap iterm $iterms {inst_centre [$iterm getInst]}]
    set sinks [lmap iterm $iterms {concat "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lappend taps [dict create name $name kind registers branch $branch location [centroid $points] \
      iterms $iterms sinks $sinks]
  }

  # Lay the trunk along the south channel to the middle of the strip
  lassign [inst_centre $root_mux] root_x root_y
  set trunk_path [list [list $root_x $clock_trunk_y] [list $centre_x $clock_trunk_y]]
  set trunk_length [path_length $trunk_path]
  set trunk_stages [expr {int(ceil($trunk_length / $clock_trunk_distance))}]
  # With clock_trunk_at_root, the trunk's first buffer stands beside the root mux, which then drives
  # a short wire, and the later buffers divide the trunk into stages of at most clock_trunk_distance
  set first_stage 1
  if {[info exists clock_trunk_at_root] && $clock_trunk_at_root} {
    set first_stage 0
  }
  set net $root_net
  for {set stage $first_stage} {$stage <= $trunk_stages} {incr stage} {
    lassign [along_path $trunk_path [expr {$stage * $trunk_length / $trunk_stages}]] x y
    if {$stage == 0} {
      lassign [list $root_x $root_y] x y
    }
    set master $clock_trunk_master
    if {$stage == $trunk_stages} {
      set master $clock_hub_master
      # Without a hub master, the trunk's last stage of wire ends at the branches' first buffers
      if {$master eq ""} {
        set trunk_stages [expr {$stage - 1}]
        break
      }
    }
    set buffer [clock_buffer clock_trunk_$stage $master $x $y $net]
    set net [[$buffer findITerm X] getNet]
    puts [format "Trunk buffer %d (%s) at %.0f %.0f" $stage $master $x $y]
  }
  set hub_net $net
  set trunk_nets [list [$root_net getName]]
  for {set stage $first_stage} {$stage <= $trunk_stages} {incr stage} {
    lappend trunk_nets clock_trunk_${stage}_net
  }

  # Plan one branch from the middle to each group of taps
  # A branch to the north runs up the gap between partitions that is nearest to its end.
  set branches [dict create]
  foreach tap $taps {
    dict lappend branches [dict get $tap branch] [dict get $tap location]
  }
  set gaps {}
  foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    lappend gaps [expr {([in_microns [[$left getBBox] xMax]] + [in_microns [[$right getBBox] xMin]]) / 2}]
  }
  set branch_paths [dict create]
  set longest 0.0
  dict for {branch points} $branches {
    lassign [centroid $points] end_x end_y
    if {$end_y > $partition_top} {
      set gap [lindex $gaps 0]
      foreach candidate $gaps {
        if {abs($candidate - $end_x) < abs($gap - $end_x)} {
          set gap $candidate
        }
      }
      set path [list [list $centre_x $clock_branch_y] [list $gap $clock_branch_y] [list $gap $end_y] [list $end_x $end_y]]
    } else {
      set path [list [list $centre_x $clock_branch_y] [list $end_x $clock_branch_y] [list $end_x $end_y]]
    }
    dict set branch_paths $branch $path
    set longest [expr {max($longest, [path_length $path])}]
  }

  # Lay every branch with the same number of stages
  # Equal stage counts match the branches to within a stage. The taps are padded after the trees are built.
  set branch_stages [expr {int(ceil($longest / $clock_branch_distance))}]
  set branch_ends [dict create]
  dict for {branch path} $branch_paths {
    set length [path_length $path]
    set net $hub_net
    # With clock_branch_end_buffer, a last buffer stands at the branch's end, so that the net that
    # reaches the taps is short and a tap's pads stand beside the buffer that drives them
    set last_stage [expr {$branch_stages - 1}]
    if {[info exists clock_branch_end_buffer] && $clock_branch_end_buffer} {
      set last_stage $branch_stages
    }
    for {set stage 0} {$stage <= $last_stage} {incr stage} {
      lassign [along_path $path [expr {$stage * $length / $branch_stages}]] x y
      set master $clock_trunk_master
      if {[info exists clock_branch_master]} {
        set master $clock_branch_master
      }
      set buffer [clock_buffer clock_branch_${branch}_$stage $master $x $y $net]
      set net [[$buffer findITerm X] getNet]
      lappend trunk_nets [$net getName]
    }
    dict set branch_ends $branch $net
    puts [format "Branch %s: %.0f um in %d stages" $branch $length $branch_stages]
  }

  # Move the sinks onto their taps
  # A partition clock pin hangs on the end of its own branch, to save a stage, and is padded ahead
  # of the last branch buffer. Every other tap gets a buffer of its own.
  set tap_nets {}
  set index 0
  foreach tap $taps {
    lassign [dict get $tap location] x y
    set end [dict get $branch_ends [dict get $tap branch]]
    if {[dict get $tap kind] eq "partition"} {
      set name [[[$end getFirstOutput] getInst] getName]
      set net $end
    } else {
      # A register tap takes the hub's size, or the trunk's where there is no hub buffer
      set master [expr {$clock_hub_master ne "" ? $clock_hub_master : $clock_trunk_master}]
      if {[dict get $tap kind] eq "gate"} {
        set master $clock_tap_master
      }
      set name clock_tap_[dict get $tap branch]_$index
      set buffer [clock_buffer $name $master $x $y $end]
      set net [[$buffer findITerm X] getNet]
    }
    foreach iterm [dict get $tap iterms] {
      $iterm disconnect
      $iterm connect $net
    }
    switch [dict get $tap kind] {
      registers {lappend tap_nets [$net getName]}
      gate {lappend tap_nets [dict get $tap gated]}
    }
    lset taps $index [dict replace $tap driver $name]
    puts [format "Tap %s (%s) at %.0f %.0f on branch %s, %d sinks" [dict get $tap name] \
      [dict get $tap kind] $x $y [dict get $tap branch] [llength [dict get $tap sinks]]]
    incr index
  }
  set clock_taps $taps

  # Keep the trunk and branches wide
  create_ndr -name clock_trunk -width $clock_ndr_width -spacing $clock_ndr_spacing
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "Trunk and branch nets with double width and spacing: [llength $trunk_nets]"

  # Build trees below the taps only, and an ordinary tree for each other clock root
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net eq $root_net} continue
    if {[[$driver getInst] getMaster] eq [[ord::get_db] findMaster $clock_mux_master]} {
      lappend tap_nets [$net getName]
    }
  }

  # Give every net behind a clock gate a tree of its own
  # The tree builder skips a gated net that is not listed, so a bank gate below a tap's gate or on
  # the hclk tree would drive all of its registers alone.
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getName] in $tap_nets} continue
    if {[[[$driver getInst] getMaster] getName] eq $clock_gate_master} {
      lappend tap_nets [$net getName]
    }
  }
  lappend cts_args -clk_nets [join $tap_nets]
  puts "Tree builder nets: $tap_nets"

} else {
  set block [ord::get_db_block]

  # Read the partitions' internal latency from their slow view
  set view [open $::env(ABSTRACT_DIR)/[lindex $block_masters 0]_slow.lib]
  set text [read $view]
  close $view
  set latencies {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "No $kind arc in the partition view"
    }
    lappend latencies $value
  }
  # Aim at the latest register of the view, derated as the constraints derate a late path
  # The port registers, the only partition registers that the top talks to, sit at the late end of the
  # partition tree. On the flat routed top of 7c1bf83 they were 1.27 to 1.35 ns (mean by partition)
  # behind the partition's clock input, against 0.95 to 1.26 ns in the view, which is not derated.
  set internal_latency [expr {[lindex $latencies 1] * $clock_partition_derate}]
  puts [format "Partition internal latency %.3f to %.3f ns, target %.3f ns" {*}$latencies $internal_latency]

  # Split the tree roots that drive more than the fanout limit
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set keyed {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend keyed [list [lindex [$iterm getAvgXY] 1] $iterm]
      }
    }
    if {[llength $keyed] <= $clock_max_fanout} continue
    set loads [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set groups [expr {int(ceil(double([llength $loads]) / $clock_max_fanout))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set points [lmap iterm $members {lmap value [lrange [$iterm getAvgXY] 1 2] {in_microns $value}}]
      lassign [centroid $points] x y
      set buffer [clock_buffer [$inst getName]_split_$group [[$inst getMaster] getName] $x $y $net]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect [[$buffer findITerm X] getNet]
      }
    }
    puts "Split [$inst getName] with [llength $loads] loads into $groups buffers"
  }

  # Pad each tap to the latest partition pin, and each register group to that plus the internal latency
  # Partitions go first in each round, because their pads delay the gate tap on the same branch.
  # Rounds undershoot by design, since a pad stage is taken at its slowest delay, and stop within a stage.
  # Estimate the clock wires with the resistance and capacitance of the routed trunk and branches.
  # The estimate takes the nets of the root and of the partition clock pins for signal nets, so signal
  # wires get the same values during the rounds and the kit's values again after them.
  set_propagated_clock [all_clocks]
  lassign $clock_estimate_rc wire_resistance wire_capacitance
  set_wire_rc -clock -resistance $wire_resistance -capacitance $wire_capacitance
  set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
  # A tap's target can be moved by clock_tap_offsets (see fld_top.cfg.tcl)
  if {![info exists clock_tap_offsets]} {
    set clock_tap_offsets {}
  }
  for {set round 1} {$round <= 6} {incr round} {
    set padded 0
    foreach kinds {partition {gate registers}} {
      # Legalize the new pads before each estimate
      # pad_tap stacks a tap's pads on its driver, so the estimate saw no wire between them. In the
      # release 2.0 run the 28 pads of the sample branch's lone register tap read 5.17 ns here and
      # 5.90 ns routed, and u_sample/pair_valid_reg missed hold by 0.262 ns at the slow corner and
      # the insertion limit (5.1 ns) by 0.6 ns.
      detailed_placement -max_displacement $max_displacement
      estimate_parasitics -placement
      set pin_target 0.0
      foreach tap $clock_taps {
        if {[dict get $tap kind] eq "partition"} {
          set pin_target [expr {max($pin_target, [tap_arrival $tap])}]
        }
      }
      foreach tap $clock_taps {
        if {[dict get $tap kind] ni $kinds} continue
        set arrival [tap_arrival $tap]
        set target $pin_target
        if {[dict get $tap kind] ne "partition"} {
          set target [expr {$pin_target + $internal_latency}]
        }
        if {[dict exists $clock_tap_offsets [dict get $tap name]]} {
          set target [expr {$target + [dict get $clock_tap_offsets [dict get $tap name]]}]
        }
        set count [expr {int(floor(($target - $arrival) / $clock_pad_delay))}]
        puts [format "Round %d: tap %-38s arrival %.3f target %.3f pad %d" $round [dict get $tap name] $arrival $target $count]
        if {$count > 0} {
          pad_tap $tap $count
          incr padded $count
        }
      }
    }
    if {$padded == 0} {
      break
    }
  }
  detailed_placement -max_displacement $max_displacement
  puts "Clock pad buffers: $clock_pad_count"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -resistance $wire_resistance -capacitance $wire_capacitance
}
