# ============================================================================
# power_clock.tcl
# Clock gates, trunk buffers and reset delay buffers
# ============================================================================

# HGE_PWR_INPUT is the database in RESULTS_DIR, HGE_PWR_SPEF its
# parasitics, HGE_PWR_OUTPUT the database written. HGE_PWR_CLOCK_ROUTED
# set to 0 leaves out every change of footprint or netlist (steps 1 and
# 2, the size tries of gates and the trunk sizes), so that nothing is
# routed again. In order:
#   1. the delay buffers between the rst_n port buffer and the reset
#      synchronizer are removed;
#   2. register gate clones of ICGx8DC are tried as ICGx4;
#   3. register gate clones in LVT are tried in RVT;
#   4. trunk buffers are tried in RVT, then one size down.
# The gates that clock an SRAM are left as they are. Besides the rule of
# the other stages, a change is undone where a gate's delay at SS leaves
# 20 to 60 ps, where a register clock pin's slew at SS rises above the
# larger of its value before and 60 ps, or, for trunk changes, where the
# spread of the register clock arrivals on clk at SS rises. A gate that
# starts outside 20 to 60 ps is tried in another flavour or size first.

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

# The shared procedure walks only the drivers of a register's clock; here
# every other load of those clock nets counts as well, since a gate or
# buffer of another size loads the net differently and moves its siblings
proc clock_cells {cell} {
  set found {}
  set pins [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend found [get_full_name [get_cells -of_objects $load]]
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set driver_cell [get_cells -of_objects $driver]
        set kind [master_kind [get_property $driver_cell ref_name]]
        if {$kind eq "buffer"} {
          lappend found [get_full_name $driver_cell]
          lappend next {*}[get_pins -of_objects $driver_cell -filter "direction==input"]
        } elseif {$kind eq "gate"} {
          lappend found [get_full_name $driver_cell]
          lappend next {*}[get_pins -of_objects $driver_cell -filter "name==CLK"]
        }
      }
    }
    set pins $next
  }
  return [lsort -unique $found]
}

set report [open $::env(HGE_PWR_REPORT) w]
proc note {text} {
  puts "power clock: $text"
  puts $::report $text
  flush $::report
}

set routed [expr {![info exists ::env(HGE_PWR_CLOCK_ROUTED)] || $::env(HGE_PWR_CLOCK_ROUTED)}]
set access_list $::env(RESULTS_DIR)/8_3_clock_access.txt
set log_file [file join $::env(LOG_DIR) "$::env(HGE_PWR_LOG).log"]
set drc_report $::env(REPORTS_DIR)/8_3_clock_drc.rpt

# ---------------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------------

