include = "signoff/rss_top.limits.toml"
design = "designs/rss_top.json"
patience = 6

[files]
synth = "build/rss_top/1_synth.v"
odb = "build/rss_top/6_final.odb"
gds = "build/rss_top/6_final.gds"

# The partition's routed views; CI's early run, before the partition is routed, takes its
# abstract of the placed partition with -D port_views=abstract
[vars]
port_views = "views"

# Power and IR drop are taken over the workload's measurement window, in which every port takes
# minimum frames as fast as it accepts them. The ring programming ahead of it leaves the ports idle.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/rss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rss_top.shift.sdc"]

[[macro]]
name = "rss_port"
lef = "build/rss_port/$port_views/rss_port.lef"
gds = "build/rss_port/6_final.gds"
lib = { slow = "build/rss_port/$port_views/rss_port_SS.lib", typical = "build/rss_port/$port_views/rss_port_TT.lib", fast = "build/rss_port/$port_views/rss_port_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplanning and the chains are stitched after global placement; the partitions' scan inputs, tied in the synthesized top and driven by the chains in the layout, reach only scan data pins inside the partition (its scan-in reach check), which func mode does not select"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches (DLLx1) where a scan chain crosses from one level to the next, so that a shift survives the skew between the top's tree and a partition's"

# Crossings between clk and ring_clk in the top's ring node, and the asynchronous resets
# (Interface, Configuration ring and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["core_request", "u_ring.ack", "u_ring.ack_phase", "u_ring.request", "u_ring.request_phase"]
reason = "the four-phase ring handshake: the core side's pending, acknowledge and acknowledge phase into ring_clk, the ring side's request and request phase into clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_port*"]
modes = ["func"]
reason = "each partition takes the raw resets at its pins into two-stage reset synchronizers of its own, which the partition's own crossings check passes. At the top the partitions are hardened blocks without flip-flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core domain's two-stage reset synchronizer at each level"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the ring domain's two-stage reset synchronizer at each level"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_address", "u_ring.held_data"]
reason = "the held ring word stays still from capture until the returned word leaves; the core side loads it through the request register's clock gate, whose enable follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response"]
reason = "the read response stays still from the core side's acknowledge until the request falls; the ring word register selects it only when the acknowledge synchronizer reads 1"

# Scan pins in func, every clocked pin in shift, and the drivers and loads of all pins
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
