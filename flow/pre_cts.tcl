# ============================================================================
# pre_cts.tcl
# Clock wire model and clock gates at their sinks
# ============================================================================

# Clock wires are routed on M5 and above, far below the platform's estimate
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Gates between a gate and the clock port
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list $depth [[lindex [$net getBTerms] 0] getName]] }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_gate $inst]} { incr depth }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER" && \
          [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return [list $depth ""]
}

proc sink_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$inst getLocation]
}

# Halves a sink list along its longer side until each part is small enough
proc split_sinks {sinks limit span} {
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach item $sinks {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc clone_gate {gate sinks index} {
  set block  [ord::get_db_block]
  set name   "[$gate getName]_clone_$index"
  regsub -all {[\\\[\]]} $name _ name
  set clone  [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
  }
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$clone findITerm GCLK] connect $output
  foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  return $clone
}

proc place_at {inst point} {
  set master [$inst getMaster]
  set core   [[ord::get_db_block] getCoreArea]
  lassign $point x y
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# One gate level
# ---------------------------------------------------------------------------

# A fine gate clocked through its unit's coarse gate sits two gate delays
# and a subtree below the root, and the coarse gate a whole subtree ahead
# of its registers. Each fine gate is clocked from the coarse gate's own
# clock instead, and its enable is the AND of both enables, which passes
# the same clock pulses. The coarse gate keeps only its own registers.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set merged 0
foreach entry [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![is_gate $inst]} continue
    lassign [gate_depth $inst] depth port
    if {$port eq "" || $depth == 0} continue
    list $inst $depth
  }]] {
  set gate   [lindex $entry 0]
  set parent [[clock_driver [[$gate findITerm CLK] getNet]] getInst]
  set and    [odb::dbInst_create $block $and_master "[$gate getName]_enable_and"]
  place_at $and [$gate getLocation]
  set enable [odb::dbNet_create $block "[$gate getName]_enable"]
  [$and findITerm A] connect [[$parent findITerm ENA] getNet]
  [$and findITerm B] connect [[$gate findITerm ENA] getNet]
  [$and findITerm Y] connect $enable
  [$gate findITerm ENA] disconnect
  [$gate findITerm ENA] connect $enable
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$parent findITerm CLK] getNet]
  incr merged
}
set removed 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
  foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
  odb::dbInst_destroy $inst
  incr removed
}
puts "Clock gates: $merged fine gates clocked beside their coarse gates, $removed gates left without registers removed"

# ---------------------------------------------------------------------------
# Gate clones
# ---------------------------------------------------------------------------

# A gate that serves registers spread over the die would sit at the root of
# a deep subtree, clocked hundreds of ps before the registers that compute
# its enable. Each gate is cloned once per cluster of its sinks, placed at
# the cluster and sized to drive it without buffers, so that the whole tree
# lies ahead of the gates and a gate leads its registers by its own delay.
# Each SRAM gets a clone of its own. Every clone's clock pin runs in idle,
# so clusters take up to 32 registers: with 16 (R11) the trunk ended at
# 2,085 gate clock pins and idle cell power missed its bound.
set cluster_sinks 32
set cluster_span  [ord::microns_to_dbu 32.0]
set small_gate    [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set large_gate    [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gate     [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

set gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  lappend gates $inst
}

set clone_count 0
set cloned_gates 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks  {}
  set srams  {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend srams [list $iterm {*}[sink_point $iterm]]
    } else {
      lappend sinks [list $iterm {*}[sink_point $iterm]]
    }
  }
  set clusters {}
  if {[llength $sinks]} {
    set clusters [split_sinks $sinks $cluster_sinks $cluster_span]
  }
  foreach sram $srams { lappend clusters [list $sram] }

  # The gate keeps its first register cluster; every other cluster, and
  # every SRAM, gets a clone
  set index 0
  foreach cluster $clusters {
    if {$index == 0 && [llength $sinks]} {
      set inst $gate
    } else {
      set inst [clone_gate $gate $cluster $index]
      incr clone_count
    }
    place_at $inst [centroid $cluster]
    if {$index >= [llength $clusters] - [llength $srams]} {
      $inst swapMaster $sram_gate
    } else {
      $inst swapMaster [expr {[llength $cluster] > 20 ? $sram_gate : \
        ([llength $cluster] > 8 ? $large_gate : $small_gate)}]
    }
    incr index
  }
  if {$index > 1} { incr cloned_gates }
}
puts "Clock gates: [llength $gates], $cloned_gates cloned into $clone_count more"

# ---------------------------------------------------------------------------
# Scan enable of the gates
# ---------------------------------------------------------------------------

# Every clone joins its gate's scan enable net, wherever that net runs, and
# R11's routed clones saw up to 333 ps of slew there. The gates' scan
# enables are taken off those nets and given a tree of their own from the
# port buffer: one buffer per cluster of gates, one per cluster of those.
set enable_root [[[$block findInst input_scan_en] findITerm Y] getNet]
set pins {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set iterm [$inst findITerm SE]
  if {[$iterm getNet] eq "NULL"} continue
  $iterm disconnect
  lappend pins [list $iterm {*}[sink_point $iterm]]
}
set levels [list \
  [list 16 [ord::microns_to_dbu 30.0]  BUFx4_ASAP7_75t_R] \
  [list 16 [ord::microns_to_dbu 100.0] BUFx12f_ASAP7_75t_R]]
set level 0
foreach spec $levels {
  lassign $spec limit span master_name
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set index 0
  foreach cluster [split_sinks $pins $limit $span] {
    set name "scan_enable_gate_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_enable_gate_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $cluster { [lindex $item 0] connect $net }
    place_at $buffer [centroid $cluster]
    set input [$buffer findITerm A]
    lappend inputs [list $input {*}[centroid $cluster]]
    incr index
  }
  puts "Scan enable of the gates: level $level, $index buffers"
  set pins $inputs
  incr level
}
foreach item $pins { [lindex $item 0] connect $enable_root }

# Trees only on the two clock roots; each gate drives its cluster itself.
# A leaf buffer takes up to 12 gate clock pins, not the default 4, which
# saves a level of the tree. The builder's BUFx24 leaves and balancing
# dummies ran in every idle cycle for a load of a dozen pins, so leaves
# are BUFx12f and no dummies are hung.
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 12 -macro_clustering_max_diameter 40 -clk_nets {{clk cfg_clk}} \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L -dont_use_dummy_load]

detailed_placement
check_placement
