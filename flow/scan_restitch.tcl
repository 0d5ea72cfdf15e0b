# ============================================================================
# scan_restitch.tcl
# Scan chain order by clock branch after the clock tree
# ============================================================================

# Chains stitched by placement alone join neighbours from different clock
# branches, whose arrivals differ by up to 110 ps, so a shift hop can miss
# hold by as much. Each chain keeps its flops, its first and its last; the
# flops between are ordered by clock arrival in 10 ps steps, latest first,
# then by leaf net and their old order, so that a hop stays on one leaf or
# steps to an earlier clock.

set ::restitch_block  [ord::get_db_block]
set ::restitch_passed [dict create]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc restitch_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs reached from a net through buffers and
# inverters, with the buffers passed
proc restitch_loads {net} {
  set found   {}
  set seen    [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[restitch_is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop [$inst getName]]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
        dict set ::restitch_passed [$inst getName] 1
      }
    }
  }
  return $found
}

# Late clock arrival at a flop, in 10 ps steps
proc restitch_arrival_step {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} { error "scan restitch: no clock pin on [$inst getName]" }
  return [expr {int(floor([get_property $pin arrival_max_rise] / 10.0))}]
}

proc restitch_chain {chain} {
  set block $::restitch_block
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set loads [restitch_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain: [llength $loads] scan loads after [lindex [concat scan_in $order] end]"
    }
    lassign [lindex $loads 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} { error "scan chain $chain reaches $name" }
      break
    }
    lappend order $name
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  if {[llength $order] < 3} { return $order }

  # Middle flops by arrival, leaf and old place
  set keyed {}
  set leaf_rank [dict create]
  set index 0
  foreach name [lrange $order 1 end-1] {
    set inst [$block findInst $name]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_rank $leaf]} { dict set leaf_rank $leaf $index }
    lappend keyed [list [restitch_arrival_step $inst] [dict get $leaf_rank $leaf] $index $name]
    incr index
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -decreasing -index 0 $keyed]
  set middle [lmap item $keyed {lindex $item 3}]
  set new_order [list [lindex $order 0]]
  lappend new_order {*}$middle [lindex $order end]

  # Each scan input joins the output of the flop before it
  for {set i 1} {$i < [llength $new_order]} {incr i} {
    set previous [$block findInst [lindex $new_order [expr {$i - 1}]]]
    set inst     [$block findInst [lindex $new_order $i]]
    set output   [$previous findITerm QN]
    set net      [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      $output connect $net
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
  }
  return $new_order
}

# Buffers that served only old scan hops are left without loads
proc restitch_remove_idle_buffers {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $::restitch_passed] {
      set inst [$::restitch_block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      dict unset ::restitch_passed $name
      incr removed
      set changed 1
    }
  }
  return $removed
}

set restitch_report [open $::env(HGE_RESTITCH_REPORT) w]
for {set chain 0} {$chain < 17} {incr chain} {
  set order [restitch_chain $chain]
  puts $restitch_report "chain $chain length [llength $order] first [lindex $order 0] last [lindex $order end]"
}
close $restitch_report
puts "scan restitch: [restitch_remove_idle_buffers] idle buffers removed"
