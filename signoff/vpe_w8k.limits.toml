kind = "block"
kit = "ihp-sg13g2"

# planned 32,000 cells, as the requirements give them
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode: the 118 MHz block with the 8 KB window
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets, functional mode
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput from the bench's workload
[[goal]]
figure = "bench_candidate_cycles"
max = 32

[[goal]]
figure = "bench_products_per_cycle"
min = 4

# outline at the frozen RTL: width 1.4 x height, 52% starting utilization of the free area
[[goal]]
figure = "die_area_um2"
min = 1978000
max = 2018000

# power on the workload at 8.474 ns, typical corner: the budget of vpe_lp kept
[[goal]]
figure = "power_mw"
max = 32.0
