# Motion field store and projection unit, top level: limits from the specification
kind = "block"
kit  = "asap7"
cells = 30000                  # ceiling: twice the top's own estimate of 15,000 cells
related_clocks = [["clk", "axil_clk"]]   # one source, axil_clk is clk divided by two

[timing]
max_slew_ns = 0.100            # every net, SS

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8889        # 1.125 GHz
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 1.7778        # 562.5 MHz
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0           # scan shift, 200 MHz
uncertainty_ns = [0.005, 0.025]

[[timing.port]]
name      = "pipe*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "dma_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]       # NoC bridge across the die
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.800]       # against axil_clk
output_ns = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.445]       # resets, interrupt and held test ports
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]         # tester timing at 200 MHz
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[limits]
ir_drop_pct = 2.0              # top share of the 2.5% static budget; the slices hold 0.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64  = 1.5            # the write-back buffers; the slices' macros count in their own limits

[[goal]]
figure = "projection_cycles_at_two_lanes"     # three sources over one superblock row, scaled to two lanes
value  = "bench_sbrow_cycles * bench_lanes / 2.0"
max    = 1600

[[goal]]
figure = "bench_max_idle_read_latency"        # scan and field reads without contention, request to response at the ports
max    = 8
