include = ["signoff/cdfa.limits.toml", "signoff/cdfa.power.toml"]
design = "design.json"
# the timing audit of the routed block ran past the default time-outs (sign-off 3)
patience = 4

[files]
synth = "build/cdfa/synth/cdfa.v"
def = "build/cdfa/final/cdfa.def"
gds = "build/cdfa/final/cdfa.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdfa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdfa_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports in mode func: the SDC's half-period budgets, since scan_en holds them off the logic
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[platform]
lef = [
  "build/platform/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef",
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["rpl_tdata[24]", "rpl_tdata[26]", "rpl_tdata[27]", "rpl_tdata[28]", "rpl_tdata[29]", "rpl_tdata[30]", "rpl_tdata[31]", "rpl_tdata[56]", "rpl_tdata[58]", "rpl_tdata[59]", "rpl_tdata[60]", "rpl_tdata[61]", "rpl_tdata[62]", "rpl_tdata[63]", "tok_tdata[16]", "tok_tdata[17]", "tok_tdata[18]", "tok_tdata[19]", "tok_tdata[20]", "tok_tdata[21]", "tok_tdata[22]", "tok_tdata[23]", "tok_tdata[24]", "tok_tdata[25]", "tok_tdata[26]", "tok_tdata[27]", "tok_tdata[28]", "tok_tdata[29]", "tok_tdata[30]", "tok_tdata[31]", "tok_tdata[48]", "tok_tdata[49]", "tok_tdata[50]", "tok_tdata[51]", "tok_tdata[52]", "tok_tdata[53]", "tok_tdata[54]", "tok_tdata[55]", "tok_tdata[56]", "tok_tdata[57]", "tok_tdata[58]", "tok_tdata[59]", "tok_tdata[60]", "tok_tdata[61]", "tok_tdata[62]", "tok_tdata[63]"]
reason = "reserved token bits, and on the token stream the tile, start and end fields, which only the replay stream uses; a lane opens a tile after the previous tile's end token, so the replay start bits are not read"

[[allow]]
what = "unread_input"
names = ["rpl_tkeep[1]", "rpl_tkeep[2]", "rpl_tkeep[3]", "rpl_tkeep[5]", "rpl_tkeep[6]", "rpl_tkeep[7]", "tok_tkeep[1]", "tok_tkeep[2]", "tok_tkeep[3]", "tok_tkeep[5]", "tok_tkeep[6]", "tok_tkeep[7]"]
reason = "each token is qualified by the lowest tkeep bit of its four bytes, as the interface document states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read burst is 16 beats long and the manager counts them, so rlast carries nothing new"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the block has no test logic beyond the scan chains, whose enable is scan_en; test_mode is constrained in each mode and kept for the chip's test controller"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst is INCR, 16 beats of 32 bytes with every byte written, so these AXI fields are fixed"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, sampled by the core reset synchronizer and used synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "apb reset pin, sampled by the apb reset synchronizer and used synchronously"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2", "u_core_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset, taken into the other domain by a reset synchronizer so that the handshakes there return to idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.image_req", "u_apb_regs.load_req", "u_apb_regs.status_ack_p"]
reason = "four-phase requests and acknowledges from pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.image_ack_c", "u_apb_regs.load_ack_c", "u_apb_regs.status_req_c"]
reason = "four-phase requests and acknowledges from clk to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_valid"]
reason = "the core holds a configuration image; a level that changes only at a core reset and when the core takes an image, read by the apb side to send the image that the core lacks"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.map_field*", "u_apb_regs.base_field*", "u_apb_regs.load_set_p*"]
reason = "configuration image and load set, held by the apb side from request to acknowledge and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.load_reject_c"]
reason = "the core's answer to a load request, set with the acknowledge and unchanged until the next request, read by the apb side only while its synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_*"]
reason = "status snapshot, held by the core from request to acknowledge and taken by the apb side on the synchronized request"

[power]
mode = "func"
workload = "test=workload"
