# Motion field slice: limits from the specification
kind = "block"
kit  = "asap7"
cells = 52000                  # ceiling: twice the slice's estimate of 26,000 cells

[timing]
max_slew_ns = 0.100            # every net, SS

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8889        # 1.125 GHz
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0           # scan shift, 200 MHz
uncertainty_ns = [0.005, 0.025]

[limits]
ir_drop_pct = 0.5              # slice share of the 2.5% static budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64  = 1.5
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeram_256x128 = 2.5
