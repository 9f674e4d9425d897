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

# OUTPUT-TO-OUTPUT ARCS
# The view writer leaves out every path through an arc that starts at a cell's output, such as
# the full and half adders' CON to SN, and times the adder's direct arcs alone. Where such a path
# is a port's worst, the view promises that port more time than the block gives (7.9 ps at
# rcv_epoch on revision B at 937.5 MHz). This session times each port that one of these arcs can
# reach with the arcs and again without them, as the writer sees the block, and writes the
# difference of each check for scripts/view_lift.py, which lifts that check's tables by it. The
# lift covers setup and hold only: a delay arc that the omission makes optimistic stops the
# views, since the writer's delay tables cannot take one offset.
set lift_file $::env(VIEW_LIFT)
set output_arcs {}
foreach cell [get_lib_cells */*] {
    set outputs [lmap pin [get_lib_pins -of_objects $cell -filter "direction == output"] {get_name $pin}]
    foreach arc_set [$cell timing_arc_sets] {
        set from [get_name [$arc_set from]]
        if {$from in $outputs} {
            lappend output_arcs [list [get_name $cell] $from [get_name [$arc_set to]]]
        }
    }
}
set output_arcs [lsort -unique $output_arcs]
set sources {}
set sinks {}
foreach arc $output_arcs {
    lassign $arc master from to
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
        lappend sources [get_pins [get_full_name $inst]/$from]
        lappend sinks [get_pins [get_full_name $inst]/$to]
    }
}
set clock_ports {}
set clock_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        dict set clock_port [get_full_name $clock] [get_full_name $source]
    }
}
set reached_inputs {}
set reached_outputs {}
if {[llength $sources]} {
    foreach pin [get_fanin -to $sources -startpoints_only -flat] {
        set name [get_full_name $pin]
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input" && $name ni $clock_ports} {
            lappend reached_inputs $port
        }
    }
    foreach pin [get_fanout -from $sinks -endpoints_only -flat] {
        set port [get_ports -quiet [get_full_name $pin]]
        if {[llength $port] && [get_property $port direction] eq "output"} {
            lappend reached_outputs $port
        }
    }
}

proc clock_name {path_end property} {
    set clock [get_property $path_end $property]
    return [expr {$clock eq "" ? "" : [get_full_name $clock]}]
}

# Worst slack of each setup and hold check from a port, as the timing view holds it.
proc port_checks {ports} {
    set result [dict create]
    foreach port $ports {
        foreach edge {rise fall} {
            foreach {check delay} {setup max hold min} {
                set worst {}
                foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
                    set clock [clock_name $end endpoint_clock]
                    if {$clock eq "" || $clock ne [clock_name $end startpoint_clock]} continue
                    set slack [sta::time_sta_ui [$end slack]]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        set worst_clock [dict get $::clock_port $clock]
                    }
                }
                if {$worst ne ""} {
                    dict set result [list $check $edge [get_full_name $port] $worst_clock] $worst
                }
            }
        }
    }
    return $result
}

# Latest and earliest arrival at each output from a set of starts, by output.
proc port_delays {label starts outputs} {
    set result [dict create]
    foreach {check delay} {late max early min} {
        foreach end [find_timing_paths -from $starts -to $outputs -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1] {
            if {[clock_name $end startpoint_clock] ne [clock_name $end endpoint_clock]} continue
            set key [list $check $label [get_full_name [get_property $end endpoint]]]
            dict set result $key [sta::time_sta_ui [$end data_arrival_time]]
        }
    }
    return $result
}

proc set_output_arcs {state arcs} {
    foreach arc $arcs {
        lassign $arc master from to
        if {$state eq "off"} {
            set_disable_timing -from $from -to $to [get_lib_cells */$master]
        } else {
            unset_disable_timing -from $from -to $to [get_lib_cells */$master]
        }
    }
}

set lifts {}
set stops {}
if {[llength $reached_inputs] || [llength $reached_outputs]} {
    set_output_arcs on $output_arcs
    set checks_with [port_checks $reached_inputs]
    set_output_arcs off $output_arcs
    set checks_without [port_checks $reached_inputs]
    dict for {key with} $checks_with {
        if {![dict exists $checks_without $key]} {
            lappend stops "[join $key] has no path without the arcs"
            continue
        }
        set difference [expr {[dict get $checks_without $key] - $with}]
        if {$difference > 0.005} {
            lappend lifts [format "%s %.3f" [join $key] $difference]
        }
    }
    # Delay arcs: from each reached input with the SDC as read, then from registers alone.
    set delay_sets {}
    foreach port $reached_inputs {
        lappend delay_sets [get_full_name $port] $port [all_outputs]
    }
    if {[llength $reached_outputs]} {
        lappend delay_sets registers [all_registers -clock_pins] $reached_outputs
    }
    foreach {label starts ends} $delay_sets {
        set_output_arcs on $output_arcs
        set with_arcs [port_delays $label $starts $ends]
        set_output_arcs off $output_arcs
        set without_arcs [port_delays $label $starts $ends]
        dict for {key with} $with_arcs {
            if {![dict exists $without_arcs $key]} {
                lappend stops "[join $key] has no path without the arcs"
                continue
            }
            set difference [expr {$with - [dict get $without_arcs $key]}]
            if {[lindex $key 0] eq "early"} {
                set difference [expr {-$difference}]
            }
            if {$difference > 0.005} {
                lappend stops [format "%s: the view would be %.3f ps optimistic" [join $key] $difference]
            }
        }
    }
    set_output_arcs on $output_arcs
}
set output [open $lift_file w]
puts $output "# check edge port clock_pin lift_ps: checks whose worst path passes an output-to-output arc"
puts $output "# ([llength $output_arcs] such arcs in the kit, [llength $sources] instances,\
    [llength $reached_inputs] inputs and [llength $reached_outputs] outputs reached)"
foreach lift $lifts {
    puts $output $lift
}
close $output
if {[llength $stops]} {
    foreach stop $stops {
        puts "VIEW LIFT STOP: $stop"
    }
    error "the view writer left out output-to-output arcs on delay paths ([llength $stops])"
}
puts "VIEW LIFT: [llength $lifts] check tables to lift, [llength $reached_inputs] inputs and\
    [llength $reached_outputs] outputs reached by [llength $sources] output-to-output arcs"
