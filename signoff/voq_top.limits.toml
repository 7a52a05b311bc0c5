kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 top-level cells

[limits]
ir_drop_pct = 1.2                  # the top's share of the 2% static drop per rail

[timing]
max_delay_ns = 1.0                 # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ing*"                      # ingress streams, from processors across the die
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egr*"                      # egress streams and credits, adjacent fabric interface
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in*"                  # register ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_ingress_gbps"      # FIGURE ingress_gbps of the sustained workload
min = 512

[[goal]]
figure = "bench_egress_gbps"       # FIGURE egress_gbps of the sustained workload
min = 512

[[goal]]
figure = "die_area_um2"            # two rows of four slices, 12 um channels, the spine and the north strip
max = 410300
