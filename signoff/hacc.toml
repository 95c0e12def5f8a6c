include = "signoff/hacc.limits.toml"
design = "designs/hacc.json"

[files]
synth = "build/hacc/synth.v"
def = "build/hacc/final.def"
gds = "build/hacc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hacc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hacc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
