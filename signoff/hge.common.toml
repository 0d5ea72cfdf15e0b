# ============================================================================
# hge.common.toml
# Sign-off settings shared by both releases of hge
# ============================================================================

# ---------------------------------------------------------------- testbenches

# Directed runs beside the main testbench: a stray beat while a sample
# waits in the binner, and core resets around a lone sample's sort read.
# A stray beat sets STATUS.AXI_ERROR (bit 1).
[[extra_bench]]
top      = "hge_edge_tb"
files    = ["tests/hge_edge_tb.sv"]
plusargs = ["+test=stray_waiting +stray_bit=1", "+test=reset_sort_read +stray_bit=1"]

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/hge_func.sdc"]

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

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
