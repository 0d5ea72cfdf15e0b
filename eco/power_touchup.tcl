# ============================================================================
# power_touchup.tcl
# Faster flavours on the last setup endpoints after repair
# ============================================================================

# HGE_PWR_INPUT is the repaired database in RESULTS_DIR, HGE_PWR_SPEF its
# parasitics, HGE_PWR_OUTPUT the database written. The second repair
# round of release 1.3 stopped in the resizer on a net whose incremental
# global routes reach two of its five pins (RSZ-0074), with or without
# buffering. This stage takes its place for setup: the cells on the worst
# path of each endpoint below the setup margin go one flavour faster (RVT
# to LVT, LVT to SLVT), under the rule of the other stages with the
# repair's margins, until no endpoint is below the margin or no cell on
# those paths has a faster flavour. Flavours share outline and pins, so
# the wires stand.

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
  puts "power touchup: $text"
  puts $::report $text
  flush $::report
}

figures "touchup before"
set before [endpoints_below $setup_margin $hold_margin]
set allowed [slew_near_pins]
note "Setup margin $setup_margin ps, hold margin $hold_margin ps, at both corners"

lassign [clock_network] trunk gates sram_gates
array set clock_cell {}
foreach inst [concat $trunk $gates] { set clock_cell([$inst getName]) 1 }
set timing [timing_instances]
array set timing_of {}
dict for {inst cell} $timing { set timing_of([get_full_name $cell]) $cell }

set kept_changes {}
for {set round 1} {$round <= 6} {incr round} {
  # Cells on each worst path, the capture flop included
  set low 0
  set names {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    incr low
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} continue
      lappend names [get_full_name [get_cells -of_objects $point_pin]]
    }
  }
  if {!$low} break
  set changes {}
  set seen [dict create]
  foreach name $names {
    if {[dict exists $seen $name] || ![info exists timing_of($name)]} continue
    dict set seen $name 1
    set cell $timing_of($name)
    set inst [sta::sta_to_db_inst $cell]
    if {[info exists clock_cell([$inst getName])] || [[$inst getMaster] isBlock]} continue
    set master [get_property $cell ref_name]
    set flavour [flavour_name $master]
    if {$flavour ni {RVT LVT}} continue
    set new [flavour_of $master [dict get {RVT L LVT SL} $flavour]]
    if {$new ne ""} { lappend changes [list $cell $master $new] }
  }
  note "round $round: $low endpoints below $setup_margin ps at SS, [llength $changes] cells on their paths with a faster flavour"
  if {![llength $changes]} break
  set kept [apply_batch $changes $before $allowed "touchup round $round"]
  lappend kept_changes {*}$kept
  note "round $round: [llength $changes] tried, [llength $kept] kept"
  if {![llength $kept]} break
  set before [endpoints_below $setup_margin $hold_margin]
}

set changes_file [open $::env(HGE_PWR_CHANGES) w]
foreach item $kept_changes {
  lassign $item cell old new
  puts $changes_file [list [get_full_name $cell] $old $new]
}
close $changes_file
lassign [figures "touchup after"] setup hold tns
note [format "%d changes kept; setup %.2f ps, hold %.2f ps" [llength $kept_changes] $setup $hold]
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(HGE_PWR_OUTPUT)
