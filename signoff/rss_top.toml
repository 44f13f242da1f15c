include = "signoff/rss_top.limits.toml"
design = "designs/rss_top.json"
patience = 6

[files]
synth = "build/rss_top/1_synth.v"
odb = "build/rss_top/6_final.odb"
gds = "build/rss_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rss_top.shift.sdc"]

[[macro]]
name = "rss_port"
lef = "build/rss_port/abstract/rss_port.lef"
gds = "build/rss_port/6_final.gds"
lib = { slow = "build/rss_port/abstract/rss_port_SS.lib", typical = "build/rss_port/abstract/rss_port_TT.lib", fast = "build/rss_port/abstract/rss_port_FF.lib" }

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplanning and the chains are stitched after global placement"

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
