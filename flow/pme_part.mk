export DESIGN := pme_part
export SDC := constraints/pme_part.sdc
MACROS := fakeram_256x128 fakeram7_64x21 fakeregfile_128x64

# synthesis
export SYNTH_BLACKBOXES :=
export SYNTH_GATE_MIN_BITS := 4

# floorplan
export FLOORPLAN_TCL := flow/floorplan_part.tcl
# the outline is sized from the synthesized cells, their scan twins, timing repair and the clock tree (a share of the
# cell area), hold buffers at the macro inputs and the taps.
export FP_UTILIZATION := 0.54
export FP_ASPECT := 1.258
export FP_REPAIR_GROWTH := 0.08
export FP_HOLD_AREA := 150
export FP_X_STEP := 1.728
export FP_Y_STEP := 2.16
# the outline is fixed at RTL freeze to what the frozen RTL's area gives (53.7%)
export FP_WIDTH := 174.528
export FP_HEIGHT := 140.4
export FP_TABLE_MACRO := fakeram_256x128
export FP_MAP_MACRO := fakeram7_64x21
export FP_WINDOW_MACRO := fakeregfile_128x64
export FP_CORE_MARGIN := 1.08
export FP_MACRO_HALO := 1.08
export FP_ENGINE_CHANNEL := 20
export FP_WINDOW_CHANNEL := 24
export FP_WINDOW_HEIGHT := 0.45
export FP_PIN_CHANNEL := 2.16
export TAP_DISTANCE := 25

export PIN_GROUPS := control cfg in node match
export PIN_GROUP_control := clk rst_n test_mode scan_en scan_in* scan_out* bist_*
export PIN_GROUP_cfg := cfg_*
export PIN_GROUP_in := in_*
export PIN_GROUP_node := node_*
export PIN_GROUP_match := match_*
export PIN_SIDE := right
export PIN_EDGE_MARGIN := 2
# every pin where release 1.0 put it (scripts/pin_table.py from the released abstract)
export PIN_TABLE := flow/pins/pme_part.tsv
export PIN_LAYER_H := M4
export PIN_LAYER_V := M5

export PDN_PIN_LAYER := M6
export PDN_RAIL_WIDTH := 0.018
export PDN_M5_WIDTH := 0.12
export PDN_M5_SPACING := 0.072
export PDN_M5_PITCH := 2.16
export PDN_M5_OFFSET := 1.08
export PDN_MACRO_M5_PITCH := 1.08
export PDN_MACRO_M5_OFFSET := 0.27
export PDN_M6_WIDTH := 0.288
export PDN_M6_SPACING := 0.096
export PDN_M6_PITCH := 4.32
export PDN_M6_OFFSET := 1.08

export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6

# scan
export SCAN_CLOCKS := clk
export SCAN_CHAIN_CLOCKS := clk clk clk clk clk clk clk clk
export SCAN_CHAIN_FIRST := 0
export SCAN_MAX_LENGTH := 1500
export SCAN_IN_PORT := scan_in
export SCAN_OUT_PORT := scan_out
export SCAN_ENABLE_PORT := scan_en
export SCAN_SYNC_FIRST := *meta_q*

# placement
export PLACE_DENSITY := 0.62
export PLACE_SEED := 1
export PLACE_SETUP_MARGIN := 0

# spare cells (doc/plan.rst, Spare cells): groups of the kinds below on a grid over the globally placed registers, so
# that a later fix can be made in the metal layers alone. every register has a group centre within SPARE_REACH um, and
# one that late fixes are likeliest to touch within SPARE_HOT_REACH um
export SPARE_PREFIX := spare_p
export SPARE_CELLS := inv INVx2_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 2 nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2 \
	and2 AND2x2_ASAP7_75t_R 1 or2 OR2x2_ASAP7_75t_R 1 aoi21 AOI21x1_ASAP7_75t_R 1 oai21 OAI21x1_ASAP7_75t_R 1 \
	ao22 AO22x1_ASAP7_75t_R 1 xor2 XOR2x1_ASAP7_75t_R 1 dff DFFHQNx1_ASAP7_75t_R 2 icg ICGx1_ASAP7_75t_R 1
