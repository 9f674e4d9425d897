proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
                    && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros:\n  [join $faults "\n  "]"
    }
    puts "macros: [llength $macros] fixed inside the core, none overlapping"
}

proc check_constraints {} {
    set warnings [with_output_to_variable check_text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }]
    if {[string trim $check_text] ne ""} {
        puts $check_text
        error "constraints leave endpoints or clocks open"
    }
    puts "constraints: every endpoint constrained"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "unconnected supply pins ([llength $open]): [lrange $open 0 9]"
    }
    puts "supplies: every supply pin connected"
}

proc report_setup_figures {{state placed}} {
    puts [format "  setup WNS   %.1f ps (SS, %s)" [sta::time_sta_ui [sta::worst_slack_cmd max]] $state]
    puts [format "  setup TNS   %.1f ps (SS, %s)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $state]
}
