# ============================================================================
# synth.tcl
# Yosys synthesis of the speed grade, port registers ungated
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Map to the primary Vt alone; other flavours are left to timing repair
set primary_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match "*_$::env(PRIMARY_VT)_*" [file tail $lib]] || [string match "fakeram*" [file tail $lib]]} {
    lappend primary_libs $lib
  }
}

set liberty_args {}
foreach lib $primary_libs {
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Every register enable becomes an integrated clock gate. The gate's test
# enable is tied low here and joined to scan_en when the chains are stitched.
# Registers that load on a port handshake in the same cycle keep their
# enable as a multiplexer: at 800 ps a gate's early clock and its enable
# setup left those port paths 40 to 65 ps short (run record R18).
set port_registers {
  u_out.ftr_data u_out.ftr_id u_out.ftr_group u_out.skid_beat
  u_axi_read.axi_araddr u_axi_read.axi_arid u_axi_read.skid_addr u_axi_read.skid_id
  u_binner.head_data u_binner.spare_data u_binner.timer
}
foreach name $port_registers {
  select -assert-min 1 c:$name*
}
dffunmap -ce-only {*}[lmap name $port_registers {string cat c:$name*}]
clockgate -pos $::env(HGE_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE
opt_clean

# ---------------------------------------------------------------------------
# Cell mapping
# ---------------------------------------------------------------------------

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
