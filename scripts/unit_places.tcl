# ============================================================================
# unit_places.tcl
# Flop centroids and spread per unit of a placed database
# ============================================================================

# Environment: HGE_DATABASE (.odb), HGE_REPORT (output file)
read_db $::env(HGE_DATABASE)
set block [ord::get_db_block]

set units {
  u_binner binner u_issue issue u_axi_read axi_read u_out out u_regs regs
  u_cfg_bridge cfg_bridge
}
foreach lane {0 1} {
  foreach part {scale tag_check lookup_queue refill line_read interp} {
    lappend units "g_lane\[$lane\].u_lane.$part" "lane$lane.$part"
  }
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set xs [dict create]
set ys [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {prefix label} $units {
    if {[string first "$prefix." $name] == 0} {
      lassign [$inst getLocation] x y
      dict lappend xs $label [ord::dbu_to_microns $x]
      dict lappend ys $label [ord::dbu_to_microns $y]
      break
    }
  }
}

set out [open $::env(HGE_REPORT) w]
puts $out [format "%-20s %6s %8s %8s %17s %17s" unit flops "x (um)" "y (um)" "x 10-90%" "y 10-90%"]
foreach {prefix label} $units {
  if {![dict exists $xs $label]} {
    puts $out [format "%-20s %6d" $label 0]
    continue
  }
  set x [dict get $xs $label]
  set y [dict get $ys $label]
  set count [llength $x]
  set mean_x [expr {[tcl::mathop::+ {*}$x] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$y] / $count}]
  puts $out [format "%-20s %6d %8.1f %8.1f %8.1f-%-8.1f %8.1f-%-8.1f" $label $count $mean_x $mean_y \
    [percentile $x 0.1] [percentile $x 0.9] [percentile $y 0.1] [percentile $y 0.9]]
}

puts $out ""
puts $out "Macros"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "%-48s %8.1f %8.1f %8.1f %8.1f %s" [string map {\\ {}} [$inst getName]] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}
close $out
puts "unit places written to $::env(HGE_REPORT)"
