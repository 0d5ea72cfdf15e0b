# ============================================================================
# power_flavour.tcl
# Threshold flavours by slack on the released database
# ============================================================================

# HGE_PWR_INPUT is the start database in RESULTS_DIR, HGE_PWR_SPEF its
# parasitics, HGE_PWR_OUTPUT the database written. LVT and SLVT cells go
# to RVT, then SLVT cells left over to LVT, in batches from the largest
# slack down. The flavours share outline and pins, so the wires stand.
# The clock trunk and the clock gates are left to the clock stage, apart
# from the one RVT gate clone over the 60 ps gate delay, which is tried
# back in LVT here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HGE_PWR_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# As in the routed ECO
set_false_path -hold -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SI]

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(HGE_PWR_SPEF)
}
source [file join [file dirname [info script]] power_common.tcl]

set report [open $::env(HGE_PWR_REPORT) w]
proc note {text} {
  puts "power flavour: $text"
  puts $::report $text
  flush $::report
}

figures "flavour before"
set before [endpoints_below $setup_margin $hold_margin]
set allowed [slew_near_pins]
note "Recovery margin $setup_margin ps setup, hold margin $hold_margin ps, at both corners"
note "[dict size $before] endpoint checks below their margin before the stage"
note "[dict size $allowed] pins at or above $slew_near ps of slew before the stage"

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------

lassign [clock_network] trunk gates sram_gates
array set clock_cell {}
foreach inst [concat $trunk $gates] { set clock_cell([$inst getName]) 1 }

set timing [timing_instances]
# Endpoints below the recovery margin may not lose any slack, and any
# cell of their cones, or a register on the clock net of one of the cones'
# registers, can take some, so those cells keep their flavours
set protected_pins {}
dict for {key slack} $before {
  lassign $key scene check pin
  if {$check eq "setup"} { lappend protected_pins $pin_object($pin) }
}
array set protected {}
foreach name [cone_and_clock_cells $protected_pins] { set protected($name) 1 }
note "[array size protected] cells in the cones of [llength $protected_pins] setup endpoints below the margin keep their flavours"

set candidates {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [master_kind $master]
  if {$kind ni {flop logic buffer}} continue
  if {[info exists clock_cell([$inst getName])] || [$inst isDoNotTouch]} continue
  set flavour [flavour_name $master]
  dict incr counts "$kind $flavour"
  set cell [dict get $timing $inst]
  set name [get_full_name $cell]
  # The kit gives no resolution time for any flavour, so synchronizer
  # stages keep theirs
  if {[string match -nocase *sync* $name]} {
    dict incr counts "synchronizer kept"
    continue
  }
  if {$flavour in {LVT SLVT} && ![info exists protected($name)]} {
    lappend candidates $cell
  }
}
note "[llength $trunk] trunk cells and [llength $gates] clock gates are left to the clock stage"
note "[llength $candidates] candidates, by kind and flavour before:"
foreach key [lsort [dict keys $counts]] {
  note [format "  %-14s %7d" $key [dict get $counts $key]]
}

# ---------------------------------------------------------------------------
# Batches
# ---------------------------------------------------------------------------

# Tiers of the worst setup slack through a cell, recomputed before each
# batch, down to the recovery margin
set tiers [list 200 150 110 80 60 45 35 25 $setup_margin]
set kept_total 0
set tried_total 0
set done [dict create]
set kept_changes {}

foreach {pass target from} {1 R {LVT SLVT} 2 L {SLVT}} {
  # A cell undone in RVT is tried in LVT in the second pass
  set done [dict create]
  foreach tier $tiers {
    set remaining {}
    foreach cell $candidates {
      if {[dict exists $done $cell]} continue
      set master [get_property $cell ref_name]
      if {[flavour_name $master] ni $from} continue
      lappend remaining $cell
    }
    set slacks [cell_slacks $remaining]
    set changes {}
    foreach item $slacks {
      lassign $item cell slack
      if {$slack < $tier} continue
      set master [get_property $cell ref_name]
      set new [flavour_of $master $target]
      if {$new eq ""} continue
      lappend changes [list $cell $master $new]
    }
    if {![llength $changes]} {
      note "pass $pass to $target, tier $tier ps: no candidate"
      continue
    }
    set kept [apply_batch $changes $before $allowed "flavour pass $pass tier $tier"]
    foreach item $changes { dict set done [lindex $item 0] 1 }
    incr tried_total [llength $changes]
    incr kept_total [llength $kept]
    lappend kept_changes {*}$kept
    note "pass $pass to $target, tier $tier ps: [llength $changes] tried, [llength $kept] kept, [expr {[llength $changes] - [llength $kept]}] undone"
    figures "flavour pass $pass tier $tier"
  }
}

# ---------------------------------------------------------------------------
# The RVT gate clone
# ---------------------------------------------------------------------------

foreach gate $gates {
  set master [[$gate getMaster] getName]
  if {[flavour_name $master] ne "RVT"} continue
  set cell [dict get $timing $gate]
  set name [get_full_name $cell]
  set delay [gate_delay $cell]
  if {$delay <= 60.0} continue
  set new [flavour_of $master L]
  set kept [apply_batch [list [list $cell $master $new]] $before $allowed "flavour gate"]
  set after [gate_delay $cell]
  if {[llength $kept]} {
    lappend kept_changes {*}$kept
    note [format "gate %s %s to %s: delay %.1f to %.1f ps at SS, kept" $name $master $new $delay $after]
  } else {
    note [format "gate %s %s to %s: delay %.1f ps at SS; the swap breaks the rule and is undone" $name $master $new $delay]
  }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set by_change [dict create]
foreach item $kept_changes {
  lassign $item cell old new
  dict incr by_change "[master_kind $old] [flavour_name $old] to [flavour_name $new]"
}
note "$tried_total changes tried, [llength $kept_changes] kept:"
foreach key [lsort [dict keys $by_change]] {
  note [format "  %-24s %7d" $key [dict get $by_change $key]]
}
set changes_file [open $::env(HGE_PWR_CHANGES) w]
foreach item $kept_changes {
  lassign $item cell old new
  puts $changes_file [list [get_full_name $cell] $old $new]
}
close $changes_file

lassign [figures "flavour after"] setup hold tns
set breaks [rule_breaks $before]
if {[llength $breaks]} {
  error "power flavour: [llength $breaks] endpoints break the rule at the end"
}
note [format "After the stage: setup %.2f ps, hold %.2f ps, no endpoint below the rule" $setup $hold]
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(HGE_PWR_OUTPUT)
