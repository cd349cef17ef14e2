kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.5 }

[[timing.clock]]
name = "clk_bb"
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_bb"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

