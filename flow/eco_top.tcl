# ECO on the routed top, one corner and one mode a session
# The top times one corner a session (see fld_top.cfg.tcl). Make runs two sessions:
#   CORNERS=slow ECO_SOURCE=6_final  slew, capacitance and setup in func
#   CORNERS=fast ECO_SOURCE=7_eco    hold in func; this session then starts two more of its own,
#                                     ECO_MODE=shift at the typical and the fast corner, for shift hold
# Each round reroutes the nets on the cells that it changed (clock nets apart), extracts, and writes
# 7_eco again, so that the next round and the next session judge the extracted wires.
#
# The top's first sign-off run found 307 pins over the 1 ns slew limit, on partition output wires
# that repair had judged on estimated wires, and the setup misses into the output bank that those
# slews drive. Repair on the extracted wires sees them as sign-off does.
#
# The clock network is left as routed. In the first ECO run, sizing a register rerouted its whole
# clock net from nothing; the antenna rounds then put diodes on clock branches, and their reroute
# left three clock nets open. Every net that the tree built (sigType CLOCK) is
# now marked dont-touch for the repair, the registers keep their sizes, the clock nets are held as
# special nets while the router runs (below), and the script stops if a clock net's pins change other
# than by an antenna diode, or its wire changes at all.
#
# The resizer has no parasitics for the nets that it creates (EST-0027), so a new buffer's wire is
# judged without its length. The first run left 21 slew misses after extraction on such nets, behind
# sg13g2_buf_1 stages that it had added. Keeping sg13g2_buf_1 and _2 out of repair made it worse: with
# sg13g2_buf_8 and _16 repeaters, slews reached 4.04 ns and a register-bus path to u_sector3 missed
# setup by 1.094 ns once extracted (run of 325b177), so repair keeps every buffer size.
# Estimating parasitics before reading the SPEF was not used: on 6_final the placement estimate reads
# -0.01 ns of setup where the SPEF gives -0.78 ns, and repair may estimate every net again from it.

source flow/common.tcl
source flow/eco_common.tcl
set source $::env(ECO_SOURCE)
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "The top's ECO times one corner a session, not $corners"
}
set mode func
if {[info exists ::env(ECO_MODE)]} {
  set mode $::env(ECO_MODE)
}
if {$mode ni {func shift}} {
  error "Unknown ECO mode $mode"
}
set tag 7_eco_${corner}[expr {$mode eq "shift" ? "_shift" : ""}]

read_checkpoint $source
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints
} else {
  # Shift as sign-off times it: both root muxes on scan_clk and scan_en held at 1
  puts "Reading $sdc_shift"
  read_sdc $sdc_shift
  source $::env(PLATFORM_DIR)/setRC.tcl
  set report_clocks {scan_clk}
}
set_dont_use $::env(DONT_USE_CELLS)

set scratch $out/eco_top
file mkdir $scratch

# Hold the clock nets as special nets around each detailed route (see hold_clock_nets)
if {![info exists eco_hold_clocks]} {
  set eco_hold_clocks 1
}
# A session that starts from 7_eco holds them in any case. With the clock nets regular, the make
# signoff run of 7a37ac3 stopped in the typical shift session with DRT-0206 (pin not visited) on
# dclk_root, clock_branch_u_sector3_2_net and clock_branch_sample_0_net, all nets of the trunk with
# the tree's non-default rule; on a copy of the 56e974b top it stopped so on
# clock_branch_u_sector3_2_net even with guides made from every clock wire.
# With eco_clock_guides set, every session, the slow one included, holds only the trunk and branch
# nets, and routes the leaf clock nets as regular nets within guides made from their wires
# (split_clock_wires, guides_from_wires).
if {[info exists ::env(ECO_CLOCK_GUIDES)]} {
  set eco_clock_guides $::env(ECO_CLOCK_GUIDES)
}
if {![info exists eco_clock_guides]} {
  set eco_clock_guides 0
}
if {$source eq "7_eco" && !$eco_clock_guides} {
  set eco_hold_clocks 1
}

# Slew at the partitions' rst_n pins for the last slow round (see size_slew_drivers below)
if {![info exists eco_partition_reset_slew]} {
  set eco_partition_reset_slew 0.15
}

# Hold margins of the fast func and the shift sessions
if {![info exists eco_fast_hold_margin]} {
  set eco_fast_hold_margin 0.0
}
if {![info exists eco_shift_hold_margin]} {
  set eco_shift_hold_margin 0.0
}

# Rounds of repair, route and extraction in this session
# A second slow round would judge the first round's extracted wires, but each round costs a detailed
# route of 25 to 70 minutes at the top, so one round is the default.
if {![info exists eco_rounds]} {
  set eco_rounds 1
}
# The shift sessions run one round, since their repair carries its own margin
# (eco_shift_hold_margin). In the make signoff run of b447e35 the fast shift session stopped at the
# start of its second round with EST-0104 (inconsistent parasitics state), after a first round that
# had left hold at +0.042 ns on its own extraction.
if {$mode eq "shift"} {
  set eco_rounds 1
}

# Pins of every net, to find the nets whose connections changed
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Mark the clock nets dont-touch, so that repair buffers none of them
# Cells on a clock net stay free for the resizer, since a dont-touch cell's data pins cannot be
# buffered either (RSZ-3006); the sizes of those cells are restored after repair instead.
proc protect_clock_network {flag} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch $flag
    incr nets
  }
  puts "Clock nets [expr {$flag ? "marked" : "released"}] dont-touch: $nets"
  return $nets
}

