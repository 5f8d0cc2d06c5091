# Skew of the dclk family's register pairs by class: top (T) or partition (P) at each end
# An analysis aid beside clock_check.tcl, with its skew over the paths that it finds (20 to each
# endpoint; the named registers' extra paths are left out): uncertainty zeroed, both arrivals from
# the pins and the common-path pessimism from the path's own required time. For each pair of
# clocks, check and class it prints the largest and smallest skew with its pair. Run it as the
# clock check is run:
#   MODE=func CORNER=slow sta -no_init -exit scripts/skew_classes.tcl
# SKEW_CLASS=unit classes each register by its first hierarchy level instead, and SKEW_SHOWN
# leaves out the classes whose skews all lie within that many ns of zero.
source scripts/flat_design.tcl
set class_by [setting SKEW_CLASS partition]
set shown [setting SKEW_SHOWN 0]
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks dclk] period]
proc cls {name} {
  if {$::class_by eq "unit"} {
    return "[lindex [split $name /] 0]|"
  }
  return [expr {[string match u_sector* $name] ? "P" : "T"}]
}
foreach {launch capture} {dclk dclk dclk2 dclk2 dclk4 dclk4 dclk dclk2 dclk2 dclk dclk dclk4 dclk4 dclk} {
 foreach {check pd} {setup max hold min} {
  set stats {}
  set items {}
  foreach pe [find_timing_paths -path_delay $pd -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [[[$pe path] start_path] pin]
    if {[$start is_top_level_port] || [[$pe pin] is_top_level_port]} continue
    lappend items [list [get_full_name [$start instance]] [get_full_name [[$pe pin] instance]] [expr {[$pe margin]*1e9}] [expr {[$pe data_required_time]*1e9}]]
  }
  foreach it $items {
    lassign $it ln cn margin req
    set lp [get_pins -quiet [list $ln/CLK $ln/A_CLK]]; set cp [get_pins -quiet [list $cn/CLK $cn/A_CLK]]
    if {$lp eq "" || $cp eq ""} continue
    if {[string match *lgcp* [get_property [get_cells $cn] ref_name]]} continue
    if {$check eq "setup"} {
      set la [get_property $lp arrival_max_rise]; set ca [get_property $cp arrival_min_rise]
      set off [expr {$req+$margin-$ca}]; set edge [expr {round($off/$period)*$period}]; set pess [expr {$off-$edge}]
      set skew [expr {$la-$ca-$pess}]
    } else {
      set la [get_property $lp arrival_min_rise]; set ca [get_property $cp arrival_max_rise]
      set off [expr {$req-$margin-$ca}]; set edge [expr {round($off/$period)*$period}]; set pess [expr {$edge-$off}]
      set skew [expr {$ca-$pess-$la}]
    }
    set k "[cls $ln][cls $cn]"
    if {![dict exists $stats $k]} { dict set stats $k [list $skew "$ln $cn" $skew "$ln $cn"] }
    lassign [dict get $stats $k] mx mxp mn mnp
    if {$skew > $mx} {set mx $skew; set mxp "$ln $cn"}
    if {$skew < $mn} {set mn $skew; set mnp "$ln $cn"}
    dict set stats $k [list $mx $mxp $mn $mnp]
  }
  dict for {k v} $stats { lassign $v mx mxp mn mnp; if {$mx < $shown && $mn > -$shown} continue; puts [format "CLS %s-%s %s %s max %.3f (%s) min %.3f (%s)" $launch $capture $check $k $mx $mxp $mn $mnp] }
 }
}
