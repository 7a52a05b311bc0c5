include = ["signoff/voq_slice.limits.toml", "signoff/voq_slice.feed.toml"]
design = "designs/voq_slice.json"

[files]
synth = "build/slice/synth/voq_slice.v"
def = "build/slice/results/asap7/voq_slice/base/6_final.def"
gds = "build/slice/results/asap7/voq_slice/base/6_final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/voq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice.shift.sdc"]

# Scan outputs leave a lockup latch that opens at the falling edge; the next chain element sits beside the slice edge
[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]

# Every slice port is registered at the slice edge; the top takes 70% of each period outside it
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ring_reset_n"]
reason = "the threshold request toggle and the registered ring reset reach the core through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.publish_limit", "u_ring.publish_reserve", "u_ring.publish_clear"]
reason = "thresholds and the clear request are held while the request toggle crosses, and the core loads them when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge"]
reason = "the acknowledge toggle reaches the ring through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_in", "u_ring.snapshot_out", "u_ring.snapshot_dropped", "u_ring.snapshot_high"]
reason = "counter snapshots are held from one request to the next, and the ring copies them only once the acknowledge has crossed back"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after placement, and functional logic is compared with the scan enable off"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-tree branch to another; they are transparent only in shift"
