# ============================================================================
# power_common.tcl
# Shared procedures of the power recovery stages
# ============================================================================

# Sourced after load_design and read_spef, in the flow's environment.
# Times are in ps, the SDC's unit. The recovery margin (setup, at both
# corners) and the hold margin come from HGE_PWR_SETUP_MARGIN and
# HGE_PWR_HOLD_MARGIN.

set ::setup_margin $::env(HGE_PWR_SETUP_MARGIN)
set ::hold_margin  $::env(HGE_PWR_HOLD_MARGIN)
# A pin at or above this slew counts as near the 320 ps limit
set ::slew_near 310.0
# Incremental timing after a change and its undo can differ from a full
# update by a few femtoseconds; drops below this are not counted, in ps
set ::slack_noise 0.01
set ::block [ord::get_db_block]
# Endpoint pins by name (names hold brackets, which patterns would read)
array set ::pin_object {}
# Whether a break is also put down to the clock cells of its registers
set ::clock_attribution 0
# Cells by name, as the cone walk meets them
array set ::cell_object {}

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

proc master_kind {name} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return physical }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(DFF|SDF)} $name]} { return flop }
  if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
  if {[regexp {^TIE} $name]} { return tie }
  return logic
}

proc flavour_name {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    return [dict get {L LVT R RVT SL SLVT} $flavour]
  }
  return other
}

proc drive_name {master} {
  if {[regexp {x(p?[0-9]+(p[0-9]+)?[a-zA-Z]*)_ASAP7} $master -> drive]} { return x$drive }
  return other
}

# Same cell in another flavour, with equal outline and pin shapes
array set ::flavour_cache {}
proc flavour_of {master flavour} {
  if {![info exists ::flavour_cache($master,$flavour)]} {
    set ::flavour_cache($master,$flavour) [find_flavour $master $flavour]
  }
  return $::flavour_cache($master,$flavour)
}

proc find_flavour {master flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base]} { return "" }
  set name "${base}_ASAP7_75t_$flavour"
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

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# Buffers and inverters reached from a clock port before a gate, register
# or SRAM (the trunk), the gates, and the gates that clock an SRAM
proc clock_network {} {
  set trunk {}
  set frontier {}
  foreach name {clk cfg_clk} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "power: no clock port $name" }
    lappend frontier [$bterm getNet]
  }
  array set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[master_kind [[$inst getMaster] getName]] ne "buffer" || [info exists seen($inst)]} continue
        set seen($inst) 1
        lappend trunk $inst
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set gates {}
  set sram_gates {}
  foreach inst [$::block getInsts] {
    if {[master_kind [[$inst getMaster] getName]] ne "gate"} continue
    lappend gates $inst
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_gates $inst
        break
      }
    }
  }
  return [list $trunk $gates $sram_gates]
}

# Delay of a gate at the slow corner, from its clock pin to its latest
# register or SRAM, as the clock report measures it (the late arrival over
# both corners is the slow one's)
proc gate_delay {gate} {
  set start [get_property [get_pins -of_objects $gate -filter "name==CLK"] arrival_max_rise]
  set latest ""
  set output [get_pins -of_objects $gate -filter "name==GCLK"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set time [get_property $load arrival_max_rise]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  if {$latest eq ""} { return 0.0 }
  return [expr {$latest - $start}]
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

# Endpoints below a bound, per corner and check: a dict from
# {scene check pin} to slack
proc endpoints_below {setup_bound hold_bound} {
  set result [dict create]
  foreach scene [sta::scenes] {
    foreach {check delay bound} [list setup max $setup_bound hold min $hold_bound] {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $bound]
      foreach path $paths {
        set object [get_property $path endpoint]
        set pin [get_full_name $object]
        set ::pin_object($pin) $object
        set slack [get_property $path slack]
        set key [list $scene $check $pin]
        if {![dict exists $result $key] || $slack < [dict get $result $key]} {
          dict set result $key $slack
        }
      }
    }
  }
  return $result
}

# Endpoints that broke the rule: below the lower of their slack before
# and the margin. Before holds every endpoint below the margins.
proc rule_breaks {before} {
  set breaks {}
  set now [endpoints_below $::setup_margin $::hold_margin]
  dict for {key slack} $now {
    lassign $key scene check pin
    set margin [expr {$check eq "setup" ? $::setup_margin : $::hold_margin}]
    set floor [expr {[dict exists $before $key] ? min([dict get $before $key], $margin) : $margin}]
    if {$slack < $floor - $::slack_noise} {
      lappend breaks [list $scene $check $pin $floor $slack]
    }
  }
  return $breaks
}

# Cells of an endpoint's worst path, with the cells that load its nets and,
# to the given depth, the drivers of its cells' other inputs: the timer
# carries the worst slew of any input to a cell's output, so a slower side
# input can slow the path
proc path_cells {scene check pin depth} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set cells {}
  set on_path {}
  set paths [find_timing_paths -to $::pin_object($pin) -path_delay $delay -scenes $scene \
               -group_path_count 1 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} continue
      set cell [get_cells -of_objects $point_pin]
      lappend cells [get_full_name $cell]
      lappend on_path $cell
      if {[get_property $point_pin direction] eq "output"} {
        foreach load [get_pins -of_objects [get_nets -of_objects $point_pin] -filter "direction==input"] {
          lappend cells [get_full_name [get_cells -of_objects $load]]
        }
      }
    }
  }
  if {![get_property $::pin_object($pin) is_port]} {
    set cell [get_cells -of_objects $::pin_object($pin)]
    lappend cells [get_full_name $cell]
    lappend on_path $cell
  }
  if {$::clock_attribution} {
    foreach path $paths {
      set start [get_property $path startpoint]
      if {![get_property $start is_port]} {
        lappend cells {*}[clock_cells [get_cells -of_objects $start]]
      }
    }
    foreach cell $on_path { lappend cells {*}[clock_cells $cell] }
  }
  set level $on_path
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach cell $level {
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
          set driver_cell [get_cells -of_objects $driver]
          lappend cells [get_full_name $driver_cell]
          lappend next $driver_cell
        }
      }
    }
    set level $next
  }
  return [lsort -unique $cells]
}

