# algedi-sdc, 1.2 GHz grade: the specification's limits for sign-off, one flat level.
kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; this is twice that, as a ceiling.
cells = 100000

[limits]
# 3% per rail at 1.25 times the power-virus power, so 2.4% at that power.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The power virus is the window between the two figures that its run prints, not the preload and checks around it.
workload = "test=power_virus"
from_ns = "power_virus_start_ns"
to_ns = "power_virus_end_ns"

# Clocks: functional mode, core_clk at 1.2 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets: functional mode
[[timing.port]]
name = ["core0_*", "core1_*", "core2_*", "core3_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Port budgets: scan shift, every port at half the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_peak_dwords_per_cycle"
min = 32.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# The grade keeps the outline of the 1.1 GHz grade, so a top can place either in one slot.
# Outline at RTL freeze: 1.6:1 at a starting utilization of 50%. The frozen netlist holds 7,386 um2 of
# cells, 8,235 with every flop at its scan size, and the macros 14,348 um2, so the core is 45,166 um2.
# With 2.16 um core margins and rounding to rows and the track grid that is about 274.8 by 171.7 um.
[[goal]]
figure = "die_area_um2"
max = 47200
