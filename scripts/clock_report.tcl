# ============================================================================
# clock_report.tcl
# Clock tree arrivals by branch, gate and SRAM
# ============================================================================

# Times are in the library's unit, ps. An arrival is the late arrival of the
# rising edge at a clock pin, for one scene.
# Environment: HGE_STAGE (database name without .odb, in the results folder),
# HGE_PARASITICS (placement or global_routing), HGE_REPORT (output file),
# HGE_SPEF_SLOW and HGE_SPEF_FAST (optional, one SPEF file per scene)

proc fail {message} {
  puts "clock report: $message"
  puts "clock report: FAIL"
  exit 1
}

file delete -force $::env(HGE_REPORT)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HGE_STAGE).odb $::env(HGE_STAGE).sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set scenes [sta::scenes]
set spef_given 0
foreach scene $scenes {
  if {[env_var_exists_and_non_empty HGE_SPEF_[string toupper $scene]]} { set spef_given 1 }
}
if {$spef_given} {
  foreach scene $scenes {
    set variable HGE_SPEF_[string toupper $scene]
    if {![env_var_exists_and_non_empty $variable]} { fail "$variable is not set" }
    if {![file exists $::env($variable)]} { fail "no SPEF file $::env($variable)" }
    read_spef -corner $scene $::env($variable)
  }
  set parasitics "SPEF"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$::env(HGE_PARASITICS)
  set parasitics "$::env(HGE_PARASITICS) estimate"
}

set clocks [all_clocks]
if {![llength $clocks]} { fail "no clock found" }
set clock_of_port [dict create]
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# ---------------------------------------------------------------------------
# Netlist helpers
# ---------------------------------------------------------------------------

proc kind_of {inst} {
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} { return gate }
  if {[string match DFF* $master] || [string match SDF* $master]} { return flop }
  if {[string match fakeram* $master]} { return sram }
  set cell [$inst liberty_cell]
  if {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return buffer
  }
  return logic
}

proc clock_pin_of {inst} {
  if {[kind_of $inst] eq "sram"} { return [$inst find_pin clk] }
  return [$inst find_pin CLK]
}

# Driver of the net on a pin: a leaf output or an input port
proc driver_of {pin} {
  set driver ""
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
    }
  }
  $iterator finish
  return $driver
}

proc loads_of {pin} {
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && [$other is_leaf]} { lappend loads $other }
  }
  $iterator finish
  return $loads
}

proc pins_of {inst direction} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq $direction} { lappend pins $pin }
  }
  $iterator finish
  return $pins
}

# ---------------------------------------------------------------------------
# Clock paths
# ---------------------------------------------------------------------------

# Walks up from a clock pin to its port. The result is the clock, the
# topmost gate (empty for the root) and the buffers and inverters passed.
proc trace_clock {pin} {
  global traced clock_of_port tree_buffers
  set driver [driver_of $pin]
  if {$driver eq ""} { fail "clock pin [get_full_name $pin] has no driver" }
  set key [get_full_name $driver]
  if {[dict exists $traced $key]} { return [dict get $traced $key] }

  if {[$driver is_top_level_port]} {
    if {![dict exists $clock_of_port $key]} {
      fail "clock pin [get_full_name $pin] is driven by port $key, which has no clock"
    }
    set result [list [dict get $clock_of_port $key] "" 0]
  } else {
    set inst [$driver instance]
    switch [kind_of $inst] {
      gate {
        lassign [trace_clock [$inst find_pin CLK]] clock gate buffers
        if {$gate eq ""} { set gate [get_full_name $inst] }
        set result [list $clock $gate $buffers]
      }
      buffer {
        lassign [trace_clock [lindex [pins_of $inst input] 0]] clock gate buffers
        dict set tree_buffers $inst $clock
        set result [list $clock $gate [incr buffers]]
      }
      default {
        fail "clock path of [get_full_name $pin] passes [get_full_name $inst]\
          ([get_property $inst ref_name]), not a buffer, inverter or clock gate"
      }
    }
  }
  dict set traced $key $result
  return $result
}

set traced       [dict create]
set tree_buffers [dict create]
set flops {}
set srams {}
set gates {}
foreach inst [get_cells *] {
  switch [kind_of $inst] {
    flop { lappend flops $inst }
    sram { lappend srams $inst }
    gate { lappend gates $inst }
  }
}
if {![llength $flops]} { fail "no flops found" }

# Sinks and their branches
set sink_branch [dict create]
set sink_depth  [dict create]
foreach inst [concat $flops $srams] {
  set pin [clock_pin_of $inst]
  lassign [trace_clock $pin] clock gate buffers
  dict set sink_branch $pin [list $clock $gate]
  dict set sink_depth $pin $buffers
}

