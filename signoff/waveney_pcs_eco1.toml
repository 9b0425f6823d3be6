# ----------------------------------------------------------------------------
# waveney_pcs_eco1.toml
# Sign-off configuration of ECO 1
# ----------------------------------------------------------------------------

include  = ["signoff/waveney_pcs_eco1.limits.toml", "signoff/power_sources.toml"]
design   = "build/eco1/src/design.json"
patience = 4

# The synthesis netlist is the patched RTL's, which the ECO copied its cones from
[files]
synth = "build/eco1/synth/waveney_pcs.v"
def   = "build/eco1/flow/6_final.def"
gds   = "build/eco1/flow/6_final.gds"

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
model = ["build/eco1/src/tb/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added after synthesis, and the ECO's new flip-flops are stitched into them"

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

# ----------------------------------------------------------------------------
# Frozen layout of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the LATENCY_SLIPS counters and their event flops, each a new clock sink stitched into a scan chain of core_clk; it removes the release's read-data and event cones that the new ones replace, and its timing repair resizes some release logic on the new paths and inserts hold buffers, and detailed placement moves those cells and some neighbours of the buffers by one or two sites"
# Generated by eco/eco1_frozen.py from the ECO's reports (make eco1-frozen); do not edit
except = [
  # New flip-flops of the change, each a new sink of the clock tree (16)
  "g_group[*].u_group.g_bank[*].u_bank.slots[*].complete_prior*",
  "g_group[*].u_group.g_bank[*].u_bank.slots[*].third_flag.third*",
  "g_group[*].u_group.u_reorder.chosen_late[*]*",
  "g_group[*].u_group.u_reorder.consume_history[*]*",
  "g_group[*].u_group.u_reorder.deep_history[*]*",
  "g_group[*].u_group.u_reorder.held_history[*]*",
  "g_group[*].u_group.u_reorder.picked_late[*]*",
  "g_group[*].u_group.u_reorder.round_complete*",
  "g_group[*].u_group.u_reorder.round_late*",
  "g_group[*].u_group.u_reorder.slip[*]*",
  "g_group[*].u_group.u_reorder.third_history[*]*",
  "g_group[*].u_group.u_reorder.wait_over[*]*",
  "u_reg_file.g_group[*].slip_hit_q[*]*",
  "u_reg_file.g_group[*].slip_q[*]*",
  "u_reg_file.g_group[*].slips[*]*",
  "u_reg_file.slips_read[*]*",
  # Cells of the release whose cones the change replaced, removed once nothing read them (45)
  "rebuffer876",
  "rebuffer877",
  "rebuffer883",
  "rebuffer884",
  "rebuffer895",
  "rebuffer896",
  "u_reg_file._08351_",
  "u_reg_file._08355_",
  "u_reg_file._08360_",
  "u_reg_file._08361_",
  "u_reg_file._08363_",
  "u_reg_file._08364_",
  "u_reg_file._08365_",
  "u_reg_file._08368_",
  "u_reg_file._08369_",
  "u_reg_file._08393_",
  "u_reg_file._08394_",
  "u_reg_file._08396_",
  "u_reg_file._08397_",
  "u_reg_file._08401_",
  "u_reg_file._08404_",
  "u_reg_file._08405_",
  "u_reg_file._08409_",
  "u_reg_file._08410_",
  "u_reg_file._08413_",
  "u_reg_file._08414_",
  "u_reg_file._08420_",
  "u_reg_file._08421_",
  "u_reg_file._08424_",
  "u_reg_file._08425_",
  "u_reg_file._08428_",
  "u_reg_file._08429_",
  "u_reg_file._08432_",
  "u_reg_file._08433_",
  "u_reg_file._08436_",
  "u_reg_file._08437_",
  "u_reg_file._08439_",
  "u_reg_file._08440_",
  "u_reg_file._08441_",
  "u_reg_file._08444_",
  "u_reg_file._08447_",
  "u_reg_file._14834_",
  "u_reg_file._14835_",
  "u_reg_file._14836_",
  "u_reg_file._14837_",
  # Cells of the release that the ECO's timing repair resized or placed a hold buffer beside, and that detailed placement moved by one or two sites (23)
  "g_group[0].u_group.g_bank[1].u_bank._4619_",
  "g_group[1].u_group.u_reorder._22906_",
  "g_group[1].u_group.u_reorder._23511_",
  "g_group[1].u_group.u_reorder._23512_",
  "g_group[1].u_group.u_reorder._24864_",
  "g_group[1].u_group.u_reorder._25031_",
  "g_group[1].u_group.u_reorder._25032_",
  "g_group[1].u_group.u_reorder._25037_",
  "g_group[1].u_group.u_reorder._25042_",
  "g_group[1].u_group.u_reorder._25205_",
  "g_group[1].u_group.u_reorder._25800_",
  "g_group[1].u_group.u_reorder._25871_",
  "g_group[1].u_group.u_reorder._26327_",
  "hold21545",
  "hold24065",
  "hold26730",
  "hold31775",
  "u_reg_file._08408_",
  "u_reg_file._09018_",
  "u_reg_file._09221_",
  "u_reg_file._09707_",
  "u_reg_file._14204_",
  "u_reg_file.group_read[32]$_DFFE_PP_",
]
# End of the generated list

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Estimates from the patch, before layout: the netlist comparison of the
# patched synthesis against the routed release gave 2,018 cells (396 flops)
# and 45 cells that fall dead, and the new cells touch 3,229 nets. Repair is
# allowed one and a half times the patch again for buffers (hold on the new
# scan and counter paths), and its rounds route the nets of its cells again,
# estimated at twice the patch's nets.
[[goal]]
figure = "cells_added"
max    = 5000                                 # 2,018 patch cells + 1.5 x 2,018 repair buffers

[[goal]]
figure = "cells_removed"
max    = 100                                  # 45 dead cells of the replaced cones, with margin

[[goal]]
figure = "cells_moved"
max    = 50                                   # release cells resized or shifted by a site beside the repair's hold buffers, about one in 40 of 2,117

[[goal]]
figure = "nets_rerouted"
max    = 12000                                # 3,229 nets of the patch + 2 x 3,229 by repair, a quarter in hand
