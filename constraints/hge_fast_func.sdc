# ============================================================================
# hge_fast_func.sdc
# Functional mode constraints of hge_top, release 2.0 speed grade
# ============================================================================

source /opt/signoff/sdc.tcl

# The core clock's period in ps comes from the flow or sign-off (800 for
# the 1.25 GHz speed grade); without it the constraints stop
if {[info exists ::env(HGE_CLK_PERIOD)]} {
  set clk_period $::env(HGE_CLK_PERIOD)
} elseif {[info exists ::HGE_CLK_PERIOD]} {
  set clk_period $::HGE_CLK_PERIOD
} else {
  error "hge_fast_func.sdc: HGE_CLK_PERIOD is not set"
}
set cfg_clk_period 4000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 27  [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [concat [all_inputs] [all_outputs]]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

proc set_port_budget {reference inputs outputs maximum} {
  if {[llength $inputs]} {
    set_input_delay  {*}$reference -max $maximum $inputs
    set_input_delay  {*}$reference -min 0        $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $maximum $outputs
    set_output_delay {*}$reference -min 0        $outputs
  }
}

set core_clock   [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Sample input, west edge
set_port_budget $core_clock \
  [get_ports {smp_valid smp_data[*]}] \
  [get_ports smp_ready] \
  355

# Feature output, east edge
set_port_budget $core_clock \
  [get_ports ftr_ready] \
  [get_ports {ftr_valid ftr_data[*] ftr_id[*] ftr_group[*]}] \
  400

# AXI4 read master, north edge
set_port_budget $core_clock \
  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}] \
  [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}] \
  490

# Register port, south edge
set_port_budget $config_clock \
  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}] \
  [get_ports {cfg_ack cfg_rdata[*]}] \
  2000

# Scan ports, south edge
# scan_en is low in functional operation. Holding it there keeps its
# 17,000-pin net, which shifts at 100 MHz, out of the core clock's paths; the shift
# paths are timed in their own mode.
set_case_analysis 0 [get_ports scan_en]

set core_scan_inputs  {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

set_port_budget $core_clock \
  [get_ports $core_scan_inputs] \
  [get_ports $core_scan_outputs] \
  [expr {0.30 * $clk_period}]

set_port_budget $config_clock \
  [get_ports {scan_in[16]}] \
  [get_ports {scan_out[16]}] \
  [expr {0.30 * $cfg_clk_period}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The resets carry no external budget. A zero arrival on their clock gives
# the bounds below a start, since an unclocked input starts no path.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]

# rst_n is asynchronous to clk and meets only its two-flop synchronizer, so
# the path is bounded to one clk period instead of timed to an edge
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the arrival, so no hold edge exists
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous to cfg_clk and meets only its two-flop
# synchronizer, so the path is bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# The synchronizer resolves the arrival, so no hold edge exists
set_false_path -hold -from [get_ports cfg_rst_n]

# ---------------------------------------------------------------------------
# Register bridge crossings
# ---------------------------------------------------------------------------

# The bridge request, its held address and data, and the register file's
# held read data cross between the two clocks only behind synchronized
# handshakes, so each path is bounded to one clk period, not to an edge
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Held data are stable long before the synchronized handshake samples them,
# so no hold relation exists between the clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
