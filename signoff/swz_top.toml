include = ["signoff/swz_top.limits.toml", "signoff/swz_top.sources.toml"]
design = "designs/swz_top.json"

[files]
synth = "build/swz_top/1_synth.v"
odb = "build/swz_top/final.odb"
gds = "build/swz_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/swz_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/swz_top_shift.sdc"]

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["bridge_request_reg"]
to = ["u_registers.u_request_sync.sync_stage1_reg"]
gated_by = ["sclk_core_reset_reg"]
reason = "AHB bridge request, hclk to sclk, four-phase handshake; the synchronizer is cleared by the sclk core reset"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_ack_reg"]
to = ["u_ahb_bridge.u_ack_sync.sync_stage1_reg"]
gated_by = ["hclk_core_reset_reg"]
reason = "AHB bridge acknowledge, sclk to hclk, four-phase handshake; the synchronizer is set by the hclk core reset"

# sclk reset state and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["sclk_port_force_reg"]
to = ["u_ahb_bridge.u_reset_sync.sync_stage1_reg"]
gated_by = ["hclk_core_reset_reg"]
reason = "sclk reset state, a level, to hclk; while it shows reset the bridge answers ERROR"

[[crossing]]
scheme = "synchroniser"
from = ["irq_level_reg"]
to = ["u_ahb_bridge.u_irq_sync.sync_stage1_reg"]
gated_by = ["hclk_port_force_reg"]
reason = "fault-pending level, sclk to hclk; the second stage drives irq"

# Held data of the bridge
[[crossing]]
scheme = "qualified"
from = ["bridge_address*", "bridge_write_reg", "bridge_wdata*"]
gated_by = ["u_registers.u_request_sync.sync_stage2_reg"]
reason = "address, direction and write data are loaded with the request and held until the acknowledge is seen; sclk uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["bridge_rdata*"]
gated_by = ["u_ahb_bridge.u_ack_sync.sync_stage2_reg"]
reason = "read data is loaded with the acknowledge and held until the next access; hclk loads it only once the synchronized acknowledge is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["srst_n", "hrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of its own clock for assertion and release"

