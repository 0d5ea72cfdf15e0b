# ============================================================================
# post_cts.tcl
# Propagated constraints, SRAM clock lead and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints with the built tree
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(HGE_SDC)

# The flow times shift paths beside functional ones, so that hold repair
# covers every chain hop; sign-off holds scan_en in each of its modes
unset_case_analysis [get_ports scan_en]
# scan_en changes only in scan shift. Both sign-off modes hold it
# constant; make scan-enable times its network on the routed database
# against the port budget. Here its paths are left out of repair.
set_false_path -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement

puts "after the tree"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Design rules first: the gate clones share each enable net, whose fanout
# grew by the number of clones. Routed nets came out slower than their
# placement estimate (R11: scan enables at up to 333 ps after routing), so
# slew is repaired to 80% of its limit here.
repair_design -verbose -slew_margin 20

# ---------------------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------------------

# The tree balances each SRAM to the registers, but an SRAM input needs
# 50 ps of hold, more than a register's clock to output at FF. Each SRAM
# clock is taken from further up its branch, one balancing buffer at a time,
# until hold at its inputs is met without delay cells, as long as its input
# setup keeps a margin.
set sram_hold_target  10.0
set sram_setup_margin 60.0

proc sram_slacks {sram} {
  set hold  1e9
  set setup 1e9
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq "clk"} continue
    set pin [sta::find_pin "[$sram getName]/$name"]
    if {$pin eq "NULL" || $pin eq ""} { error "SRAM pin [$sram getName]/$name not found" }
    set hold  [expr {min($hold,  [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

proc sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The pin that moves up: the clock of the topmost gate in the chain of
# gates that serve the SRAM alone, else the SRAM's clock pin
proc sram_moving_pin {sram} {
  set pin [$sram findITerm clk]
  while 1 {
    set driver [sram_driver [$pin getNet]]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [llength [[$pin getNet] getITerms]] != 2} break
    set pin [$inst findITerm CLK]
  }
  return $pin
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set pin  [sram_moving_pin $sram]
  set name [$sram getName]
  lassign [sram_slacks $sram] hold setup
  set start_hold $hold
  set steps 0
  while {$hold < $sram_hold_target && $setup > $sram_setup_margin} {
    set driver [sram_driver [$pin getNet]]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} break
    set upper [[$buffer findITerm A] getNet]
    set lower [$pin getNet]
    $pin disconnect
    $pin connect $upper
    estimate_parasitics -placement
    lassign [sram_slacks $sram] new_hold new_setup
    if {$new_setup < $sram_setup_margin} {
      $pin disconnect
      $pin connect $lower
      estimate_parasitics -placement
      break
    }
    set hold  $new_hold
    set setup $new_setup
    incr steps
  }
  puts [format "SRAM %s: clock up %d buffers, input hold %.1f -> %.1f ps, input setup %.1f ps" \
    $name $steps $start_hold $hold $setup]
}


# Setup repair bounded in iterations. Before the tree was rebuilt it ran
# past 90 minutes without converging; what is left goes to the repair at
# global route and the routed ECO.
set repair_iterations 400
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp \
  -max_iterations $repair_iterations -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "after repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
