# ============================================================================
# hge_shift.sdc
# Scan shift mode constraints of hge_top
# ============================================================================

source /opt/signoff/sdc.tcl

set clk_period     10000
set cfg_clk_period 10000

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
# Mode
# ---------------------------------------------------------------------------

# Shift holds every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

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
set core_budget  [expr {0.30 * $clk_period}]
set config_budget [expr {0.30 * $cfg_clk_period}]

# Core clock interfaces and core chains
set core_inputs  {smp_valid smp_data[*] ftr_ready axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*]
                  axi_rlast scan_en}
set core_outputs {smp_ready ftr_valid ftr_data[*] ftr_id[*] ftr_group[*] axi_arvalid axi_araddr[*] axi_arid[*]
                  axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}

set_port_budget $core_clock [get_ports $core_inputs] [get_ports $core_outputs] $core_budget

# Register port and configuration chain
set_port_budget $config_clock \
  [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[16]}] \
  [get_ports {cfg_ack cfg_rdata[*] scan_out[16]}] \
  $config_budget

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

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# rst_n is asynchronous to clk in every mode and meets only its two-flop
# synchronizer. Both stages are scan flops, which take their scan inputs
# while scan_en is 1, so in shift no edge of clk captures rst_n. The path
# is bounded to one period as in the functional mode, with no hold edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
