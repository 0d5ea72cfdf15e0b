# ============================================================================
# flavor_swap.tcl
# Threshold-flavour swaps at the last setup endpoints of the routed ECO
# ============================================================================

# The routed ECO's sizing ends where a path has no faster cell left (R14:
# a 32-bit miss counter's carry chain, all SLVT, captured 70 ps early by
# its clock gate). For each endpoint below the setup margin at SS, the
# capture flop is tried in SLVT (less setup time) and its clock gate in
# RVT (a later capture edge, specification section 8.3: RVT where slack
# allows). A flavour has the same footprint and pins, so the routed wires
# stand. A swap is kept only if the worst setup slack rises, the total
# negative slack does not fall and the worst hold slack stays at or above
# the lower of its value before and the hold margin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# As in the routed ECO
set_false_path -hold -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SI]

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set setup_margin $::env(HGE_ECO_SETUP_MARGIN)
set hold_margin  $::env(HGE_ECO_HOLD_MARGIN)
if {$::env(HGE_ECO_MODE) eq "report"} {
  puts "flavor: report only, nothing swapped"
  orfs_write_db $::env(RESULTS_DIR)/5_5_flavor.odb
  exit
}

# Slack figures in ps
proc figures {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] \
            [expr {[sta::worst_slack_cmd min] * 1e12}] \
            [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Same cell in another flavour, with equal outline and pin shapes
proc flavor_of {master flavor} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base]} { return "" }
  set name "${base}_ASAP7_75t_$flavor"
  if {$name eq $master} { return "" }
  set db [ord::get_db]
  set old [$db findMaster $master]
  set new [$db findMaster $name]
  if {$new eq "NULL"} { return "" }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} { return "" }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return "" }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $others]} { return "" }
  }
  return $name
}

# Swap, and keep the swap only if it passes the rule above
proc try_swap {cell flavor reason} {
  global hold_margin
  set old [get_property $cell ref_name]
  set new [flavor_of $old $flavor]
  if {$new eq ""} { return 0 }
  lassign [figures] setup hold tns
  replace_cell $cell $new
  lassign [figures] setup_after hold_after tns_after
  set floor [expr {min($hold, $hold_margin)}]
  set kept [expr {$setup_after > $setup && $tns_after >= $tns && $hold_after >= $floor}]
  puts [format "flavor: %-44s %-22s -> %-22s %s: setup %.2f -> %.2f, tns %.2f -> %.2f, hold %.2f -> %.2f, %s" \
          [get_full_name $cell] $old $new $reason $setup $setup_after $tns $tns_after \
          $hold $hold_after [expr {$kept ? "kept" : "undone"}]]
  if {!$kept} { replace_cell $cell $old }
  return $kept
}

lassign [figures] setup hold tns
puts [format "flavor before: setup %.2f ps, tns %.2f ps, hold %.2f ps" $setup $tns $hold]

set swaps 0
set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
             -slack_max $setup_margin -sort_by_slack]
set endpoints {}
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} continue
  lappend endpoints [get_full_name $pin]
}
puts "flavor: [llength $endpoints] endpoints below the setup margin of $setup_margin ps"
foreach name $endpoints {
  set pin [get_pins $name]
  set flop [get_cells -of_objects $pin]
  set clock_pins [get_pins -of_objects $flop -filter "is_clock==1"]
  if {[llength $clock_pins] != 1} continue
  incr swaps [try_swap $flop SL "capture flop of $name"]
  set drivers [get_pins -of_objects [get_nets -of_objects $clock_pins] -filter "direction==output"]
  if {[llength $drivers] != 1} continue
  set gate [get_cells -of_objects $drivers]
  if {![string match ICG* [get_property $gate ref_name]]} continue
  incr swaps [try_swap $gate R "clock gate of $name"]
}

lassign [figures] setup hold tns
puts [format "flavor after: %d swaps, setup %.2f ps, tns %.2f ps, hold %.2f ps" $swaps $setup $tns $hold]
report_check_types -max_slew -max_capacitance -max_fanout
orfs_write_db $::env(RESULTS_DIR)/5_5_flavor.odb
