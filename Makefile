include tools/tools.mk
include flow/kit.mk

SHELL := bash
.SUFFIXES:
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := flow
export THREADS
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= build
FUNCTION_BUILD := $(BUILD)/eco
FUNCTION_14_BUILD := $(BUILD)/eco-1.4

LEVEL_STAGES := synth floorplan scan global-place spares stitch place cts global-route route eco final gds abstract handoff ci-check \
                netlist-check picture spare-picture spare-check clock-arrivals
PART_TARGETS := $(addsuffix -part,$(LEVEL_STAGES))
TOP_TARGETS := $(addsuffix -top,$(LEVEL_STAGES))

ifndef LEVEL
.PHONY: all ci signoff own-checks handoff power-sources eco-sources eco-sources-1.4 function-part function-top function-top-1.4 \
        frozen-except $(PART_TARGETS) $(TOP_TARGETS) check-floorplan check-floorplan-part check-floorplan-top equiv-part \
        early-part early-top clean-part clean-top FORCE

all: place-part place-top

# continuous integration: sign-off of sources, bench, coverage and mutants, the partition through global placement and
# stitching with its checks and its proof, the floorplan and scan targets of both placed levels, and the early checks
ci:
	scripts/ci.sh

# the top's bump feed points in its sign-off configuration, from the floorplan
power-sources: floorplan-top
	scripts/power_sources.py

# both levels to GDS with their spare cells and hand-off views, each level's whole sign-off run, then the project's own
# target checks on the final netlists and layouts. every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars. release 1.4 (the default) builds the 1.2 layouts, the 1.3 layouts
# of both levels on them and the 1.4 top on that, and signs off the 1.3 partition and the 1.4 top with the release 1.4
# sources; RELEASE=1.3 and RELEASE=1.2 stop at their own layouts. releases 1.0 and 1.1 are built from their own commits
RELEASE ?= 1.4
ifeq ($(RELEASE),1.2)
RELEASE_BUILD := $(BUILD)
RELEASE_CONFIGS := signoff/pme_part.toml signoff/pme_top.toml
RELEASE_HANDOFF := handoff-part handoff-top
RELEASE_CHECKS :=
RELEASE_FROZEN :=
else ifeq ($(RELEASE),1.3)
RELEASE_BUILD := $(FUNCTION_BUILD)
RELEASE_CONFIGS := signoff/pme_part_eco.toml signoff/pme_top_eco.toml
RELEASE_HANDOFF := function-top
RELEASE_CHECKS := CHECK_RTL=$(FUNCTION_BUILD)/src/rtl CHECK_DESIGN=designs/pme_top_eco.json CHECK_BENCH=$(FUNCTION_BUILD)/src \
	CHECK_TOP_SDC=constraints/pme_top_eco.sdc
RELEASE_FROZEN := pme_part:$(FUNCTION_BUILD):pme_part_eco pme_top:$(FUNCTION_BUILD):pme_top_eco
else ifeq ($(RELEASE),1.4)
RELEASE_BUILD := $(FUNCTION_14_BUILD)
RELEASE_CONFIGS := signoff/pme_part_1.4.toml signoff/pme_top_1.4.toml
RELEASE_HANDOFF := function-top-1.4
RELEASE_CHECKS := CHECK_RTL=$(FUNCTION_14_BUILD)/src/rtl CHECK_DESIGN=designs/pme_top_1.4.json CHECK_BENCH=$(FUNCTION_14_BUILD)/src \
	CHECK_TOP_SDC=constraints/pme_top_1.4.sdc
RELEASE_FROZEN := pme_part:$(FUNCTION_BUILD):pme_part_1.4 pme_top:$(FUNCTION_14_BUILD):pme_top_1.4
else
$(error RELEASE is 1.2, 1.3 or 1.4)
endif
FINAL_CHECKS = $(foreach level,PART TOP,CHECK_SLVT_$(level)=$(RELEASE_BUILD)/pme_$(call lower,$(level))/final.def \
	CHECK_GATING_$(level)=$(RELEASE_BUILD)/pme_$(call lower,$(level))/final.v \
	CHECK_SCAN_NETLIST_$(level)=$(RELEASE_BUILD)/pme_$(call lower,$(level))/final.v \
	CHECK_SCAN_CHAINS_$(level)=$(RELEASE_BUILD)/pme_$(call lower,$(level))/scan_chains.tsv \
	CHECK_TEST_NETLIST_$(level)=$(RELEASE_BUILD)/pme_$(call lower,$(level))/final.v) \
	CHECK_PART_VIEWS=$(RELEASE_BUILD)/pme_part/abstract CHECK_OUT=$(RELEASE_BUILD)/checks $(RELEASE_CHECKS)
