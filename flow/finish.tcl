set corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# FILL
# Fillers close every gap in the rows, in the threshold flavour of the cells beside each gap.
# Taps stay where the floorplan put them.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# CHECKS
check_supplies
check_macros
drt::check_drc -output_file $::env(BUILD)/final_drc.rpt
set report [open $::env(BUILD)/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report

# SAVE
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells $fillers $::env(BUILD)/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD)/final.spef
}

puts "STAGE SUMMARY finish"
puts "  drc markers $markers"
report_timing_figures "routed, extracted"
report_clock_figures
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_electrical