# Coarse gates and their clones, by enable net
set gate_clock [dict create]
set coarse     [dict create]
foreach inst $gates {
  lassign [trace_clock [$inst find_pin CLK]] clock parent buffers
  dict set gate_clock $inst $clock
  if {$parent eq ""} {
    set enable [get_full_name [[$inst find_pin ENA] net]]
    dict lappend coarse $enable [get_full_name $inst]
  }
}
set branch_name [dict create]
dict for {enable members} $coarse {
  set members [lsort $members]
  set name [lindex $members 0]
  if {[llength $members] > 1} { append name " (+[expr {[llength $members] - 1}])" }
  foreach member $members { dict set branch_name $member $name }
}

# Dummy loads hang on clock nets without driving a sink
set dummy_loads [dict create]
dict for {buffer buffer_clock} $tree_buffers {
  foreach load [loads_of [lindex [pins_of $buffer output] 0]] {
    set inst [$load instance]
    if {[kind_of $inst] eq "buffer" && ![dict exists $tree_buffers $inst]} {
      dict set dummy_loads $inst $buffer_clock
    }
  }
}
if {![dict size $tree_buffers]} { fail "no clock buffers, so the database has no clock tree" }

# ---------------------------------------------------------------------------
# Arrivals per scene
# ---------------------------------------------------------------------------

# The tag of a path names its scene as the second word, so the path
# iterator of the vertex gives each scene's arrival apart. The largest of
# them must equal the pin's own late arrival, which guards the parsing.
proc clock_arrival {pin} {
  global scenes arrivals
  set key [get_full_name $pin]
  if {[dict exists $arrivals $key]} { return [dict get $arrivals $key] }
  set by_scene [dict create]
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path  [$iterator next]
      set scene [lindex [$path tag] 1]
      set time  [get_property $path arrival]
      if {![dict exists $by_scene $scene] || $time > [dict get $by_scene $scene]} {
        dict set by_scene $scene $time
      }
    }
    $iterator finish
  }
  set values {}
  foreach scene $scenes {
    if {![dict exists $by_scene $scene]} { fail "no arrival at $key in scene $scene" }
    lappend values [dict get $by_scene $scene]
  }
  set whole [get_property $pin arrival_max_rise]
  if {abs([tcl::mathfunc::max {*}$values] - $whole) > 0.01} {
    fail "arrivals $values at $key do not match its late arrival $whole"
  }
  dict set arrivals $key $by_scene
  return $by_scene
}

# Path iterators read the arrivals as they stand, so timing is brought up
# to date first
sta::find_timing
set arrivals [dict create]
dict for {pin branch} $sink_branch { clock_arrival $pin }
foreach inst $gates { clock_arrival [$inst find_pin CLK] }

proc arrival_of {pin scene} {
  return [dict get [clock_arrival $pin] $scene]
}

proc summary {values} {
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# ---------------------------------------------------------------------------
# Fan-in and fan-out cones
# ---------------------------------------------------------------------------

set cone_limit 300

# Walks back through logic from the given input pins. The result is the
# clock pins of the launching flops and SRAMs, the ports reached and
# whether the cell limit cut the walk short.
proc launchers_of {pins limit} {
  set clock_pins {}
  set ports {}
  set visited [dict create]
  set cells 0
  set capped 0
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    set driver [driver_of $pin]
    if {$driver eq ""} { continue }
    if {[$driver is_top_level_port]} {
      lappend ports [get_full_name $driver]
      continue
    }
    set inst [$driver instance]
    set name [get_full_name $inst]
    if {[dict exists $visited $name]} { continue }
    dict set visited $name 1
    switch [kind_of $inst] {
      flop - sram { lappend clock_pins [clock_pin_of $inst] }
      gate {}
      default {
        if {[incr cells] > $limit} {
          set capped 1
          break
        }
        lappend pins {*}[pins_of $inst input]
      }
    }
  }
  return [list $clock_pins [lsort -unique $ports] $capped]
}

# Walks forward through logic for a few levels from the given output pins
proc captures_of {pins levels limit} {
  set clock_pins {}
  set visited [dict create]
  set cells 0
  for {set level 0} {$level <= $levels && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      foreach load [loads_of $pin] {
        set inst [$load instance]
        set name [get_full_name $inst]
        if {[dict exists $visited $name]} { continue }
        dict set visited $name 1
        switch [kind_of $inst] {
          flop - sram { lappend clock_pins [clock_pin_of $inst] }
          gate {}
          default {
            if {[incr cells] <= $limit} { lappend next {*}[pins_of $inst output] }
          }
        }
      }
    }
    set pins $next
  }
  return $clock_pins
}