# Clock pins of the registers on clk, through trunk buffers and gates
proc clk_register_pins {timing} {
  set pins {}
  set frontier [list [[$::block findBTerm clk] getNet]]
  array set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[info exists seen($net)]} continue
      set seen($net) 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set kind [master_kind [[$inst getMaster] getName]]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "buffer"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {$kind eq "gate" && $pin eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          lappend pins [get_pins -of_objects [dict get $timing $inst] -filter "name==CLK"]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Spread of the registers' clock arrivals on clk at SS, the skew over all
# registers that the clock report gives (the late arrival over both
# corners is the slow one's)
proc clock_skew {} {
  set earliest 1e30
  set latest -1e30
  foreach pin $::clk_pins {
    set time [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
  }
  return [expr {$latest - $earliest}]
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
lassign [clock_network] trunk gates sram_gates
set timing [timing_instances]
set clk_pins [clk_register_pins $timing]
set skew_before [clock_skew]
set slews_before [sink_slews]
array set gate_delay_before {}
array set gate_object {}
foreach gate $gates {
  set cell [dict get $timing $gate]
  set gate_object([get_full_name $cell]) $cell
  set gate_delay_before([get_full_name $cell]) [gate_delay $cell]
}
set delays [lsort -real [lmap {name delay} [array get gate_delay_before] {set delay}]]
note "Recovery margin $setup_margin ps setup, hold margin $hold_margin ps, at both corners"
note [format "Spread of %d register clock arrivals on clk %.2f ps, gate delays %.1f to %.1f ps at SS, %d trunk cells, %d gates of which %d clock an SRAM" \
  [llength $clk_pins] $skew_before [lindex $delays 0] [lindex $delays end] [llength $trunk] [llength $gates] [llength $sram_gates]]

if {$routed} {
  remove_fillers
  global_route -start_incremental
} else {
  note "Changes of footprint and netlist are left out: nothing is routed again"
}
set all_kept {}
set removed {}
set rewired {}

# ---------------------------------------------------------------------------
# Reset delay buffers
# ---------------------------------------------------------------------------

# Walking back from the synchronizer's first stage, each buffer with one
# load is a delay buffer; the walk stops at the inverter after the port
# buffer, so the polarity stays
set first ""
foreach inst [$block getInsts] {
  if {[string match {u_reset.u_sync.meta*} [$inst getName]]} { set first $inst }
}
if {$first eq ""} { error "power clock: no reset synchronizer first stage" }
set delay_buffers {}
if {$routed} {
  set net [[$first findITerm D] getNet]
  while {1} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm }
      if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    if {[llength $drivers] != 1 || $loads != 1} break
    set inst [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend delay_buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}
set names [lmap inst $delay_buffers {$inst getName}]
if {$routed} {
  note "reset synchronizer [$first getName]: [llength $delay_buffers] delay buffers ahead of D ($names), then [$net getName]"
} else {
  note "reset delay buffers left in place"
}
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
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend removed [list $name $master]
  note "removed $name ($master)"
}
if {[llength $delay_buffers]} { lappend rewired $net }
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

# A gate outside 20 to 60 ps is tried in the other flavour, then one size
# up (too slow) or down (too fast), and keeps the first that lands inside
# the range under the rule
set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
foreach cell $register_gates {
  set name [get_full_name $cell]
  set delay [gate_delay $cell]
  if {$delay >= 20.0 && $delay <= 60.0} continue
  set master [get_property $cell ref_name]
  regexp {^(ICG[^_]*)_ASAP7_75t_(L|R|SL)$} $master -> size flavour
  set tries {}
  set other [expr {$delay > 60.0 ? "L" : "R"}]
  if {$other ne $flavour} { lappend tries ${size}_ASAP7_75t_$other }
  set index [lsearch $sizes $size]
  if {$index >= 0 && $routed} {
    set step [expr {$delay > 60.0 ? 1 : -1}]
    set next [lindex $sizes [expr {$index + $step}]]
    if {$next ne "" && $index + $step >= 0} {
      lappend tries ${next}_ASAP7_75t_$flavour
      if {$other ne $flavour} { lappend tries ${next}_ASAP7_75t_$other }
    }
  }
  set placed 0
  foreach new $tries {
    set kept [apply_batch [list [list $cell $master $new]] $before $allowed "clock gate range" clock_check]
    set now [gate_delay $cell]
    if {[llength $kept] && $now >= 20.0 && $now <= 60.0} {
      lappend all_kept {*}$kept
      set gate_delay_before($name) $now
      note [format "gate %s outside the range: %s to %s, %.1f to %.1f ps at SS, kept" $name $master $new $delay $now]
      set placed 1
      break
    }
    if {[llength $kept]} { replace_cell $cell $master }
    note [format "gate %s outside the range: %s to %s gives %.1f ps or breaks the rule, undone" $name $master $new $now]
  }
  if {!$placed} {
    note [format "gate %s stays at %.1f ps at SS: no flavour or size tried lands inside 20 to 60 ps under the rule" $name $delay]
  }
}
figures "clock after the gates outside the range"

if {$routed} {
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
} else {
  note "ICGx8DC clones left as they are"
}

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

# Trunk buffers by their depth from the clock port, one level a batch, so
# that every branch at a level changes alike
set level_of [dict create]
set frontier [list [[$block findBTerm clk] getNet] [[$block findBTerm cfg_clk] getNet]]
set depth 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {$inst ni $trunk || [dict exists $level_of $inst]} continue
      dict set level_of $inst $depth
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend next $output }
    }
  }
  set frontier $next
  incr depth
}
set smaller [smaller_masters]
set steps {flavour}
if {$routed} { lappend steps size }
foreach step $steps {
  for {set level 0} {$level < $depth} {incr level} {
    set changes {}
    dict for {inst inst_level} $level_of {
      if {$inst_level != $level} continue
      set cell [dict get $timing $inst]
      set master [get_property $cell ref_name]
      if {$step eq "flavour"} {
        if {[flavour_name $master] ni {LVT SLVT}} continue
        set new [flavour_of $master R]
        if {$new eq ""} continue
      } else {
        if {![dict exists $smaller $master] || ![llength [dict get $smaller $master]]} continue
        set new [lindex [dict get $smaller $master] 0]
      }
      lappend changes [list $cell $master $new]
    }
    if {![llength $changes]} continue
    set kept [apply_batch $changes $before $allowed "clock trunk $step level $level" trunk_check]
    lappend all_kept {*}$kept
    note "trunk level $level, $step: [llength $changes] tried, [llength $kept] kept"
  }
  figures "clock after trunk $step"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set skew_after [clock_skew]
set delays {}
foreach {name cell} [array get gate_object] { lappend delays [gate_delay $cell] }
set delays [lsort -real $delays]
note [format "Spread of register clock arrivals on clk %.2f ps (before %.2f), gate delays %.1f to %.1f ps at SS" \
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

if {$routed} {
  legalize_changed $start
  set nets [route_changed $start $access_list $log_file $drc_report $rewired]
  note "$nets nets routed again, no router violation"
}
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(HGE_PWR_OUTPUT)
