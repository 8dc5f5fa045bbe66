SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQCHECK_TOOL := eqcheck
SIM_TOOL := poppy
VIEW_TOOL := openroad
LAYOUT_TOOL := klayout
EXTRACT_TOOL := openroad

# every run uses the same thread count, so results repeat
THREADS := 8

SYNTH = $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit
EQUIV = tools/eqcheck.sh
LAYOUT_SCRIPT = $(LAYOUT_TOOL) -zz -r
# the routed layout's parasitics come from the same extractor as sign-off's, in a session of its own
export EXTRACT = $(EXTRACT_TOOL) -threads 1 -no_init -no_splash -exit
# the solver that proves each net of the 1.1 patch equal to the layout's net that it reuses (CNF file, proof file)
SAT = $(EQCHECK_TOOL) sat
# proves a level's 1.1 layout netlist equal to the changed RTL's synthesis
EQUIV_NETLISTS = tools/eqcheck_netlists.sh