# Cells with a pin on a clock net: tree buffers, gates, muxes, registers and the partitions
proc clock_network_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  return $cells
}

# Keep the resizer off the registers' sizes: each register family that a clock net reaches is
# dont-use for this session, so that repair plans with the registers as they are
proc register_families {cells} {
  set block [ord::get_db_block]
  set families [dict create]
  foreach inst_name [dict keys $cells] {
    set master [[[$block findInst $inst_name] getMaster] getName]
    if {[regexp {^(sg13g2_(s?df[a-z]*|dl[a-z]*|s?lgcp))_[0-9]+$} $master -> family]} {
      dict set families $family 1
    }
  }
  return [dict keys $families]
}

# Clock wires held for the router
# The router rips up and reroutes any regular net beside a marker, clock nets included, and neither a
# FIXED wire nor dont-touch stops it: the run of e201630 gave every clock wire a FIXED first path and
# two clock wires still changed. A special net is never routed; the router reads only its special
# wires, as fixed shapes. Around each detailed route, every clock net is therefore made special, with
# a special wire that repeats each shape of its routed wire (segments as rectangles with truncated
# ends, vias as vias), while its routed wire is detached (below). Afterwards the special wires are
# removed, the nets are made regular again with their guides and wires, and the script checks that
# every clock wire has its shapes as before.

# Shapes of a routed wire: segments as rectangles, vias with their origin
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        set kind TECH_VIA
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind VIA
        }
        lappend shapes [list $kind [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list RECT [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Guides that cover a net's routed wire
# The detailed router reads a routed net's wire together with its guides. After a route that left the
# clock nets regular, their wires no longer lie inside the guides of the global route, and the next
# session's router stopped on them with DRT-0206 (pin not visited) in the make signoff run of 7a37ac3.
# Each clock net therefore gets guides made from its own wire: every gcell that a segment or a via
# touches, on the layers of the shape, with a via's gcell on both of its layers.
proc gcell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

proc gcell_box {xs ys die x1 y1 x2 y2} {
  set i1 [gcell_index $xs $x1]
  set i2 [gcell_index $xs $x2]
  set j1 [gcell_index $ys $y1]
  set j2 [gcell_index $ys $y2]
  set left [lindex $xs $i1]
  set bottom [lindex $ys $j1]
  set right [expr {$i2 + 1 < [llength $xs] ? [lindex $xs [expr {$i2 + 1}]] : [$die xMax]}]
  set top [expr {$j2 + 1 < [llength $ys] ? [lindex $ys [expr {$j2 + 1}]] : [$die yMax]}]
  return [list $left $bottom $right $top]
}

proc guides_from_wires {net_names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "The block has no gcell grid for the clock nets' guides"
  }
  set xs [lsort -integer -unique [$grid getGridX]]
  set ys [lsort -integer -unique [$grid getGridY]]
  set die [$block getDieArea]
  set total 0
  set unrouted {}
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    # Antenna repair takes the wire off a net that gets a diode; such a net keeps the guides of the
    # global route, and the router routes it again (clknet_3_0__leaf_clock_tap_sample_11_net in the
    # slow session on the copy of the 56e974b top)
    if {$wire eq "NULL"} {
      if {![llength [$net getGuides]]} {
        error "The clock net $net_name has neither a wire nor guides for the router"
      }
      lappend unrouted $net_name
      continue
    }
    set guides [dict create]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind name
      if {$kind eq "RECT"} {
        set layer [$tech findLayer $name]
        if {[$layer getRoutingLevel] == 0} continue
        lassign [lrange $shape 2 5] x1 y1 x2 y2
        dict set guides [list $name $name {*}[gcell_box $xs $ys $die $x1 $y1 $x2 $y2]] 1
      } else {
        set via [expr {$kind eq "TECH_VIA" ? [$tech findVia $name] : [$block findVia $name]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lassign [lrange $shape 2 3] x y
        set box [gcell_box $xs $ys $die $x $y $x $y]
        foreach {layer via_layer} [list $bottom $bottom $top $top $bottom $top $top $bottom] {
          dict set guides [list $layer $via_layer {*}$box] 1
        }
      }
    }
    # Pins that each guide covers, as the global router marks them
    set pins {}
    foreach iterm [$net getITerms] {
      set bbox [$iterm getBBox]
      lappend pins [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set bbox [$bterm getBBox]
      lappend pins [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    }
    $net clearGuides
    foreach key [dict keys $guides] {
      lassign $key layer via_layer x1 y1 x2 y2
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect $x1 $y1 $x2 $y2] 0]
      if {$guide eq "NULL"} {
        error "No guide $key for the clock net $net_name"
      }
      foreach {px py} $pins {
        if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
          $guide setIsConnectedToTerm 1
          break
        }
      }
      incr total
    }
  }
  puts "Guides made from the wires of [expr {[llength $net_names] - [llength $unrouted]}] clock nets: $total; [llength $unrouted] without a wire keep their guides ([lrange $unrouted 0 9])"
}

proc hold_clock_nets {clock_wires} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set boxes 0
  foreach net_name [dict keys $clock_wires] {
    set net [$block findNet $net_name]
    if {[llength [$net getSWires]]} {
      error "The clock net $net_name already has a special wire"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [dict get $clock_wires $net_name] {
      lassign $shape kind name
      if {$kind eq "RECT"} {
        lassign [lrange $shape 2 5] x1 y1 x2 y2
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
        set box [odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 COREWIRE $direction]
      } elseif {$kind eq "TECH_VIA"} {
        set box [odb::dbSBox_create $swire [$tech findVia $name] [lindex $shape 2] [lindex $shape 3] COREWIRE]
      } else {
        set box [odb::dbSBox_create $swire [$block findVia $name] [lindex $shape 2] [lindex $shape 3] COREWIRE]
      }
      if {$box eq "NULL"} {
        error "No special shape for $shape of the clock net $net_name"
      }
      incr boxes
    }
    # The router would read the held nets' guides and stop (DRT-0218), since a special net's pins
    # are not routed: the guides are kept aside and put back on release
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    set ::held_guides($net_name) $guides
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      error "The clock net $net_name still has its wire while the router runs"
    }
    $net setSpecial
  }
  # With special nets among the instances' pins, the router crashed after routing while it wrote
  # the access points back (dbITerm::setAccessPoint), on the access points stored by the route stage.
  # They are cleared, and the router computes every instance's pin access again.
  set max_index -1
  set masters [dict create]
  foreach inst [$block getInsts] {
    set max_index [expr {max($max_index, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach master [dict values $masters] {
    for {set index 0} {$index <= $max_index} {incr index} {
      $master clearPinAccess $index
    }
  }
  puts "Pin access cleared for the router ([dict size $masters] masters, indices up to $max_index)"
  puts "Clock nets held as special nets for the router: [dict size $clock_wires] ($boxes shapes)"
}

proc release_clock_nets {clock_wires} {
  set block [ord::get_db_block]
  foreach net_name [dict keys $clock_wires] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide $::held_guides($net_name) {
      lassign $guide layer via_layer box congested connected jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $connected
      $guide setIsJumper $jumper
    }
  }
  puts "Clock nets made regular again: [dict size $clock_wires]"
}

# The clock nets' wires are detached while the global and detailed routers run
# The incremental global route destroys the wire of every net that repair touched: in the run of
# aabe004 it destroyed five clock wires (clock_trunk_5_net, clock_branch_u_sector2_0_net and three
# dclk2 leaf nets) whose cells repair had resized and the script had restored, which is how the run
# of ae93f8e lost clock_trunk_5_net. The router also destroys a special net's wire when it writes
# its result. Each wire is therefore detached from its net ahead of the global route and attached
# again after the detailed route.
proc park_clock_wires {clock_wires} {
  set block [ord::get_db_block]
  foreach net_name [dict keys $clock_wires] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "The clock net $net_name lost its wire before the route"
    }
    $wire detach
    set ::parked_wires($net_name) $wire
  }
  puts "Clock wires detached for the routers: [dict size $clock_wires]"
}

proc attach_clock_wires {clock_wires} {
  set block [ord::get_db_block]
  set changed 0
  foreach net_name [dict keys $clock_wires] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      error "The clock net $net_name has a new wire from the routers"
    }
    $::parked_wires($net_name) attach $net
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_shapes $wire] ne [dict get $clock_wires $net_name]} {
      puts "The wire of the clock net $net_name changed"
      incr changed
    }
  }
  if {$changed} {
    error "$changed clock nets' wires changed under the routers, which were to keep them as routed"
  }
  puts "Clock wires attached again: [dict size $clock_wires], every wire as before"
}

