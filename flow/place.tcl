source flow/setup.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.60

# SPARE CELLS
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every switching port meets a buffer of its own, so the outside driver and load see one cell.
buffer_ports -inputs -outputs

# At the faster grade, timing repair rebuilt cones up to the ports and left dsp_ready and an APB
# address bit driving logic directly. There the nets between ports and their buffers are held.
if {$::env(HOLD_PORT_NETS)} {
    set held 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || [$net isDoNotTouch]} continue
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {![string match BUF* [$master getName]]} continue
        $net setDoNotTouch 1
        incr held
    }
    puts "port nets held: $held"
}

estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHECKS
source flow/checks.tcl
check_supplies
check_constraints
check_macros

# SAVE
write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
write_verilog $::env(BUILD)/place.v

# TIMING AT SS
estimate_parasitics -placement
puts "STAGE SUMMARY place"
report_setup_figures
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
