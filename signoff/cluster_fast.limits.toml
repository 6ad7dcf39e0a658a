# cluster, 1.1 GHz grade: limits of the specification for the top level

kind = "block"
kit  = "asap7"

# planned size of the top's own logic: twice the estimate of 15,000 cells
cells = 30000

[limits]
# share of the 3% rail budget left to the cluster, from its supply sites to the lanes' pins
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# 5 mW per SRAM at 1.0 GHz, scaled with the clock
[power.macro_mw]
fakeram7_64x256 = 5.5
fakeram_256x64  = 5.5

# crossings between clk and ring_clk are bounded within one core period
[timing]
max_delay_ns = 0.909

# clocks: functional mode, core clock at 1.1 GHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# clocks: scan shift mode
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

# fill stream from the adjacent memory controller
[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# query stream from the dispatcher
[[timing.port]]
name      = ["query_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# result stream to the dispatcher
[[timing.port]]
name      = ["result_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# boundary cells of every other port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# bounding box of the L around the grade's lanes: 365.364 x 422.820 um
[[goal]]
figure = "die_area_um2"
min    = 154100
max    = 154900

# sustained scan rate with nothing dropped, from the testbench's workload run
[[goal]]
figure = "bench_lines_per_cycle"
min    = 0.97