lower = $(subst PART,part,$(subst TOP,top,$(1)))
SIGNOFF_FLAGS ?=
signoff: $(RELEASE_HANDOFF)
	@status=0; \
	scripts/power_sources.py --check || status=1; \
	for frozen in $(RELEASE_FROZEN); do \
		IFS=: read -r level build config <<< "$$frozen"; \
		if [ $$level = pme_top ]; then scripts/power_sources.py --check --config signoff/$$config.toml || status=1; fi; \
		scripts/frozen_except.py --check --removed $$build/$$level/function/removed.txt \
			--cones $$build/$$level/function/cones.txt --config signoff/$$config.toml || status=1; \
	done; \
	for config in $(RELEASE_CONFIGS); do \
		signoff run $$config $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks RELEASE=$(RELEASE) || status=1; \
	exit $$status

# the project's own target checks on the release's final netlists and layouts, every one run
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-targets $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-test-netlist $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares RELEASE=$(RELEASE) || status=1; \
	for check in check-flat-timing check-power check-ir; do \
		$(MAKE) --no-print-directory $$check $(FINAL_CHECKS) CHECK_BUILD=$(RELEASE_BUILD) || status=1; \
	done; \
	exit $$status

# a functional change as an ECO on the released layouts: the patches of eco/ applied to a copy of the sources
FUNCTION_PATCHES := $(wildcard eco/*.patch)
eco-sources: $(FUNCTION_BUILD)/src/patched
$(FUNCTION_BUILD)/src/patched: $(FUNCTION_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v model/*.sv tests/*/*)
	@test -n "$(FUNCTION_PATCHES)" || { echo "eco-sources: eco/ holds no patch"; exit 1; }
	@rm -rf $(FUNCTION_BUILD)/src && mkdir -p $(FUNCTION_BUILD)/src
	@cp -r rtl tb model tests $(FUNCTION_BUILD)/src/
	@cd $(FUNCTION_BUILD)/src && for patch in $(abspath $(FUNCTION_PATCHES)); do \
		if [ -s $$patch ]; then patch -p1 -s --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	@touch $@

# each level's 1.3 layout comes from its routed 1.2 layout, and the top's links the 1.3 partition views. each level's
# 1.3 netlist is proved equal to the changed RTL's synthesis
FUNCTION_RTL = $(addprefix $(FUNCTION_BUILD)/src/,$(RTL_FILES))
eco_level = $(MAKE) --no-print-directory LEVEL=$(1) BUILD=$(FUNCTION_BUILD) FUNCTION_START=$(BUILD)/$(1) RTL_FILES="$(FUNCTION_RTL)"
function-part: eco-sources final-part
	@$(call eco_level,pme_part) handoff
	@$(call eco_level,pme_part) function-proof
	@$(call eco_level,pme_part) EQUIV_STAGE=function equivalence
function-top: function-part final-top
	@$(call eco_level,pme_top) handoff
	@$(call eco_level,pme_top) function-proof

