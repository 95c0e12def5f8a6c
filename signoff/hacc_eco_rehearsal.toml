include = "signoff/hacc.limits.toml"
design = "designs/hacc.json"

[files]
synth = "build/hacc/synth.v"
def = "build/eco_rehearsal/final.def"
gds = "build/eco_rehearsal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hacc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hacc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/hacc_sram_model.sv", "tb/hacc_access_check.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/hacc_sram_model.sv", "tb/hacc_access_check.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/hacc_sram_model.sv", "tb/hacc_access_check.sv"]

[[macro]]
name = "hacc_partition"
lef = "build/hacc_partition/views/hacc_partition.lef"
gds = "build/hacc_partition/final.gds"
lib = { slow = "build/hacc_partition/views/hacc_partition_slow.lib", typical = "build/hacc_partition/views/hacc_partition_typ.lib", fast = "build/hacc_partition/views/hacc_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# ONE SPARE CLOCK GATE TURNED ON, METAL ONLY
# The rehearsal moves one spare gate's GATE from its tielo to its tiehi on Metal1 to Metal3 with Via1
# and Via2. Every other routing and cut layer, the cells and their places (fill and decap included),
# the ports, the pins and the clock tree are held to the top's routed, filled layout that the change
# reads, as the base flow's final report wrote it.
[frozen]
start = "build/hacc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the lower layers, rehearsed on the top's routed, filled layout"

[power]
mode = "func"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_bridge_core.acknowledge", "u_regs.irq_core"]
reason = "the bridge's four-phase request and acknowledge, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin, asynchronous, reaches only the clear pins of the core reset synchronizer and the data input of the hclk side's two-flop synchronizer of the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
reason = "address, direction and write data are held by the hclk side from before the request rises until the acknowledge is seen, and the core side uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_rdata", "u_bridge_core.response_error"]
reason = "read data and the error flag are held by the core side from before the acknowledge rises until the request falls, and the hclk side uses them only behind the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[31]", "hwdata[30]", "hwdata[29]", "hwdata[28]", "hwdata[27]", "hwdata[26]", "hwdata[25]", "hwdata[24]", "hwdata[23]", "hwdata[22]", "hwdata[21]", "hwdata[20]", "hwdata[19]", "hwdata[18]", "hwdata[17]", "hwdata[16]", "hwdata[15]", "hwdata[14]", "hwdata[13]", "hwdata[12]", "hwdata[11]", "hwdata[10]", "hwdata[9]", "hwdata[8]"]
reason = "AHB-Lite's full buses: no writable register field lies above bit 7, and the slave treats sequential and non-sequential transfers alike, so htrans[0] is not needed"

# DECKS
[decks]
extra_rules = false

# The change's own targets: no cell removed, moved or resized, and the two nets of the change list
# rerouted (the gate's old enable and the new one on the tiehi). The frozen check counts the tiehi as
# added, since it drove nothing in the base; its place, master and name are the base's, as the
# placement and base layers items show, so exactly that one is allowed.
[[goal]]
figure = "cells_added"
min = 1
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 2
max = 2
