export DESIGN := pme_top
# a functional change on the routed layout adds the constraints of the paths that it makes
export SDC := $(if $(filter 1.4,$(FUNCTION_RELEASE)),constraints/pme_top_1.4.sdc,$(if $(FUNCTION_START),constraints/pme_top_eco.sdc,constraints/pme_top.sdc))
MACROS := fakeram7_256x256
PART_VIEWS := $(BUILD)/pme_part/abstract
BLOCK_LIBS_SS := $(PART_VIEWS)/pme_part_ss.lib
BLOCK_LIBS_FF := $(PART_VIEWS)/pme_part_ff.lib
BLOCK_LIBS := $(BLOCK_LIBS_SS)
BLOCK_GDS := $(BUILD)/pme_part/final.gds
BLOCK_LEFS := $(PART_VIEWS)/pme_part.lef

# synthesis
export SYNTH_BLACKBOXES := pme_part
export SYNTH_GATE_MIN_BITS := 4

# floorplan
# the partitions stand in the corners, in the order of their instance names, with a channel between each northern and
# southern pair; the outline is a 2:1 rectangle around them.
export FLOORPLAN_TCL := flow/floorplan_top.tcl
export FP_ASPECT := 2.0
export FP_X_STEP := 1.728
export FP_Y_STEP := 2.16
export FP_CORE_MARGIN := 1.08
export FP_PARTITION_MACRO := pme_part
export FP_PARTITION_CORNERS := southwest northwest southeast northeast
export FP_PARTITION_CHANNEL := 12
export PIN_LAYER_PARTITION := M4
export FP_PARTITION_WIDTH = $(shell awk '/^ *SIZE/ {print $$2; exit}' $(BLOCK_LEFS))
export FP_BANK_MACRO := fakeram7_256x256
export FP_LOGIC_CHANNEL := 20
export FP_MACRO_HALO := 1.08
export FP_PIN_CHANNEL := 2.16
export TAP_DISTANCE := 25

export PIN_GROUPS := stream match register test
export PIN_GROUP_stream := s_axis_*
export PIN_GROUP_match := m_match_*
export PIN_GROUP_register := reg_*
export PIN_GROUP_test := tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out* rst_n
export PIN_SIDE_stream := left
export PIN_SIDE_match := right
export PIN_SIDE_register := bottom
export PIN_SIDE_test := bottom
export PIN_CLOCK := clk
export PIN_CLOCK_LAYER := M7
export PIN_CLOCK_GAP := 4
export PIN_EDGE_MARGIN := 2
# every pin where release 1.0 put it (scripts/pin_table.py from the released abstract)
export PIN_TABLE := flow/pins/pme_top.tsv
export PIN_LAYER_H := M4 M6
export PIN_LAYER_V := M5 M7

export PDN_PIN_LAYER := M9
export LAYER_RESISTANCE := M8 0.0084 M9 0.0089
export PDN_RAIL_WIDTH := 0.018
export PDN_M5_WIDTH := 0.12
export PDN_M5_SPACING := 0.072
export PDN_M5_PITCH := 4.32
export PDN_M5_OFFSET := 1.08
export PDN_M6_WIDTH := 0.288
export PDN_M6_SPACING := 0.096
export PDN_M6_PITCH := 4.32
export PDN_M6_OFFSET := 1.08
export PDN_M7_WIDTH := 0.544
export PDN_M7_SPACING := 0.128
export PDN_M7_PITCH := 8.64
export PDN_M7_OFFSET := 2.16
# the floorplan places the M8 and M9 straps from the bump array, so they take no offset or spacing here
export PDN_M8_WIDTH := 1.6
export PDN_M8_PITCH := 6.25
export PDN_M9_WIDTH := 1.6
export PDN_M9_PITCH := 6.25

export BUMP_PITCH := 50
export BUMP_PAD := 16
export BUMP_MARGIN := 10
export BUMP_FEED_STEP := 3.6

export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# scan
export SCAN_CLOCKS := clk reg_clk
export SCAN_CHAIN_CLOCKS := clk clk clk reg_clk
export SCAN_CHAIN_FIRST := 32
export SCAN_MAX_LENGTH := 1500
export SCAN_IN_PORT := scan_in
export SCAN_OUT_PORT := scan_out
export SCAN_ENABLE_PORT := scan_en
export SCAN_SYNC_FIRST := *meta_q*

# placement
export PLACE_DENSITY := 0.55
export PLACE_SEED := 1
export PLACE_SETUP_MARGIN := 0

