# ============================================================================
# power_cones.tcl
# Threshold flavours inside the cones of the slowest endpoints
# ============================================================================

# HGE_PWR_INPUT is the database in RESULTS_DIR, HGE_PWR_SPEF its
# parasitics, HGE_PWR_OUTPUT the database written. The flavour stage keeps
# every cell in the cones of the setup endpoints below the recovery
# margin as it is. Most of those cells lie on side branches with slack to
# spare, which reach the slowest paths only through the slews where they
# join them. Here the logic cells and buffers of those cones go to RVT, and
# SLVT cells left over to LVT, under the same rule, in chunks of at most
# 400 changes, so that a chunk undone whole costs little. The cones'
# registers keep their flavours, since a flop of another flavour loads its
# clock gate differently.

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
  puts "power cones: $text"
  puts $::report $text
  flush $::report
}

figures "cones before"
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
# The cones of the endpoints below the recovery margin, as the flavour
# stage finds them
set protected_pins {}
dict for {key slack} $before {
  lassign $key scene check pin
  if {$check eq "setup"} { lappend protected_pins $pin_object($pin) }
}
array set protected {}
foreach name [cone_and_clock_cells $protected_pins] { set protected($name) 1 }
note "[array size protected] cells in the cones of [llength $protected_pins] setup endpoints below the margin"

set candidates {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [master_kind $master]
  if {$kind ni {logic buffer}} continue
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
  if {$flavour in {LVT SLVT} && [info exists protected($name)]} {
    lappend candidates $cell
  }
}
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
    set kept {}
    for {set first 0} {$first < [llength $changes]} {incr first 400} {
      set chunk [lrange $changes $first [expr {$first + 399}]]
      lappend kept {*}[apply_batch $chunk $before $allowed "cones pass $pass tier $tier"]
    }
    foreach item $changes { dict set done [lindex $item 0] 1 }
    incr tried_total [llength $changes]
    incr kept_total [llength $kept]
    lappend kept_changes {*}$kept
    note "pass $pass to $target, tier $tier ps: [llength $changes] tried, [llength $kept] kept, [expr {[llength $changes] - [llength $kept]}] undone"
    figures "cones pass $pass tier $tier"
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

lassign [figures "cones after"] setup hold tns
set breaks [rule_breaks $before]
if {[llength $breaks]} {
  error "power cones: [llength $breaks] endpoints break the rule at the end"
}
note [format "After the stage: setup %.2f ps, hold %.2f ps, no endpoint below the rule" $setup $hold]
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(HGE_PWR_OUTPUT)
