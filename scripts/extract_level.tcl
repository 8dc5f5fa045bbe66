read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(EXTRACT_DB)
source $::env(RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
