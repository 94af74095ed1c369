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
