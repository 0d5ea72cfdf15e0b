# ============================================================================
# eco.tcl
# Release 2.0's timing ECO on the routed database with extracted parasitics
# ============================================================================

# Release 1.x's routed ECO (flow/eco.tcl) with three changes. The
# repair session has no parasitics for a net that it makes, so a clone or
# a new buffer counts no wire: in R19 the round read -9.0 ps after setup
# repair and -32.3 ps once routed, through two cloned buffers on a Booth
# digit's fanout. Setup repair here keeps every net (sizing, flavours and
# pin swaps). Loads behind too much wire are split before repair_design
# (section Slew). The constraints are read again on the routed
# parasitics, so that the port budgets' reference register is the one
# that sign-off chooses (R19: 3.5 ps later than at global routing, and
# input hold 5 ps better than sign-off read it).

# extract_parasitics drops the detailed router's patches from the database
# it runs on, so each extraction runs in a session of its own and the
# repair session reads the routed database and the written parasitics.
# HGE_ECO_STEP is extract (HGE_ECO_INPUT to 5_4_before.spef), repair
# (HGE_ECO_INPUT to 5_4_eco.odb) or report (5_4_eco.odb to 5_4_eco.spef).

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(HGE_ECO_STEP)
if {$step eq "report"} {
  load_design 5_4_eco.odb 5_1_grt.sdc
} else {
  load_design $::env(HGE_ECO_INPUT).odb 5_1_grt.sdc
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

set setup_margin $::env(HGE_ECO_SETUP_MARGIN)
set hold_margin  $::env(HGE_ECO_HOLD_MARGIN)

proc read_corners {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(HGE_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set_false_path -setup -to [get_pins -hierarchical */SI]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

proc slack_summary {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# Pins that stopped an earlier attempt of this round's router
# (the report step has no input round)
set access_list ""
if {$step ne "report"} {
  set access_list [file join $::env(RESULTS_DIR) "5_4_eco_access_$::env(HGE_ECO_INPUT).txt"]
}
# Set when an earlier attempt of this round stopped in a repair command
set stopped_mark ""
if {$step ne "report"} {
  set stopped_mark [file join $::env(RESULTS_DIR) "5_4_eco_stopped_$::env(HGE_ECO_INPUT).txt"]
}
if {$step eq "extract"} { file delete -force $access_list $stopped_mark }

if {$step eq "extract" || $step eq "report"} {
  set spef [expr {$step eq "extract" ? "5_4_before.spef" : "5_4_eco.spef"}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$spef
  read_corners $::env(RESULTS_DIR)/$spef
  slack_summary [expr {$step eq "extract" ? "before" : "after"}]
  # The stages after the ECO read these constraints, with the reference
  # register of the routed parasitics
  if {$step eq "report"} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
  }
  exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# An instance named like a net cannot be read back from the Verilog
# netlist; the tree script names each merged gate's enable AND like its
# output net
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] eq "NULL"} continue
  $inst rename "[$inst getName]_cell"
  incr renamed
}
puts "eco: $renamed instances renamed apart from their nets"

read_corners $::env(RESULTS_DIR)/5_4_before.spef
lassign [slack_summary "before repair"] setup hold

if {$::env(HGE_ECO_MODE) eq "report"} {
  puts "eco: report only, nothing repaired"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}
if {$setup * 1e12 >= $setup_margin && $hold * 1e12 >= $hold_margin && \
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Each instance's master and place before the edits
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------

# repair_design judges a net at its driver, so a strong driver whose
# loads lie behind much wire keeps its slew (R19: a binner select net of
# 92 loads behind a BUFx24 read 326 to 334 ps at the loads when routed,
# and 387 ps once the round had routed it again). The loads of each net
# with a load pin above 300 ps are split into groups of at most 24 by
# place, each behind a buffer at its centre.
set split_slew   300.0
set split_group  24
set split_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
if {$split_buffer eq "NULL"} { error "eco: split buffer master missing" }
set split_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $split_slew} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict set split_nets [get_full_name $net] $net
}
set split_buffers 0
dict for {name net} $split_nets {
  set loads {}
  set clocked 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $load]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {[llength [get_property $load clocks]] || [[$iterm getInst] isDoNotTouch]} { set clocked 1 }
    lappend loads [list $load $iterm]
  }
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm ne "NULL" && $iterm ne "" && [[$iterm getInst] isDoNotTouch]} { set clocked 1 }
  }
  if {$clocked} {
    puts "eco: $name is on the clock network or has a dont_touch cell, and is left as it is"
    continue
  }
  if {[llength $loads] < 8} {
    puts "eco: $name has [llength $loads] loads above $split_slew ps, left to repair_design"
    continue
  }
  set sorted [lsort -command {apply {{a b} {
    lassign [[[lindex $a 1] getInst] getLocation] ax ay
    lassign [[[lindex $b 1] getInst] getLocation] bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
  }}} $loads]
  set groups [expr {([llength $sorted] + $split_group - 1) / $split_group}]
  set first $split_buffers
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    set group [lrange $sorted $start [expr {$start + $size - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach load $group {
      lassign $load pin iterm
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend pins $pin
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $group] / double($dbu)}]
    set y [expr {$y / [llength $group] / double($dbu)}]
    set buffer_name split_slew_$split_buffers
    insert_buffer -buffer_cell [$split_buffer getName] -net $net -load_pins $pins \
      -location [list $x $y] -buffer_name $buffer_name -net_name $buffer_name
    set buffer NULL
    foreach iterm [[[lindex [lindex $group 0] 1] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || ![string match ${buffer_name}* [$buffer getName]]} {
      error "eco: no split buffer inserted on $name"
    }
    incr split_buffers
  }
  puts "eco: $name, [llength $loads] loads, split behind [expr {$split_buffers - $first}] buffers"
}
puts "eco: [dict size $split_nets] nets with loads above $split_slew ps, $split_buffers split buffers"

