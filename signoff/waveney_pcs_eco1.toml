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
reason = "ECO 1 adds the LATENCY_SLIPS counters and their event flops, each a new clock sink stitched into a scan chain of core_clk; it removes the release's read-data and event cones that the new ones replace, and its timing repair resizes some release logic on the new paths, which moves those cells"
# Generated by eco/eco1_frozen.py from the ECO's reports (make eco1-frozen); do not edit
except = [
  # New flip-flops of the change, each a new sink of the clock tree (15)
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
  # Cells of the release whose cones the change replaced, removed once nothing read them (149)
  "u_reg_file._08667_",
  "u_reg_file._08671_",
  "u_reg_file._08672_",
  "u_reg_file._08674_",
  "u_reg_file._08677_",
  "u_reg_file._08678_",
  "u_reg_file._08679_",
  "u_reg_file._08680_",
  "u_reg_file._08681_",
  "u_reg_file._08682_",
  "u_reg_file._08758_",
  "u_reg_file._08760_",
  "u_reg_file._08763_",
  "u_reg_file._08768_",
  "u_reg_file._08769_",
  "u_reg_file._08770_",
  "u_reg_file._08771_",
  "u_reg_file._08772_",
  "u_reg_file._08925_",
  "u_reg_file._08926_",
  "u_reg_file._08927_",
  "u_reg_file._08928_",
  "u_reg_file._08942_",
  "u_reg_file._08943_",
  "u_reg_file._08966_",
  "u_reg_file._09010_",
  "u_reg_file._09011_",
  "u_reg_file._09012_",
  "u_reg_file._09013_",
  "u_reg_file._09016_",
  "u_reg_file._09071_",
  "u_reg_file._09072_",
  "u_reg_file._09073_",
  "u_reg_file._09074_",
  "u_reg_file._09075_",
  "u_reg_file._09076_",
  "u_reg_file._09077_",
  "u_reg_file._09078_",
  "u_reg_file._09079_",
  "u_reg_file._09081_",
  "u_reg_file._09084_",
  "u_reg_file._09087_",
  "u_reg_file._09091_",
  "u_reg_file._09092_",
  "u_reg_file._09093_",
  "u_reg_file._09108_",
  "u_reg_file._09109_",
  "u_reg_file._09110_",
  "u_reg_file._09111_",
  "u_reg_file._09116_",
  "u_reg_file._09150_",
  "u_reg_file._09151_",
  "u_reg_file._09152_",
  "u_reg_file._09153_",
  "u_reg_file._09171_",
  "u_reg_file._09172_",
  "u_reg_file._09173_",
  "u_reg_file._09174_",
  "u_reg_file._09175_",
  "u_reg_file._09177_",
  "u_reg_file._09192_",
  "u_reg_file._09193_",
  "u_reg_file._09194_",
  "u_reg_file._09195_",
  "u_reg_file._09196_",
  "u_reg_file._09198_",
  "u_reg_file._09215_",
  "u_reg_file._09216_",
  "u_reg_file._09217_",
  "u_reg_file._09218_",
  "u_reg_file._09220_",
  "u_reg_file._09221_",
  "u_reg_file._09235_",
  "u_reg_file._09236_",
  "u_reg_file._09237_",
  "u_reg_file._09238_",
  "u_reg_file._09316_",
  "u_reg_file._09320_",
  "u_reg_file._09321_",
  "u_reg_file._09323_",
  "u_reg_file._09326_",
  "u_reg_file._09327_",
  "u_reg_file._09328_",
  "u_reg_file._09329_",
  "u_reg_file._09330_",
  "u_reg_file._09331_",
  "u_reg_file._09396_",
  "u_reg_file._09398_",
  "u_reg_file._09401_",
  "u_reg_file._09406_",
  "u_reg_file._09407_",
  "u_reg_file._09408_",
  "u_reg_file._09409_",
  "u_reg_file._09410_",
  "u_reg_file._09411_",
  "u_reg_file._09480_",
  "u_reg_file._09481_",
  "u_reg_file._09482_",
  "u_reg_file._09483_",
  "u_reg_file._09510_",
  "u_reg_file._09511_",
  "u_reg_file._09512_",
  "u_reg_file._09513_",
  "u_reg_file._09539_",
  "u_reg_file._09540_",
  "u_reg_file._09541_",
  "u_reg_file._09542_",
  "u_reg_file._09543_",
  "u_reg_file._09544_",
  "u_reg_file._09600_",
  "u_reg_file._09601_",
  "u_reg_file._09602_",
  "u_reg_file._09603_",
  "u_reg_file._09604_",
  "u_reg_file._09605_",
  "u_reg_file._09606_",
  "u_reg_file._09620_",
  "u_reg_file._09621_",
  "u_reg_file._09622_",
  "u_reg_file._09623_",
  "u_reg_file._09624_",
  "u_reg_file._09625_",
  "u_reg_file._09626_",
  "u_reg_file._09641_",
  "u_reg_file._09642_",
  "u_reg_file._09643_",
  "u_reg_file._09644_",
  "u_reg_file._09662_",
  "u_reg_file._09663_",
  "u_reg_file._09664_",
  "u_reg_file._09665_",
  "u_reg_file._09666_",
  "u_reg_file._09668_",
  "u_reg_file._09683_",
  "u_reg_file._09684_",
  "u_reg_file._09685_",
  "u_reg_file._09686_",
  "u_reg_file._09687_",
  "u_reg_file._09689_",
  "u_reg_file._09703_",
  "u_reg_file._09706_",
  "u_reg_file._09707_",
  "u_reg_file._09708_",
  "u_reg_file._09709_",
  "u_reg_file._09710_",
  "u_reg_file._09725_",
  "u_reg_file._09726_",
  "u_reg_file._09727_",
  "u_reg_file._09728_",
  # Cells of the release that the ECO's timing repair resized and that detailed placement then moved (2)
  "rebuffer932",
  "u_reg_file._08533_",
]
# End of the generated list

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Estimates from the patch, before layout: the netlist comparison of the
# patched synthesis against the routed release gave 2,157 cells (364 flops)
# and 149 cells that fall dead, touching 3,747 nets. Repair is allowed one and
# a half times the patch again for buffers (hold on the new scan and counter
# paths) and as many nets again as the patch touches, twice over.
[[goal]]
figure = "cells_added"
max    = 5400                                 # 2,157 patch cells + 1.5 x 2,157 repair buffers

[[goal]]
figure = "cells_removed"
max    = 200                                  # 149 dead cells of the replaced cones, with margin

[[goal]]
figure = "cells_moved"
max    = 20                                   # only release cells that repair resizes may move

[[goal]]
figure = "nets_rerouted"
max    = 12000                                # 3,747 nets of the patch, routed again up to twice by repair
