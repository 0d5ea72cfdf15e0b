# ============================================================================
# pre_grt.tcl
# Scan order and hold repair before global routing
# ============================================================================

# Scan order by the built tree's arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_restitch.tcl]

# scan_en is held constant in both sign-off modes, so its paths to the scan
# enables of flops and clock gates carry no hold relation
set_false_path -hold -from [get_ports scan_en]
# A scan input is selected only in shift, whose 10 ns period sign-off times
# in its shift mode; at the 889 ps clock its paths are kept for hold alone,
# so that hold buffers on a hop are not undone as setup misses
set_false_path -setup -to [get_pins -hierarchical */SI]

# Scan outputs run from each chain's last flop to the die edge, and
# scan_out_buffer_1's output reached 328 ps of slew in R11 as a BUFx2
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match scan_out_buffer_* [$inst getName]]} { $inst swapMaster $port_buffer }
}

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
puts "Reset synchronizer: $delayed inputs delayed"
if {$delayed == 0} {
  error "rst_n reaches no flop through buffers and inverters"
}

# Hold at SS and FF with a small margin, bounded in buffers; what is left
# goes to the routed ECO
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
report_worst_slack -min -digits 1
# Reaching the buffer bound ends the repair with RSZ-0060, an error that
# keeps the buffers already inserted
if {[catch {repair_timing -hold -hold_margin $::env(HGE_HOLD_MARGIN) \
      -max_buffer_percent $::env(HGE_HOLD_BUFFER_PERCENT) -verbose} message]} {
  if {![string match *RSZ-0060* $message]} { error $message }
  puts "hold repair stopped at the buffer bound: $message"
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# M2 carried 46% of the global route and most of the first detailed
# iteration's violations (end-of-line keep-out and shorts), while M5 to M7
# carried under 6%; less M2 capacity moves guides up
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
