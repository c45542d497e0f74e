include = "signoff/cre.limits.toml"
design = "design.json"

[[mode]]
name = "full"
sdc = ["constraints/cre_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/cre_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

[files]
synth = "build/cre/synth/cre.v"
def = "build/cre/results/6_final.def"
gds = "build/cre/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the eight chains are stitched by placement"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "link rate select from the link controller, sampled by two stages in each link clock domain of the clock mux"

[[crossing]]
scheme = "reset"
from = ["eng_rst_n"]
reason = "link reset from the link controller, synchronized on the always-on engine clock"

[[crossing]]
scheme = "synchroniser"
from = ["pause_req"]
reason = "rate switch request from the link controller, synchronized on the always-on engine clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.u_en5", "u_clk_mux.u_en4"]
reason = "each link clock's enable of the glitch-free mux is synchronized into the other link clock before its own enable may rise"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q*", "u_regs.ack_q*"]
reason = "four-phase request and acknowledge of the configuration and counter handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*", "u_regs.snap_*"]
reason = "configuration held on the fabric side and counter snapshot held on the engine side, each captured only once the synchronized request or acknowledge arrives"