# Split the clock nets into those that the router holds and those that it routes as regular nets
# With eco_hold_clocks every clock net is held. With eco_clock_guides (every session) only the nets
# of the trunk and branches, which carry the tree's non-default rule, are held. Left regular in the
# slow session of the 56e974b run, the router rerouted clock_branch_u_sector*_2_net into the
# partitions' edges (8 Metal4 shorts with u_sector0 to u_sector3, and clock_branch_u_sector3_2_net
# open at u_sector3/dclk, on a copy of that top taken to sign-off) with 0 markers of its own; in
# later sessions, rerouted, they stopped the router with DRT-0206 (dclk_root,
# clock_branch_u_sector3_2_net and clock_branch_sample_0_net in the make signoff run of 7a37ac3,
# clock_branch_u_sector3_2_net again with guides from its wire on the copy), while the held leaf nets were where the markers stood that the router
# could not clear (Metal2 shorts and spacing in the runs of 7c1bf83 and 306916a).
proc split_clock_wires {clock_wires} {
  global eco_hold_clocks eco_clock_guides
  set block [ord::get_db_block]
  set held [dict create]
  set free [dict create]
  dict for {net_name shapes} $clock_wires {
    if {$eco_hold_clocks || ($eco_clock_guides && [[$block findNet $net_name] getNonDefaultRule] ne "NULL")} {
      dict set held $net_name $shapes
    } else {
      dict set free $net_name $shapes
    }
  }
  return [list $held $free]
}

# Pins over the slew limit, from report_check_types; a line that does not parse stops the script
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "Unread line in the slew report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Size down the buffers and inverters of 4 and more that a register drives, since the kit has no
# larger register. In the trial top of ca92a09, g_sector_if[1].u_sector_if/sinr[0]_reg
# (sg13g2_sdfrbpq_2) drove sinr[12] across the west region into u_predictor/wire1752
# (sg13g2_buf_8) with 1.005 ns of slew against 1.0 through every round.
proc lighten_register_loads {register clock_cells} {
  set db [ord::get_db]
  set lightened 0
  foreach output [$register getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $clock_cells [$inst getName]] || [dict exists $::slew_sized [$inst getName]]
          || ![regexp {^(sg13g2_(buf|inv))_([0-9]+)$} $master -> family kind size] || $size < 4} continue
      set smaller ${family}_[expr {$size / 2}]
      if {[$db findMaster $smaller] eq "NULL"} continue
      puts "Slew: [$inst getName] from $master to $smaller, a load of register [$register getName]"
      $inst swapMaster [$db findMaster $smaller]
      dict set ::slew_sized [$inst getName] down
      incr lightened
    }
  }
  return $lightened
}