export SPARE_TIE_LOW := TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH := TIEHIx1_ASAP7_75t_R
export SPARE_TIE_FANOUT := 10
export SPARE_GROUP_WIDTH := 3.24
export SPARE_GROUP_ROWS := 4
export SPARE_PITCH := 4.32
export SPARE_REGISTER_CELLS := ^(SDFH|DFF)
export SPARE_REACH := 30
export SPARE_HOT_REACH := 20
export SPARE_HOT := *state_q* *valid_q* *count_q* *credit* *busy_q* *runnable_q* *phase_q* *cut_q* u_csr.* u_match.* \
	node_rsp_* cfg_*_q*
# the plan's reach, judged on the final layout, where the registers have moved in legalization and repair
export CHECK_SPARE_REACH := 35
export CHECK_SPARE_HOT_REACH := 25

# functional change on the routed layout: names of the cells and nets that it adds
export FUNCTION_PREFIX := fix
# the repair of release 1.3 puts each gate of the patch onto the nearest free spare of its kind within the plan's
# reach and adds the rest. built of the spares' kinds alone (FUNCTION_METAL_ONLY = 1), its two 3-input ORs take four
# OR2 spares up to 19 um away, which misses setup by 15 ps and leaves hot registers 29 um from a free OR2
export FUNCTION_METAL_ONLY := 0
export FUNCTION_SPARES := 1
export FUNCTION_SPARE_KINDS := 0
export FUNCTION_SPARE_REACH := $(CHECK_SPARE_REACH)

# repair after a functional patch. the patch's nets are routed around held wires, so they run longer
# than on a free layout; setup keeps 5 ps in hand over the flow's timer, which reads within 0.3 ps of sign-off here
export PATCH_SETUP_MARGIN := 5
export PATCH_HOLD_MARGIN := 5
export PATCH_ROUNDS := 3

# equivalence
export EQ_CLOCKS := clk
export EQ_BUDGET := 1800
export ABSTRACT_SOURCE := final

# clock tree
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_FIRST_GATE_CELL := ICGx4_ASAP7_75t_R
export CTS_GATE_CELL := ICGx2_ASAP7_75t_R
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW := 30
export CTS_MAX_SLEW := 65
export CTS_CLUSTER_SIZE := 32
# 7,103 of the partition's 8,292 registers sit behind 1,273 small clock gates from synthesis (5.6 registers each), 1,187
# of those behind the 14 gates of the RTL, whose registers and gates spread over up to 111 x 105 um (a head engine's).
# leaf clusters of at most 40 um gave a tree 8 to 10 levels deep from the pin on the 1.2 placement (mean register arrival
# 269.1 ps at SS, over the plan's 260 ps); clusters of up to 60 um gave 6 to 9 levels, with the RTL gates' inputs 11 to
# 50 ps earlier (245.6 ps). the tree does not follow the diameter smoothly: 50, 70 and 80 um came out later than 40
# (runs/clock-1.2.rst, make clock-arrivals-part)
export CTS_CLUSTER_DIAMETER := 60
export CTS_NDR := root_only
export CTS_SETUP_MARGIN := 0
export CTS_HOLD_MARGIN := 6
export CTS_MACRO_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_MACRO_LEVELS := 1
export CTS_GROUP_CLOCK := clk
export CTS_GROUP_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_GROUP_STEP := 20
export CTS_GROUP_SPREAD := 50
export CTS_MACRO_REACH := 60
export CTS_MACRO_CLEARANCE := 5
export CTS_OPTIONS :=
export CTS_PARTITIONS :=

# routing
# hold is repaired with a few picoseconds in hand, because the partition's flops are later timed flat with the top
export ROUTE_ADJUSTMENT := M2-M6 0.25
export ROUTE_CLOCK_LAYERS := M2-M6
export ROUTE_SETUP_MARGIN := 0
export ROUTE_HOLD_MARGIN := 5
export ROUTE_CASE_PORTS := scan_en test_mode bist_en
export ROUTE_SLEW_MARGIN := 20

# repair on the routed layout
# the routed layout is repaired once more on its extracted wires. setup is repaired to 35 ps, so that the partition
# keeps the 25 ps that release 1.2 asks at SS alone and flat, where its paths read up to a few ps worse
export ECO_SETUP_MARGIN := 35
export ECO_HOLD_MARGIN := 5
# SLVT cells with the most setup slack go back to LVT on the routed layout, down to this share of the cells (%)
export ECO_VT_SHARE := 26
export ECO_VT_SLACK := 60
export ECO_ROUNDS := 3
