# ============================================================================
# spare_cells.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

read_db $::env(HGE_INPUT)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------

# The library has no MUX2, so a multiplexer is built from the AOI22 and
# the two inverters of one cluster
set cluster_cells {
  INVx2_ASAP7_75t_L    2
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AOI22x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
  SDFHx1_ASAP7_75t_L   1
}
set tie_name      TIELOx1_ASAP7_75t_L
set spare_percent 1.0
set macro_margin  5.0
set edge_margin   4.0

foreach name [concat [dict keys $cluster_cells] $tie_name] {
  if {[$db findMaster $name] eq "NULL"} { error "spare cells: no master $name" }
}
set cluster_size 1
dict for {name count} $cluster_cells { incr cluster_size $count }

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spare cells: [$inst getName] already exists" }
}

# ---------------------------------------------------------------------------
# Cluster count
# ---------------------------------------------------------------------------

# Standard cells without taps and fill
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cell_count
}
set spare_target [expr {$cell_count * $spare_percent / 100.0}]
set target       [expr {max(1, round($spare_target / $cluster_size))}]

# ---------------------------------------------------------------------------
# Keep-out boxes and rows
# ---------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_low    [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list \
    [expr {[$box xMin] / double($dbu) - $macro_margin}] [expr {[$box yMin] / double($dbu) - $macro_margin}] \
    [expr {[$box xMax] / double($dbu) + $macro_margin}] [expr {[$box yMax] / double($dbu) + $macro_margin}]]
}
if {![llength $keep_out]} { error "spare cells: no macros found" }
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Row segments by their lower edge, so that a point finds its row
set rows       [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_low [tcl::mathfunc::min {*}[dict keys $rows]]

proc row_at {x y} {
  global rows row_low row_height
  set start [expr {$row_low + (($y - $row_low) / $row_height) * $row_height}]
  if {![dict exists $rows $start]} { return NULL }
  foreach segment [dict get $rows $start] {
    lassign $segment x0 x1 row
    if {$x >= $x0 && $x < $x1} { return $row }
  }
  return NULL
}

# A cluster takes two rows and about 3 um
proc usable {x y} {
  global keep_out core_left core_low core_right core_top edge_margin dbu row_height
  if {$x < $core_left + $edge_margin || $x > $core_right - $edge_margin} { return 0 }
  if {$y < $core_low + $edge_margin || $y > $core_top - $edge_margin} { return 0 }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  foreach dx [list [expr {-2 * $dbu}] [expr {2 * $dbu}]] {
    foreach dy [list 0 $row_height] {
      if {[row_at [expr {$point_x + $dx}] [expr {$point_y + $dy}]] eq "NULL"} { return 0 }
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# Of the grids with near-square pitch, the one with the fewest usable
# points that still reach the target
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_low}]
set best {}
for {set grid_rows 1} {$grid_rows <= 60} {incr grid_rows} {
  if {[llength $best] && 0.5 * $grid_rows * $grid_rows * $core_width / $core_height > 2 * $target} break
  set pitch_y [expr {$core_height / $grid_rows}]
  for {set grid_columns 1} {$grid_columns <= 120} {incr grid_columns} {
    set pitch_x [expr {$core_width / $grid_columns}]
    if {$pitch_x / $pitch_y < 0.8 || $pitch_x / $pitch_y > 1.25} continue
    set points {}
    for {set j 0} {$j < $grid_rows} {incr j} {
      for {set i 0} {$i < $grid_columns} {incr i} {
        set x [expr {$core_left + ($i + 0.5) * $pitch_x}]
        set y [expr {$core_low + ($j + 0.5) * $pitch_y}]
        if {[usable $x $y]} { lappend points [list $x $y] }
      }
    }
    if {[llength $points] < $target} continue
    if {[llength $points] > 2 * $target} break
    set skew [expr {abs(log($pitch_x / $pitch_y))}]
    if {![llength $best] || [llength $points] < [llength [lindex $best 4]] ||
        ([llength $points] == [llength [lindex $best 4]] && $skew < [lindex $best 5])} {
      set best [list $grid_columns $grid_rows $pitch_x $pitch_y $points $skew]
    }
  }
}
if {![llength $best]} { error "spare cells: no grid reaches $target clusters" }
lassign $best grid_columns grid_rows pitch_x pitch_y points

# ---------------------------------------------------------------------------
# Cluster layout
# ---------------------------------------------------------------------------

# Widest cells first, each into the narrower of two rows, the tie cell
# first in the lower row
set members {}
dict for {name count} $cluster_cells {
  for {set k 0} {$k < $count} {incr k} {
    lappend members [list $name [[$db findMaster $name] getWidth] [expr {$count > 1 ? "_$k" : ""}]]
  }
}
set members [lsort -integer -decreasing -index 1 $members]
set lanes [list [list [list $tie_name [[$db findMaster $tie_name] getWidth] ""]] {}]
set widths [list [[$db findMaster $tie_name] getWidth] 0]
foreach member $members {
  set lane [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset lanes $lane [concat [lindex $lanes $lane] [list $member]]
  lset widths $lane [expr {[lindex $widths $lane] + [lindex $member 1]}]
}

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------

proc short_name {master_name} {
  return [regsub {_ASAP7_75t_.*$} $master_name ""]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} { error "spare cells: no VDD or VSS net" }

set created [dict create]
set cluster 0
set cluster_lines {}
foreach point $points {
  lassign $point x y
  set label     [format spare_%03d $cluster]
  set site_x    [expr {round($x * $dbu)}]
  set lower_row [row_at $site_x [expr {round($y * $dbu)}]]
  set site      [[$lower_row getSite] getWidth]
  set row_y     [[$lower_row getBBox] yMin]

  set tie [odb::dbInst_create $block [$db findMaster $tie_name] "${label}_[short_name $tie_name]"]
  set low [odb::dbNet_create $block "${label}_low"]
  [$tie findITerm L] connect $low

  set insts {}
  for {set lane 0} {$lane < 2} {incr lane} {
    set row_bottom [expr {$row_y + $lane * $row_height}]
    set row        [row_at $site_x $row_bottom]
    set row_x      [[$row getBBox] xMin]
    set left       [expr {$site_x - [lindex $widths $lane] / 2}]
    set left       [expr {$row_x + (($left - $row_x) / $site) * $site}]
    foreach member [lindex $lanes $lane] {
      lassign $member name width suffix
      if {$name eq $tie_name} {
        set inst $tie
      } else {
        set inst [odb::dbInst_create $block [$db findMaster $name] "${label}_[short_name $name]$suffix"]
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $left $row_bottom
      $inst setPlacementStatus PLACED
      set left [expr {$left + $width}]
      lappend insts $inst
      dict incr created $name
    }
  }

  # Every input on the tie net, outputs open, supplies by name
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      switch -- [$mterm getSigType] {
        POWER   { $iterm connect $vdd }
        GROUND  { $iterm connect $vss }
        default {
          if {[$mterm getIoType] eq "INPUT"} { $iterm connect $low }
        }
      }
    }
  }

  # The clock tree builder reconnects flop clock pins and stops on a
# dont_touch flop (ODB-0370), so flops stay free
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }

  lappend cluster_lines [format "cluster %-10s %9.3f %9.3f" $label \
    [expr {$site_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
  incr cluster
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set total 0
dict for {name count} $created { incr total $count }
set grid_points [expr {$grid_columns * $grid_rows}]

set report [open $::env(HGE_SPARE_REPORT) w]
puts $report [format "standard cells   %d" $cell_count]
puts $report [format "spare target     %.0f (%.1f%%)" $spare_target $spare_percent]
puts $report [format "cluster size     %d" $cluster_size]
puts $report [format "clusters         %d (target %d)" $cluster $target]
puts $report [format "grid             %d x %d points, pitch %.2f x %.2f um, %d skipped" \
  $grid_columns $grid_rows $pitch_x $pitch_y [expr {$grid_points - $cluster}]]
puts $report [format "spare cells      %d (%.2f%%)" $total [expr {100.0 * $total / $cell_count}]]
puts $report ""
puts $report "per cluster $tie_name 1"
dict for {name count} $cluster_cells { puts $report "per cluster $name $count" }
puts $report ""
foreach name [lsort [dict keys $created]] {
  puts $report [format "master %-24s %5d" $name [dict get $created $name]]
}
puts $report ""
foreach line $cluster_lines { puts $report $line }
close $report

puts [format "Spare cells: %d standard cells, %.1f%% is %.0f, %d clusters of %d on a %d x %d grid (%.2f x %.2f um), %d cells" \
  $cell_count $spare_percent $spare_target $cluster $cluster_size $grid_columns $grid_rows $pitch_x $pitch_y $total]
write_db $::env(HGE_OUTPUT)
