# ============================================================================
# hge_meco.toml
# Sign-off configuration of release 2.1, a metal-only ECO on release 2.0
# ============================================================================

# Release 2.0's settings follow in full, since included files cannot
# override each other
include  = ["signoff/hge.limits.toml"]
design   = "build/meco/source/design.json"
patience = 4

[files]
synth = "build/meco/synth/results/asap7/hge/base/1_2_yosys.v"
odb   = "build/meco/flow/results/asap7/hge/base/6_final.odb"
gds   = "build/meco/flow/results/asap7/hge/base/6_final.gds"

# ---------------------------------------------------------------- metal-only change

# Release 2.0's final database is the start. Every cell stays in place
# with its master, and the metal and via layers above the change's
# routing (M2 to M5) stay as drawn.
[frozen]
start  = "build/fast/flow/results/asap7/hge/base/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

# ---------------------------------------------------------------- speed grade

# The core clock at 800 ps, so the configuration fails at 889 ps
[[goal]]
figure = "period_ns"
max    = 0.800

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_func_TT_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_func_FF_ns"
min    = 0.0

# Release 1.2's energy per sample at 1.25 GHz: 42.605 mW x 1.25 / 1.125
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 47.3


# ---------------------------------------------------------------- testbenches

# Directed runs beside the main testbench: a stray beat while a sample
# waits in the binner, and core resets around a lone sample's sort read.
# A stray beat sets STATUS.AXI_STRAY (bit 2).
[[extra_bench]]
top      = "hge_edge_tb"
files    = ["tests/hge_edge_tb.sv"]
plusargs = ["+test=stray_waiting +stray_bit=2", "+test=reset_sort_read +stray_bit=2"]

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------- modes

# The functional constraints take the core clock's period from HGE_CLK_PERIOD
[[mode]]
name = "func"
sdc  = ["constraints/hge_fast_func.sdc"]
vars = { HGE_CLK_PERIOD = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/hge_shift.sdc"]

# ---------------------------------------------------------------- clock and reset ports

# The specification's port entries of mode func name no driver for clk and
# rst_n; they take the same buffer and load as every other port
[[timing.port]]
name    = ["clk", "rst_n"]
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = ["axi_arlen*", "axi_arsize*", "axi_arburst*"]
reason = "every read is one 2-byte INCR beat"

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]"]
reason = "a table entry is 2 bytes, so every read address is even"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast", "axi_rresp[0]"]
reason = "every read is one beat; only bit 1 of the response (SLVERR, DECERR) marks an error"

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words; the byte address's two low bits are ignored"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_sync.meta"]
reason = "core reset, asserted and released through a two-flop clk synchronizer and two stages, so clk must run"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset.u_sync.meta"]
reason = "configuration reset, asserted and released through a two-flop cfg_clk synchronizer and two stages, so cfg_clk must run"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge.cross_request", "u_cfg_bridge.cross_ack", "u_cfg_bridge.core_ready"]
reason = "four-phase request and acknowledge of the register bridge, and the core's out-of-reset level, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.hold_address", "u_cfg_bridge.hold_write", "u_cfg_bridge.hold_write_data"]
to     = ["u_cfg_bridge.access_address", "u_cfg_bridge.access_write", "u_cfg_bridge.access_write_data"]
reason = "held in cfg_clk from the request until the acknowledge; taken in clk once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.core_read_data"]
to     = ["u_cfg_bridge.cfg_rdata"]
reason = "held in clk while the acknowledge is high; taken in cfg_clk once the synchronised acknowledge is seen"

# ---------------------------------------------------------------- power

# The bench's runs are named with their plusargs, the period included
[power]
mode     = "func"
workload = "test=workload,period_ns=0.800"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ---------------------------------------------------------------- faults

# Each fault is planted in the RTL, and the directed testbench catches it
[[fault]]
name    = "response_active"
patch   = "tests/faults/response_active.patch"
build   = "make --no-print-directory meco-source"
command = "bash tests/edge_bench.sh build/meco/source 2 stray_waiting"
says    = "edge_bench: stray_waiting failed"

[[fault]]
name    = "sample_valid_reset"
patch   = "tests/faults/sample_valid_reset.patch"
build   = "make --no-print-directory meco-source"
command = "bash tests/edge_bench.sh build/meco/source 2 reset_sort_read"
says    = "edge_bench: reset_sort_read failed"
