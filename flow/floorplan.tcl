# ============================================================================
# floorplan.tcl
# Macro columns, keep-outs and pin sides of hge_top
# ============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set die        [$block getDieArea]
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_low   [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top   [ord::dbu_to_microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_low}]
set min_strip   $::env(HGE_MIN_STRIP)
set channel     $::env(HGE_CHANNEL_WIDTH)

# ---------------------------------------------------------------------------
# Feed-through buffers
# ---------------------------------------------------------------------------

# ABC leaves a BUFx2 wherever one of its outputs equals another signal,
# mostly a register's data taken straight from another register. One that
# drives a single cell pin and no port does nothing that a wire does not;
# placement buffers by distance where it needs to. Fanout buffers stay.
set feed_through {}
set buffer_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
  incr buffer_count
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
  if {[llength [$output getITerms]] != 2} continue
  lappend feed_through [$inst getName]
}
puts "Feed-through buffers: [llength $feed_through] of $buffer_count BUFx2 removed"
if {[llength $feed_through]} {
  remove_buffers {*}$feed_through
}

# Macro corners on a 0.432 um grid keep the M4 pins on track and the
# edges on the site grid
set ::macro_grid 0.432

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc snap {value} {
  return [expr {round($value / $::macro_grid) * $::macro_grid}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Orientation N leaves the pins on the west face, MY turns them to the east
proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-48s %-3s at %8.3f %8.3f" $name $orientation [microns [$box xMin]] [microns [$box yMin]]]
}

# ---------------------------------------------------------------------------
# Macros by master
# ---------------------------------------------------------------------------

set sort_banks    [macros_of fakeram_256x64]
set tag_srams     [macros_of fakeram7_256x32]
set line_srams    [macros_of fakeram_256x128]
set lanes         [llength $line_srams]

lassign [macro_size fakeram_256x64]  sort_width sort_height
lassign [macro_size fakeram7_256x32] tag_width  tag_height
lassign [macro_size fakeram_256x128] line_width line_height

if {[llength $sort_banks] != 2 || [llength $tag_srams] != $lanes || $lanes < 1 || $lanes > 4} {
  error "Floorplan expects two sort banks and one tag and one line SRAM per lane, found\
    [llength $sort_banks], [llength $tag_srams] and $lanes"
}

# ---------------------------------------------------------------------------
# Sort banks, west edge
# ---------------------------------------------------------------------------

# Flush in the north-west and south-west corners with the sample pins between
# them; a core too low for a 14 um strip between them stacks them instead.
lassign $sort_banks north_bank south_bank
if {$core_height - 2 * $sort_height >= $min_strip} {
  place_at $north_bank $core_left [expr {$core_top - $sort_height}] MY
  place_at $south_bank $core_left $core_low                          MY
} else {
  place_at $north_bank $core_left [expr {$core_low + $sort_height}] MY
  place_at $south_bank $core_left $core_low                          MY
}
set sort_east [expr {$core_left + $sort_width}]

# ---------------------------------------------------------------------------
# Line SRAMs, one pair of columns around each back-end channel
# ---------------------------------------------------------------------------

# From the east: a strip for the output buffer, then for each lane pair the
# north SRAM (even lane, pins west), the channel and the south SRAM (odd
# lane, pins east), so both SRAMs of a pair face one channel.
set east_strip [snap [expr {max($min_strip, 0.08 * $core_width)}]]
set x [expr {$core_right - $east_strip}]
for {set lane 0} {$lane < $lanes} {incr lane 2} {
  set x [snap [expr {$x - $line_width}]]
  place_at [lindex $line_srams $lane] $x [expr {$core_top - $line_height}] R0
  set x [snap [expr {$x - $channel}]]
  if {$lane + 1 < $lanes} {
    set x [snap [expr {$x - $line_width}]]
    place_at [lindex $line_srams [expr {$lane + 1}]] $x $core_low MY
  }
}
set line_west $x

# ---------------------------------------------------------------------------
# Tag SRAMs, lane front ends
# ---------------------------------------------------------------------------

# Even lanes flush north, odd lanes flush south, all with pins west toward
# the scale stages; a second SRAM on one edge keeps a channel for its pins.
set tag_column [snap [expr {$sort_east + 0.55 * ($line_west - $sort_east)}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [snap [expr {$tag_column + ($lane / 2) * ($tag_width + $min_strip)}]]
  if {$lane % 2 == 0} {
    place_at [lindex $tag_srams $lane] $x [expr {$core_top - $tag_height}] R0
  } else {
    place_at [lindex $tag_srams $lane] $x $core_low R0
  }
}

# ---------------------------------------------------------------------------
# Narrow strips
# ---------------------------------------------------------------------------

# A strip under 14 um between a macro and the core edge or another macro
# gets no tap cell, so it is closed to placement.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc close_strip {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  puts [format "Closed strip %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}

foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set east_limit $core_right
  set north_limit $core_top
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0} { set east_limit [expr {min($east_limit, $u0)}] }
    if {$v0 >= $y1 && $u0 < $x1 && $u1 > $x0} { set north_limit [expr {min($north_limit, $v0)}] }
  }
  if {$east_limit - $x1 > 0.001 && $east_limit - $x1 < $min_strip} { close_strip $x1 $y0 $east_limit $y1 }
  if {$north_limit - $y1 > 0.001 && $north_limit - $y1 < $min_strip} { close_strip $x0 $y1 $x1 $north_limit }
  if {$x0 - $core_left > 0.001 && $x0 - $core_left < $min_strip} { close_strip $core_left $y0 $x0 $y1 }
  if {$y0 - $core_low > 0.001 && $y0 - $core_low < $min_strip} { close_strip $x0 $core_low $x1 $y0 }
}

# ---------------------------------------------------------------------------
# Channel mouths
# ---------------------------------------------------------------------------

# Soft blockages at the line SRAM corners that face the core keep the
# placer from packing the mouths of the lane crossings.
set mouth 6.0
foreach name $line_srams {
  set box [[$block findInst $name] getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  if {[microns [$box yMin]] - $core_low < 0.001} {
    set y0 [microns [$box yMax]]
    set y1 [expr {$y0 + $mouth}]
  } else {
    set y1 [microns [$box yMin]]
    set y0 [expr {$y1 - $mouth}]
  }
  foreach x [list [expr {$x0 - $mouth}] $x1] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu [expr {$x + $mouth}]] [ord::microns_to_dbu $y1]]
    $blockage setSoft
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
