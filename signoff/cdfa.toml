include = ["signoff/cdfa.limits.toml", "signoff/cdfa.power.toml"]
design = "design.json"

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
scheme = "synchroniser"
from = ["rst", "prst"]
reason = "each domain's synchronous reset, synchronized into the other domain to return the handshakes to idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.image_req", "u_apb_regs.load_req", "u_apb_regs.status_ack_p"]
reason = "four-phase requests and acknowledges from pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.image_ack_c", "u_apb_regs.load_ack_c", "u_apb_regs.status_req_c"]
reason = "four-phase requests and acknowledges from clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.map_field*", "u_apb_regs.base_field*", "u_apb_regs.load_set_p*"]
reason = "configuration image and load set, held by the apb side from request to acknowledge and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_*"]
reason = "status snapshot, held by the core from request to acknowledge and taken by the apb side on the synchronized request"

[power]
mode = "func"
workload = "test=workload"
