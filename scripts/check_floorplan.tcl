# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, scan and layer targets of a placed database
# ============================================================================

read_db $::env(HGE_DATABASE)

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set die        [$block getDieArea]
set min_strip  14.0
set failures   0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc rect_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {object} {
  return [rect_of [$object getBBox]]
}

lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_left core_low core_right core_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_low}]

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Frozen outline of the specification, section 7.1
set die_width  [expr {[microns [$die xMax]] - [microns [$die xMin]]}]
set die_height [expr {[microns [$die yMax]] - [microns [$die yMin]]}]
if {abs($die_width - 276.048) > 0.0005 || abs($die_height - 140.400) > 0.0005} {
  fail [format "die %.3f x %.3f um is not the frozen 276.048 x 140.400 um" $die_width $die_height]
}
if {abs($core_width - 271.728) > 0.0005 || abs($core_height - 136.080) > 0.0005} {
  fail [format "core %.3f x %.3f um is not the frozen 271.728 x 136.080 um" $core_width $core_height]
}

if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
if {$::env(HGE_UTILIZATION) != 54} {
  fail "target utilization is $::env(HGE_UTILIZATION)%, not 54%"
}
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.8 || $aspect > 2.2} {
  fail [format "core aspect %.2f:1 is not about 2:1 east-west" $aspect]
}

# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------

# Cells, taps and macros over the core; buffers that placement added at
# the ports and the scan output buffers are left out of the start
set used 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match input* $name] || [string match output* $name] || [string match scan_out_buffer* $name]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "Core %.2f x %.2f um, starting utilization %.1f%%" $core_width $core_height $utilization]
# A derived build in the frozen outline may carry a written waiver, which
# covers only the figures between its lower and upper limit and is printed
# with the figure
set waiver ""
set waiver_limits {}
if {[info exists ::env(HGE_UTILIZATION_WAIVER)]} { set waiver [string trim $::env(HGE_UTILIZATION_WAIVER)] }
if {[info exists ::env(HGE_UTILIZATION_WAIVER_LIMITS)]} { set waiver_limits $::env(HGE_UTILIZATION_WAIVER_LIMITS) }
if {$waiver ne "" || [llength $waiver_limits]} {
  lassign $waiver_limits waiver_low waiver_high
  if {$waiver eq "" || [llength $waiver_limits] != 2 || ![string is double -strict $waiver_low] ||
      ![string is double -strict $waiver_high] || $waiver_low >= $waiver_high} {
    fail "utilization waiver needs a reason and a lower and an upper limit, got '$waiver_limits'"
    set waiver ""
  }
}
if {abs($utilization - 54.0) > 2.0} {
  if {$waiver eq ""} {
    fail [format "starting utilization %.2f%% is not within 2 points of 54%%" $utilization]
  } elseif {$utilization < $waiver_low || $utilization > $waiver_high} {
    fail [format "starting utilization %.2f%% is not within 2 points of 54%% nor within the waiver's %.2f%% to %.2f%%" \
      $utilization $waiver_low $waiver_high]
  } else {
    puts [format "WAIVED: starting utilization %.2f%% is not within 2 points of 54%%, waived from %.2f%% to %.2f%%: %s" \
      $utilization $waiver_low $waiver_high $waiver]
  }
}

# ---------------------------------------------------------------------------
# Macro places and orientations
# ---------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc expect_macro {inst orientation edges} {
  global core_left core_low core_right core_top
  set name [$inst getName]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], expected $orientation"
  }
  lassign [box_of $inst] x0 y0 x1 y1
  foreach edge $edges {
    set gap [dict get [dict create west [expr {$x0 - $core_left}] east [expr {$core_right - $x1}] \
                                   south [expr {$y0 - $core_low}] north [expr {$core_top - $y1}]] $edge]
    if {abs($gap) > 0.001} {
      fail [format "%s is %.3f um off the %s edge" $name $gap $edge]
    }
  }
}

set sort_banks [macros_of fakeram_256x64]
set tag_srams  [macros_of fakeram7_256x32]
set line_srams [macros_of fakeram_256x128]
set lanes      [llength $line_srams]

if {[llength $sort_banks] != 2 || [llength $tag_srams] != $lanes || $lanes < 1} {
  fail "expected two sort banks and a tag and a line SRAM per lane"
}
foreach inst $sort_banks {
  expect_macro $inst MY west
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane % 2 == 0} {
    expect_macro [lindex $tag_srams $lane]  R0 north
    expect_macro [lindex $line_srams $lane] R0 north
  } else {
    expect_macro [lindex $tag_srams $lane]  R0 south
    expect_macro [lindex $line_srams $lane] MY south
  }
}

# ---------------------------------------------------------------------------
# Strips between macros and edges
# ---------------------------------------------------------------------------

set boxes {}
foreach inst [concat $sort_banks $tag_srams $line_srams] {
  lappend boxes [box_of $inst]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard_blockages [rect_of [$blockage getBBox]] }
}

proc covered {x0 y0 x1 y1} {
  global hard_blockages
  foreach box $hard_blockages {
    lassign $box u0 v0 u1 v1
    if {$u0 <= $x0 + 0.001 && $v0 <= $y0 + 0.001 && $u1 >= $x1 - 0.001 && $v1 >= $y1 - 0.001} { return 1 }
  }
  return 0
}

