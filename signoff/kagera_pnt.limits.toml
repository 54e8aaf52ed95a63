# Sign-off limits of the assembled subsystem, from the Kagera-PNT requirements
kind = "block"
kit = "asap7"

# ceiling at twice the estimate of 12,000 cells for the top's own logic
cells = 24000

[limits]
# the 3% static drop per rail is shared as 1% in the partitions and 2% here
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan data ports carry nothing while scan_en is low, so their budget
# applies in shift alone, through the entry below.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# every other port, and every port in shift, at 40% of its clock's period
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4.0

# a gapless 16-frame burst leaves in 512 cycles
[[goal]]
figure = "bench_burst_cycles"
max = 512

# input to output in at most 12 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline of the eight partitions at 53% starting utilization, the spine,
# the 5 um channels and the bottom and top bands (419.04 x 530.28 um)
[[goal]]
figure = "die_area_um2"
max = 222210
