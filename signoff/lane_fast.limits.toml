# lane, 1.1 GHz grade: limits of the specification for the hardened lane partition

kind = "block"
kit  = "asap7"

# planned size: twice the lane estimate of 25,000 cells
cells = 50000

[limits]
# share of the 3% rail budget left to the lane, from its pins to its cells
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# 5 mW per SRAM at 1.0 GHz, scaled with the clock
[power.macro_mw]
fakeram_256x128 = 5.5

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

# die of the grade's frozen netlist: 113.508 x 180.360 um, aspect 1:1.6 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 20420
max    = 20520