# release 1.4 is a functional ECO of the 1.3 top alone: the patches of eco/1.4/ go onto a copy of the 1.3 sources, and
# its build takes the 1.3 partition as it stands
FUNCTION_14_PATCHES := $(wildcard eco/1.4/*.patch)
FUNCTION_14_RTL = $(addprefix $(FUNCTION_14_BUILD)/src/,$(RTL_FILES))
eco-sources-1.4: $(FUNCTION_14_BUILD)/src/patched
$(FUNCTION_14_BUILD)/src/patched: $(FUNCTION_BUILD)/src/patched $(FUNCTION_14_PATCHES)
	@test -n "$(FUNCTION_14_PATCHES)" || { echo "eco-sources-1.4: eco/1.4/ holds no patch"; exit 1; }
	@rm -rf $(FUNCTION_14_BUILD)/src && mkdir -p $(FUNCTION_14_BUILD)/src
	@cp -r $(addprefix $(FUNCTION_BUILD)/src/,rtl tb model tests) $(FUNCTION_14_BUILD)/src/
	@cd $(FUNCTION_14_BUILD)/src && for patch in $(abspath $(FUNCTION_14_PATCHES)); do \
		patch -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# its spares are judged against the 1.2 spare stage, less those that either ECO took
eco_top_14 = $(MAKE) --no-print-directory LEVEL=pme_top BUILD=$(FUNCTION_14_BUILD) FUNCTION_START=$(FUNCTION_BUILD)/pme_top \
	FUNCTION_RELEASE=1.4 RTL_FILES="$(FUNCTION_14_RTL)" CHECK_SPARES_STAGE=$(BUILD)/pme_top \
	TAKEN_SPARES="$(FUNCTION_BUILD)/pme_top/function/spares_used.txt $(FUNCTION_14_BUILD)/pme_top/function/spares_used.txt"
function-top-1.4: eco-sources-1.4 function-top
	@mkdir -p $(FUNCTION_14_BUILD) && ln -sfn $(abspath $(FUNCTION_BUILD)/pme_part) $(FUNCTION_14_BUILD)/pme_part
	@$(eco_top_14) handoff
	@$(eco_top_14) function-proof

$(PART_TARGETS):
	@$(MAKE) --no-print-directory LEVEL=pme_part $(@:-part=)

$(TOP_TARGETS): abstract-part gds-part
	@$(MAKE) --no-print-directory LEVEL=pme_top $(@:-top=)

check-floorplan: check-floorplan-part check-floorplan-top

# the cells that each functional ECO of the release removed or added as registers, into the except list of its sign-off
# configuration, with the bounds of the frozen figures
frozen-except: $(RELEASE_HANDOFF)
	@for frozen in $(RELEASE_FROZEN); do \
		IFS=: read -r level build config <<< "$$frozen"; \
		scripts/frozen_except.py --removed $$build/$$level/function/removed.txt \
			--cones $$build/$$level/function/cones.txt --config signoff/$$config.toml || exit 1; \
	done

# the views handed to chip integration, for the top and for the partition inside it, of the release that RELEASE names
handoff: $(RELEASE_HANDOFF)

check-floorplan-part:
	@$(MAKE) --no-print-directory LEVEL=pme_part check-floorplan

check-floorplan-top: abstract-part
	@$(MAKE) --no-print-directory LEVEL=pme_top check-floorplan

equiv-part:
	@$(MAKE) --no-print-directory LEVEL=pme_part equivalence

early-part:
	@$(MAKE) --no-print-directory LEVEL=pme_part early

early-top: abstract-part
	@$(MAKE) --no-print-directory LEVEL=pme_top early

clean-part clean-top:
	rm -rf $(BUILD)/pme_$(@:clean-%=%)

else
SETTINGS ?= flow/$(LEVEL).mk
include $(SETTINGS)

.PHONY: synth floorplan scan global-place spares spare-check spare-picture stitch place cts global-route route eco final gds abstract handoff ci-check check-floorplan \
        clock-arrivals netlist-check equivalence early picture tcl function function-proof function-picture FORCE

B := $(BUILD)/$(LEVEL)
export RESULTS := $(abspath $(B))
export REPORTS := $(abspath $(B)/reports)
export LIBS := $(LIBS_SS)
export KIT_MACRO_LIBS := $(call kit_macro_libs,$(MACROS))
export MACRO_LIBS := $(KIT_MACRO_LIBS) $(BLOCK_LIBS)
export LIBS_SS LIBS_TT LIBS_FF BLOCK_LIBS_SS BLOCK_LIBS_FF
export MACRO_LEFS := $(call kit_macro_lefs,$(MACROS)) $(BLOCK_LEFS)
export RTL_FILES TECH_LEF CELL_LEFS DONT_USE CLOCK_GATE_CELL SITE TAP_CELL TRACKS_TCL RC_TCL RCX_RULES KIT_GDS KIT_LAYER_MAP \
       BLOCK_GDS FILL_CELLS GDS_ALLOW_EMPTY

# a stage's sum holds the checksums of its input files and of its settings. it is rewritten only when they change,
# so a stage runs again when the content of an input changes, not when a file is merely touched.
checksum = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$(1)); echo '$(foreach v,$(sort $(filter $(2),$(.VARIABLES))),$(v)=$($(v)))' | sha256sum; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# runs one step with its log, and records its time
run = @mkdir -p $(B)/logs $(REPORTS); start=$$(date +%s); \
	if ! $(2) > $(B)/logs/$(1).log 2>&1; then tail -n 40 $(B)/logs/$(1).log; echo "$(LEVEL) $(1) failed, see $(B)/logs/$(1).log"; exit 1; fi; \
	case "$@" in */*) test -e $@ || { echo "$(LEVEL) $(1) wrote no $@"; exit 1; };; esac; \
	echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt

# every layout stage reads the views and constraints; its own settings are named by their prefixes below
STAGE_SCRIPTS := flow/load.tcl flow/kit.mk $(SDC) $(BLOCK_LIBS)
STAGE_VARS := DESIGN MACROS LIBS MACRO_LIBS MACRO_LEFS DONT_USE LAYER_%

synth: $(B)/synth/synth.v
floorplan: $(B)/floorplan.odb
scan: $(B)/scan.odb
global-place: $(B)/global_place.odb
spares: $(B)/spares.odb
stitch: $(B)/stitched.odb
place: $(B)/place.odb

$(B)/sums/synth: FORCE
	$(call checksum,$(RTL_FILES) $(SDC) $(BLOCK_LIBS) tools/synth.tcl tools/tools.mk flow/kit.mk,SYNTH_% CLOCK_GATE_CELL $(STAGE_VARS))
$(B)/synth/synth.v: $(B)/sums/synth
	$(call run,synth,SYNTH_OUT=$(B)/synth $(SYNTH))

