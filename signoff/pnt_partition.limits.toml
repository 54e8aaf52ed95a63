# Sign-off limits of the hardened partition, from the Kagera-PNT requirements
kind = "block"
kit = "asap7"

# ceiling at twice the estimate of 24,000 cells
cells = 48000

[limits]
# the 3% static drop per rail is shared as 1% here and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# 6 mW per SRAM at full rate
macro_mw.fakeram_256x128 = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at 53% starting utilization and 1.6 : 1 for three pipes
# (187.92 x 118.80 um)
[[goal]]
figure = "die_area_um2"
max = 22330
