include = "signoff/hacc_partition.limits.toml"
design = "designs/hacc_partition.json"

# -D layout=placed judges the placed layout (constraint and crossing checks)
[vars]
layout = "final"

[files]
synth = "build/hacc_partition/synth.v"
def = "build/hacc_partition/$layout.def"
gds = "build/hacc_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hacc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hacc_partition.shift.sdc"]

# Port budgets of the partition, derived from the top's (not locked).
[[timing.port]]
name = ["hist_in_data*"]
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["hist_in_valid"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["zone_*", "clock_enable", "bist_start", "rst_n"]
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["hist_out_data*"]
modes = ["func"]
output_ns = [0.0, 3.9]
load_ff = 10

[[timing.port]]
name = ["bist_done", "bist_fail*"]
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 20

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.35]
load_ff = 20

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/hacc_sram_model.sv", "tb/hacc_access_check.sv"]

# The top's macros, for the bench through the top
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/hacc_sram_model.sv", "tb/hacc_access_check.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/hacc_sram_model.sv", "tb/hacc_access_check.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[power]
mode = "func"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"
