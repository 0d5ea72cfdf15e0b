# ============================================================================
# eco_close.tcl
# Closing edits on the repaired routed database
# ============================================================================

# HGE_CLOSE_STEP is edit (5_4_eco.odb with 5_4_eco.spef to 5_5_close.odb)
# or report (5_5_close.odb to 5_5_close.spef), each in a session of its
# own, since extraction drops the router's patches.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(HGE_CLOSE_STEP)
if {$step eq "report"} {
  load_design 5_5_close.odb 5_1_grt.sdc
} else {
  load_design 5_4_eco.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# scan_en is held constant in both sign-off modes, so its paths to the scan
# enables of flops and clock gates carry no hold relation
set_false_path -hold -from [get_ports scan_en]
# A scan input is selected only in shift, timed by sign-off at 10 ns
set_false_path -setup -to [get_pins -hierarchical */SI]

proc read_corners {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc slack_summary {label} {
  puts "close $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

if {$step eq "report"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_close.spef
  read_corners $::env(RESULTS_DIR)/5_5_close.spef
  slack_summary "after"
  exit
}

read_corners $::env(RESULTS_DIR)/5_4_eco.spef
slack_summary "before"

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Reset synchronizer in shift
# ---------------------------------------------------------------------------

# The functional constraints take rst_n as asynchronous, with no hold edge,
# but the shift mode times it as a data input against the port registers'
# mean clock, and R11 missed that hold by 13 ps at the first synchronizer
# stage. Two slow buffers ahead of each flop that rst_n reaches through
# buffers and inverters alone add about 40 ps, inside its one-period bound.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pending [list [[$block findBTerm rst_n] getNet]]
set delayed 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    if {![regexp {^(DFF|SDF)} $master] || [[$iterm getMTerm] getName] ne "D"} continue
    set previous $net
    foreach index {0 1} {
      set buffer [odb::dbInst_create $block $delay_master "reset_hold_delay_${delayed}_$index"]
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "reset_hold_delay_${delayed}_${index}_out"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output
      set previous $output
    }
    $iterm disconnect
    $iterm connect $previous
    incr delayed
  }
}
puts "close: $delayed reset synchronizer inputs delayed"
if {$delayed == 0} {
  error "close: rst_n reaches no flop through buffers and inverters"
}

# ---------------------------------------------------------------------------
# Slew and setup with margins
# ---------------------------------------------------------------------------

# The ECO's slew repair buffered scan enable nets whose routes then came
# out slower than their estimate, so slew is repaired to 80% of the limit
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets on new, resized or moved instances, and nets that lost or gained a
# pin, lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "close: [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/5_5_close_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
if {![file exists $drc_report]} {
  error "close: the router wrote no violation report"
}
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "*violation type*" $line]} { incr violations }
}
close $report
puts "close: $violations router violations"
if {$violations} {
  error "close: $violations router violations left; see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_5_close.odb
