# parasitics of a routed layout, extracted from its DEF with the kit's rules and via resistances, as the sign-off
# extraction does. the router's own extraction reads long clock wires up to 9 ps faster than this one.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# the technology LEF has no via resistance. the kit's RC file gives it, in the units of its libraries
read_liberty [lindex $::env(LIBS) 0]
source $::env(RC_TCL)
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "extract: [$layer getName] [$layer getResistance] ohm"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