[[crossing]]
scheme = "other"
from = ["srst_n", "hrst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers while shifting, so each pin drives its domain's reset logic directly and is timed as an input of its own clock with the 4 ns budget"

# Port bits that the interface specification leaves unused ("Ports of
# swz_top": reserved output bits are tied low, reserved input bits are not
# connected). Lists from the routed top of run r15, ports traced to a tie
# cell or to no load.
[[allow]]
what = "constant_output"
names = [
    "l20_data[66]", "l20_data[67]", "l20_data[68]", "l20_data[69]", "l20_data[70]",
    "l20_data[71]", "l20_data[72]", "l20_data[73]", "l20_data[74]", "l20_data[75]",
    "l20_data[76]", "l20_data[77]", "l20_data[78]", "l20_data[79]", "l21_data[66]",
    "l21_data[67]", "l21_data[68]", "l21_data[69]", "l21_data[70]", "l21_data[71]",
    "l21_data[72]", "l21_data[73]", "l21_data[74]", "l21_data[75]", "l21_data[76]",
    "l21_data[77]", "l21_data[78]", "l21_data[79]", "l22_data[66]", "l22_data[67]",
    "l22_data[68]", "l22_data[69]", "l22_data[70]", "l22_data[71]", "l22_data[72]",
    "l22_data[73]", "l22_data[74]", "l22_data[75]", "l22_data[76]", "l22_data[77]",
    "l22_data[78]", "l22_data[79]", "l23_data[66]", "l23_data[67]", "l23_data[68]",
    "l23_data[69]", "l23_data[70]", "l23_data[71]", "l23_data[72]", "l23_data[73]",
    "l23_data[74]", "l23_data[75]", "l23_data[76]", "l23_data[77]", "l23_data[78]",
    "l23_data[79]", "l24_data[66]", "l24_data[67]", "l24_data[68]", "l24_data[69]",
    "l24_data[70]", "l24_data[71]", "l24_data[72]", "l24_data[73]", "l24_data[74]",
    "l24_data[75]", "l24_data[76]", "l24_data[77]", "l24_data[78]", "l24_data[79]",
    "l25_data[66]", "l25_data[67]", "l25_data[68]", "l25_data[69]", "l25_data[70]",
    "l25_data[71]", "l25_data[72]", "l25_data[73]", "l25_data[74]", "l25_data[75]",
    "l25_data[76]", "l25_data[77]", "l25_data[78]", "l25_data[79]", "l26_data[66]",
    "l26_data[67]", "l26_data[68]", "l26_data[69]", "l26_data[70]", "l26_data[71]",
    "l26_data[72]", "l26_data[73]", "l26_data[74]", "l26_data[75]", "l26_data[76]",
    "l26_data[77]", "l26_data[78]", "l26_data[79]", "l27_data[66]", "l27_data[67]",
    "l27_data[68]", "l27_data[69]", "l27_data[70]", "l27_data[71]", "l27_data[72]",
    "l27_data[73]", "l27_data[74]", "l27_data[75]", "l27_data[76]", "l27_data[77]",
    "l27_data[78]", "l27_data[79]"]
reason = "reserved bits [79:66] of the L2 word (interface specification, L2 word), tied low"

[[allow]]
what = "constant_output"
names = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "page-table entries are 64-bit and 8-byte aligned: axi_araddr = {pt_base[39:12], 12'h000} + (vpn << 3) (interface specification, Page-table entry)"

[[allow]]
what = "unread_input"
names = [
    "req0_data[73]", "req0_data[74]", "req0_data[75]", "req0_data[76]", "req0_data[77]",
    "req0_data[78]", "req0_data[79]", "req0_data[80]", "req0_data[81]", "req0_data[82]",
    "req0_data[83]", "req0_data[84]", "req0_data[85]", "req0_data[86]", "req0_data[87]",
    "req0_data[88]", "req0_data[89]", "req0_data[90]", "req0_data[91]", "req0_data[92]",
    "req0_data[93]", "req0_data[94]", "req0_data[95]", "req1_data[73]", "req1_data[74]",
    "req1_data[75]", "req1_data[76]", "req1_data[77]", "req1_data[78]", "req1_data[79]",
    "req1_data[80]", "req1_data[81]", "req1_data[82]", "req1_data[83]", "req1_data[84]",
    "req1_data[85]", "req1_data[86]", "req1_data[87]", "req1_data[88]", "req1_data[89]",
    "req1_data[90]", "req1_data[91]", "req1_data[92]", "req1_data[93]", "req1_data[94]",
    "req1_data[95]", "req2_data[73]", "req2_data[74]", "req2_data[75]", "req2_data[76]",
    "req2_data[77]", "req2_data[78]", "req2_data[79]", "req2_data[80]", "req2_data[81]",
    "req2_data[82]", "req2_data[83]", "req2_data[84]", "req2_data[85]", "req2_data[86]",
    "req2_data[87]", "req2_data[88]", "req2_data[89]", "req2_data[90]", "req2_data[91]",
    "req2_data[92]", "req2_data[93]", "req2_data[94]", "req2_data[95]", "req3_data[73]",
    "req3_data[74]", "req3_data[75]", "req3_data[76]", "req3_data[77]", "req3_data[78]",
    "req3_data[79]", "req3_data[80]", "req3_data[81]", "req3_data[82]", "req3_data[83]",
    "req3_data[84]", "req3_data[85]", "req3_data[86]", "req3_data[87]", "req3_data[88]",
    "req3_data[89]", "req3_data[90]", "req3_data[91]", "req3_data[92]", "req3_data[93]",
    "req3_data[94]", "req3_data[95]", "req4_data[73]", "req4_data[74]", "req4_data[75]",
    "req4_data[76]", "req4_data[77]", "req4_data[78]", "req4_data[79]", "req4_data[80]",
    "req4_data[81]", "req4_data[82]", "req4_data[83]", "req4_data[84]", "req4_data[85]",
    "req4_data[86]", "req4_data[87]", "req4_data[88]", "req4_data[89]", "req4_data[90]",
    "req4_data[91]", "req4_data[92]", "req4_data[93]", "req4_data[94]", "req4_data[95]",
    "req5_data[73]", "req5_data[74]", "req5_data[75]", "req5_data[76]", "req5_data[77]",
    "req5_data[78]", "req5_data[79]", "req5_data[80]", "req5_data[81]", "req5_data[82]",
    "req5_data[83]", "req5_data[84]", "req5_data[85]", "req5_data[86]", "req5_data[87]",
    "req5_data[88]", "req5_data[89]", "req5_data[90]", "req5_data[91]", "req5_data[92]",
    "req5_data[93]", "req5_data[94]", "req5_data[95]", "req6_data[73]", "req6_data[74]",
    "req6_data[75]", "req6_data[76]", "req6_data[77]", "req6_data[78]", "req6_data[79]",
    "req6_data[80]", "req6_data[81]", "req6_data[82]", "req6_data[83]", "req6_data[84]",
    "req6_data[85]", "req6_data[86]", "req6_data[87]", "req6_data[88]", "req6_data[89]",
    "req6_data[90]", "req6_data[91]", "req6_data[92]", "req6_data[93]", "req6_data[94]",
    "req6_data[95]", "req7_data[73]", "req7_data[74]", "req7_data[75]", "req7_data[76]",
    "req7_data[77]", "req7_data[78]", "req7_data[79]", "req7_data[80]", "req7_data[81]",
    "req7_data[82]", "req7_data[83]", "req7_data[84]", "req7_data[85]", "req7_data[86]",
    "req7_data[87]", "req7_data[88]", "req7_data[89]", "req7_data[90]", "req7_data[91]",
    "req7_data[92]", "req7_data[93]", "req7_data[94]", "req7_data[95]"]
reason = "reserved bits [95:73] of the request word (interface specification, Request word), not connected"

[[allow]]
what = "unread_input"
names = [
    "axi_rdata[1]", "axi_rdata[2]", "axi_rdata[3]", "axi_rdata[4]", "axi_rdata[5]",
    "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]",
    "axi_rdata[11]", "axi_rdata[12]", "axi_rdata[13]", "axi_rdata[14]", "axi_rdata[15]",
    "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]",
    "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]",
    "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]",
    "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]",
    "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]", "axi_rdata[65]",
    "axi_rdata[66]", "axi_rdata[67]", "axi_rdata[68]", "axi_rdata[69]", "axi_rdata[70]",
    "axi_rdata[71]", "axi_rdata[72]", "axi_rdata[73]", "axi_rdata[74]", "axi_rdata[75]",
    "axi_rdata[76]", "axi_rdata[77]", "axi_rdata[78]", "axi_rdata[79]", "axi_rdata[104]",
    "axi_rdata[105]", "axi_rdata[106]", "axi_rdata[107]", "axi_rdata[108]", "axi_rdata[109]",
    "axi_rdata[110]", "axi_rdata[111]", "axi_rdata[112]", "axi_rdata[113]", "axi_rdata[114]",
    "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]",
    "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]",
    "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "bits [15:1] and [63:40] of each 64-bit page-table entry in the beat are ignored; only resident and ppn are read (interface specification, Page-table entry)"

[[allow]]
what = "unread_input"
names = [
    "axi_rresp[0]"]
reason = "OKAY and EXOKAY are both a good entry, SLVERR and DECERR both a read error, so only axi_rresp[1] decides (interface specification, Fills and page-table reads)"

[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "register byte address bits [1:0] are ignored, since only word accesses are served; NONSEQ and SEQ both have htrans[1] high and IDLE and BUSY low (interface specification, Ports of swz_top and AHB bridge)"

# Scan ports in functional mode, where scan_en holds them out of every
# functional path; the test interface runs at sclk speed like the L2 lanes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis; scan_en low is functional mode"

# The hardened slice, from its own build; the views are written from the slice
# database one corner per session, from an SDC without a driving cell on sclk
[[macro]]
name = "swz_slice"
lef = "build/swz_slice/swz_slice.lef"
gds = "build/swz_slice/final.gds"
lib = { slow = "build/swz_slice/swz_slice_ss.lib", typical = "build/swz_slice/swz_slice_tt.lib", fast = "build/swz_slice/swz_slice_ff.lib" }

# IR sources across each bump, generated from the top's power grid
[[rebuilt]]
committed = "signoff/swz_top.sources.toml"
built = "build/swz_top/bump_sources.toml"