$(B)/sums/floorplan: $(B)/synth/synth.v FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) $(BLOCK_LEFS) $(FLOORPLAN_TCL) flow/pins.tcl $(PIN_TABLE),FP_% PIN_% PDN_% TAP_% BUMP_% %_ROUTING_LAYER $(STAGE_VARS))
$(B)/floorplan.odb: $(B)/sums/floorplan
	$(call run,floorplan,NETLIST=$(B)/synth/synth.v $(PNR) $(FLOORPLAN_TCL))

$(B)/sums/scan: $(B)/floorplan.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/scan_swap.tcl,SCAN_% $(STAGE_VARS))
$(B)/scan.odb: $(B)/sums/scan
	$(call run,scan,$(PNR) flow/scan_swap.tcl)

$(B)/sums/global_place: $(B)/scan.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/global_place.tcl,PLACE_% %_ROUTING_LAYER $(STAGE_VARS))
$(B)/global_place.odb: $(B)/sums/global_place
	$(call run,global_place,$(PNR) flow/global_place.tcl)

# spare cells on a grid over the globally placed registers, fixed, with their inputs tied and their outputs open
$(B)/sums/spares: $(B)/global_place.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/spares.tcl,SPARE_% FP_MACRO_HALO $(STAGE_VARS))
$(B)/spares.odb: $(B)/sums/spares
	$(call run,spares,$(PNR) flow/spares.tcl)

$(B)/sums/stitched: $(B)/spares.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/scan_stitch.tcl,SCAN_% $(STAGE_VARS))
$(B)/stitched.odb: $(B)/sums/stitched
	$(call run,scan_stitch,$(PNR) flow/scan_stitch.tcl)

$(B)/sums/place: $(B)/stitched.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/detail_place.tcl,PLACE_% %_ROUTING_LAYER $(STAGE_VARS))
$(B)/place.odb: $(B)/sums/place
	$(call run,detail_place,$(PNR) flow/detail_place.tcl)

# after the tree every stage times the slow and the fast corner together
cts: $(B)/cts.odb
global-route: $(B)/global_route.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
final: $(B)/final.odb
gds: $(B)/final.gds
POST_CTS := TIMING_CORNERS="SS FF"

$(B)/sums/cts: $(B)/place.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/cts.tcl,CTS_% ROUTE_CLOCK_LAYERS FP_MACRO_HALO %_ROUTING_LAYER $(STAGE_VARS))
$(B)/cts.odb: $(B)/sums/cts
	$(call run,cts,$(POST_CTS) $(PNR) flow/cts.tcl)

$(B)/sums/global_route: $(B)/cts.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/global_route.tcl,ROUTE_% CTS_WIRE_LAYER %_ROUTING_LAYER $(STAGE_VARS))
$(B)/global_route.odb: $(B)/sums/global_route
	$(call run,global_route,$(POST_CTS) $(PNR) flow/global_route.tcl)

$(B)/sums/route: $(B)/global_route.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/detail_route.tcl,ROUTE_% %_ROUTING_LAYER $(STAGE_VARS))
$(B)/route.odb: $(B)/sums/route
	$(call run,detail_route,$(POST_CTS) $(PNR) flow/detail_route.tcl)

# repair on the extracted wires of the routed layout, with the changed nets routed again
$(B)/sums/eco: $(B)/route.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/eco.tcl flow/extract.tcl,ECO_% EXTRACT ROUTE_CLOCK_LAYERS RCX_RULES %_ROUTING_LAYER $(STAGE_VARS))
$(B)/eco.odb: $(B)/sums/eco
	$(call run,eco,$(POST_CTS) $(PNR) flow/eco.tcl)

FINAL_FROM := $(if $(FUNCTION_START),function,eco)
FINAL_SCRIPT := $(if $(FUNCTION_START),flow/function_final.tcl,flow/final.tcl)
$(B)/sums/final: $(B)/$(FINAL_FROM).odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) $(FINAL_SCRIPT) flow/extract.tcl,FILL_% EXTRACT RCX_RULES $(if $(FUNCTION_START),FUNCTION_METAL_ONLY) \
		$(STAGE_VARS))
$(B)/final.odb: $(B)/sums/final
	$(call run,final,$(POST_CTS) $(PNR) $(FINAL_SCRIPT))

# a functional change on the routed layout of FUNCTION_START: the changed cones of the changed RTL's synthesis go onto
# the nearest free spares with FUNCTION_METAL_ONLY = 1, so that only wires change, or into new cells placed with every
# start cell held and repaired alone (release 1.1). only the touched nets are routed again. the final stage then fills
# the layout, unless the change is metal-only, and writes its reports as for a new layout
function: $(B)/function.odb
function-proof: $(B)/function.odb
	$(call run,function_proof,$(EQUIV_NETLISTS) $(B))
