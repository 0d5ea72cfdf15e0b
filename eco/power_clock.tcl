# ============================================================================
# power_clock.tcl
# Clock gates, trunk buffers and reset delay buffers
# ============================================================================

# HGE_PWR_INPUT is the database in RESULTS_DIR, HGE_PWR_SPEF its
# parasitics, HGE_PWR_OUTPUT the database written. In order:
#   1. the delay buffers between the rst_n port buffer and the reset
#      synchronizer are removed;
#   2. register gate clones of ICGx8DC are tried as ICGx4;
#   3. register gate clones in LVT are tried in RVT;
#   4. trunk buffers are tried in RVT, then one size down.
# The gates that clock an SRAM are left as they are. Besides the rule of
# the other stages, a change is undone where a gate's delay at SS leaves
# 20 to 60 ps, where a register clock pin's slew at SS rises above the
# larger of its value before and 60 ps, or, for trunk changes, where the
# clock skew at SS rises.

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
set clock_attribution 1

set report [open $::env(HGE_PWR_REPORT) w]
proc note {text} {
  puts "power clock: $text"
  puts $::report $text
  flush $::report
}

set access_list $::env(RESULTS_DIR)/8_3_clock_access.txt
set log_file [file join $::env(LOG_DIR) "$::env(HGE_PWR_LOG).log"]
set drc_report $::env(REPORTS_DIR)/8_3_clock_drc.rpt

# ---------------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------------

# Worst setup skew of clk over both corners, as report_clock_skew gives it
proc clock_skew {} {
  set worst 0.0
  foreach scene [sta::scenes] {
    sta::redirect_string_begin
    report_clock_skew -setup -clocks clk -scenes $scene -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+setup skew} $text -> skew]} {
      error "power clock: no setup skew in report_clock_skew:\n$text"
    }
    set worst [expr {max($worst, $skew)}]
  }
  return $worst
}

# Slew at SS of each register and SRAM clock pin
proc sink_slews {} {
  set slews [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_clock==1&&direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[master_kind [get_property $cell ref_name]] eq "gate"} continue
    dict set slews [get_full_name $pin] [list $pin [get_property $pin slew_max]]
  }
  return $slews
}

