include = "signoff/rss_port.limits.toml"
design = "designs/rss_port.json"
patience = 4

[files]
synth = "build/rss_port/1_synth.v"
odb = "build/rss_port/6_final.odb"
gds = "build/rss_port/6_final.gds"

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