$(B)/sums/function_cones: $(B)/synth/synth.v $(FUNCTION_START)/final.odb FORCE
	$(call checksum,$^ $(FUNCTION_START)/synth/synth.v $(FUNCTION_START)/synth/registers.tsv $(B)/synth/registers.tsv \
		flow/eco_cones.py scripts/layout_reader.py,FUNCTION_% SAT SPARE_CELLS $(STAGE_VARS))
$(B)/function/patch.tcl: $(B)/sums/function_cones
	$(call run,function_cones,python3 flow/eco_cones.py --top $(DESIGN) --libs $(LIBS) $(MACRO_LIBS) \
		--released $(FUNCTION_START)/synth/synth.v --released-registers $(FUNCTION_START)/synth/registers.tsv \
		--changed $(B)/synth/synth.v --changed-registers $(B)/synth/registers.tsv --layout $(FUNCTION_START)/final.v \
		--inserted '$(SCAN_OUT_PORT)*' --prefix $(FUNCTION_PREFIX) --solver "$(SAT)" \
		$(if $(filter 1,$(FUNCTION_METAL_ONLY) $(FUNCTION_SPARE_KINDS)),--spare-cells "$(SPARE_CELLS)") \
		$(if $(FUNCTION_REMAP_CELLS),--remap-cells "$(FUNCTION_REMAP_CELLS)") $(if $(filter 1,$(FUNCTION_PORT_CHAINS)),--port-chains) \
		--out $(B)/function)
# a new cell whose pin the held wires shut in is moved at most this many times, each time off a blockage this many
# microns wider than the cell on either side (flow/function_eco.tcl)
export PIN_REACH_TRIES ?= 8
export PIN_REACH_MOVE ?= 2
$(B)/sums/function_patch: $(B)/function/patch.tcl FORCE
	$(call checksum,$^ $(FUNCTION_START)/final.odb $(STAGE_SCRIPTS) flow/function_eco.tcl flow/route_held.tcl,ROUTE_CLOCK_LAYERS \
		%_ROUTING_LAYER PIN_REACH_% FUNCTION_METAL_ONLY FUNCTION_SPARE% SPARE_PREFIX SPARE_HOT \
		SPARE_REGISTER_CELLS CHECK_SPARE% $(STAGE_VARS))
# the scan chains and the bump array are the released layout's
$(B)/function_patch.odb: $(B)/sums/function_patch
	@cp $(wildcard $(FUNCTION_START)/scan_chains.tsv $(FUNCTION_START)/bumps.tsv) $(B)/
	$(call run,function_patch,FUNCTION_START=$(FUNCTION_START) $(POST_CTS) $(PNR) flow/function_eco.tcl)
$(B)/sums/function: $(B)/function_patch.odb FORCE
	$(call checksum,$^ $(STAGE_SCRIPTS) flow/function_timing.tcl flow/route_held.tcl flow/extract.tcl,PATCH_% FUNCTION_% EXTRACT RCX_RULES \
		ROUTE_CLOCK_LAYERS %_ROUTING_LAYER $(STAGE_VARS))
$(B)/function.odb: $(B)/sums/function
	$(call run,function_timing,$(POST_CTS) $(PNR) flow/function_timing.tcl)

# the layout streamed with the kit's cells, and with the partitions' own streams at the top
$(B)/sums/gds: $(B)/final.odb FORCE
	$(call checksum,$^ flow/gds.py $(BLOCK_GDS) flow/kit.mk,GDS_% KIT_% $(STAGE_VARS))
$(B)/final.gds: $(B)/sums/gds
	@rm -f $(B)/final.gds
	$(call run,gds,GDS_DEF=$(B)/final.def GDS_OUT=$(B)/final.gds $(LAYOUT_SCRIPT) flow/gds.py)

# views of the level for the one above: a LEF and one timing model a corner, each written in a session of its own
abstract: $(B)/abstract/$(DESIGN).lef
$(B)/sums/abstract: $(B)/$(ABSTRACT_SOURCE).odb FORCE
	$(call checksum,$^ $(B)/$(ABSTRACT_SOURCE).spef $(STAGE_SCRIPTS) flow/abstract.tcl,ABSTRACT_% RCX_RULES $(STAGE_VARS))
$(B)/abstract/$(DESIGN).lef: $(B)/sums/abstract
	$(call run,abstract_ss,CORNER=SS $(PNR) flow/abstract.tcl)
	$(call run,abstract_tt,CORNER=TT LIBS="$(LIBS_TT)" $(PNR) flow/abstract.tcl)
	$(call run,abstract_ff,CORNER=FF LIBS="$(LIBS_FF)" $(PNR) flow/abstract.tcl)

# hand-off views: the stream, the abstract, one timing model a corner, the netlist, the parasitics and one SDC a mode
handoff: $(B)/handoff/$(DESIGN).gds
$(B)/sums/handoff: $(B)/final.odb $(B)/final.gds $(B)/abstract/$(DESIGN).lef FORCE
	$(call checksum,$^ $(B)/final.spef $(STAGE_SCRIPTS) flow/handoff.tcl,RCX_RULES $(STAGE_VARS))
