# Hand-off views of the routed block. Each timing view is written in a session that loads only
# its own corner, because with several corners loaded the fast view takes the slow corner's
# clock-to-output delays and hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# KIT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

# DESIGN
read_db $::env(STAGE_INPUT)

# CONSTRAINTS
# The views' functional SDC, with its reference pins resolved and its clocks propagated, less the
# driving cells, since a view counts the clock port's driver into every arc.
read_sdc $::env(VIEWS_SDC)
read_spef $::env(STAGE_SPEF)

# VIEWS
# Options that only the chosen writer knows come from its hook.
set hook [file join $::env(LAYOUT_HOOKS) views.tcl]
if {[file exists $hook]} {
    source $hook
}
write_timing_model -library_name rat_$corner $views/rat_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/rat.lef
    write_verilog $views/rat.v
}