# Cells of the fan-in cones of the given pins, back to registers, SRAMs
# and ports, with every cell that loads a net of the cones. A path's slews
# come from its whole cone, so any of them can move its slack.
proc cone_cells {pins} {
  set cells [dict create]
  set seen_nets [dict create]
  set frontier $pins
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set net_name [get_full_name $net]
      if {[dict exists $seen_nets $net_name]} continue
      dict set seen_nets $net_name 1
      foreach other [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $other]
        set name [get_full_name $cell]
        set ::cell_object($name) $cell
        set direction [get_property $other direction]
        if {$direction eq "input"} {
          dict set cells $name 1
          continue
        }
        if {[dict exists $cells $name] && [dict get $cells $name] == 2} continue
        dict set cells $name 2
        set kind [master_kind [get_property $cell ref_name]]
        if {$kind in {flop gate} || [string match fakeram* [get_property $cell ref_name]]} continue
        lappend next {*}[get_pins -of_objects $cell -filter "direction==input"]
      }
    }
    set frontier $next
  }
  return [dict keys $cells]
}

# Cells that share a clock net with the given cells' clock pins: a flop
# in another flavour loads its gate differently, which moves the clock of
# every register on that gate
proc clock_siblings {cells} {
  set found [dict create]
  set seen [dict create]
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        dict set found [get_full_name [get_cells -of_objects $load]] 1
      }
    }
  }
  return [dict keys $found]
}

# Cells of the cones of the given endpoint pins, with the registers that
# share a clock net with the cones' registers
proc cone_and_clock_cells {pins} {
  set cells [cone_cells $pins]
  set registers {}
  foreach name $cells {
    set cell $::cell_object($name)
    if {[master_kind [get_property $cell ref_name]] eq "flop"} { lappend registers $cell }
  }
  foreach pin $pins {
    if {![get_property $pin is_port]} { lappend registers [get_cells -of_objects $pin] }
  }
  return [lsort -unique [concat $cells [clock_siblings $registers]]]
}

# Clock buffers and gates ahead of a cell's clock pins, up to the port
proc clock_cells {cell} {
  set found {}
  set pins [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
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
  return $found
}

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------

# Pins at or above the near-limit slew, worst over corners
proc slew_near_pins {} {
  set pins [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew >= $::slew_near} { dict set pins [get_full_name $pin] $slew }
  }
  return $pins
}

# Cells that can have raised a pin's slew: the driver of its net, and the
# drivers of that cell's inputs to the given depth, since slews propagate
proc slew_sources {pin depth} {
  set cells {}
  set level {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return $cells }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    lappend level $cell
  }
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach cell $level {
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set input_net [get_nets -quiet -of_objects $input]
        if {$input_net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $input_net -filter "direction==output"] {
          set driver_cell [get_cells -of_objects $driver]
          lappend cells [get_full_name $driver_cell]
          lappend next $driver_cell
        }
      }
    }
    set level $next
  }
  return $cells
}

# Pins at or above the near-limit slew that were not listed before, or
# whose slew rose above their listed value, each as {name pin slew}
proc new_slew_pins {allowed} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew < $::slew_near} continue
    set name [get_full_name $pin]
    if {[dict exists $allowed $name] && $slew <= [dict get $allowed $name] + $::slack_noise} continue
    lappend found [list $name $pin $slew]
  }
  return $found
}

