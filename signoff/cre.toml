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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the eng_clk and fab_clk trees"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "registers are 32-bit words and every access acts as a 32-bit one, so the byte offset and the size are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer, so only bit 1 of HTRANS is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 16"

[[allow]]
what = "unread_input"
names = ["cpl_hdr[10]", "cpl_hdr[11]", "cpl_hdr[12]", "cpl_hdr[13]", "cpl_hdr[14]", "cpl_hdr[15]",
  "cpl_hdr[16]", "cpl_hdr[17]", "cpl_hdr[18]", "cpl_hdr[19]", "cpl_hdr[20]", "cpl_hdr[21]", "cpl_hdr[22]",
  "cpl_hdr[23]", "cpl_hdr[24]", "cpl_hdr[25]", "cpl_hdr[26]", "cpl_hdr[27]", "cpl_hdr[28]", "cpl_hdr[29]",
  "cpl_hdr[30]", "cpl_hdr[31]", "cpl_hdr[44]", "cpl_hdr[48]", "cpl_hdr[49]", "cpl_hdr[50]", "cpl_hdr[51]",
  "cpl_hdr[52]", "cpl_hdr[53]", "cpl_hdr[54]", "cpl_hdr[55]", "cpl_hdr[56]", "cpl_hdr[57]", "cpl_hdr[58]",
  "cpl_hdr[59]", "cpl_hdr[60]", "cpl_hdr[61]", "cpl_hdr[62]", "cpl_hdr[63]", "cpl_hdr[71]", "cpl_hdr[80]",
  "cpl_hdr[81]", "cpl_hdr[82]", "cpl_hdr[83]", "cpl_hdr[84]", "cpl_hdr[85]", "cpl_hdr[86]", "cpl_hdr[87]",
  "cpl_hdr[88]", "cpl_hdr[89]", "cpl_hdr[90]", "cpl_hdr[91]", "cpl_hdr[92]", "cpl_hdr[93]", "cpl_hdr[94]",
  "cpl_hdr[95]"]
reason = "header fields that the engine neither uses nor checks, as the interface specification's completion format gives"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]",
  "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no readable field lies above bit 24"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "reads never wait and every access ends OKAY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the eight chains are stitched by placement"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "link rate select from the link controller, sampled by two stages in the lnk5_clk domain of the clock mux"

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
from = ["u_clk_mux.u_grant", "u_clk_mux.u_en4"]
reason = "handshake of the glitch-free mux: the lnk5 side's grant is synchronized into lnk4_clk, and the lnk4 enable, which acknowledges it, into lnk5_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q*", "u_regs.ack_q*"]
reason = "four-phase request and acknowledge of the configuration and counter handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_hold_q.*", "u_regs.u_snap_q.*"]
reason = "configuration held on the fabric side and counter snapshot held on the engine side, each captured only once the synchronized request or acknowledge arrives"
