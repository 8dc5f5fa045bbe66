include = "signoff/pme_top.limits.toml"
design = "designs/pme_top.json"
patience = 4

[files]
synth = "build/pme_top/synth/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/pme_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pme_top.sdc"]

# the specification gives test ports 40% of their clock period; the TAP ports run on tck at 10 ns in every mode
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports on the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL declares the ports and ties scan_out low"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "pme_part"
lef = "build/pme_part/abstract/pme_part.lef"
lib = { slow = "build/pme_part/abstract/pme_part_ss.lib", typical = "build/pme_part/abstract/pme_part_tt.lib", fast = "build/pme_part/abstract/pme_part_ff.lib" }