proc check_strip {what x0 y0 x1 y1 width} {
  global min_strip
  if {$width > 0.001 && $width < $min_strip && ![covered $x0 $y0 $x1 $y1]} {
    fail [format "%s strip %.2f um wide at %.1f %.1f is open to placement" $what $width $x0 $y0]
  }
}

foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set east_limit  $core_right
  set north_limit $core_top
  set west_limit  $core_left
  set south_limit $core_low
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$v0 < $y1 && $v1 > $y0} {
      if {$u0 >= $x1} { set east_limit [expr {min($east_limit, $u0)}] }
      if {$u1 <= $x0} { set west_limit [expr {max($west_limit, $u1)}] }
    }
    if {$u0 < $x1 && $u1 > $x0} {
      if {$v0 >= $y1} { set north_limit [expr {min($north_limit, $v0)}] }
      if {$v1 <= $y0} { set south_limit [expr {max($south_limit, $v1)}] }
    }
  }
  check_strip east  $x1 $y0 $east_limit $y1 [expr {$east_limit - $x1}]
  check_strip west  $west_limit $y0 $x0 $y1 [expr {$x0 - $west_limit}]
  check_strip north $x0 $y1 $x1 $north_limit [expr {$north_limit - $y1}]
  check_strip south $x0 $south_limit $x1 $y0 [expr {$y0 - $south_limit}]
}

# Keep-outs: no row reaches into a macro
foreach row [$block getRows] {
  lassign [box_of $row] x0 y0 x1 y1
  foreach box $boxes {
    lassign $box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fail "row [$row getName] runs under a macro"
    }
  }
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

set die_left  [microns [$die xMin]]
set die_low   [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top   [microns [$die yMax]]

proc side_of {bterm} {
  global die_left die_low die_right die_top
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[scan $layer M%d number] != 1 || $number > 7} { return "layer $layer" }
      lassign [rect_of $box] x0 y0 x1 y1
      if {abs($x0 - $die_left) < 0.001}  { return west }
      if {abs($x1 - $die_right) < 0.001} { return east }
      if {abs($y0 - $die_low) < 0.001}   { return south }
      if {abs($y1 - $die_top) < 0.001}   { return north }
    }
  }
  return unplaced
}

set expected_sides {smp_* west ftr_* east axi_* north cfg_* south scan_* south clk south rst_n south}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $expected_sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    fail "port $name is on $side, expected $expected"
  }
}

set clock_box [box_of [lindex [[$block findBTerm clk] getBPins] 0]]
set clock_x   [expr {([lindex $clock_box 0] + [lindex $clock_box 2]) / 2.0}]
if {abs($clock_x - ($die_left + $die_right) / 2.0) > 0.1} {
  fail [format "clk is at x %.2f, not the middle of the south edge" $clock_x]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# A pin's source port through buffers alone
proc buffered_from {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Spare cells of release 2.0: named spare_*, every input on a tie-low cell
proc is_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return 1
}

set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_spare $inst]} {
    if {[string match SDFH* $master]} { incr spare_flops }
    continue
  }
  if {[string match DFF* $master]} {
    fail "[$inst getName] is not a scan flop"
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[buffered_from [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "[$inst getName]/SE is not on scan_en"
    }
  }
  if {[string match SDFH* $master]} { dict set flops [$inst getName] 0 }
}

# The next SI pin or the chain's scan output behind a net, passing buffers
# and inverters that repair may have put in the scan path
proc next_in_chain {net output depth} {
  if {$net eq "NULL" || $depth > 12} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $output} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set found [next_in_chain [$pin getNet] $output [expr {$depth + 1}]]
        if {[llength $found]} { return $found }
      }
    }
  }
  return {}
}

set lengths {}
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net     [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set output  "scan_out\[$chain\]"
  set length  0
  set domains {}
  set reached 0
  while {$length < 100000} {
    lassign [next_in_chain $net $output 0] kind object
    if {$kind eq "port"} {
      set reached 1
      break
    }
    if {$kind ne "flop"} break
    dict incr flops [$object getName]
    lappend domains [clock_root [[$object findITerm CLK] getNet]]
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {!$reached} {
    fail "chain $chain does not reach $output"
  }
  set domains [lsort -unique $domains]
  set expected [expr {$chain == $chain_count - 1 ? "cfg_clk" : "clk"}]
  if {$domains ne $expected} {
    fail "chain $chain is clocked by $domains, expected $expected"
  }
  lappend lengths $length
}

puts "Scan chains: $chain_count, lengths $lengths"
puts "Spare flops, tied and outside the chains: $spare_flops"
if {$chain_count != 17} {
  fail "$chain_count scan chains, expected 17"
}
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
  fail "core chain lengths $core_lengths differ by more than 2"
}
dict for {name count} $flops {
  if {$count != 1} {
    fail "scan flop $name is in $count chains"
  }
}

if {$failures} {
  error "$failures floorplan and scan checks failed"
}
puts "Floorplan and scan checks passed"
