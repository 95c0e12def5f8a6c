include = "signoff/hacc.limits.toml"
design = "designs/hacc.json"

# Every tool's time-out times three. The routing check's rule search takes one 4-core run a strip of
# the die, and on the top each strip takes 27 to 31 minutes against a time-out of 30: release 1.2's
# two strips took 3,246 to 3,542 s together, and release 1.3's ran over it, once on each strip (runs
# top-rec13 and rel14). Where the first tile size finds markers, the check runs the strips again at two
# more tile sizes and keeps only what shows at every size, so the check then needs four to six such
# runs. Run rel14's first strip found 31 markers at the first size; the two in a 20 um box round the
# first of them, each a via parted from its wire, were gone at both other sizes.
patience = 3

# -D layout=placed judges the placed layout (constraint and crossing checks)
[vars]
layout = "final"

[files]
synth = "build/hacc/synth.v"
def = "build/hacc/$layout.def"
gds = "build/hacc/final.gds"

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
