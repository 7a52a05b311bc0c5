include = ["signoff/voq_top.limits.toml", "signoff/voq_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/top/synth/voq_top.v"
def = "build/top/results/asap7/voq_top/base/6_final.def"
gds = "build/top/results/asap7/voq_top/base/6_final.gds"

[[macro]]
name = "voq_slice"
lef = "build/slice/views/voq_slice.lef"
gds = "build/slice/results/asap7/voq_slice/base/6_final.gds"
lib = { slow = "build/slice/views/voq_slice_slow.lib", typical = "build/slice/views/voq_slice_typical.lib", fast = "build/slice/views/voq_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Each slice draws its measured full-load power (run slice-r5: 69.4 mW, of which
# 61.7 mW in its twelve memories) through the top's grid at its M6 supply pins
[power]
macro_mw.voq_slice = 69.4

[[mode]]
name = "func"
sdc = ["constraints/voq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_top.shift.sdc"]

# Shift mode keeps the functional budgets, which the 10 ns period meets with room
[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egr*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan pins sit on the south edge beside the tester's probes; the tester takes 20% of the chain's clock
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer beside the pins"

[[crossing]]
scheme = "synchroniser"
from = ["power_on"]
reason = "power-on reaches the ring node through a two-flop synchronizer, which clears the node's snapshot; both resets are held low for at least eight ring cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring.request_toggle"]
reason = "the snapshot request toggle reaches the ring through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring.core_snapshot"]
reason = "credits and the ready bitmap are held while the request toggle crosses, and the ring loads them when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring.acknowledge_toggle"]
reason = "the acknowledge toggle reaches the core through a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after placement, and functional logic is compared with the scan enable off"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-tree branch to another; they are transparent only in shift"
