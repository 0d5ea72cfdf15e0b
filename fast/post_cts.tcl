# ============================================================================
# post_cts.tcl
# Release 1.x's steps after the tree, port alignment and useful skew
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow post_cts.tcl]

# ---------------------------------------------------------------------------
# Port register alignment
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, and sign-off
# holds every register on a port path within 5% of the period of it. The
# handshake registers that synthesis leaves ungated, and a few chain ends,
# hang on the tree's leaves a gate delay ahead of the gated registers
# (run R18: 51.9 ps at SS; ftr_ready paths captured 73 ps early). Each
# register on a core clock port path that leads the mean by more than the
# limit is moved behind a buffer at its leaf, one buffer a clock net and
# round, until it lies within the limit.
set align_limit  20.0
set align_rounds 5
set ::small_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::large_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$::small_buffer eq "NULL" || $::large_buffer eq "NULL"} { error "port register alignment: buffer master missing" }

# Puts a clock net's given loads behind buffers, at most 12 a buffer (the
# clock pin slew stays under 60 ps at TT in any flavour), each at its
# loads' centre. The buffers are dont_touch, so that the flavour stages
# keep them in LVT and no repair resizes them.
set ::delay_buffers 0
proc delay_loads {loads prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {[$block findNet VDD] eq "NULL" || [$block findNet VSS] eq "NULL"} { error "delay buffers: no VDD or VSS net" }
  set sorted [lsort -command {apply {{a b} {
    lassign [[[lindex $a 1] getInst] getLocation] ax ay
    lassign [[[lindex $b 1] getInst] getLocation] bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
  }}} $loads]
  set chunks [expr {([llength $sorted] + 11) / 12}]
  set size [expr {([llength $sorted] + $chunks - 1) / $chunks}]
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    set chunk [lrange $sorted $start [expr {$start + $size - 1}]]
    set master [expr {[llength $chunk] > 4 ? $::large_buffer : $::small_buffer}]
    set x 0
    set y 0
    set pins {}
    foreach load $chunk {
      lassign $load pin iterm
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend pins $pin
    }
    set x [expr {$x / [llength $chunk] / double($dbu)}]
    set y [expr {$y / [llength $chunk] / double($dbu)}]
    set net_option {}
    if {[llength $pins] > 1} { set net_option [list -net [get_nets -of_objects [lindex $pins 0]]] }
    set name ${prefix}_$::delay_buffers
    insert_buffer -buffer_cell [$master getName] {*}$net_option \
      -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name
    set driver [[lindex [lindex $chunk 0] 1] getNet]
    set buffer NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || ![string match ${prefix}_* [$buffer getName]]} {
      error "delay buffers: no buffer inserted ahead of [[[lindex [lindex $chunk 0] 1] getInst] getName]"
    }
    # global_connect passes over a dont_touch cell, so the supplies are
    # joined here (R19's build left them open)
    foreach iterm [$buffer getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} { $iterm connect [$block findNet VDD] }
      if {$type eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
    $buffer setDoNotTouch 1
    incr ::delay_buffers
  }
}

# Scan chain 16 shifts on cfg_clk
set core_inputs {}
foreach port [get_ports {smp_valid smp_data[*] ftr_ready axi_arready axi_rvalid
    axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[16\]"} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [get_ports {smp_ready ftr_valid ftr_data[*] ftr_id[*] ftr_group[*]
    axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
    axi_rready scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[16\]"} { lappend core_outputs $port }
}

# Registers on port paths of the core clock: name and clock pin. A clock
# gate whose enable comes from a port is no port register: moving it
# would move all its registers.
proc port_register_pins {inputs outputs} {
  set pins [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} continue
    set clock [$inst find_pin CLK]
    if {$clock ne "NULL" && $clock ne ""} { dict set pins [get_full_name $inst] $clock }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max \
      -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} continue
    set clock [$inst find_pin CLK]
    if {$clock ne "NULL" && $clock ne ""} { dict set pins [get_full_name $inst] $clock }
  }
  return $pins
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
  return $arrival
}

proc mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { error "port register alignment: no clocked register" }
  return [expr {$sum / $count}]
}

set port_registers [port_register_pins $core_inputs $core_outputs]
puts "Port register alignment: [dict size $port_registers] registers on port paths"
if {[dict size $port_registers] < 300} {
  error "port register alignment: only [dict size $port_registers] port registers found"
}