$(B)/handoff/$(DESIGN)_%.sdc: $(B)/sums/handoff
	$(call run,handoff_$*,SIGNOFF_MODE=$* $(PNR) flow/handoff.tcl)
$(B)/handoff/$(DESIGN).gds: $(addprefix $(B)/handoff/$(DESIGN)_,func.sdc shift.sdc bist.sdc) scripts/check_spares.py
	@$(MAKE) --no-print-directory spare-check CHECK_SPARES_LIST=$(B)/handoff/$(DESIGN)_spares.tsv > $(B)/logs/handoff_spares.log
	cp $(B)/final.gds $@
	cp $(B)/abstract/$(DESIGN).lef $(B)/abstract/$(DESIGN)_*.lib $(B)/handoff/

# checks
# after a functional change the spares are those of the released layout's spare stage, less the ones the change took
CHECK_SPARES_DEF ?= $(B)/final.def
CHECK_SPARES_LIST ?=
CHECK_SPARES_STAGE ?= $(if $(FUNCTION_START),$(FUNCTION_START),$(B))
TAKEN_SPARES ?= $(if $(FUNCTION_START),$(B)/function/spares_used.txt)
spare-check: $(CHECK_SPARES_DEF)
	@scripts/check_spares.py --level $(LEVEL) --def $(CHECK_SPARES_DEF) --lef $(CELL_LEFS) --prefix $(SPARE_PREFIX) \
		--cells "$(SPARE_CELLS)" --tie-low $(SPARE_TIE_LOW) --tie-high $(SPARE_TIE_HIGH) --tie-fanout $(SPARE_TIE_FANOUT) \
		--groups-report $(CHECK_SPARES_STAGE)/reports/spare_groups.rpt --stage-def $(CHECK_SPARES_STAGE)/spares.def \
		$(if $(TAKEN_SPARES),--used $(TAKEN_SPARES)) --macro-lef $(MACRO_LEFS) \
		--halo $(FP_MACRO_HALO) --reach $(CHECK_SPARE_REACH) \
		--hot-reach $(CHECK_SPARE_HOT_REACH) --hot $(foreach pattern,$(SPARE_HOT),'$(pattern)') $(if $(CHECK_SPARES_LIST),--list $(CHECK_SPARES_LIST))

CHECK_STAGE ?= stitched
ci-check: $(B)/$(CHECK_STAGE).odb
	$(call run,ci_check,STAGE=$(CHECK_STAGE) $(PNR) scripts/check_placed.tcl)

check-floorplan: $(B)/place.odb
	$(call run,check_floorplan,STAGE=place $(PNR) scripts/check_floorplan.tcl)

EQUIV_STAGE ?= stitched
netlist-check: $(B)/$(EQUIV_STAGE).odb
	$(call run,netlist_check,STAGE=$(EQUIV_STAGE) $(PNR) flow/netlist_for_check.tcl)

equivalence: netlist-check
	$(call run,equivalence,$(EQUIV) $(B))

early: $(B)/stitched.def
	$(call run,early,signoff run signoff/$(LEVEL).toml --early $(B)/stitched.def)

$(B)/stitched.def: $(B)/stitched.odb

# placement picture of the level, or with PICTURE_STAGE=final the routed level; the partition's placement is committed
# as doc/pme_part_placed.png and the routed top as doc/pme_top_routed.png
PICTURE_STAGE ?= place
PICTURE_NAME = $(if $(filter final,$(PICTURE_STAGE)),routed,placed)
picture: $(B)/$(PICTURE_STAGE).def
	PICTURE_DEF=$(B)/$(PICTURE_STAGE).def PICTURE_PNG=$(abspath $(B))/$(PICTURE_NAME).png PICTURE_STAGE=$(PICTURE_STAGE) \
		PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" $(LAYOUT_SCRIPT) scripts/picture.py

# the region of the functional ECO, its new cells marked; the partition's is committed as runs/eco-1.1.png
function-picture: $(B)/final.def
	PICTURE_DEF=$(B)/final.def PICTURE_START_DEF=$(FUNCTION_START)/final.def PICTURE_REMOVED=$(B)/function/removed.txt \
		PICTURE_PREFIX=$(FUNCTION_PREFIX) PICTURE_PNG=$(abspath $(B))/function.png \
		PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" $(LAYOUT_SCRIPT) scripts/eco_picture.py

# the placed level with its spare groups marked; the partition's is committed as runs/spares-1.2.png
spare-picture: $(B)/place.def
	PICTURE_DEF=$(B)/place.def PICTURE_PREFIX=$(SPARE_PREFIX) PICTURE_PNG=$(abspath $(B))/spares.png \
		PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" $(LAYOUT_SCRIPT) scripts/spare_picture.py

