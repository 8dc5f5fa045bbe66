include = "signoff/pme_top.limits.toml"
design = "designs/pme_top.json"
patience = 4

[files]
synth = "build/pme_top/synth/synth.v"
def = "build/pme_top/final.def"
gds = "build/pme_top/final.gds"

[power]
# the bumps' feed points on the M9 straps under their pads, as flow/floorplan_top.tcl writes them to
# build/pme_top/bumps.tsv: 72 bumps at 50 um, VDD and VSS alternating, three points along the strap under each pad
sources.VDD = [["M9", 18.580, 18.580], ["M9", 18.580, 24.830], ["M9", 18.580, 31.080], ["M9", 18.580, 118.580],
    ["M9", 18.580, 124.830], ["M9", 18.580, 131.080], ["M9", 18.580, 218.580], ["M9", 18.580, 224.830],
    ["M9", 18.580, 231.080], ["M9", 68.580, 68.580], ["M9", 68.580, 74.830], ["M9", 68.580, 81.080],
    ["M9", 68.580, 168.580], ["M9", 68.580, 174.830], ["M9", 68.580, 181.080], ["M9", 68.580, 268.580],
    ["M9", 68.580, 274.830], ["M9", 68.580, 281.080], ["M9", 118.580, 18.580], ["M9", 118.580, 24.830],
    ["M9", 118.580, 31.080], ["M9", 118.580, 118.580], ["M9", 118.580, 124.830], ["M9", 118.580, 131.080],
    ["M9", 118.580, 218.580], ["M9", 118.580, 224.830], ["M9", 118.580, 231.080], ["M9", 168.580, 68.580],
    ["M9", 168.580, 74.830], ["M9", 168.580, 81.080], ["M9", 168.580, 168.580], ["M9", 168.580, 174.830],
    ["M9", 168.580, 181.080], ["M9", 168.580, 268.580], ["M9", 168.580, 274.830], ["M9", 168.580, 281.080],
    ["M9", 218.580, 18.580], ["M9", 218.580, 24.830], ["M9", 218.580, 31.080], ["M9", 218.580, 118.580],
    ["M9", 218.580, 124.830], ["M9", 218.580, 131.080], ["M9", 218.580, 218.580], ["M9", 218.580, 224.830],
    ["M9", 218.580, 231.080], ["M9", 268.580, 68.580], ["M9", 268.580, 74.830], ["M9", 268.580, 81.080],
    ["M9", 268.580, 168.580], ["M9", 268.580, 174.830], ["M9", 268.580, 181.080], ["M9", 268.580, 268.580],
    ["M9", 268.580, 274.830], ["M9", 268.580, 281.080], ["M9", 318.580, 18.580], ["M9", 318.580, 24.830],
    ["M9", 318.580, 31.080], ["M9", 318.580, 118.580], ["M9", 318.580, 124.830], ["M9", 318.580, 131.080],
    ["M9", 318.580, 218.580], ["M9", 318.580, 224.830], ["M9", 318.580, 231.080], ["M9", 368.580, 68.580],
    ["M9", 368.580, 74.830], ["M9", 368.580, 81.080], ["M9", 368.580, 168.580], ["M9", 368.580, 174.830],
    ["M9", 368.580, 181.080], ["M9", 368.580, 268.580], ["M9", 368.580, 274.830], ["M9", 368.580, 281.080],
    ["M9", 418.580, 18.580], ["M9", 418.580, 24.830], ["M9", 418.580, 31.080], ["M9", 418.580, 118.580],
    ["M9", 418.580, 124.830], ["M9", 418.580, 131.080], ["M9", 418.580, 218.580], ["M9", 418.580, 224.830],
    ["M9", 418.580, 231.080], ["M9", 468.580, 68.580], ["M9", 468.580, 74.830], ["M9", 468.580, 81.080],
    ["M9", 468.580, 168.580], ["M9", 468.580, 174.830], ["M9", 468.580, 181.080], ["M9", 468.580, 268.580],
    ["M9", 468.580, 274.830], ["M9", 468.580, 281.080], ["M9", 518.580, 18.580], ["M9", 518.580, 24.830],
    ["M9", 518.580, 31.080], ["M9", 518.580, 118.580], ["M9", 518.580, 124.830], ["M9", 518.580, 131.080],
    ["M9", 518.580, 218.580], ["M9", 518.580, 224.830], ["M9", 518.580, 231.080], ["M9", 568.580, 68.580],
    ["M9", 568.580, 74.830], ["M9", 568.580, 81.080], ["M9", 568.580, 168.580], ["M9", 568.580, 174.830],
    ["M9", 568.580, 181.080], ["M9", 568.580, 268.580], ["M9", 568.580, 274.830], ["M9", 568.580, 281.080]]