# Pins over their Liberty slew or capacitance limit, by name
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

proc figures {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "power %s: setup %.2f ps, tns %.2f ps, hold %.2f ps, slew violations %d, capacitance violations %d" \
          $label $setup $tns $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $hold $tns]
}

# ---------------------------------------------------------------------------
# Changes with the accept rule
# ---------------------------------------------------------------------------

# Each change is {cell old_master new_master}, the cell a timing
# instance. The batch is applied, and every endpoint that then breaks the
# rule has the changed cells of its worst path undone, and the cells on
# nets with a new near-limit slew, and those that the optional check
# procedure names, until nothing breaks. Returns the kept changes.
proc apply_batch {changes before allowed_slews label {check_procedure ""}} {
  array set change {}
  array set object {}
  set violators_before [electrical_violators]
  foreach item $changes {
    lassign $item cell old new
    replace_cell $cell $new
    set name [get_full_name $cell]
    set change($name) $old
    set object($name) $cell
  }
  set undone 0
  for {set round 1} {1} {incr round} {
    set undo {}
    set breaks [rule_breaks $before]
    foreach depth {1 2 3} {
      foreach item $breaks {
        lassign $item scene check pin floor slack
        foreach cell [path_cells $scene $check $pin $depth] {
          if {[info exists change($cell)]} { lappend undo $cell }
        }
      }
      if {[llength $undo] || ![llength $breaks]} break
    }
    if {[llength $breaks] && ![llength $undo]} {
      set pins {}
      foreach item $breaks { lappend pins $::pin_object([lindex $item 2]) }
      foreach cell [cone_and_clock_cells $pins] {
        if {[info exists change($cell)]} { lappend undo $cell }
      }
      puts "power $label: [llength $breaks] endpoints put down to [llength $undo] changes in their cones"
    }
    set slew_pins [new_slew_pins $allowed_slews]
    foreach depth {0 1 2} {
      set found {}
      foreach item $slew_pins {
        foreach cell [slew_sources [lindex $item 1] $depth] {
          if {[info exists change($cell)]} { lappend found $cell }
        }
      }
      if {[llength $found] || ![llength $slew_pins]} break
    }
    if {[llength $slew_pins] && ![llength $found]} {
      puts "power $label: [llength $slew_pins] pins reach $::slew_near ps with no changed cell near them; the batch is undone"
      set found [array names change]
    }
    lappend undo {*}$found
    set violators {}
    foreach name [electrical_violators] {
      if {$name ni $violators_before} { lappend violators $name }
    }
    set found {}
    foreach name $violators {
      set pattern [string map {[ \\[ ] \\]} $name]
      set pin [get_pins -quiet $pattern]
      if {![llength $pin]} { set pin [get_ports -quiet $pattern] }
      if {[llength $pin] != 1} { error "power $label: cannot find violating pin $name" }
      foreach depth {0 1 2} {
        foreach cell [slew_sources $pin $depth] {
          if {[info exists change($cell)]} { lappend found $cell }
        }
        if {[llength $found]} break
      }
    }
    if {[llength $violators] && ![llength $found]} {
      puts "power $label: [llength $violators] new slew or capacitance violations with no changed cell near them; the batch is undone"
      set found [array names change]
    }
    lappend undo {*}$found
    if {$check_procedure ne ""} {
      foreach name [$check_procedure [array names change]] {
        if {[info exists change($name)]} { lappend undo $name }
      }
    }
    set undo [lsort -unique $undo]
    if {![llength $breaks] && ![llength $undo]} break
    if {[llength $breaks] && ![llength $undo]} {
      puts "power $label: [llength $breaks] endpoints break the rule with no changed cell on their paths; the batch is undone"
      foreach item $breaks { puts "power $label:   $item" }
      set undo [array names change]
      if {![llength $undo]} {
        error "power $label: [llength $breaks] endpoints break the rule with every change of the batch undone"
      }
    }
    foreach name $undo {
      replace_cell $object($name) $change($name)
      unset change($name)
      incr undone
    }
    puts "power $label: round $round, [llength $breaks] endpoints below the rule, [llength $slew_pins] new pins near the slew limit, [llength $violators] new slew or capacitance violations, [llength $undo] changes undone"
  }

  set kept {}
  foreach item $changes {
    if {[info exists change([get_full_name [lindex $item 0]])]} { lappend kept $item }
  }
  puts "power $label: [llength $changes] tried, [llength $kept] kept, $undone undone"
  return $kept
}