# A repair command can stop where a net's incremental global routes miss
# its pins (RSZ-0074: R18's second round, on a Booth digit net). The stop
# is written down, and the round's next attempt leaves that command out.
proc guarded {label command} {
  set mark $::stopped_mark
  if {[file exists $mark]} {
    set file [open $mark]
    set stopped [split [string trim [read $file]] "\n"]
    close $file
    if {$label in $stopped} {
      puts "eco: $label left out, after RSZ-0074 in an earlier attempt"
      return
    }
  }
  if {[catch {uplevel #0 $command} message]} {
    if {![string match *RSZ-0074* $message]} { error $message }
    set file [open $mark a]
    puts $file $label
    close $file
    error "eco: $label stopped on RSZ-0074; the next attempt leaves it out"
  }
}

guarded design repair_design
# Setup repair keeps every net: no buffering, cloning or buffer removal
guarded setup [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal]
repair_timing -hold -hold_margin $hold_margin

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

# Nets on new, resized or moved instances lose their wires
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
# Pins of cells beside a changed cell can lose their access points under
# the new neighbour, and the router then stops with DRT-1231 on nets that
# were not touched (R13's first ECO round, a scan enable pin). Every net of
# a cell in the same row within 0.3 um of a changed cell is routed again too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  lappend changed $inst
}
set bin [ord::microns_to_dbu 5.0]
set reach [ord::microns_to_dbu 0.3]
array set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend bins([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] + 1}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] - 1}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists bins($bx,$by)]} continue
      foreach other $bins($bx,$by) {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          if {![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "eco: [llength $changed] changed cells, $neighbours nets of their neighbours"
set listed 0
if {[file exists $access_list]} {
  set file [open $access_list]
  foreach pin [split [string trim [read $file]] "\n"] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "eco: no cell for listed pin $pin" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
      incr listed
    }
  }
  close $file
}
puts "eco: $listed nets of cells listed by an earlier attempt"

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

# The router runs to its own end, and the round fails unless it leaves no
# violation
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
# A pin that still has no access point stops the router with DRT-1231,
# which names the pin in this step's log. A router stopped that way does
# not run again in the same session (R13: 1,020 violations left), so the
# pins are listed for the round's next attempt, which routes their cells'
# nets again; the Makefile makes up to three attempts.
proc access_pins {} {
  set log [file join $::env(LOG_DIR) "5_4_eco_repair_$::env(HGE_ECO_INPUT).log"]
  set pins {}
  if {![file exists $log]} { return $pins }
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set pins [access_pins]
  if {![llength $pins]} { error "eco: DRT-1231, but no pin found in the log" }
  set file [open $access_list a]
  foreach pin $pins { puts $file $pin }
  close $file
  error "eco: [llength $pins] pins without access point, listed in $access_list for the next attempt"
}
if {![file exists $drc_report]} {
  error "eco: the router wrote no violation report"
}
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "*violation type*" $line]} { incr violations }
}
close $report
puts "eco: $violations router violations after repair"
if {$violations} {
  error "eco: $violations router violations left; see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