# Size up the cell that drives each net with a pin over the slew limit, one drive strength a pass
# The nets keep their extracted wires, so each pass is judged as sign-off judges it. Cells on clock
# nets and the partitions are left alone, and a register's large loads are sized down instead.
proc size_slew_drivers {clock_cells} {
  # A cell sized down is not sized up again, nor one sized up down, so that no pass undoes another
  set ::slew_sized [dict create]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dont_use [split $::env(DONT_USE_CELLS)]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set sized 0
    set violators [slew_violators]
    set drivers [dict create]
    foreach pin $violators {
      set inst_name [file dirname $pin]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [file tail $pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [[$other getInst] getName] 1
        }
      }
    }
    foreach inst_name [dict keys $drivers] {
      set inst [$block findInst $inst_name]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        incr sized [lighten_register_loads $inst $clock_cells]
        continue
      }
      if {[dict exists $clock_cells $inst_name]
          || ([dict exists $::slew_sized $inst_name] && [dict get $::slew_sized $inst_name] eq "down")} continue
      if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]
          || [regexp {^sg13g2_(s?df|dl|s?lgcp|antenna|fill|decap|tie)} $master]} continue
      set next ""
      foreach candidate {1 2 4 8 16} {
        set name ${family}_$candidate
        if {$candidate > $size && $name ni $dont_use && [$db findMaster $name] ne "NULL"} {
          set next $name
          break
        }
      }
      if {$next eq ""} continue
      puts "Slew: $inst_name from $master to $next"
      $inst swapMaster [$db findMaster $next]
      dict set ::slew_sized $inst_name up
      incr sized
    }
    puts "Slew pass $pass: [llength $violators] pins over the limit, $sized drivers sized up"
    if {!$sized} break
  }
}

# Split each net with a pin over the slew limit whose driver has no larger size
# Sizing mends a slew only while the driver has a larger size. In the bb59655 trial, net845 of the
# rst_dclk_n tree ran 3.06 mm along the south channel from fanout848 (sg13g2_buf_16, at x = 143 um)
# to fanout807 (x = 2,608 um) and fanout845 (x = 3,205 um): sign-off read 1.128 and 1.195 ns at their
# inputs against 1.0, and neither the slew passes nor the pin-slew passes (which then sized fanout807
# up, loading the net further) could mend it. A repeater halfway along the straight line from the
# driver to the farthest load takes every load farther from the driver than itself, so that each of
# the two nets has about half of the length. The step runs after the pin-slew passes, so that it
# judges the loads that they leave; registers, partitions and clock cells are not such drivers (see
# lighten_register_loads and buffer_partition_outputs), and antenna diodes stay on the driver's net.
proc split_slew_nets {master clock_cells} {
  global split_buffer_count
  if {![info exists split_buffer_count]} {
    set split_buffer_count 0
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dont_use [split $::env(DONT_USE_CELLS)]
  set nets [dict create]
  foreach pin [slew_violators] {
    set inst_name [file dirname $pin]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  set split 0
  foreach net_name [dict keys $nets] {
    set net [dict get $nets $net_name]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      puts "Split: $net_name has no single cell driver, left alone"
      continue
    }
    set driver [lindex $drivers 0]
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[dict exists $clock_cells [$driver_inst getName]] || [[$driver_inst getMaster] isBlock]
        || [regexp {^sg13g2_(s?df|dl|s?lgcp)} $driver_master]} {
      puts "Split: $net_name is driven by [$driver_inst getName] ($driver_master), left to the other passes"
      continue
    }
    # A driver with a larger size is left to the slew passes
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $driver_master -> family size]} {
      puts "Split: $net_name is driven by $driver_master, which the ECO does not size"
      continue
    }
    set larger 0
    foreach candidate {1 2 4 8 16} {
      if {$candidate > $size && "${family}_$candidate" ni $dont_use && [$db findMaster ${family}_$candidate] ne "NULL"} {
        set larger 1
      }
    }
    if {$larger} {
      puts "Split: $net_name has a driver ($driver_master) that can be sized, left to the slew passes"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    if {!$found} {
      error "split_slew_nets: no location for the driver of $net_name"
    }
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "split_slew_nets: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $iterm $x $y $distance]
      if {$distance > $farthest} {
        set farthest $distance
        set fx $x
        set fy $y
      }
    }
    if {$farthest == 0} {
      puts "Split: $net_name has no load away from its driver"
      continue
    }
    set bx [expr {($dx + $fx) / 2}]
    set by [expr {($dy + $fy) / 2}]
    set reach [expr {abs($bx - $dx) + abs($by - $dy)}]
    set moved {}
    foreach load $loads {
      lassign $load iterm x y distance
      if {$distance <= $reach || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        error "split_slew_nets: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend moved $pin
    }
    set index [incr split_buffer_count]
    set buffer_name split_slew_$index
    insert_buffer -buffer_cell $master -load_pins $moved -location [list [in_microns $bx] [in_microns $by]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "Split: %s (driver %s, %s, %.0f um to its farthest load) gets %s %s at (%.1f, %.1f) for %d of %d loads" \
      $net_name [$driver_inst getName] $driver_master [in_microns $farthest] $master $buffer_name \
      [in_microns $bx] [in_microns $by] [llength $moved] [llength $loads]]
    incr split
  }
  puts "Split: [dict size $nets] nets over the slew limit, $split split"
  return $split
}