# clock arrivals at the level's registers and below each clock gate, from the tree stage's estimated wires or, with
# ARRIVAL_STAGE=final, the extracted ones (scripts/clock_arrivals.tcl; runs/clock-1.2.rst)
ARRIVAL_STAGE ?= cts
clock-arrivals: $(B)/$(ARRIVAL_STAGE).odb
	$(call run,clock_arrivals_$(ARRIVAL_STAGE),ARRIVAL_STAGE=$(ARRIVAL_STAGE) $(PNR) scripts/clock_arrivals.tcl)
	@grep '^FIGURE' $(B)/logs/clock_arrivals_$(ARRIVAL_STAGE).log

# runs a script of one's own in the level's settings: make LEVEL=pme_part tcl TCL=file.tcl
tcl:
	$(PNR) $(TCL)
endif

FORCE:

# own target checks
# targets that sign-off does not measure. each prints one PASS or FAIL line a level and fails on a miss or when it
# cannot run. the inputs can be set on the command line, for the routed layout once it exists.
ifndef LEVEL
.PHONY: check-targets check-slvt check-gating check-reset4 check-scan check-idle-enables

CHECK_SLVT_PART ?= $(BUILD)/pme_part/place.def
CHECK_SLVT_TOP ?= $(BUILD)/pme_top/place.def
CHECK_GATING_PART ?= $(BUILD)/pme_part/place.v
CHECK_GATING_TOP ?= $(BUILD)/pme_top/place.v
CHECK_SCAN_NETLIST_PART ?= $(BUILD)/pme_part/stitched.v
CHECK_SCAN_NETLIST_TOP ?= $(BUILD)/pme_top/stitched.v
CHECK_SCAN_CHAINS_PART ?= $(BUILD)/pme_part/scan_chains.tsv
CHECK_SCAN_CHAINS_TOP ?= $(BUILD)/pme_top/scan_chains.tsv
CHECK_RTL ?= rtl
CHECK_OUT ?= $(BUILD)/checks
CHECK_BUILD ?= $(BUILD)
CHECK_REVISION ?= 2
spare_prefix = $(shell sed -n 's/^export SPARE_PREFIX := //p' flow/$(1).mk)
CHECK_DESIGN ?= designs/pme_top.json
CHECK_BENCH ?= .

check-targets:
	@status=0; \
	for target in check-slvt check-gating check-reset4 check-scan check-idle-enables; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

check-slvt:
	@status=0; \
	scripts/check_slvt.py --level pme_part --spare-prefix $(call spare_prefix,pme_part) $(CHECK_SLVT_PART) || status=1; \
	scripts/check_slvt.py --level pme_top --spare-prefix $(call spare_prefix,pme_top) $(CHECK_SLVT_TOP) || status=1; \
	exit $$status

check-gating:
	@status=0; \
	scripts/check_gating.py --level pme_part --spare-prefix $(call spare_prefix,pme_part) $(CHECK_GATING_PART) \
		--lef $(CELL_LEFS) || status=1; \
	scripts/check_gating.py --level pme_top --spare-prefix $(call spare_prefix,pme_top) $(CHECK_GATING_TOP) \
		--lef $(CELL_LEFS) || status=1; \
	exit $$status

check-reset4:
	@CHECK_OUT=$(CHECK_OUT)/reset4 KIT_DIR=$(KIT_DIR) CHECK_REVISION=$(CHECK_REVISION) scripts/check_reset4.sh $(CHECK_RTL)

