# Pimento-PEX base revision: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 30,500 cells
cells = 61000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Gray pointers and reset inputs between the two asynchronous clocks
[timing]
max_delay_ns = 8.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0128
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_host"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# CIR ingress from the adjacent channel estimator
[[timing.port]]
name = ["cir_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

# Path records to the host across the die
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# CIR banks and steering weights
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Beamscan lanes: three to six
[[goal]]
figure = "bench_lanes"
min = 3
max = 6

# Cycles per path: 4,096 hypotheses at four cycles each, spread over the lanes, and 100 cycles of turnaround
[[goal]]
figure = "path_turnaround_cycles"
value = "bench_cycles_per_path - 16384 / bench_lanes"
max = 100

# The outline fixed at base RTL freeze: 2,343.36 x 1,562.24 um (3,660,890.73 um2), a 3:2 rectangle
[[goal]]
figure = "die_area_um2"
min = 3660890
max = 3660891