# Size up each gate that an antenna violation names, until its gate area brings the ratio under the rule
# Repair diodes cannot mend a gate on a long wire of a low metal when the router joins them only on a
# higher one. In the trial top of 6ef8145's configuration, net891 ran 1,075 um on Metal2 up the
# channel between u_sector0 and u_sector1 to wire3804/A (sg13g2_buf_8, 0.7254 um2 of gate): Metal2
# ratio 296.94 against 200, with three diodes on the net, after three diode rounds in each of the route
# and ECO stages; rerouting the net alone gave the same wire. The 2127b00 run failed sign-off on such
# a net (net3763 at wire1201/A, 301.42). The gate areas are the kit LEF's (ANTENNAGATEAREA), and the
# new size keeps 10% under the rule on the same wire. Clock cells, registers and partitions are left
# alone; a gate that no size mends is reported and left to the diode rounds.
proc size_antenna_gates {report clock_cells} {
  global platform_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dont_use [split $::env(DONT_USE_CELLS)]
  # Gate area of each cell's input pins, from the kit LEF
  set file [open $platform_dir/lef/sg13g2_stdcell.lef]
  set lef [read $file]
  close $file
  set gate_area [dict create]
  set macro ""
  set pin ""
  foreach line [split $lef "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $macro ne "" && $pin ne ""} {
      dict set gate_area $macro/$pin $area
    }
  }
  check_antennas -report_file $report
  set file [open $report]
  set text [read $file]
  close $file
  # The worst ratio over its rule at each violating pin
  set factors [dict create]
  set pin_name ""
  set ratio 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[regexp {ratio:\s+([0-9.]+)\s*$} $line -> value]} {
      set ratio $value
      continue
    }
    if {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required] && $pin_name ne "" && $required > 0} {
      set factor [expr {$ratio / $required}]
      if {![dict exists $factors $pin_name] || $factor > [dict get $factors $pin_name]} {
        dict set factors $pin_name $factor
      }
    }
  }
  set sized {}
  dict for {pin_name factor} $factors {
    set inst_name [file dirname $pin_name]
    set pin [file tail $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [dict exists $clock_cells $inst_name] || [[$inst getMaster] isBlock]} {
      puts "Antenna: $pin_name (ratio [format %.2f $factor] times the rule) is not a gate that the ECO sizes"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]
        || [regexp {^sg13g2_(s?df|dl|s?lgcp|antenna|fill|decap|tie)} $master]
        || ![dict exists $gate_area $master/$pin]} {
      puts "Antenna: $pin_name on $master is not a gate that the ECO sizes"
      continue
    }
    set need [expr {[dict get $gate_area $master/$pin] * $factor * 1.1}]
    set next ""
    foreach candidate {1 2 4 8 16} {
      set name ${family}_$candidate
      if {$candidate > $size && $name ni $dont_use && [$db findMaster $name] ne "NULL"
          && [dict exists $gate_area $name/$pin] && [dict get $gate_area $name/$pin] >= $need} {
        set next $name
        break
      }
    }
    if {$next eq ""} {
      # No size of the gate has the area: a buffer beside the pin takes the long wire on its input
      # The 1210d82 run's top failed sign-off on slot_data[97], whose Metal3 wire reached
      # u_output/_0937_/A2 (sg13g2_a22oi_1) at 336.27 against 200; no sg13g2_a22oi has the
      # 0.454 um2 of gate that it needed, and 18 diodes on the net did not mend it.
      set buffer_master ""
      foreach candidate {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        if {$candidate ni $dont_use && [dict exists $gate_area $candidate/A]
            && [dict get $gate_area $candidate/A] >= $need} {
          set buffer_master $candidate
          break
        }
      }
      if {$buffer_master eq ""} {
        puts "Antenna: no size of $family and no buffer gives $pin_name [format %.3f $need] um2 of gate"
        continue
      }
      set iterm [$inst findITerm $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set index [llength [$block getInsts]]
      set buffer_name antenna_buffer_$index
      insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin_name] \
        -location [list [in_microns $x] [in_microns $y]] -buffer_name $buffer_name \
        -net_name ${buffer_name}_net
      puts [format "Antenna: %s gets %s %s ahead of it (ratio %.2f times the rule, gate %.4f um2)" \
        $pin_name $buffer_master $buffer_name $factor [dict get $gate_area $buffer_master/A]]
      lappend sized $buffer_name
      continue
    }
    puts [format "Antenna: %s from %s to %s (ratio %.2f times the rule, gate %.4f to %.4f um2)" \
      $inst_name $master $next $factor [dict get $gate_area $master/$pin] [dict get $gate_area $next/$pin]]
    $inst swapMaster [$db findMaster $next]
    lappend sized $inst_name
  }
  puts "Antenna: [dict size $factors] violating pins, [llength $sized] gates sized up"
  return $sized
}

