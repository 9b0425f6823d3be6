# ----------------------------------------------------------------------------
# waveney_pcs.toml
# Sign-off configuration of the block
# ----------------------------------------------------------------------------

include  = ["signoff/waveney_pcs.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/synth/waveney_pcs.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Seven-layer platform, generated from the kit at build time
# ----------------------------------------------------------------------------

[platform]
lef = [
  "build/platform/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports: environment of every port, and budgets in shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

# The functional budgets hold in shift mode too, at its 10 ns period
[[timing.port]]
name      = "lane_*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]

[[timing.port]]
name      = "blk*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Deskew macro
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added after synthesis"

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset ports, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.ack_toggle", "u_ring_node.req_toggle"]
reason = "request and acknowledge toggles of the ring access, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.core_in_reset", "u_ring_node.core_reset_ack", "u_ring_node.ring_in_reset", "u_reg_file.ring_reset_ack", "u_ring_node.ring_ready"]
reason = "reset handshake levels: each domain holds its side of the crossing in reset until the other has acknowledged through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.rsp_error", "u_reg_file.rsp_data"]
to     = ["u_ring_node.reply_error", "u_ring_node.reply_data"]
reason = "reply held stable by the core until the ring has seen the acknowledge toggle through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_op", "u_ring_node.req_data", "u_ring_node.req_addr"]
to     = ["u_reg_file.capture_write", "u_reg_file.capture_data", "u_reg_file.capture_addr"]
reason = "request held stable by the ring node until the acknowledge returns, taken by the core only after the request toggle has passed its synchronizer"
