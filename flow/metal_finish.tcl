# METAL-ONLY ECO, FINISH
# Reads the spliced DEF of revision C, checks it and writes the database, netlist and extraction
# that the views and checks read. The DEF itself is the layout and is not written again.
set corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set out $::env(METAL_OUT)

# CHECKS
check_placement -verbose
check_supplies
check_macros
drt::check_drc -output_file $out/final_drc.rpt
set report [open $out/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report

# SAVE
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $out/final.odb
write_verilog -remove_cells $fillers $out/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}

# The new bit's paths: from the spare flops that revision C takes, and through the jump term.
set taken {}
set patch [open $::env(METAL_PATCH)]
foreach line [split [read $patch] "\n"] {
    if {[lindex $line 0] eq "take"} {
        lappend taken [lindex $line 1]
    }
}
close $patch
set new_flops [get_cells -quiet [lmap name $taken {expr {[string match *_ff_* $name] || [string match *_rx_* $name] ? $name : [continue]}}]]

puts "STAGE SUMMARY metal_finish"
puts "  drc markers $markers"
report_timing_figures "revision C, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
puts "NEW BIT PATHS"
report_checks -path_delay max -corner slow -from $new_flops -group_path_count 5 -format end
report_checks -path_delay max -corner slow -to $new_flops -group_path_count 5 -format end
report_checks -path_delay min -corner fast -to $new_flops -group_path_count 5 -format end
report_checks -path_delay max -corner slow -through [get_nets revc_jump_allowed] -fields {fanout cap slew}
report_electrical