# Buffer each partition output whose net has a pin over the slew limit
# The top cannot size a partition's output driver. In a trial of the slow session on the release 2.0
# run's routed top, sizing reached 2 of the drivers of the 59 pins over 0.9 ns; most of the rest
# hang on partition outputs, such as u_sector0/slot_data[13] (1.05 ns extracted, on its net to
# u_output). A buffer of the largest size beside the pin drives the net's loads; the partition pin
# then drives only the short net to it, so the buffer's own size does not rest on a wire estimate.
proc buffer_partition_outputs {limit master} {
  global partition_buffer_count
  if {![info exists partition_buffer_count]} {
    set partition_buffer_count 0
  }
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set sta_net [get_nets [$net getName]]
      if {[llength $sta_net] != 1} {
        error "buffer_partition_outputs: no timing net for [$net getName]"
      }
      set worst 0.0
      foreach pin [get_pins -of_objects $sta_net] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $limit} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "buffer_partition_outputs: no location for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend nets [list $sta_net [in_microns $x] [in_microns $y] $worst [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach item $nets {
    lassign $item sta_net x y worst pin
    set index [incr partition_buffer_count]
    insert_buffer -buffer_cell $master -net $sta_net -location [list $x $y] \
      -buffer_name partition_out_$index -net_name partition_out_${index}_net
    puts [format "Partition output %s: %.3f ns at its net's worst pin, buffered by %s" $pin $worst $master]
  }
  puts "Partition outputs buffered: [llength $nets]"
}

# Count the clock wires that the router changed, when the clock nets are left regular
proc report_clock_wire_changes {clock_wires} {
  set block [ord::get_db_block]
  set changed {}
  foreach net_name [dict keys $clock_wires] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire eq "NULL"} {
      error "The clock net $net_name has no wire after the route"
    }
    if {[wire_shapes $wire] ne [dict get $clock_wires $net_name]} {
      lappend changed $net_name
    }
  }
  puts "Clock wires changed by the router: [llength $changed] of [dict size $clock_wires] ([lrange $changed 0 9])"
}

proc report_state {name} {
  global out corner
  write_slack_summary $name
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${name}_drv.rpt
  puts [exec head -30 $out/${name}_drv.rpt]
  set delay [expr {$corner eq "fast" || $corner eq "typ" ? "min" : "max"}]
  report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/${name}_timing.rpt
}

# Time the routed top as sign-off does
set block [ord::get_db_block]

