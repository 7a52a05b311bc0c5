kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000 cells

[limits]
ir_drop_pct = 0.8                  # the slice's share of the 2% static drop per rail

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0     # page banks
macro_mw.fakeram7_256x32 = 1.5     # page links
macro_mw.fakeregfile_128x64 = 1.5  # queue pointers
macro_mw.fakeram7_64x256 = 1.5     # packet descriptors

[[goal]]
figure = "die_area_um2"            # outline at 54% utilization, at most one 2.16 um row pair above it
max = 38830
