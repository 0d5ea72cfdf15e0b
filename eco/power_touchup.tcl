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
# those paths has a faster flavour. A register gate clone still outside
# 20 to 60 ps at SS then goes one flavour faster (or slower), and the
# rounds run again on the endpoints that its registers' new clock puts
# below the margin; the attempt stays only where the gate lands inside
# the range and, at its end, no endpoint breaks the rule against the
# timing before it; then the trunk buffer that drives the gate goes one
# flavour faster, under the same terms and as long as the spread of the
# register clock arrivals does not rise and no other gate leaves the
# range. Flavours share outline and pins, so the wires stand.
# A gate that is still outside is tried one size up (too slow) or down
# (too fast), in its flavour and then in the other, under the rule;
# where one is kept, its nets and those of its neighbours are routed
# again, judged as in the size stage on the wires before. A signal net
# left without wires stops the stage before the database is written.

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

# Rounds of faster flavours on the worst paths of the endpoints below the
# setup margin at SS; the rule is judged against the timing before each
# round. Returns the kept changes.
proc touchup_rounds {label} {
  set kept_changes {}
  for {set round 1} {$round <= 6} {incr round} {
    # Cells on each worst path, the capture flop included
    set low 0
    set names {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $::setup_margin] {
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
      if {[dict exists $seen $name] || ![info exists ::timing_of($name)]} continue
      dict set seen $name 1
      set cell $::timing_of($name)
      set inst [sta::sta_to_db_inst $cell]
      if {[info exists ::clock_cell([$inst getName])] || [[$inst getMaster] isBlock]} continue
      set master [get_property $cell ref_name]
      set flavour [flavour_name $master]
      if {$flavour ni {RVT LVT}} continue
      set new [flavour_of $master [dict get {RVT L LVT SL} $flavour]]
      if {$new ne ""} { lappend changes [list $cell $master $new] }
    }
    note "$label round $round: $low endpoints below $::setup_margin ps at SS, [llength $changes] cells on their paths with a faster flavour"
    if {![llength $changes]} break
    set before [endpoints_below $::setup_margin $::hold_margin]
    set kept [apply_batch $changes $before $::allowed "$label round $round"]
    lappend kept_changes {*}$kept
    note "$label round $round: [llength $changes] tried, [llength $kept] kept"
    if {![llength $kept]} break
  }
  return $kept_changes
}

set kept_changes [touchup_rounds "touchup"]

# ---------------------------------------------------------------------------
# Gates outside the delay range
# ---------------------------------------------------------------------------

# Clock pins of the registers on clk, through trunk buffers and gates,
# and the spread of their arrivals at SS, as in the clock stage
proc clk_register_pins {} {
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
          lappend pins [get_pins -of_objects [dict get $::timing $inst] -filter "name==CLK"]
        }
      }
    }
    set frontier $next
  }
  return $pins
}
set clk_pins [clk_register_pins]

