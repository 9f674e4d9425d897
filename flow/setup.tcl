# KIT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
# Stages from the clock tree on set corners to {slow fast} before they source this file. The SRAM
# has one typical view, which serves both corners under the derates of the constraints.
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::env(MACRO_LIB)
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(MACRO_LIB)
}

# DESIGN
set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} elseif {[file extension $design_input] eq ".def"} {
    read_def $design_input
} else {
    read_verilog $design_input
    link_design rat
}

# CONSTRAINTS
# Every name or pattern in a query of the constraints must find something, so that a renamed port
# or register stops the flow instead of leaving a path unconstrained.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $sdc_queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set options [lrange $args 0 end-1]
        # Queries by object or filter, which the sign-off helper makes once the tree is built,
        # carry no pattern to check.
        if {"-of_objects" in $args || "-filter" in $args} {
            return [sdc_QUERY {*}$args]
        }
        foreach pattern [lindex $args end] {
            if {[llength [sdc_QUERY {*}$options $pattern]] == 0} {
                error "constraint query 'QUERY $pattern' matches nothing"
            }
        }
        return [sdc_QUERY {*}$args]
    }]
}
read_sdc $::env(SDC_FUNC)
foreach query $sdc_queries {
    rename $query {}
    rename sdc_$query $query
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
