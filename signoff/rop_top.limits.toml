# Marettimo-ROP top: the specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 28000                  # twice the 14,000-cell estimate of the top's own logic, as a ceiling

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static IR budget per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The SRAMs stand inside the hardened slice. Their power (3 mW for each 256x128
# bank, 1 mW for each other macro) is set in the slice's limits, and each slice
# counts at the top with its own run's power.

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["sx0_*", "sx1_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["l2f_*", "l2e_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_clock"
min = 31.95

[[goal]]
figure = "die_area_um2"
max = 225500                   # the frozen top outline: eight frozen slice outlines, 10.368 um channels, end bands and spine
