# A routed database is timed with its extracted parasitics and the built tree at the slow corner,
# a placed one with placement estimates and ideal clocks.
if {[info exists ::env(LOOP_SPEF)]} {
    set clock_tree_built 1
    source flow/setup.tcl
    set_propagated_clock [all_clocks]
    read_spef $::env(LOOP_SPEF)
} else {
    source flow/setup.tcl
    estimate_parasitics -placement
}

# SEARCH LOOP
set selection [get_cells -hierarchical {g_search*select* g_search*override*}]
puts "LOOP search, [llength $selection] selection registers"
report_checks -path_delay max -to $selection -group_path_count 5 -format end
report_checks -path_delay max -to $selection -fields {input_pin fanout cap slew}

# ALLOCATION TERM
set allocated [get_cells -hierarchical {u_epoch_ctrl.head_q* u_epoch_ctrl.credits_q* g_free_list*.u_free_list.head_q* g_free_list*.u_free_list.count_q* u_dirty_array.dirty_q*}]
puts "LOOP allocation, [llength $allocated] registers behind the rename decision"
report_checks -path_delay max -to $allocated -group_path_count 5 -format end
report_checks -path_delay max -to $allocated -fields {input_pin fanout cap slew}
