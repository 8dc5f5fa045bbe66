include = "signoff/pme_part.limits.toml"
design = "designs/pme_part.json"
patience = 2

[files]
synth = "build/pme_part/synth/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/pme_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pme_part.sdc"]

# every partition input enters a flop and every output leaves one, so the outside takes 60% of the core period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
