include = ["signoff/vtx_tagger_asap7.limits.toml", "signoff/vtx_tagger_asap7.power.toml"]
design = "designs/vtx_tagger_asap7.json"

[files]
synth = "build/vtx_tagger_asap7/results/asap7/vtx_tagger/base/1_2_yosys.v"
odb = "build/vtx_tagger_asap7/results/asap7/vtx_tagger/base/6_final.odb"
gds = "build/vtx_tagger_asap7/results/asap7/vtx_tagger/base/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func/vtx_tagger_asap7.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/vtx_tagger_asap7.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# longest crossing bound of either mode, one pclk period
[timing]
max_delay_ns = 20.0

# raw resets, each into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Both resets are asynchronous at the port, and each is sampled by its own vtx_reset_sync."

# four-phase handshake levels and the core reset seen by the bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req$*", "u_config.ack$*", "u_core_reset_sync.stage2$*"]
reason = "Request and acknowledge are levels that stay until the other side answers. The synchronized core reset is a level that lasts at least three pclk cycles."

# access and read data held stable while they cross
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr*", "u_apb_bridge.req_write$*", "u_apb_bridge.req_wdata*", "u_config.rdata*"]
reason = "The bridge loads the access with the rising request, and the core loads read data with the rising acknowledge. Each stays unchanged until the other side has used it."

# byte lanes and register bits that no register has
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "The slave ignores the byte lanes of paddr, and no register has bits above 15."

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A chain that passes from one clock to the other does so through a lockup latch, which holds the data for half a cycle against the skew between the trees."
