# sch_plane: the specification's limits for sign-off

kind = "block"
kit = "asap7"
cells = 300000                 # ceiling: twice the planned 150,000 (corrected at first synthesis)

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_slew_ns = 0.150            # data nets; clock nets 80 ps in the SDC

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

[[goal]]
figure = "bench_uniform_delivered_pct"
min = 95

[[goal]]
figure = "bench_burst_delivered_pct"
min = 90

[[goal]]
figure = "bench_latency_max_cycles"
max = 48

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze, derived again for the RTL with owed framing credits: 396 x 247.5 um
min = 98010
max = 98010