set gate_cone [dict create]
set gates_capped 0
foreach inst $gates {
  lassign [launchers_of [list [$inst find_pin ENA]] $cone_limit] clock_pins ports capped
  if {![llength $clock_pins] && ![llength $ports]} {
    fail "enable of gate [get_full_name $inst] reaches no flop or port"
  }
  incr gates_capped $capped
  dict set gate_cone $inst [list $clock_pins $ports]
}

set sram_cones [dict create]
foreach inst $srams {
  set inputs {}
  foreach pin [pins_of $inst input] {
    if {[$pin port_name] ne "clk"} { lappend inputs $pin }
  }
  lassign [launchers_of $inputs [expr {$cone_limit * 10}]] launch_pins ports capped
  if {![llength $launch_pins]} { fail "inputs of SRAM [get_full_name $inst] reach no flop" }
  set capture_pins [captures_of [pins_of $inst output] 4 [expr {$cone_limit * 10}]]
  dict set sram_cones $inst [list $inputs $launch_pins $capture_pins $capped]
}

# Worst slack per endpoint pin in one scene
proc worst_slacks {pins scene delay} {
  set slacks [dict create]
  set ends [find_timing_paths -to $pins -scenes $scene -path_delay $delay \
    -group_path_count [expr {[llength $pins] * 4}] -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $::env(HGE_REPORT) w]
puts $out "Clock tree of $::env(HGE_STAGE), $parasitics"
puts $out "Late arrival of the rising edge at each clock pin, in ps"

# Structure
puts $out ""
puts $out "1 Structure"
puts $out "Buffers are the buffers and inverters on the clock paths of sinks, dummies those"
puts $out "hanging on the tree as loads only, and max buffers the most on one path to a flop."
puts $out ""
puts $out [format "%-10s %7s %6s %6s %8s %8s %12s" \
  clock flops srams gates buffers "dummies" "max buffers"]
foreach clock $clocks {
  set name [get_name $clock]
  set flop_count 0
  set sram_count 0
  set depth 0
  dict for {pin branch} $sink_branch {
    if {[lindex $branch 0] ne $name} { continue }
    if {[kind_of [$pin instance]] eq "sram"} {
      incr sram_count
    } else {
      incr flop_count
      set depth [expr {max($depth, [dict get $sink_depth $pin])}]
    }
  }
  set gate_count 0
  dict for {inst gate_clock_name} $gate_clock {
    if {$gate_clock_name eq $name} { incr gate_count }
  }
  set buffer_count 0
  dict for {buffer buffer_clock} $tree_buffers {
    if {$buffer_clock eq $name} { incr buffer_count }
  }
  set dummy_count 0
  dict for {buffer buffer_clock} $dummy_loads {
    if {$buffer_clock eq $name} { incr dummy_count }
  }
  puts $out [format "%-10s %7d %6d %6d %8d %8d %12d" \
    $name $flop_count $sram_count $gate_count $buffer_count $dummy_count $depth]
}
puts $out "Coarse gates: [llength [dict keys $branch_name]], in [dict size $coarse] branches"

set section 1
foreach scene $scenes {
  incr section
  puts $out ""
  puts $out "$section Scene $scene"

  # Branches
  set branch_values [dict create]
  set flop_values [dict create]
  dict for {pin branch} $sink_branch {
    lassign $branch clock gate
    set name [expr {$gate eq "" ? "root" : [dict get $branch_name $gate]}]
    set time [arrival_of $pin $scene]
    dict lappend branch_values [list $clock $name] $time
    if {[kind_of [$pin instance]] eq "flop"} { dict lappend flop_values $clock $time }
  }
  puts $out ""
  puts $out "$section.1 Insertion delay per branch"
  puts $out [format "%-52s %-8s %6s %7s %7s %7s %7s" \
    branch clock sinks minimum mean maximum spread]
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set names {}
    dict for {key values} $branch_values {
      lassign $key branch_clock name
      if {$branch_clock eq $clock_name && $name ne "root"} { lappend names $name }
    }
    foreach name [concat root [lsort $names]] {
      if {![dict exists $branch_values [list $clock_name $name]]} { continue }
      set values [dict get $branch_values [list $clock_name $name]]
      lassign [summary $values] minimum mean maximum spread
      puts $out [format "%-52s %-8s %6d %7.1f %7.1f %7.1f %7.1f" \
        $name $clock_name [llength $values] $minimum $mean $maximum $spread]
    }
  }
  puts $out ""
  puts $out [format "%-8s %6s %7s %7s %7s" clock flops minimum maximum skew]
  dict for {clock values} $flop_values {
    lassign [summary $values] minimum mean maximum spread
    puts $out [format "%-8s %6d %7.1f %7.1f %7.1f" $clock [llength $values] \
      $minimum $maximum $spread]
  }

  # Gates against their enables
  set enable_pins {}
  foreach inst $gates { lappend enable_pins [$inst find_pin ENA] }
  set enable_slack [worst_slacks $enable_pins $scene max]
  set rows {}
  set port_only 0
  foreach inst $gates {
    lassign [dict get $gate_cone $inst] clock_pins ports
    set gate_time [arrival_of [$inst find_pin CLK] $scene]
    set enable [get_full_name [$inst find_pin ENA]]
    set slack [expr {[dict exists $enable_slack $enable] ? [dict get $enable_slack $enable] : ""}]
    if {![llength $clock_pins]} {
      incr port_only
      continue
    }
    set latest ""
    set latest_pin ""
    foreach pin $clock_pins {
      set time [arrival_of $pin $scene]
      if {$latest eq "" || $time > $latest} {
        set latest $time
        set latest_pin $pin
      }
    }
    lappend rows [list [get_full_name $inst] $gate_time $latest \
      [expr {$latest - $gate_time}] $slack [get_full_name [$latest_pin instance]]]
  }
  set rows [lsort -real -decreasing -index 3 $rows]
  puts $out ""
  puts $out "$section.2 Clock gates against their enables"
  puts $out "Gates: [llength $gates], of which $port_only have only ports behind their enable"
  puts $out "and $gates_capped had their fan-in walk cut at $cone_limit cells. Lead is the latest arrival"
  puts $out "among the flops and SRAMs that launch the enable minus the gate's arrival, and"
  puts $out "slack the worst setup slack at the enable."
  puts $out ""
  puts $out [format "%-44s %6s %6s %6s %7s  %s" gate gate launch lead slack "latest launch"]
  foreach row [lrange $rows 0 19] {
    lassign $row name gate_time latest lead slack flop
    set slack_text [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
    puts $out [format "%-44s %6.1f %6.1f %6.1f %7s  %s" \
      $name $gate_time $latest $lead $slack_text $flop]
  }
  set histogram [dict create]
  foreach row $rows {
    set bucket [expr {int(floor([lindex $row 3] / 50.0)) * 50}]
    dict incr histogram $bucket
  }
  puts $out ""
  puts $out [format "%-14s %6s" "lead (ps)" gates]
  foreach bucket [lsort -integer [dict keys $histogram]] {
    puts $out [format "%5d to %5d %6d" $bucket [expr {$bucket + 50}] [dict get $histogram $bucket]]
  }

  # SRAM clocks
  set sram_inputs {}
  dict for {inst cone} $sram_cones { lappend sram_inputs {*}[lindex $cone 0] }
  set hold_slack [worst_slacks $sram_inputs $scene min]
  set srams_capped 0
  puts $out ""
  puts $out "$section.3 SRAM clocks"
  puts $out "Launch flops drive the SRAM inputs, and capture flops sit within four cells of its"
  puts $out "outputs. Hold is the worst hold slack at the inputs."
  puts $out ""
  puts $out [format "%-46s %6s  %-22s  %s" "" "" "launch flops" "capture flops"]
  puts $out [format "%-46s %6s  %6s %7s %7s  %6s %7s %7s %7s" \
    SRAM clock count minimum maximum count minimum maximum hold]
  dict for {inst cone} $sram_cones {
    lassign $cone inputs launch_pins capture_pins capped
    set times {}
    foreach pin $launch_pins { lappend times [arrival_of $pin $scene] }
    lassign [summary $times] launch_minimum mean launch_maximum
    set capture_text [format "%6d %7s %7s" 0 - -]
    if {[llength $capture_pins]} {
      set times {}
      foreach pin $capture_pins { lappend times [arrival_of $pin $scene] }
      lassign [summary $times] capture_minimum mean capture_maximum
      set capture_text [format "%6d %7.1f %7.1f" [llength $capture_pins] \
        $capture_minimum $capture_maximum]
    }
    set worst ""
    foreach pin $inputs {
      set key [get_full_name $pin]
      if {[dict exists $hold_slack $key]} {
        set slack [dict get $hold_slack $key]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
    }
    set hold_text [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    puts $out [format "%-46s %6.1f  %6d %7.1f %7.1f  %s %7s" [get_full_name $inst] \
      [arrival_of [clock_pin_of $inst] $scene] [llength $launch_pins] \
      $launch_minimum $launch_maximum $capture_text $hold_text]
    incr srams_capped $capped
  }
  if {$srams_capped} {
    puts $out "Fan-in walks of $srams_capped SRAMs were cut at [expr {$cone_limit * 10}] cells"
  }
}
close $out
puts "clock report: written to $::env(HGE_REPORT)"