proc clock_spread {} {
  set earliest 1e30
  set latest -1e30
  foreach pin $::clk_pins {
    set time [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
  }
  return [expr {$latest - $earliest}]
}

set register_gates {}
foreach gate $gates {
  if {$gate ni $sram_gates} { lappend register_gates [dict get $timing $gate] }
}

# One clock cell in another flavour for a gate outside the range. Where
# endpoints then break the rule, the rounds run on the endpoints below the
# margin. The attempt is undone unless, at its end, the gate lies inside
# 20 to 60 ps, no other gate has left the range, the spread of the
# register clock arrivals has not risen, no endpoint breaks the rule
# against the timing before the attempt, and no pin is newly near or over
# its slew limit. Returns 1 where the attempt is kept.
proc clock_attempt {gate cell new label} {
  set master [get_property $cell ref_name]
  set attempt_before [endpoints_below $::setup_margin $::hold_margin]
  set violators_before [electrical_violators]
  set spread_before [clock_spread]
  array set delays_before {}
  foreach other $::register_gates { set delays_before([get_full_name $other]) [gate_delay $other] }
  set delay $delays_before([get_full_name $gate])
  replace_cell $cell $new
  set now [gate_delay $gate]
  set breaks [rule_breaks $attempt_before]
  note [format "%s: %s to %s, gate %.1f to %.1f ps at SS, %d endpoints then break the rule" \
          $label $master $new $delay $now [llength $breaks]]
  foreach item $breaks { note "  $item" }
  set kept {}
  if {$now >= 20.0 && $now <= 60.0 && [llength $breaks]} {
    set kept [touchup_rounds $label]
    set breaks [rule_breaks $attempt_before]
  }
  set new_slews [new_slew_pins $::allowed]
  set violators {}
  foreach violator [electrical_violators] {
    if {$violator ni $violators_before} { lappend violators $violator }
  }
  set now [gate_delay $gate]
  set left 0
  foreach other $::register_gates {
    set before $delays_before([get_full_name $other])
    set after [gate_delay $other]
    if {$before >= 20.0 && $before <= 60.0 && ($after < 20.0 || $after > 60.0)} { incr left }
  }
  set spread [clock_spread]
  if {$now < 20.0 || $now > 60.0 || $left || $spread > $spread_before + 0.01 || [llength $breaks] \
        || [llength $new_slews] || [llength $violators]} {
    foreach item [lreverse $kept] {
      lassign $item changed old
      replace_cell $changed $old
    }
    replace_cell $cell $master
    note [format "%s undone with %d path changes: gate %.1f ps, %d other gates out of range, spread %.2f ps (%.2f before), %d endpoints below the rule, %d new pins near the slew limit, %d new violations" \
            $label [llength $kept] $now $left $spread $spread_before [llength $breaks] [llength $new_slews] [llength $violators]]
    return 0
  }
  lappend ::kept_changes {*}$kept
  lappend ::gate_changes [list $cell $master $new]
  note [format "%s kept: gate %.1f ps at SS, spread %.2f ps (%.2f before), %d path changes" \
          $label $now $spread $spread_before [llength $kept]]
  return 1
}

# The gate one flavour over, then the trunk buffer that drives its clock
# pin one flavour faster (for a gate too slow)
set gate_changes {}
foreach cell $register_gates {
  set name [get_full_name $cell]
  set delay [gate_delay $cell]
  if {$delay >= 20.0 && $delay <= 60.0} continue
  set slow [expr {$delay > 60.0}]
  set step [expr {$slow ? {RVT L LVT SL} : {SLVT L LVT R}}]
  set master [get_property $cell ref_name]
  set flavour [flavour_name $master]
  set new ""
  if {[dict exists $step $flavour]} { set new [flavour_of $master [dict get $step $flavour]] }
  if {$new ne "" && [clock_attempt $cell $cell $new "gate $name"]} continue
  if {!$slow} continue
  set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name==CLK"]] \
                    -filter "direction==output"]
  if {[llength $driver_pin] != 1} continue
  set driver [get_cells -of_objects $driver_pin]
  set driver_master [get_property $driver ref_name]
  if {[master_kind $driver_master] ne "buffer"} continue
  set driver_flavour [flavour_name $driver_master]
  if {![dict exists $step $driver_flavour]} continue
  set new [flavour_of $driver_master [dict get $step $driver_flavour]]
  if {$new eq ""} continue
  clock_attempt $cell $driver $new "gate $name, driver [get_full_name $driver]"
}
# Gates still outside the range, one size up or down
set outside {}
foreach gate $gates {
  if {$gate in $sram_gates} continue
  set cell [dict get $timing $gate]
  set delay [gate_delay $cell]
  if {$delay < 20.0 || $delay > 60.0} { lappend outside $cell }
}
array set gate_delay_before {}
array set load_slew_before {}
foreach gate $gates {
  if {$gate in $sram_gates} continue
  set cell [dict get $timing $gate]
  set name [get_full_name $cell]
  set gate_delay_before($name) [gate_delay $cell]
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name==GCLK"]] \
                  -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  set load_slew_before($name) $worst
}

# Changed gates to undo: one outside the range, any gate that was inside
# and left it, and the changed gates while a register clock pin behind
# one of them rises above the larger of its slew before and 60 ps
proc gate_size_check {changed} {
  set undo {}
  foreach {name delay} [array get ::gate_delay_before] {
    set now [gate_delay $::timing_of($name)]
    if {$now < 20.0 || $now > 60.0} {
      if {$name in $changed || ($delay >= 20.0 && $delay <= 60.0)} { set undo $changed }
    }
  }
  foreach name $changed {
    set cell $::timing_of($name)
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name==GCLK"]] \
                    -filter "direction==input"] {
      if {[get_property $load slew_max] > max($::load_slew_before($name), 60.0) + 0.01} { set undo $changed }
    }
  }
  return [lsort -unique $undo]
}