sources.VSS = [["M9", 31.080, 68.580], ["M9", 31.080, 74.830], ["M9", 31.080, 81.080], ["M9", 31.080, 168.580],
    ["M9", 31.080, 174.830], ["M9", 31.080, 181.080], ["M9", 31.080, 268.580], ["M9", 31.080, 274.830],
    ["M9", 31.080, 281.080], ["M9", 81.080, 18.580], ["M9", 81.080, 24.830], ["M9", 81.080, 31.080],
    ["M9", 81.080, 118.580], ["M9", 81.080, 124.830], ["M9", 81.080, 131.080], ["M9", 81.080, 218.580],
    ["M9", 81.080, 224.830], ["M9", 81.080, 231.080], ["M9", 131.080, 68.580], ["M9", 131.080, 74.830],
    ["M9", 131.080, 81.080], ["M9", 131.080, 168.580], ["M9", 131.080, 174.830], ["M9", 131.080, 181.080],
    ["M9", 131.080, 268.580], ["M9", 131.080, 274.830], ["M9", 131.080, 281.080], ["M9", 181.080, 18.580],
    ["M9", 181.080, 24.830], ["M9", 181.080, 31.080], ["M9", 181.080, 118.580], ["M9", 181.080, 124.830],
    ["M9", 181.080, 131.080], ["M9", 181.080, 218.580], ["M9", 181.080, 224.830], ["M9", 181.080, 231.080],
    ["M9", 231.080, 68.580], ["M9", 231.080, 74.830], ["M9", 231.080, 81.080], ["M9", 231.080, 168.580],
    ["M9", 231.080, 174.830], ["M9", 231.080, 181.080], ["M9", 231.080, 268.580], ["M9", 231.080, 274.830],
    ["M9", 231.080, 281.080], ["M9", 281.080, 18.580], ["M9", 281.080, 24.830], ["M9", 281.080, 31.080],
    ["M9", 281.080, 118.580], ["M9", 281.080, 124.830], ["M9", 281.080, 131.080], ["M9", 281.080, 218.580],
    ["M9", 281.080, 224.830], ["M9", 281.080, 231.080], ["M9", 331.080, 68.580], ["M9", 331.080, 74.830],
    ["M9", 331.080, 81.080], ["M9", 331.080, 168.580], ["M9", 331.080, 174.830], ["M9", 331.080, 181.080],
    ["M9", 331.080, 268.580], ["M9", 331.080, 274.830], ["M9", 331.080, 281.080], ["M9", 381.080, 18.580],
    ["M9", 381.080, 24.830], ["M9", 381.080, 31.080], ["M9", 381.080, 118.580], ["M9", 381.080, 124.830],
    ["M9", 381.080, 131.080], ["M9", 381.080, 218.580], ["M9", 381.080, 224.830], ["M9", 381.080, 231.080],
    ["M9", 431.080, 68.580], ["M9", 431.080, 74.830], ["M9", 431.080, 81.080], ["M9", 431.080, 168.580],
    ["M9", 431.080, 174.830], ["M9", 431.080, 181.080], ["M9", 431.080, 268.580], ["M9", 431.080, 274.830],
    ["M9", 431.080, 281.080], ["M9", 481.080, 18.580], ["M9", 481.080, 24.830], ["M9", 481.080, 31.080],
    ["M9", 481.080, 118.580], ["M9", 481.080, 124.830], ["M9", 481.080, 131.080], ["M9", 481.080, 218.580],
    ["M9", 481.080, 224.830], ["M9", 481.080, 231.080], ["M9", 531.080, 68.580], ["M9", 531.080, 74.830],
    ["M9", 531.080, 81.080], ["M9", 531.080, 168.580], ["M9", 531.080, 174.830], ["M9", 531.080, 181.080],
    ["M9", 531.080, 268.580], ["M9", 531.080, 274.830], ["M9", 531.080, 281.080], ["M9", 581.080, 18.580],
    ["M9", 581.080, 24.830], ["M9", 581.080, 31.080], ["M9", 581.080, 118.580], ["M9", 581.080, 124.830],
    ["M9", 581.080, 131.080], ["M9", 581.080, 218.580], ["M9", 581.080, 224.830], ["M9", 581.080, 231.080]]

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
gds = "build/pme_part/final.gds"
lib = { slow = "build/pme_part/abstract/pme_part_ss.lib", typical = "build/pme_part/abstract/pme_part_tt.lib", fast = "build/pme_part/abstract/pme_part_ff.lib" }

# clock and reset crossings of the top; the partitions take a synchronous reset from the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q", "u_mbist.fail_q", "u_reg_bridge.ack_level_q", "u_reg_bridge.req_level_q", "u_tap.request_q"]
reason = "levels through two-flop synchronizers: BIST done and failed into tck, the BIST request into core_clk, and the register bridge's request and acknowledge levels between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_we_q", "u_reg_bridge.hold_wdata_q", "u_reg_bridge.hold_addr_q", "u_reg_bridge.answer_q"]
reason = "request fields held in reg_clk from the request level's toggle until the acknowledge, and read data held in core_clk from the answer until the next request; each side loads them only on the other side's synchronized level"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
reason = "core reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta_q", "u_reg_reset_sync.sync_q"]
reason = "register-port reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["rst_q", "bist_rst_q", "part_rst_n_q", "reg_rst_q"]
reason = "the retiming registers after each reset synchronizer see its asynchronous assertion through the synchronizer's clear; they can only go metastable while the reset is asserted, and the release reaches them two cycles later in step with their clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset clears the TAP controller asynchronously into Test-Logic-Reset, which holds while tms is high, so its release on any tck edge leaves every TAP register as the reset set it"
