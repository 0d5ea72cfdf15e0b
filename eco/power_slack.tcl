# ============================================================================
# power_slack.tcl
# Slack, slew and gate delay figures of a routed database
# ============================================================================

# HGE_PWR_INPUT is the database in RESULTS_DIR, HGE_PWR_SPEF its
# parasitics, HGE_PWR_REPORT the report. Cells are counted by flavour and
# drive with the worst setup slack over their pins at the slow corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HGE_PWR_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# As in the routed ECO
set_false_path -hold -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SI]

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(HGE_PWR_SPEF)
}
set ::env(HGE_PWR_SETUP_MARGIN) 0
set ::env(HGE_PWR_HOLD_MARGIN) 0
source [file join [file dirname [info script]] power_common.tcl]

set report [open $::env(HGE_PWR_REPORT) w]
puts $report "Slack, slew and gate delays"
puts $report ""
puts $report "Database    $::env(RESULTS_DIR)/$::env(HGE_PWR_INPUT)"
puts $report "Parasitics  $::env(HGE_PWR_SPEF)"
puts $report ""

# ---------------------------------------------------------------------------
# Worst slack
# ---------------------------------------------------------------------------

# A full timing update ahead of the first path search
figures "slack report"
puts $report [format "%-6s %10s %10s %10s %14s" corner setup tns hold "setup < 20 ps"]
foreach scene [sta::scenes] {
  # A path search frees the paths of the one before
  # One path per group; the worst of them
  set setup_slack 1e30
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
  }
  set hold_slack 1e30
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set hold_slack [expr {min($hold_slack, [get_property $path slack])}]
  }
  set near  [llength [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max 20]]
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + min(0.0, [get_property $path slack])}]
  }
  puts $report [format "%-6s %10.2f %10.2f %10.2f %14d" $scene $setup_slack $tns $hold_slack $near]
  puts "power slack: $scene setup $setup_slack hold $hold_slack near $near"
}

# ---------------------------------------------------------------------------
# Cells by slack
# ---------------------------------------------------------------------------

set timing [timing_instances]
set table [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set kind [master_kind $master]
  if {$kind in {physical tie} || [[$inst getMaster] isBlock]} continue
  set key [list [flavour_name $master] [drive_name $master]]
  lassign [lindex [cell_slacks [list $cell]] 0] cell slack
  dict incr table "$key all"
  foreach bound {30 60 120} {
    if {$slack > $bound} { dict incr table "$key $bound" }
  }
}
puts $report ""
puts $report "Cells by flavour and drive, with their worst setup slack over both corners"
puts $report ""
puts $report [format "%-6s %-8s %8s %8s %8s %8s" flavour drive cells "> 30 ps" "> 60 ps" "> 120 ps"]
set keys {}
dict for {key count} $table {
  lassign $key flavour drive what
  lappend keys [list $flavour $drive]
}
foreach key [lsort -unique $keys] {
  set row {}
  foreach what {all 30 60 120} {
    lappend row [expr {[dict exists $table "$key $what"] ? [dict get $table "$key $what"] : 0}]
  }
  puts $report [format "%-6s %-8s %8d %8d %8d %8d" {*}$key {*}$row]
}

# ---------------------------------------------------------------------------
# Slew and gates
# ---------------------------------------------------------------------------

set worst 0.0
set worst_pin ""
set near 0
set over 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew >= 310.0} { incr near }
  if {$slew > 320.0} { incr over }
}
puts $report ""
puts $report [format "Slew: worst %.1f ps at %s, %d pins at or above 310 ps, %d above 320 ps" \
  $worst $worst_pin $near $over]

lassign [clock_network] trunk gates sram_gates
set delays {}
foreach gate $gates {
  set cell [dict get $timing $gate]
  set master [[$gate getMaster] getName]
  if {$gate in $sram_gates} { set master "$master, SRAM" }
  lappend delays [list [gate_delay $cell] [get_full_name $cell] $master]
}
set delays [lsort -real -index 0 $delays]
set outside 0
foreach item $delays {
  if {[lindex $item 0] < 20.0 || [lindex $item 0] > 60.0} { incr outside }
}
puts $report [format "Gate delays at SS: %.1f to %.1f ps over %d gates, %d outside 20 to 60 ps" \
  [lindex $delays 0 0] [lindex $delays end 0] [llength $delays] $outside]
foreach item [concat [lrange $delays 0 2] [lrange $delays end-4 end]] {
  puts $report [format "  %6.1f ps  %s (%s)" {*}$item]
}
close $report
puts "power slack: PASS"
