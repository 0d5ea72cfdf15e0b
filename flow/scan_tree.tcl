# ============================================================================
# scan_tree.tcl
# Balanced buffer tree for the scan_en network
# ============================================================================

# HGE_INPUT is a legal placed database and HGE_OUTPUT the database written.
# HGE_SCAN_TREE_REPORT takes the report. With HGE_SCAN_TREE_MODE = check
# the input is only checked and timed, at HGE_CORNER (slow or fast), and
# nothing is written. The last line printed is the verdict.

source $::env(SCRIPTS_DIR)/util.tcl

set mode     [expr {[info exists ::env(HGE_SCAN_TREE_MODE)] ? $::env(HGE_SCAN_TREE_MODE) : "build"}]
set corner   [expr {[info exists ::env(HGE_CORNER)] ? $::env(HGE_CORNER) : "slow"}]
set report   $::env(HGE_SCAN_TREE_REPORT)
set failures {}
file delete -force $report

# Tree shape
set leaf_target  32
set leaf_limit   40
set upper_targets {16 6}
set upper_limit  16
set root_limit   1
set leaf_master  BUFx6f_ASAP7_75t_L
set upper_masters {BUFx12f_ASAP7_75t_L}
set prefix       scan_enable_tree

proc note {text} {
  global report
  set handle [open $report a]
  puts $handle $text
  close $handle
  puts $text
}

proc miss {text} {
  global failures
  lappend failures $text
  note "FAIL: $text"
}

proc ps {value} {
  return [format %.1f $value]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_enable {inst} {
  return [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Spare cells hold their inputs on tie cells
proc is_tied {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Splits items {object x y} into count groups of near equal size, each cut
# across the longer side of the group's box
proc partition {items count} {
  if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set lower  [expr {$count / 2}]
  set cut    [expr {int(round(double([llength $sorted]) * $lower / $count))}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
                 [partition [lrange $sorted $cut end] [expr {$count - $lower}]]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# ---------------------------------------------------------------------------
# Network from the port
# ---------------------------------------------------------------------------

# The port's single input buffer, the buffers behind it and their loads.
# Anything but a buffer or a scan enable pin on the way stops the step.
proc scan_network {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no scan_en port net" }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    error "scan_en has [llength $loads] loads, not one port buffer"
  }
  set input [[lindex $loads 0] getInst]
  set root  [[$input findITerm Y] getNet]
  if {$root eq "NULL"} { error "the scan_en port buffer [$input getName] drives nothing" }
  set buffers {}
  set sinks   {}
  set others  {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        lappend buffers [list $inst [expr {$depth + 1}] \
          [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] - 1}]]
        if {$output ne "NULL"} { lappend pending [list $output [expr {$depth + 1}]] }
      } elseif {[is_enable $inst] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend sinks [list $iterm $depth]
      } else {
        lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $input $root $buffers $sinks $others]
}

# Every scan enable pin in the design that is not tied off
proc enable_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_enable $inst]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_tied $net]} continue
    lappend pins $iterm
  }
  return $pins
}

# ---------------------------------------------------------------------------
# Load
# ---------------------------------------------------------------------------

