include = "signoff/pme_part.limits.toml"
design = "designs/pme_part.json"
patience = 2

[files]
synth = "build/pme_part/synth/synth.v"
def = "build/pme_part/final.def"
gds = "build/pme_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pme_part.sdc"]

# every partition input enters a flop and every output leaves one, so the outside takes 60% of the core period. the
# top's node responses, stream bytes and table writes change no earlier than 60, 30 and 50 ps after the mean clock
# arrival (constraints/pme_part.sdc, minimum input delays); every other input may change at the clock
[[timing.port]]
name = ["*"]
input_pct = [6.61, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["in_*"]
input_pct = [3.31, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["cfg_*"]
input_pct = [5.51, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "scan_in*", "bist_*", "match_credit"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["node_rsp_data[0]", "node_rsp_data[1]", "node_rsp_data[2]", "node_rsp_data[3]", "node_rsp_data[4]", "node_rsp_data[5]", "node_rsp_data[6]", "node_rsp_data[7]", "node_rsp_data[8]", "node_rsp_data[9]", "node_rsp_data[128]", "node_rsp_data[129]", "node_rsp_data[130]", "node_rsp_data[131]", "node_rsp_data[132]", "node_rsp_data[133]", "node_rsp_data[134]", "node_rsp_data[135]", "node_rsp_data[136]", "node_rsp_data[137]"]
reason = "bits 9 to 0 of each node are reserved in both node types, so no walker reads them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes from a flop at the top, so test mode has no synchronizer to bypass inside it"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# the top bench that tests the partition where it stands also simulates the banks
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]