# Worst setup slack of each cell over its pins, as a list of {cell slack}
proc cell_slacks {cells} {
  set result {}
  foreach cell $cells {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    lappend result [list $cell $worst]
  }
  return $result
}

# Timing instance of each database instance
proc timing_instances {} {
  set result [dict create]
  foreach cell [get_cells *] {
    dict set result [sta::sta_to_db_inst $cell] $cell
  }
  return $result
}

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

# Drive of a master as a number, and its family: the name without the
# drive, so that BUFx4f and BUFx2 are both BUF of the same flavour
proc drive_value {master} {
  if {![regexp {^(.*?)x(p?)([0-9]+)(p[0-9]+)?([a-zA-Z]*)_ASAP7_75t_(L|R|SL)$} $master -> \
          base point whole fraction suffix flavour]} {
    return ""
  }
  set value [expr {$point eq "p" ? "0.$whole" : $whole}]
  if {$fraction ne ""} { set value "$value.[string range $fraction 1 end]" }
  return [list $base $flavour $value]
}

# The flow's list of cells not to use, by pattern
proc dont_use {master} {
  if {![info exists ::env(DONT_USE_CELLS)]} { return 0 }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# Smaller masters of the same family, flavour and pins that are allowed,
# largest first, for every master in the database's libraries
proc smaller_masters {} {
  set families [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      set parsed [drive_value $name]
      if {$parsed eq ""} continue
      lassign $parsed base flavour value
      if {[dont_use $name]} continue
      if {[get_lib_cells -quiet */$name] eq ""} continue
      set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      dict lappend families [list $base $flavour $pins] [list $value $name [$master getWidth]]
    }
  }
  set result [dict create]
  dict for {family members} $families {
    set members [lsort -real -index 0 $members]
    foreach member $members {
      lassign $member value name width
      set smaller {}
      foreach other $members {
        lassign $other other_value other_name other_width
        if {$other_value < $value && $other_width <= $width} { lappend smaller $other_name }
      }
      dict set result $name [lreverse $smaller]
    }
  }
  return $result
}

# ---------------------------------------------------------------------------
# Placement and routing of changed cells
# ---------------------------------------------------------------------------

# Each instance's master and place, to find what changed
proc placement_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Changed cells are legalized with every other cell locked; a start cell
# that moves fails the stage
proc legalize_changed {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  set moved 0
  set resized_moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lrange [dict get $before $name] 1 2] eq [$inst getLocation]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      puts "power: resized cell $name moved"
      incr resized_moved
    } else {
      puts "power: unchanged start cell $name moved"
      incr moved
    }
  }
  puts "power: $resized_moved resized cells moved in legalization"
  if {$moved} { error "power: $moved unchanged start cells moved in legalization" }
}

# Nets of new and changed cells, and of cells in the same row within
# 0.3 um of one, lose their wires and are routed again, as in the routed
# ECO. The router must leave no violation. Pins that stop the router with
# DRT-1231 are listed in the access file for the next attempt.
proc route_changed {before access_list log drc_report {extra_nets {}}} {
  set touched [dict create]
  foreach net $extra_nets { dict set touched [$net getName] $net }
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[master_kind [[$inst getMaster] getName]] eq "physical"} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  set bin [ord::microns_to_dbu 5.0]
  set reach [ord::microns_to_dbu 0.3]
  array set bins {}
  foreach inst [$::block getInsts] {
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
  set listed 0
  if {[file exists $access_list]} {
    set file [open $access_list]
    foreach pin [split [string trim [read $file]] "\n"] {
      set inst [$::block findInst [file dirname $pin]]
      if {$inst eq "NULL"} { error "power: no cell for listed pin $pin" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
        incr listed
      }
    }
    close $file
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "power: [llength $changed] changed cells, $neighbours nets of their neighbours, $listed nets of listed cells"
  puts "power: [dict size $touched] nets touched, $destroyed wires removed"
  global_route -end_incremental

  file delete -force $drc_report
  set route_args [list -output_drc $drc_report -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set pins {}
    if {[file exists $log]} {
      set file [open $log]
      while {[gets $file line] >= 0} {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
          lappend pins $pin
        }
      }
      close $file
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} { error "power: DRT-1231, but no pin found in the log" }
    set file [open $access_list a]
    foreach pin $pins { puts $file $pin }
    close $file
    error "power: [llength $pins] pins without access point, listed in $access_list for the next attempt"
  }
  if {![file exists $drc_report]} { error "power: the router wrote no violation report" }
  set violations 0
  set file [open $drc_report]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type*" $line]} { incr violations }
  }
  close $file
  puts "power: $violations router violations"
  if {$violations} { error "power: $violations router violations left; see $drc_report" }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return [dict size $touched]
}