# Record the clock nets' wires
# In the run of ae93f8e the clock nets were dont-touch and never rerouted by the script, yet the
# router ripped up clock_trunk_5_net and four clock branch nets beside the ECO's new wires and left
# them open (sign-off parasitics), and in the typical shift session it stopped with DRT-0206
# (checkConnectivity) on clock_branch_centre_2_net.
set clock_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  dict set clock_wires [$net getName] [wire_shapes [$net getWire]]
}
puts "Clock nets with a routed wire: [dict size $clock_wires]"
set clock_cells [clock_network_cells]
set families [register_families $clock_cells]
puts "Cells on clock nets: [dict size $clock_cells]; register families kept at their sizes: $families"
foreach family $families {
  set_dont_use [get_lib_cells */${family}_*]
}
read_corner_parasitics $out/$source.spef
report_state ${tag}_before

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set name ${tag}_$round
  puts "ECO ($corner, $mode): round $round of $eco_rounds"

  # Record the clock wires again at each round after the first
  # In the make signoff run of 01a72a0 the second slow round compared the clock wires with the
  # first round's starting shapes and stopped, after the first round's route had rewritten them.
  # Held wires change too: the extraction at the end of a round orders every wire again, which
  # splits and merges its segments without moving a shape. In the make signoff run of 56e974b the
  # typical shift session, with every clock net held, stopped at the start of its second round on
  # all 326 clock wires (on a copy of that top, 326 wires read differently after extract_parasitics,
  # and 139 even with their shapes sorted).
  if {$round > 1} {
    set clock_wires [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
      dict set clock_wires [$net getName] [wire_shapes [$net getWire]]
    }
    puts "Clock wires recorded again: [dict size $clock_wires]"
  }

  # Open the global routes for incremental repair
  # The resizer crashes in the router's callback on a freshly read routed database unless incremental
  # routing is started before the first edit.
  remove_fillers
  set before [instance_signatures]
  set nets_before [net_signatures]
  protect_clock_network 1
  global_route -start_incremental

  if {$mode eq "shift"} {
    # Shift hold where it is missed
    repair_timing -hold -hold_margin $eco_shift_hold_margin -verbose
  } elseif {$corner eq "slow"} {
    # Every slow round sizes cells and swaps pins, and adds only buffers beside partition outputs
    # (buffer_partition_outputs) and hold delay cells, so that every net that it leaves has been
    # extracted
    # Until release 2.0 the rounds before the last ran repair_design and a setup repair with a
    # bounded number of buffers. In the release 2.0 run (5acf194) that repair_design added 60 buffers
    # judged without wires, among them two sg13g2_buf_1 (wire4295, wire4296) at the heads of the
    # 0.41 and 0.47 pF register-bus nets to u_sector3; once extracted they gave 2.6 and 3.0 ns of slew
    # and setup of -1.665 ns (4 endpoints), where the routed top had read +0.137 ns at dclk. The
    # misses that the round found there (13 pins up to 1.06 ns of slew, setup -0.155 ns at dclk4)
    # sizing and pin swaps alone mend: the same round's setup repair cleared dclk4 by pin swaps.
    # The resizer judges the nets that it creates without wires (EST-0027, wire load models). In the
    # make signoff run of 56e974b the second round's repair_design put an sg13g2_buf_1 (wire3948) at
    # the head of a 1.2 mm scan-enable net to u_sample, and sign-off read 2.26 ns at its sinks.
    # Sized to 0.9 ns against the SDC's 1.0 ns, so that the reroute of the sized cells' nets keeps
    # them under the limit
    set_max_transition 0.9 [current_design]
    # The partitions' rst_n pins are held to eco_partition_reset_slew. A partition's view gives rst_n one
    # scalar setup (recovery) time, taken with the sg13g2_buf_4 that the partition's constraints
    # put on its inputs, so the top's signoff cannot see that a slow edge at the pin slows the
    # partition's reset tree. In flat timing of the ae13c2b run, u_clocks/released_reg to
    # u_sector3/u_walsh/ring[691]_reg/RESET_B missed recovery by 0.190 ns (32 endpoints), with
    # 0.467 ns at u_sector3/rst_n from fanout875 (sg13g2_buf_1, 9 loads).
    buffer_partition_outputs 0.9 sg13g2_buf_16
    size_slew_drivers $clock_cells
    size_pin_drivers [get_pins u_sector*/rst_n] $eco_partition_reset_slew $clock_cells
    split_slew_nets sg13g2_buf_16 $clock_cells
    size_antenna_gates $out/${name}_antenna_gates.rpt $clock_cells
    set_max_transition 1.0 [current_design]
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning -verbose
    # Hold at the slow corner where it is missed
    # In the release 2.0 run the routed top read hold -0.262 ns at the slow corner into
    # u_sample/pair_valid_reg from smp_valid: the lone register tap of the sample branch (28 pad
    # buffers) arrived 0.72 ns later once routed than on the tree stage's estimate. The fast session
    # repairs only the fast corner. The delay cells go on the data pins, on short local nets.
    repair_timing -hold -hold_margin 0.0 -setup_margin $eco_setup_margin -verbose
  } else {
    # Hold where it is missed or within the session's margin
    repair_timing -hold -hold_margin $eco_fast_hold_margin -verbose
  }

  # Restore the size of any cell on a clock net that repair changed, so that no clock net moves
  set restored 0
  foreach inst_name [dict keys $clock_cells] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![dict exists $before $inst_name]} continue
    set old_master [lindex [dict get $before $inst_name] 0]
    if {[[$inst getMaster] getName] ne $old_master} {
      puts "Restoring $inst_name to $old_master from [[$inst getMaster] getName]"
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      incr restored
    }
  }
  puts "ECO ($corner, $mode, round $round): $restored cells on clock nets restored to their sizes"

  # Collect the changed instances
  set after [instance_signatures]
  lassign [changed_instances $before $after] resized reconnected removed
  puts "ECO ($corner, $mode, round $round): [llength $resized] resized or added, [llength $reconnected] reconnected, [llength $removed] removed"
  write_changes_report $out/${name}_changes.rpt $before $after $resized $reconnected $removed

  # A round that changed nothing ends the session. The first session writes 7_eco all the same, so
  # that the stage always has its database.
  set changed [expr {[llength $resized] + [llength $reconnected] + [llength $removed]}]
  if {!$changed && ($round > 1 || $source eq "7_eco")} {
    protect_clock_network 0
    park_clock_wires $clock_wires
    global_route -end_incremental
    attach_clock_wires $clock_wires
    puts "ECO ($corner, $mode): round $round changed nothing, so the session ends"
    break
  }

  # Legalize only the changed cells
  legalize_changed $resized

  # Reroute the nets whose pins changed and every net on a changed cell, clock nets apart
  # Rerouting only the nets whose own pins changed (ae93f8e) kept the other nets of reconnected cells
  # in the south channel, and 49 new nets then went round a partition through the north channel
  # (up to 5 mm for a 0.4 mm connection): slews up to 7.2 ns. With every net on a changed cell free
  # to move, as in the first run, the incremental global route has the room that it needs.
  set nets_after [net_signatures]
  set touched [dict create]
  set changed_pins [dict create]
  foreach net_name [dict keys $nets_after] {
    if {![dict exists $nets_before $net_name] || [dict get $nets_before $net_name] ne [dict get $nets_after $net_name]} {
      dict set touched $net_name 1
      dict set changed_pins $net_name 1
    }
  }
  # A partition that a new output buffer reconnects keeps its other nets' wires: only the nets whose
  # pins changed are rerouted there (a trial that freed every net on the reconnected partitions
  # rerouted 934 nets for 18 buffers)
  foreach inst_name [concat $resized $reconnected] {
    if {[[[$block findInst $inst_name] getMaster] isBlock]} continue
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  set reroute {}
  set kept_clock 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      if {[dict exists $changed_pins $net_name]} {
        error "The ECO changed the pins of the clock net $net_name, which it was to leave as routed"
      }
      incr kept_clock
      continue
    }
    lappend reroute $net
  }
  puts "ECO ($corner, $mode, round $round): $kept_clock clock nets on changed cells keep their wires"
  protect_clock_network 0
  foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO ($corner, $mode, round $round): rerouting [llength $reroute] nets"

  # A leaf clock net that lost its wire in the repair is routed again as a regular net
  # In the make signoff run of 5acf194 the second slow round stopped here on
  # clknet_3_2__leaf_dclk4_sector[0], which had its wire when the round began and no changed cell
  # on it. A leaf net carries no non-default rule and is routed as a regular net in any case
  # (eco_clock_guides); a net of the trunk or a branch still stops the script.
  foreach net_name [dict keys $clock_wires] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} continue
    if {!$eco_clock_guides || [$net getNonDefaultRule] ne "NULL"} {
      error "The clock net $net_name lost its wire before the route"
    }
    puts "ECO ($corner, $mode, round $round): the leaf clock net $net_name lost its wire in the repair and is routed again"
    dict unset clock_wires $net_name
  }

  # Route the touched nets
  park_clock_wires $clock_wires
  global_route -end_incremental -congestion_report_file $out/${name}_congestion.rpt

  # Route the nets without wires globally again, from the wires that stand now
  # The incremental global route counts the routed top's wires as taken, its rerouted nets' own old
  # wires among them, since they stood when it started. In the make signoff run of 103c4d7 it sent
  # 66 of 1,292 nets round the partitions through the north channel (u_output/net2589: 8.2 mm for
  # 0.5 mm), with slews up to 10 ns and setup -5.490 ns. A probe on 6_final that cleared the guides
  # of the nets without wires and ran global_route again, with the clock wires attached, left no
  # such net: guides of 427,579 um in all against 591,825 um, no overflow, 13 seconds.
  attach_clock_wires $clock_wires
  set regrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    $net clearGuides
    incr regrouted
  }
  puts "ECO ($corner, $mode, round $round): global route again for $regrouted nets without wires"
  global_route -congestion_iterations 50 -congestion_report_file $out/${name}_congestion_again.rpt -verbose
  # The clock nets that the router holds, and those that it may move within guides from their wires
  lassign [split_clock_wires $clock_wires] held_wires free_wires
  puts "ECO ($corner, $mode, round $round): [dict size $held_wires] clock nets held, [dict size $free_wires] regular"
  if {[dict size $held_wires]} {
    park_clock_wires $held_wires
  }
  set drc_report $out/${name}_drc.rpt
  set detail_args [list -output_drc $drc_report -or_seed 42 -verbose 1]
  if {[info exists detailed_route_iterations]} {
    lappend detail_args -droute_end_iter $detailed_route_iterations
  }
  if {[llength $reroute]} {
    if {[dict size $held_wires]} {
      hold_clock_nets $held_wires
    }
    if {$eco_clock_guides && [dict size $free_wires]} {
      guides_from_wires [dict keys $free_wires]
    }
    detailed_route {*}$detail_args
    # Repair antennas on the new wires
    for {set antenna_round 1} {$antenna_round <= $antenna_iterations && [check_antennas]} {incr antenna_round} {
      puts "Antenna repair after the ECO route, round $antenna_round"
      repair_antennas -iterations 1
      if {$eco_clock_guides && [dict size $free_wires]} {
        guides_from_wires [dict keys $free_wires]
      }
      detailed_route {*}$detail_args
    }
    if {[dict size $held_wires]} {
      release_clock_nets $held_wires
    }
  }
  if {[dict size $held_wires]} {
    attach_clock_wires $held_wires
  }
  if {[dict size $free_wires]} {
    report_clock_wire_changes $free_wires
  }
  check_antennas -report_file $out/${name}_antennas.rpt

  # The clock network must have kept its pins. An antenna diode on a clock net is allowed (the held
  # clock nets should get none); any other new or lost pin on a clock net is a fault here.
  set nets_now [net_signatures]
  set clock_diodes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set net_name [$net getName]
    if {![dict exists $nets_before $net_name]} {
      error "The clock net $net_name is new after the ECO"
    }
    set old_pins [dict get $nets_before $net_name]
    set new_pins [dict get $nets_now $net_name]
    if {$old_pins eq $new_pins} continue
    foreach pin $new_pins {
      if {$pin in $old_pins} continue
      set inst [$block findInst [file dirname $pin]]
      if {$inst ne "NULL" && [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        puts "Antenna diode $pin added to the clock net $net_name"
        incr clock_diodes
      } else {
        error "The clock net $net_name gained the pin $pin in the ECO"
      }
    }
    foreach pin $old_pins {
      if {$pin ni $new_pins} {
        error "The clock net $net_name lost the pin $pin in the ECO"
      }
    }
  }
  puts "ECO ($corner, $mode, round $round): clock nets kept their pins, with $clock_diodes antenna diodes added"

  # Fill the empty sites
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  report_design_area

  set markers [marker_count $block]
  puts "Router markers: $markers"

  # Write the layout and the netlist ahead of extraction
  write_checkpoint 7_eco
  puts "Writing $out/7_eco.def"
  write_def $out/7_eco.def
  puts "Writing $out/7_eco.v"
  write_verilog -remove_cells $fill_cells $out/7_eco.v

  # Extract the checkpoint in a session of its own, since extraction orders the wires of the
  # database that it reads (flow/extract_top.tcl), and time the patched top
  puts "Extracting $out/7_eco.odb"
  exec env EXTRACT_DB=$out/7_eco.odb EXTRACT_SPEF=$out/7_eco.spef \
    openroad -no_init -exit -threads $::env(NUM_THREADS) -log $out/${name}_extract.log \
    flow/extract_top.tcl >@ stdout 2>@ stderr
  read_corner_parasitics $out/7_eco.spef
  report_state $name
  set file [open $out/${name}_slack.rpt a]
  puts $file "Router markers: $markers"
  close $file

  if {!$changed} {
    puts "ECO ($corner, $mode): round $round changed nothing, so the session ends"
    break
  }
}

# The fast func session hands shift hold to sessions of their own, at the typical and the fast corner,
# since sign-off times shift at each corner and the hclk and dclk trees differ most in shift
if {$mode eq "func" && $corner eq "fast"} {
  foreach shift_corner {typ fast} {
    puts "Starting the shift hold session at the $shift_corner corner"
    exec env CORNERS=$shift_corner ECO_MODE=shift ECO_SOURCE=7_eco \
      openroad -no_init -exit -threads $::env(NUM_THREADS) -log $out/7_eco_${shift_corner}_shift.log \
      flow/eco_top.tcl >@ stdout 2>@ stderr
  }
}
