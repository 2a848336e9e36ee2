# Marettimo-ROP slice: the specification's limits for the hardened partition.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the 26,000-cell estimate, as a ceiling

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static IR budget per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.0
fakeregfile_32x46 = 1.0
fakeram7_64x28 = 1.0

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

[[goal]]
figure = "die_area_um2"
max = 20410                    # the frozen slice outline, sized at 54% starting utilization