set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set sized {}
if {[llength $outside]} {
  set start [placement_state]
  foreach cell $outside {
    set name [get_full_name $cell]
    set delay [gate_delay $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^(ICG[^_]*)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
      note [format "gate %s stays at %.1f ps at SS: %s has no size to try" $name $delay $master]
      continue
    }
    set index [lsearch $sizes $size]
    set next [expr {$index < 0 ? "" : [lindex $sizes [expr {$index + ($delay > 60.0 ? 1 : -1)}]]}]
    if {$next eq "" || ($delay < 20.0 && $index == 0)} {
      note [format "gate %s stays at %.1f ps at SS: %s has no size to try" $name $delay $master]
      continue
    }
    set other [expr {$delay > 60.0 ? [dict get {R L L SL SL SL} $flavour] : [dict get {SL L L R R R} $flavour]}]
    set tries [list ${next}_ASAP7_75t_$flavour]
    if {$other ne $flavour} { lappend tries ${next}_ASAP7_75t_$other }
    set placed 0
    foreach new $tries {
      set before [endpoints_below $setup_margin $hold_margin]
      set kept [apply_batch [list [list $cell $master $new]] $before $allowed "gate $name size" gate_size_check]
      set now [gate_delay $cell]
      if {[llength $kept]} {
        lappend sized {*}$kept
        lappend gate_changes {*}$kept
        set gate_delay_before($name) $now
        note [format "gate %s: %s to %s, %.1f to %.1f ps at SS, kept" $name $master $new $delay $now]
        set placed 1
        break
      }
      note [format "gate %s: %s to %s breaks the rule or leaves the range, undone" $name $master $new]
    }
    if {!$placed} {
      note [format "gate %s stays at %.1f ps at SS: no size tried lands inside 20 to 60 ps under the rule" $name $delay]
    }
  }
  # The tries ran outside incremental global routing, which takes the
  # wires of every net that a try touched; the kept sizes are made again
  # inside it
  if {[llength $sized]} {
    foreach item $sized {
      lassign $item cell old new
      replace_cell $cell $old
    }
    remove_fillers
    global_route -start_incremental
    foreach item $sized {
      lassign $item cell old new
      replace_cell $cell $new
    }
    legalize_changed $start
    set nets [route_changed $start $::env(RESULTS_DIR)/8_5_touchup_access.txt \
                [file join $::env(LOG_DIR) "$::env(HGE_PWR_LOG).log"] $::env(REPORTS_DIR)/8_5_touchup_drc.rpt]
    note "[llength $sized] gates in another size: $nets nets routed again, no router violation"
  }
}

set changes_file [open $::env(HGE_PWR_GATE_CHANGES) w]
foreach item $gate_changes {
  lassign $item cell old new
  puts $changes_file [list [get_full_name $cell] $old $new]
}
close $changes_file

set changes_file [open $::env(HGE_PWR_CHANGES) w]
foreach item $kept_changes {
  lassign $item cell old new
  puts $changes_file [list [get_full_name $cell] $old $new]
}
close $changes_file

# Every signal net with two or more connections keeps its wires
set open 0
foreach net [$::block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
    note "net [$net getName] has no wires"
  }
}
if {$open} { error "power touchup: $open signal nets without wires" }
lassign [figures "touchup after"] setup hold tns
note [format "%d changes kept; setup %.2f ps, hold %.2f ps" [llength $kept_changes] $setup $hold]
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(HGE_PWR_OUTPUT)
