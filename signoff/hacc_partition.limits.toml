kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Outline fixed at RTL freeze (partition 983.04 x 1,477.98 um)
[[goal]]
figure = "die_area_um2"
min = 1452000
max = 1454000

# Full-load power at the typical corner, release 1.3 (release 1.2: 51.85 mW)
[[goal]]
figure = "power_mw"
max = 51.0