check-scan:
	@status=0; \
	scripts/check_scan.py --level pme_part --netlist $(CHECK_SCAN_NETLIST_PART) --chains $(CHECK_SCAN_CHAINS_PART) \
		--cell-models $(KIT_DIR)/verilog/stdcell --macro-models tb/macros/*.v --out $(CHECK_OUT)/scan/pme_part \
		--spare-prefix $(call spare_prefix,pme_part) \
		|| status=1; \
	scripts/check_scan.py --level pme_top --netlist $(CHECK_SCAN_NETLIST_TOP) --chains $(CHECK_SCAN_CHAINS_TOP) \
		--block-netlist $(CHECK_SCAN_NETLIST_PART) --block-chains $(CHECK_SCAN_CHAINS_PART) \
		--cell-models $(KIT_DIR)/verilog/stdcell --macro-models tb/macros/*.v --out $(CHECK_OUT)/scan/pme_top \
		--spare-prefix $(call spare_prefix,pme_top) \
		|| status=1; \
	exit $$status

check-idle-enables:
	@CHECK_OUT=$(CHECK_OUT)/idle scripts/check_idle_enables.sh $(CHECK_RTL)

# the spares of each final layout of the release against the plan: kinds and groups, tied inputs, open outputs and
# their reach
.PHONY: check-spares
check-spares:
	@status=0; \
	$(if $(filter 1.2,$(RELEASE)),$(MAKE) --no-print-directory LEVEL=pme_part,$(call eco_level,pme_part)) spare-check || status=1; \
	$(if $(filter 1.2,$(RELEASE)),$(MAKE) --no-print-directory LEVEL=pme_top,$(if $(filter 1.3,$(RELEASE)),$(call eco_level,pme_top),$(eco_top_14))) \
		spare-check || status=1; \
	exit $$status

# the test access port and the memory BIST through the final netlists, the partition's in each of its instances
.PHONY: check-test-netlist
CHECK_TEST_NETLIST_PART ?= $(BUILD)/pme_part/final.v
CHECK_TEST_NETLIST_TOP ?= $(BUILD)/pme_top/final.v
CHECK_TEST_SPEC ?= doc/interface.rst

check-test-netlist:
	@scripts/check_test_netlist.py --part-netlist $(CHECK_TEST_NETLIST_PART) --top-netlist $(CHECK_TEST_NETLIST_TOP) \
		--spec $(CHECK_TEST_SPEC) --revision $(CHECK_REVISION) --bench $(CHECK_BENCH) --cell-models $(KIT_DIR)/verilog/stdcell --macro-models tb/macros/*.v \
		--out $(CHECK_OUT)/test_netlist
endif

# own timing and power checks
# flat timing at each corner, power in the workload's windows and static drop on each rail. each prints a PASS or
# FAIL line and fails on a miss or when it cannot run.
ifndef LEVEL
.PHONY: check-flat-timing check-power check-ir

CHECK_THREADS ?= 4
CHECK_PNR = $(PNR_TOOL) -threads $(CHECK_THREADS) -no_init -no_splash -exit
CHECK_MACROS := fakeram_256x128 fakeram7_64x21 fakeregfile_128x64 fakeram7_256x256
CHECK_PART_VIEWS ?= $(BUILD)/pme_part/abstract
CHECK_TIMING_LIMITS ?=
CHECK_TOP_SDC ?= constraints/pme_top.sdc
check_flat_timing = scripts/check_flat_timing.py --corner $(1) --pnr "$(CHECK_PNR)" --libs $(LIBS_$(1)) \
	--tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) --macros $(CHECK_MACROS) \
	--kit-dir $(KIT_DIR) --rc-tcl $(RC_TCL) --rcx-rules $(RCX_RULES) --build $(CHECK_BUILD) \
	--part-lib $(CHECK_PART_VIEWS)/pme_part_$(2).lib --part-lef $(CHECK_PART_VIEWS)/pme_part.lef \
	--top-sdc $(CHECK_TOP_SDC) --out $(CHECK_OUT)/flat/$(1) $(CHECK_TIMING_LIMITS)

check-flat-timing:
	@status=0; \
	$(call check_flat_timing,SS,ss) || status=1; \
	$(call check_flat_timing,FF,ff) || status=1; \
	exit $$status

CHECK_POWER_LIMITS ?=
check-power:
	@scripts/check_power.py --design $(CHECK_DESIGN) --pnr "$(CHECK_PNR)" --libs $(LIBS_SS) --tech-lef $(TECH_LEF) \
		--cell-lefs $(CELL_LEFS) --kit-dir $(KIT_DIR) --rc-tcl $(RC_TCL) --rcx-rules $(RCX_RULES) --build $(CHECK_BUILD) \
		--part-lib $(CHECK_PART_VIEWS)/pme_part_ss.lib --part-lef $(CHECK_PART_VIEWS)/pme_part.lef \
		--spef-dir $(CHECK_OUT)/flat --out $(CHECK_OUT)/power --threads $(CHECK_THREADS) $(CHECK_POWER_LIMITS)

# the drop takes the full-load power that check-power writes, and the top's power layers get the flow's resistance
CHECK_IR_LIMITS ?=
CHECK_LAYER_RESISTANCE := $(shell sed -n 's/^export LAYER_RESISTANCE := //p' flow/pme_top.mk)
CHECK_FEED_WIDTH := $(shell sed -n 's/^export PDN_M9_WIDTH := //p' flow/pme_top.mk)
check-ir:
	@scripts/check_ir.py --pnr "$(CHECK_PNR)" --libs $(LIBS_SS) --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) \
		--macros $(CHECK_MACROS) --kit-dir $(KIT_DIR) --rc-tcl $(RC_TCL) --rcx-rules $(RCX_RULES) \
		--layer-resistance "$(CHECK_LAYER_RESISTANCE)" --feed-width $(CHECK_FEED_WIDTH) --build $(CHECK_BUILD) \
		--part-lib $(CHECK_PART_VIEWS)/pme_part_ss.lib --part-lef $(CHECK_PART_VIEWS)/pme_part.lef \
		--power $(CHECK_OUT)/power --spef-dir $(CHECK_OUT)/flat --out $(CHECK_OUT)/ir $(CHECK_IR_LIMITS)
endif
