set views $::env(VIEWS_DIR)
set sdc $::env(VIEW_SDC)
set failures {}

# KIT
suppress_msg 1212
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

# DESIGN
read_verilog $views/rat.v
link_design rat
sta::redirect_string_begin
set code [catch {read_spef $views/final.spef} message]
set spef_messages [sta::redirect_string_end]
if {$code} {
    lappend failures "the SPEF can't be read: $message"
}
foreach line [split $spef_messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend failures "SPEF: $line"
    }
}

# FORM
# A chip team has no sign-off helper and no file beside the SDC, so a source line or a trace of the
# helper fails even where it would run on this machine.
set input [open $sdc]
set number 0
foreach line [split [read $input] \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {\msource\M} $line]} {
        lappend failures "line $number sources a file: $line"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built} $line]} {
        lappend failures "line $number uses the sign-off helper: $line"
    }
}
close $input

# OBJECTS
# Every pattern of a query must find something. The query still returns, so that one read lists
# every unmatched object. OpenSTA's warnings read the command of every calling procedure as a list,
# so the queries are called through eval rather than with {*}.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        if {"-of_objects" ni $args && "-filter" ni $args} {
            set probe [linsert [lrange $args 0 end-1] 0 checked_QUERY -quiet]
            foreach pattern [lindex $args end] {
                if {![llength [eval [linsert $probe end $pattern]]]} {
                    lappend ::failures "unmatched: QUERY {$pattern}"
                }
            }
        }
        return [eval [linsert $args 0 checked_QUERY]]
    }]
}

# CONSTRAINTS
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
foreach query $queries {
    rename $query {}
    rename checked_$query $query
}
if {$code} {
    lappend failures "read_sdc stopped: $message"
}
foreach line [split $sdc_messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend failures "SDC: $line"
    }
}

# TIMING
# The reference pins count from the built tree, so a clock left ideal is a fault of the SDC.
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        lappend failures "clock [get_name $clock] is not propagated"
    }
}
set longest [tcl::mathfunc::max 0 {*}[lmap clock [all_clocks] {$clock period}]]
set slack [sta::worst_slack_cmd max]
if {$slack > $longest} {
    lappend failures "no setup path is timed"
}
set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"

set name [file tail $sdc]
foreach failure $failures {
    puts "FAIL $name: $failure"
}
if {[llength $failures]} {
    puts "VIEW SDC FAIL $name: [llength $failures] faults"
    exit 1
}
puts "VIEW SDC PASS $name: worst setup slack [sta::format_time $slack 1] $unit"