if {[catch {

  if {$mode ni {build check}} { error "mode $mode is neither build nor check" }
  if {$corner ni {slow fast}} { error "corner $corner is neither slow nor fast" }
  if {$mode eq "build" && $corner ne "slow"} { error "the tree is built at the slow corner" }
  source_env_var_if_exists PLATFORM_TCL
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(HGE_INPUT)
  set ::clock_tree_built 0
  read_sdc $::env(HGE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The functional constraints hold scan_en at 0; here it is timed as a signal
  unset_case_analysis [get_ports scan_en]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  set db    [ord::get_db]
  set block [ord::get_db_block]
  note "scan_en tree, $mode at corner $corner"
  note "database $::env(HGE_INPUT)"

  if {$mode eq "build"} {

    # -----------------------------------------------------------------------
    # Old network
    # -----------------------------------------------------------------------

    lassign [scan_network] input root buffers sinks others
    if {[llength $others]} { error "scan_en reaches [llength $others] other pins, [lindex $others 0] first" }
    set expected [enable_pins]
    set reached  [dict create]
    foreach sink $sinks { dict set reached [[lindex $sink 0] getId] 1 }
    set stray {}
    foreach iterm $expected {
      if {![dict exists $reached [$iterm getId]]} { lappend stray "[[$iterm getInst] getName]/SE" }
    }
    if {[llength $stray]} { error "[llength $stray] scan enable pins lie outside the scan_en network, [lindex $stray 0] first" }
    if {![llength $sinks]} { error "scan_en reaches no scan enable pin" }

    # The old buffers are taken out by name from the network walk, not by
    # remove_buffers, which takes every buffer in the design when its list
    # is empty or matches nothing
    set removed_area 0.0
    set removed {}
    foreach entry $buffers {
      set inst [lindex $entry 0]
      lappend removed [$inst getName]
      set removed_area [expr {$removed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set net [$iterm getNet]
      if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
      $iterm disconnect
    }
    set outputs {}
    foreach name $removed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "old buffer $name not found" }
      $inst setDoNotTouch 0
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend outputs [$output getName] }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
    }
    foreach name $outputs {
      set net [$block findNet $name]
      if {$net eq "NULL" || $net eq $root} continue
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "old net $name still has pins" }
      odb::dbNet_destroy $net
    }
    if {[$root isDoNotTouch]} { $root setDoNotTouch 0 }
    note "removed: [llength $removed] buffers of [[$input getMaster] getName] [$input getName]'s network,\
          [format %.2f $removed_area] um^2"

    # -----------------------------------------------------------------------
    # Leaves
    # -----------------------------------------------------------------------

    # Flops and clock gates in groups of near leaf_target, one leaf buffer
    # at each group's centre. The step follows the clock tree stage, whose
    # gate clones and their own gate tree on the root net exist by then:
    # built ahead of it, the tree came out of that stage's repair_design
    # behind two more buffers on the root net.
    set items {}
    set gates 0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      lappend items [list $iterm {*}[centre [$iterm getInst]]]
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates }
    }

    set created {}
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    if {$vdd eq "NULL" || $vss eq "NULL"} { error "no VDD or VSS net" }

    proc tree_buffer {level index master_name point} {
      global block db prefix created vdd vss
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name" }
      set name "${prefix}_${level}_$index"
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} { error "instance $name exists" }
      set net [odb::dbNet_create $block $name]
      if {$net eq "NULL"} { error "net $name exists" }
      [$inst findITerm Y] connect $net
      # Supplies by hand, since global_connect passes over dont_touch cells
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} { $iterm connect $vdd }
        if {$type eq "GROUND"} { $iterm connect $vss }
      }
      set core [$block getCoreArea]
      lassign $point x y
      set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend created $inst
      return $inst
    }

    set leaf_count [expr {([llength $items] + $leaf_target - 1) / $leaf_target}]
    set leaves {}
    set index 0
    foreach group [partition $items $leaf_count] {
      set point [centroid $group]
      set buffer [tree_buffer 1 $index $leaf_master $point]
      set net [[$buffer findITerm Y] getNet]
      foreach item $group { [lindex $item 0] connect $net }
      lappend leaves [list $buffer {*}$point]
      incr index
    }

    # -----------------------------------------------------------------------
    # Upper levels
    # -----------------------------------------------------------------------

    set level 1
    set inputs $leaves
    set counts [list [llength $leaves]]
    while {[llength $inputs] > $root_limit} {
      incr level
      set master [lindex $upper_masters [expr {min($level - 2, [llength $upper_masters] - 1)}]]
      set target [lindex $upper_targets [expr {min($level - 2, [llength $upper_targets] - 1)}]]
      set count [expr {([llength $inputs] + $target - 1) / $target}]
      set outputs {}
      set index 0
      foreach group [partition $inputs $count] {
        set point [centroid $group]
        set buffer [tree_buffer $level $index $master $point]
        set net [[$buffer findITerm Y] getNet]
        foreach item $group { [[lindex $item 0] findITerm A] connect $net }
        lappend outputs [list $buffer {*}$point]
        incr index
      }
      set inputs $outputs
      lappend counts [llength $outputs]
    }
    foreach item $inputs { [[lindex $item 0] findITerm A] connect $root }
    note "built: [llength $created] buffers in $level levels ([join $counts { + }] from the leaves up),\
          [expr {[llength $items] - $gates}] flop and $gates gate pins, [llength $inputs] buffers on the root net"

    # -----------------------------------------------------------------------
    # Legal places
    # -----------------------------------------------------------------------

    # Only the new buffers move: every other placed cell is held firm for
    # the legalizer and set back to placed after it
    set fresh [dict create]
    foreach inst $created { dict set fresh [$inst getId] 1 }
    set held {}
    foreach inst [$block getInsts] {
      if {[dict exists $fresh [$inst getId]] || [$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    set starts [lmap inst $created { $inst getLocation }]
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    set status [catch { detailed_placement } message]
    foreach inst $held { $inst setPlacementStatus PLACED }
    if {$status} { error "detailed placement of the tree: $message" }
    check_placement -verbose
    set moved 0.0
    foreach inst $created start $starts {
      lassign [$inst getLocation] x y
      set moved [expr {max($moved, [um [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]])}]
    }
    note "legalized: [llength $created] buffers moved at most [format %.1f $moved] um, [llength $held] cells held"

    # -----------------------------------------------------------------------
    # Protection
    # -----------------------------------------------------------------------

    # Repair may neither resize nor rebuffer the tree above its leaves.
    # Leaf nets stay free, since a functional ECO connects the scan enables
    # of the flops that it adds or removes. The buffers on the root net stay
    # free too: repair_design stops with RSZ-3006 when a net that it
    # buffers has a load on a dont_touch cell.
    set protected 0
    set top_free 0
    foreach inst $created {
      if {![string match ${prefix}_1_* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setDoNotTouch 1
        incr protected
      }
      if {[[$inst findITerm A] getNet] eq $root} {
        incr top_free
        continue
      }
      $inst setDoNotTouch 1
    }
    set added_area 0.0
    foreach inst $created {
      set added_area [expr {$added_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    note "dont_touch: [expr {[llength $created] - $top_free}] buffers, all but the $top_free on the root net,\
          and the $protected nets above the leaves"
    note [format "area: %.2f um^2 added, %.2f um^2 removed, %+.2f um^2 net" \
      $added_area $removed_area [expr {$added_area - $removed_area}]]
  }

  # -------------------------------------------------------------------------
  # Structure check
  # -------------------------------------------------------------------------

  lassign [scan_network] input root buffers sinks others
  if {[llength $others]} { miss "scan_en reaches [llength $others] other pins, [lindex $others 0] first" }
  set reached [dict create]
  foreach sink $sinks { dict set reached [[lindex $sink 0] getId] 1 }
  set stray {}
  foreach iterm [enable_pins] {
    if {![dict exists $reached [$iterm getId]]} { lappend stray "[[$iterm getInst] getName]/SE" }
  }
  if {[llength $stray]} { miss "[llength $stray] scan enable pins are not reached from scan_en, [lindex $stray 0] first" }
  if {![llength $sinks]} { miss "scan_en reaches no scan enable pin" }

  set foreign {}
  set wide    {}
  set empty   {}
  foreach entry $buffers {
    lassign $entry inst depth fanout
    set name [$inst getName]
    if {![string match ${prefix}_* $name]} { lappend foreign $name }
    if {$fanout == 0} { lappend empty $name }
    set leaf [string match ${prefix}_1_* $name]
    if {$fanout > ($leaf ? $leaf_limit : $upper_limit)} { lappend wide "$name ($fanout)" }
  }
  set root_fanout [expr {[llength [$root getITerms]] - 1}]
  if {$root_fanout > $upper_limit} { lappend wide "[$root getName] ($root_fanout)" }
  set fanouts [lmap entry $buffers {lindex $entry 2}]
  set depths {}
  foreach kind {SDFH ICG} {
    set levels [lsort -integer -unique [lmap sink $sinks {
      if {![string match $kind* [[[[lindex $sink 0] getInst] getMaster] getName]]} continue
      lindex $sink 1
    }]]
    lappend depths [join $levels ,]
  }
  set levels [lsort -integer -unique [lmap sink $sinks {lindex $sink 1}]]
  if {[llength $levels] > 1} {
    miss "scan enable pins sit at [llength $levels] depths ([lindex $levels 0] to [lindex $levels end] buffers)"
  }

  # Distance from each pin to the buffer that drives it
  set on_root {}
  set reach [dict create SDFH 0.0 ICG 0.0]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set inst [$iterm getInst]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "ICG" : "SDFH"}]
    if {[$iterm getNet] eq $root} { lappend on_root "[$inst getName]/SE" }
    lassign [centre $inst] x y
    lassign [centre [[driver_of [$iterm getNet]] getInst]] driver_x driver_y
    dict set reach $kind [expr {max([dict get $reach $kind], [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]])}]
  }
  if {[llength $on_root]} { miss "[llength $on_root] scan enable pins hang on the root net, [lindex $on_root 0] first" }
  note [format "driver distance: flops up to %.1f um, gates up to %.1f um from the buffer that drives them" \
    [dict get $reach SDFH] [dict get $reach ICG]]
  note "structure: [llength $sinks] scan enable pins, [llength $buffers] buffers, depth [lindex $depths 0] buffers\
        to flops and [lindex $depths 1] to gates, fanout up to\
        [expr {[llength $fanouts] ? [tcl::mathfunc::max {*}$fanouts] : 0}], root net $root_fanout loads"
  if {[llength $foreign]} { miss "[llength $foreign] buffers of the network are not tree buffers, [lindex $foreign 0] first" }
  if {[llength $wide]} { miss "[llength $wide] nets over their fanout limit, [lindex $wide 0] first" }
  if {[llength $empty]} { miss "[llength $empty] tree buffers drive nothing, [lindex $empty 0] first" }
  set unplaced [lmap entry $buffers {
    if {[[lindex $entry 0] getPlacementStatus] eq "PLACED"} continue
    [lindex $entry 0] getName
  }]
  if {[llength $unplaced]} { miss "[llength $unplaced] tree buffers are not placed, [lindex $unplaced 0] first" }

  # -------------------------------------------------------------------------
  # Timing on placement parasitics
  # -------------------------------------------------------------------------

  estimate_parasitics -placement
  report_worst_slack -max

  set port [get_ports scan_en]
  set first_sink [lindex $sinks 0 0]
  set first_pin [get_pins "[[$first_sink getInst] getName]/SE"]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from $port -to $first_pin -path_delay $delay -unconstrained] 0]
    if {$path eq ""} { error "no $delay path from scan_en" }
    dict set port_arrival $delay [get_property [lindex [get_property $path points] 0] arrival]
  }
  set latest {}
  set earliest {}
  foreach sink $sinks {
    set pin [get_pins "[[[lindex $sink 0] getInst] getName]/SE"]
    set late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) \
                     - [dict get $port_arrival max]}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) \
                     - [dict get $port_arrival min]}]
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
  }
  set slew {0 none}
  foreach entry [concat [list [list $input]] $buffers] {
    set inst [lindex $entry 0]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$value > [lindex $slew 0]} { set slew [list $value [get_full_name $pin]] }
    }
  }
  set ::timing [list [lindex $earliest 0] [lindex $latest 0] [lindex $slew 0]]
  note "insertion delay at $corner: min [ps [lindex $earliest 0]] ps at [lindex $earliest 1],\
        max [ps [lindex $latest 0]] ps at [lindex $latest 1]"
  note "slew at $corner: max [ps [lindex $slew 0]] ps at [lindex $slew 1]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.checks
  set handle [open $report.checks]
  set violations [regexp -all -line "${prefix}_|input_scan_en" [read $handle]]
  close $handle
  note "design rule violations on the network: $violations"
  if {$violations} { miss "$violations design rule violations on the scan_en network ($report.checks)" }
  report_checks -path_delay max -from $port -to [get_pins [lindex $latest 1]] \
    -fields {slew cap fanout} -digits 1 >> $report

  if {$mode eq "build" && ![llength $failures]} {
    write_db $::env(HGE_OUTPUT)
  }

} message]} {
  miss "error: $message"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
  puts "scan_tree: FAIL $corner [lindex $failures 0] ([llength $failures] failures, $report)"
  exit 1
}
puts [format "scan_tree: PASS %s %d pins, %d buffers, depth %s, insertion %s to %s ps, slew %s ps" \
  $corner [llength $sinks] [llength $buffers] [join $depths /] \
  [ps [lindex $::timing 0]] [ps [lindex $::timing 1]] [ps [lindex $::timing 2]]]
