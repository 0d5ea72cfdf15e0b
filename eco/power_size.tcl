# ============================================================================
# power_size.tcl
# Downsizing of gates and buffers by slack
# ============================================================================

# HGE_PWR_INPUT is the database in RESULTS_DIR, HGE_PWR_SPEF its
# parasitics, HGE_PWR_OUTPUT the database written. Each logic cell and
# buffer outside the clock network is tried one allowed size down, in
# batches from the largest slack down, under the same rule as the flavour
# stage. A smaller size is no wider, so each cell keeps its place; its
# nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HGE_PWR_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# As in the routed ECO
set_false_path -hold -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SI]

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(HGE_PWR_SPEF)
}
source [file join [file dirname [info script]] power_common.tcl]

set report [open $::env(HGE_PWR_REPORT) w]
proc note {text} {
  puts "power size: $text"
  puts $::report $text
  flush $::report
}

set access_list $::env(RESULTS_DIR)/8_2_size_access.txt
set log_file [file join $::env(LOG_DIR) "$::env(HGE_PWR_LOG).log"]
set drc_report $::env(REPORTS_DIR)/8_2_size_drc.rpt

figures "size before"
set before [endpoints_below $setup_margin $hold_margin]
set allowed [slew_near_pins]
set start [placement_state]
note "Recovery margin $setup_margin ps setup, hold margin $hold_margin ps, at both corners"
note "[dict size $before] endpoint checks below their margin before the stage"
note "[dict size $allowed] pins at or above $slew_near ps of slew before the stage"

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------

lassign [clock_network] trunk gates sram_gates
array set clock_cell {}
foreach inst [concat $trunk $gates] { set clock_cell([$inst getName]) 1 }
set smaller [smaller_masters]
set timing [timing_instances]

set candidates {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [master_kind $master]
  if {$kind ni {logic buffer}} continue
  if {[info exists clock_cell([$inst getName])] || [$inst isDoNotTouch]} continue
  if {![dict exists $smaller $master] || ![llength [dict get $smaller $master]]} continue
  dict incr counts "$kind [drive_name $master]"
  lappend candidates [dict get $timing $inst]
}
note "[llength $candidates] cells have an allowed smaller size, by kind and drive:"
foreach key [lsort [dict keys $counts]] {
  note [format "  %-14s %7d" $key [dict get $counts $key]]
}

# ---------------------------------------------------------------------------
# Batches
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set tiers [list 200 150 110 80 60 45 35 25 $setup_margin]
set done [dict create]
set kept_changes {}
set tried_total 0
foreach tier $tiers {
  set remaining {}
  foreach cell $candidates {
    if {![dict exists $done $cell]} { lappend remaining $cell }
  }
  set changes {}
  foreach item [cell_slacks $remaining] {
    lassign $item cell slack
    if {$slack < $tier} continue
    set master [get_property $cell ref_name]
    lappend changes [list $cell $master [lindex [dict get $smaller $master] 0]]
  }
  if {![llength $changes]} {
    note "tier $tier ps: no candidate"
    continue
  }
  set kept [apply_batch $changes $before $allowed "size tier $tier"]
  foreach item $changes { dict set done [lindex $item 0] 1 }
  incr tried_total [llength $changes]
  lappend kept_changes {*}$kept
  note "tier $tier ps: [llength $changes] tried, [llength $kept] kept, [expr {[llength $changes] - [llength $kept]}] undone"
  figures "size tier $tier"
}

set by_change [dict create]
foreach item $kept_changes {
  lassign $item cell old new
  dict incr by_change "[master_kind $old] [drive_name $old] to [drive_name $new]"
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

set breaks [rule_breaks $before]
if {[llength $breaks]} {
  error "power size: [llength $breaks] endpoints break the rule before routing"
}

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------

legalize_changed $start
set nets [route_changed $start $access_list $log_file $drc_report]
note "$nets nets routed again, no router violation"
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(HGE_PWR_OUTPUT)
