include = "signoff/rss_port.limits.toml"
design = "designs/rss_port.json"
patience = 4

[files]
synth = "build/rss_port/1_synth.v"
odb = "build/rss_port/6_final.odb"
gds = "build/rss_port/6_final.gds"

# Power and IR drop are taken over the workload's measurement window, in which every port takes
# minimum frames as fast as it accepts them. The ring programming ahead of it leaves the ports idle.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/rss_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rss_port.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The top's memories, for the top bench that tests this partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplanning and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "the ordering status, gap, staged and timeout bits are filled by the bank at the top; the partition drives them 0"

# Crossings between clk and ring_clk, and the asynchronous resets (Interface, Configuration ring
# and Resets; Specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["core_request", "u_ring_node.ack", "u_ring_node.ack_phase", "u_ring_node.request", "u_ring_node.request_phase"]
reason = "the four-phase ring handshake: the core side's pending, acknowledge and acknowledge phase into ring_clk, the ring side's request and request phase into clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the ring domain's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_address", "u_ring_node.held_data"]
reason = "the held ring word stays still from capture until the returned word leaves; the core side loads it through the request register's clock gate, whose enable follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response"]
reason = "the read response stays still from the core side's acknowledge until the request falls; the ring word register selects it only when the acknowledge synchronizer reads 1"

[[crossing]]
scheme = "static"
from = ["port_id"]
reason = "port_id is tied to a constant for each copy at the top (Interface, Pins of rss_port) and never changes while either clock runs"

# Partition boundary budgets, derived in the specification (Partition boundary)
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "port_id*"
modes = ["func"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