# Changed cells to undo: gates outside 20 to 60 ps that were inside, and
# the clock cells ahead of a sink pin whose slew rose past its bound
proc clock_check {changed} {
  set undo {}
  foreach {gate delay} [array get ::gate_delay_before] {
    set now [gate_delay $::gate_object($gate)]
    set inside [expr {$delay >= 20.0 && $delay <= 60.0}]
    if {$inside && ($now < 20.0 || $now > 60.0)} {
      lappend undo $gate {*}[clock_cells $::gate_object($gate)]
    }
  }
  dict for {name entry} $::slews_before {
    lassign $entry pin slew
    set now [get_property $pin slew_max]
    if {$now > max($slew, 60.0) + 0.01} {
      lappend undo {*}[clock_cells [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $undo]
}

# As above, and every changed trunk cell while the skew is above its value
# before
proc trunk_check {changed} {
  set undo [clock_check $changed]
  if {[clock_skew] > $::skew_before + 0.01} {
    lappend undo {*}$changed
  }
  return [lsort -unique $undo]
}

figures "clock before"
set before [endpoints_below $setup_margin $hold_margin]
set allowed [slew_near_pins]
set start [placement_state]
set skew_before [clock_skew]
set slews_before [sink_slews]
lassign [clock_network] trunk gates sram_gates
set timing [timing_instances]
array set gate_delay_before {}
array set gate_object {}
foreach gate $gates {
  set cell [dict get $timing $gate]
  set gate_object([get_full_name $cell]) $cell
  set gate_delay_before([get_full_name $cell]) [gate_delay $cell]
}
set delays [lsort -real [lmap {name delay} [array get gate_delay_before] {set delay}]]
note "Recovery margin $setup_margin ps setup, hold margin $hold_margin ps, at both corners"
note [format "Skew of clk %.2f ps, gate delays %.1f to %.1f ps at SS, %d trunk cells, %d gates of which %d clock an SRAM" \
  $skew_before [lindex $delays 0] [lindex $delays end] [llength $trunk] [llength $gates] [llength $sram_gates]]

remove_fillers
global_route -start_incremental
set all_kept {}
set removed {}
set rewired {}

# ---------------------------------------------------------------------------
# Reset delay buffers
# ---------------------------------------------------------------------------

# From the port, the first buffer is the port buffer; buffers after it
# that drive one input each, up to the synchronizer, are delay buffers
set port_net [[$block findBTerm rst_n] getNet]
set chain {}
set net $port_net
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {[master_kind [[$inst getMaster] getName]] ne "buffer"} break
  lappend chain $inst
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} break
}
set delay_buffers [lrange $chain 1 end]
set sink_names {}
foreach iterm [$net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} { lappend sink_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
note "rst_n: port buffer [[lindex $chain 0] getName], [llength $delay_buffers] delay buffers, then $sink_names"
foreach inst $delay_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  lappend rewired $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend removed [list $name $master]
  note "removed $name ($master)"
}
set breaks [rule_breaks $before]
if {[llength $breaks]} {
  foreach item $breaks { note "  $item" }
  error "power clock: removing the reset delay buffers breaks the rule"
}
figures "clock after the reset buffers"

# ---------------------------------------------------------------------------
# Gate clones
# ---------------------------------------------------------------------------

set register_gates {}
foreach gate $gates {
  if {$gate ni $sram_gates} { lappend register_gates [dict get $timing $gate] }
}

set changes {}
foreach cell $register_gates {
  set master [get_property $cell ref_name]
  if {![regexp {^ICGx8DC_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
  lappend changes [list $cell $master ICGx4_ASAP7_75t_$flavour]
}
set kept [apply_batch $changes $before $allowed "clock gates x8DC" clock_check]
lappend all_kept {*}$kept
note "ICGx8DC clones as ICGx4: [llength $changes] tried, [llength $kept] kept"
figures "clock after ICGx8DC"

set changes {}
foreach cell $register_gates {
  set master [get_property $cell ref_name]
  if {[flavour_name $master] ne "LVT"} continue
  set new [flavour_of $master R]
  if {$new ne ""} { lappend changes [list $cell $master $new] }
}
set kept [apply_batch $changes $before $allowed "clock gates RVT" clock_check]
lappend all_kept {*}$kept
note "register gate clones in RVT: [llength $changes] tried, [llength $kept] kept"
figures "clock after gates in RVT"

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

set trunk_cells [lmap inst $trunk {dict get $timing $inst}]
set changes {}
foreach cell $trunk_cells {
  set master [get_property $cell ref_name]
  if {[flavour_name $master] ni {LVT SLVT}} continue
  set new [flavour_of $master R]
  if {$new ne ""} { lappend changes [list $cell $master $new] }
}
set kept [apply_batch $changes $before $allowed "clock trunk RVT" trunk_check]
lappend all_kept {*}$kept
note "trunk buffers in RVT: [llength $changes] tried, [llength $kept] kept"
figures "clock after trunk in RVT"

set smaller [smaller_masters]
set changes {}
foreach cell $trunk_cells {
  set master [get_property $cell ref_name]
  if {![dict exists $smaller $master] || ![llength [dict get $smaller $master]]} continue
  lappend changes [list $cell $master [lindex [dict get $smaller $master] 0]]
}
set kept [apply_batch $changes $before $allowed "clock trunk size" trunk_check]
lappend all_kept {*}$kept
note "trunk buffers one size down: [llength $changes] tried, [llength $kept] kept"
figures "clock after trunk sizes"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set skew_after [clock_skew]
set delays {}
foreach {name cell} [array get gate_object] { lappend delays [gate_delay $cell] }
set delays [lsort -real $delays]
note [format "Skew of clk %.2f ps (before %.2f), gate delays %.1f to %.1f ps at SS" \
  $skew_after $skew_before [lindex $delays 0] [lindex $delays end]]
set changes_file [open $::env(HGE_PWR_CHANGES) w]
foreach item $all_kept {
  lassign $item cell old new
  puts $changes_file [list [get_full_name $cell] $old $new]
}
foreach item $removed {
  lassign $item name master
  puts $changes_file [list $name $master removed]
}
close $changes_file
set breaks [rule_breaks $before]
if {[llength $breaks]} {
  error "power clock: [llength $breaks] endpoints break the rule before routing"
}

legalize_changed $start
set nets [route_changed $start $access_list $log_file $drc_report $rewired]
note "$nets nets routed again, no router violation"
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(HGE_PWR_OUTPUT)