# Late port registers
# A clock driver (gate clone or leaf buffer) whose registers are all port
# registers that lag the mean by more than the limit is clocked from the
# input of the tree buffer ahead of it, one buffer earlier. The early
# rounds below then delay any that this leaves ahead of the mean.
proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc clock_driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_input_of {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

set mean [mean_arrival]
set late [dict create]
dict for {name pin} $port_registers {
  set arrival [late_arrival $pin]
  if {$arrival eq "" || $arrival - $mean <= $align_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [clock_driver_of [$iterm getNet]]
  if {$driver eq "NULL"} continue
  dict incr late [$driver getName]
}
set raised 0
dict for {driver_name count} $late {
  set driver [$block findInst $driver_name]
  set sinks 0
  foreach iterm [[[clock_driver_output $driver] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr sinks }
  }
  set input [clock_input_of $driver]
  set upper [clock_driver_of [$input getNet]]
  if {$count < $sinks || $upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} {
    puts "Port register alignment: $driver_name keeps its clock, $count late port registers of $sinks sinks"
    continue
  }
  set upper_net [[$upper findITerm A] getNet]
  $input disconnect
  $input connect $upper_net
  puts "Port register alignment: $driver_name clocked ahead of [$upper getName], $count late port registers of $sinks sinks"
  incr raised
}
if {$raised} { estimate_parasitics -placement }

# The port budgets' reference register is chosen when the constraints
# are read, and the steps may move it (in R18's tree the port paths read
# 25 ps better against the old one), so they are read again before each
# step that judges port paths, and before the repair
proc read_constraints {} {
  set ::clock_tree_built 1
  source $::env(HGE_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Input capture registers
# ---------------------------------------------------------------------------

# An input budget counts from the reference register's late arrival and
# the capture from the register's own early one, so each ps that a
# capture register leads the mean comes off its setup. The AXI request
# registers capture axi_arready's skid select 14 to 16 ps ahead of the
# mean, inside the limit of the alignment, and their input paths ended up
# to 7 ps short at R19's tree and 5 to 14 ps at its sign-off. A port
# register that captures an input path below 10 ps and leads the mean by
# more than 5 ps is clocked one buffer later where every path that it
# launches keeps 45 ps and its data pin 25 ps of hold, more than the
# buffer's delay at FF. The alignment rounds below then take the
# registers that the moved ones leave ahead on their clock nets (65 moved
# and 3 alignment buffers on R19's tree).
set capture_below 10.0
set capture_lead  5.0
set capture_keep  45.0
set capture_hold  25.0

read_constraints
set mean [mean_arrival]
set capture_loads [dict create]
set capture_found 0
set capture_refused 0
set capture_hold_refused 0
# Path ends die with the next search, so the registers are listed first
set capture_candidates [dict create]
foreach path [find_timing_paths -from $core_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $capture_below] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {![dict exists $port_registers $name]} continue
  dict set capture_candidates $name $inst
}
dict for {name inst} $capture_candidates {
  set clock [dict get $port_registers $name]
  set arrival [late_arrival $clock]
  if {$arrival eq "" || $mean - $arrival <= $capture_lead} continue
  incr capture_found
  set launch [lindex [find_timing_paths -from $clock -path_delay max -group_path_count 1] 0]
  if {$launch ne "" && [get_property $launch slack] < $capture_keep} {
    incr capture_refused
    continue
  }
  set data [$inst find_pin D]
  if {$data eq "NULL" || $data eq ""} { error "input capture: $name has no data pin D" }
  set hold [get_property $data slack_min]
  if {$hold eq "" || $hold eq "INF" || $hold < $capture_hold} {
    incr capture_hold_refused
    continue
  }
  set iterm [sta::sta_to_db_pin $clock]
  dict lappend capture_loads [[$iterm getNet] getName] [list $clock $iterm]
}
set ::delay_buffers 0
set capture_registers 0
set capture_pins {}
dict for {net_name loads} $capture_loads {
  delay_loads $loads input_capture
  incr capture_registers [llength $loads]
  foreach load $loads { lappend capture_pins [lindex $load 0] }
}
set capture_buffers $::delay_buffers
if {$capture_buffers} {
  detailed_placement
  estimate_parasitics -placement
}
puts [format "Input capture: %d port registers below %.0f ps and more than %.0f ps ahead, %d kept for their launch slack, %d for their hold, %d registers behind %d buffers" \
  $capture_found $capture_below $capture_lead $capture_refused $capture_hold_refused $capture_registers $capture_buffers]

set ::delay_buffers 0
for {set round 1} {$round <= $align_rounds} {incr round} {
  set mean [mean_arrival]
  set early [dict create]
  set worst 0.0
  dict for {name pin} $port_registers {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    set lead [expr {$mean - $arrival}]
    set worst [expr {max($worst, $lead)}]
    if {$lead <= $align_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "port register alignment: no pin $name/CLK" }
    dict lappend early [[$iterm getNet] getName] [list $pin $iterm]
  }
  puts [format "Port register alignment, round %d: mean %.1f ps, largest lead %.1f ps, %d clock nets to delay" \
    $round $mean $worst [dict size $early]]
  if {[dict size $early] == 0} break

  dict for {net_name loads} $early {
    delay_loads $loads port_align_$round
  }
  detailed_placement
  estimate_parasitics -placement
}
set align_buffers $::delay_buffers

# The alignment rounds also take the registers that the moved ones left
# ahead on their clock nets
set mean [mean_arrival]
set capture_lag 0.0
foreach pin $capture_pins {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} { error "input capture: [get_full_name $pin] has no clock arrival" }
  set capture_lag [expr {max($capture_lag, $arrival - $mean)}]
}
puts [format "Input capture: moved registers at most %.1f ps after the mean" $capture_lag]
if {$capture_lag > $align_limit + 5.0} { error "input capture: a moved register lags the mean by $capture_lag ps" }

set mean [mean_arrival]
set lead 0.0
set lag  0.0
dict for {name pin} $port_registers {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} continue
  set lead [expr {max($lead, $mean - $arrival)}]
  set lag  [expr {max($lag, $arrival - $mean)}]
}
puts [format "Port register alignment: %d alignment and %d input capture buffers; port registers from %.1f ps before to %.1f ps after the mean, %.1f ps" \
  $align_buffers $capture_buffers $lead $lag $mean]
if {$lead > $align_limit + 5.0} { error "port register alignment: a port register still leads the mean by $lead ps" }

# ---------------------------------------------------------------------------
# Useful skew on the worst capture registers
# ---------------------------------------------------------------------------

# The interpolator's and refill's product stages end 50 to 75 ps short at
# the tree (run R19's trial), with their launch and capture registers on
# the same gate clones' level. A register that captures such a path is
# clocked one buffer later where every path that it launches keeps the
# buffer's delay and a margin, and where its data pin keeps 35 ps of hold
# at the worse corner, more than the buffer's delay at FF, so that hold
# repair need not delay its long paths. Sign-off judges hold at FF.
set skew_below     -25.0
set skew_keep       45.0
set skew_hold_keep  35.0
set skew_paths      3000

set skew_candidates [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $skew_paths \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $skew_below] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set inst [$pin instance]
  if {[string match ICG* [get_property $inst ref_name]]} continue
  set name [get_full_name $inst]
  if {[dict exists $port_registers $name] || [dict exists $skew_candidates $name]} continue
  set clock [$inst find_pin CLK]
  if {$clock eq "NULL" || $clock eq ""} continue
  dict set skew_candidates $name [list $clock $inst]
}
set skew_loads [dict create]
set skew_refused 0
set skew_hold 0
dict for {name candidate} $skew_candidates {
  lassign $candidate clock inst
  set launch [lindex [find_timing_paths -from $clock -path_delay max -group_path_count 1] 0]
  if {$launch ne "" && [get_property $launch slack] < $skew_keep} {
    incr skew_refused
    continue
  }
  set data [$inst find_pin D]
  if {$data eq "NULL" || $data eq ""} { error "useful skew: $name has no data pin D" }
  set hold [get_property $data slack_min]
  if {$hold eq "" || $hold eq "INF" || $hold < $skew_hold_keep} {
    incr skew_hold
    continue
  }
  set iterm [sta::sta_to_db_pin $clock]
  dict lappend skew_loads [[$iterm getNet] getName] [list $clock $iterm]
}
set ::delay_buffers 0
set skew_registers 0
dict for {net_name loads} $skew_loads {
  delay_loads $loads useful_skew
  incr skew_registers [llength $loads]
}
set skew_buffers $::delay_buffers
puts [format "Useful skew: %d capture registers below %.0f ps, %d kept for their launch slack, %d for their hold, %d registers behind %d buffers" \
  [dict size $skew_candidates] $skew_below $skew_refused $skew_hold $skew_registers $skew_buffers]
detailed_placement
estimate_parasitics -placement

read_constraints

# Setup of the paths that the later launches lengthened, and of the port
# paths against the new reference
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -max_iterations 300
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set open_supplies 0
foreach inst [$block getInsts] {
  if {![string match port_align_* [$inst getName]] && ![string match useful_skew_* [$inst getName]] &&
      ![string match input_capture_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { error "delay buffers: $open_supplies supply pins on no net" }

puts "after port register alignment"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
