kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