# spare cells (doc/plan.rst, Spare cells): groups of the kinds below on a grid over the globally placed registers, so
# that a later fix can be made in the metal layers alone. every register has a group centre within SPARE_REACH um, and
# one that late fixes are likeliest to touch within SPARE_HOT_REACH um
export SPARE_PREFIX := spare_t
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
export SPARE_REACH := 40
export SPARE_HOT_REACH := 25
export SPARE_HOT := u_match_merge.* u_csr.* u_tap.* u_reg_bridge.* u_node_xbar.* *state_q* *valid_q*
# the plan's reach, judged on the final layout, where the registers have moved in legalization and repair
export CHECK_SPARE_REACH := 45
export CHECK_SPARE_HOT_REACH := 30
export ABSTRACT_SOURCE := final

# clock tree
# the tree below is built for the top's own registers; the trunk from the port to the die centre and the equal
# branches to the partitions are added after it, on the partitions' LEF pins and their slow timing view
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_FIRST_GATE_CELL := ICGx4_ASAP7_75t_R
export CTS_GATE_CELL := ICGx2_ASAP7_75t_R
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW := 30
export CTS_MAX_SLEW := 65
export CTS_CLUSTER_SIZE := 32
export CTS_CLUSTER_DIAMETER := 40
export CTS_NDR := root_only
export CTS_SETUP_MARGIN := 0
export CTS_HOLD_MARGIN := 6
export CTS_MACRO_BUFFER := BUFx24_ASAP7_75t_SL
export CTS_MACRO_LEVELS := 2
export CTS_GROUP_CLOCK := clk
export CTS_GROUP_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_GROUP_STEP := 20
export CTS_GROUP_SPREAD := 50
export CTS_MACRO_REACH := 60
export CTS_MACRO_CLEARANCE := 0
export CTS_OPTIONS :=
export CTS_PARTITIONS := pme_part
export CTS_PARTITION_CLOCK := clk
export CTS_PARTITION_LIB := $(BLOCK_LIBS_SS)
export CTS_TRUNK_PORT := clk
export CTS_TRUNK_BUFFER := BUFx24_ASAP7_75t_SL
export CTS_TRUNK_STEP := 150
export CTS_BALANCE_ROUNDS := 12
export CTS_BALANCE_STEP := 24

# routing
# trunk nets, which reach no register or macro pin, are held to M6 and M7
export ROUTE_ADJUSTMENT := M2-M7 0.25
export ROUTE_CLOCK_LAYERS := M6-M7
export ROUTE_SETUP_MARGIN := 0
export ROUTE_HOLD_MARGIN := 5
export ROUTE_CASE_PORTS := scan_en test_mode
export ROUTE_SLEW_MARGIN := 20

# repair on the routed layout
# the routed layout is repaired once more on the parasitics of the extraction step, which sign-off also runs. the flow's
# timer then read the worst setup of both levels within 0.2 ps of sign-off's (runs/closure-01.rst), so setup keeps
# 5 ps in hand only for the shift and bist modes, which the flow does not time
export ECO_SETUP_MARGIN := 5
export ECO_HOLD_MARGIN := 5
# SLVT cells with the most setup slack go back to LVT on the routed layout, down to this share of the cells (%)
export ECO_VT_SHARE := 26
export ECO_VT_SLACK := 60
export ECO_ROUNDS := 6

# functional change on the routed layout: names of the cells and nets that it adds
export FUNCTION_PREFIX := $(if $(filter 1.4,$(FUNCTION_RELEASE)),fix14,fix)
# the repair of release 1.3 builds its gates of the spares' kinds and puts each onto the nearest free spare of its
# kind within the plan's reach. the rest are added, among them two registers with an asynchronous clear, which no
# spare kind has. new complex gates beside the register bridge found no pin access among the held wires there
# release 1.4 selects the read data of 32 bits, which the spares' kinds would build of six cells a bit, so its gates are
# library cells and take a spare only of the same kind
export FUNCTION_METAL_ONLY := 0
export FUNCTION_SPARES := 1
export FUNCTION_SPARE_KINDS := $(if $(filter 1.4,$(FUNCTION_RELEASE)),0,1)
export FUNCTION_SPARE_REACH := $(CHECK_SPARE_REACH)
# each of its selects is one cell over the answer, the read data register and the acknowledge, drives its port's chain
# of buffers, and starts where the removed inverter that drove the chain stood, whose pins the removed wires leave
# free. placed beside the register bridge's packed flops instead, the selects found no way in among the held wires
# (run eco-1.4)
ifeq ($(FUNCTION_RELEASE),1.4)
export PIN_REACH_TAKEOVER := 1
export FUNCTION_REMAP_CELLS := INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
	OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
export FUNCTION_PORT_CHAINS := 1
endif

# repair after a functional patch, with the margins of the base layout's repair
# the repair of release 1.3 taps rst_n and the core reset flop near their roots, so its repair buffers them for the
# 25 ps of setup that release 1.2 keeps
export PATCH_SETUP_MARGIN := 25
export PATCH_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
export PATCH_ROUNDS := $(ECO_ROUNDS)

# equivalence
export EQ_CLOCKS := clk reg_clk tck
export EQ_BUDGET := 1800
export EQ_EXTRA := control_rule: off
