kind = "block"
kit = "asap7"
cells = 34700

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 7500
