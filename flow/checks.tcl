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
    # Once port delays count from a reference pin, the timer lists inputs that drive nothing
    # (apb_pwdata[31:4], which no register takes) as endpoints. Only these lines are dropped.
    set lines {}
    foreach line [split $check_text "\n"] {
        set name [string trim $line]
        set port [sdc_port_or_empty $name]
        if {$port ne "" && [get_property $port direction] eq "input" && ![port_has_loads $name]} continue
        lappend lines $line
    }
    set check_text [join $lines "\n"]
    if {[regexp {^\s*Warning: There are \d+ unconstrained endpoints\.\s*$} $check_text]} {
        set check_text ""
    }
    if {[string trim $check_text] ne ""} {
        puts $check_text
        error "constraints leave endpoints or clocks open"
    }
    puts "constraints: every endpoint constrained"
}

proc sdc_port_or_empty {name} {
    if {$name eq "" || [string match "*:*" $name] || [string match "* *" $name]} {
        return ""
    }
    set ports [get_ports -quiet $name]
    expr {[llength $ports] == 1 ? $ports : ""}
}

proc port_has_loads {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    expr {$net ne "NULL" && [llength [$net getITerms]] > 0}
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

proc report_timing_figures {state} {
    foreach {corner check} {slow max fast min} {
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        set label [expr {$corner eq "slow" ? "SS" : "FF"}]
        puts [format "  %-5s WNS   %.1f ps (%s, %s)" $name [worst_slack -corner $corner -$check] $label $state]
        puts [format "  %-5s TNS   %.1f ps (%s, %s)" $name [total_negative_slack -corner $corner -$check] $label $state]
    }
}

proc report_clock_figures {} {
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1
        report_clock_skew -corner $corner -digits 1
    }
}

# Both modes hold scan_en constant, so the timer gives the scan-enable tree no slew at all.
# Sign-off holds those nets to the slew limit all the same, so the enable is freed for the
# electrical repair and the report.
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 15 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
}

proc report_electrical {} {
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set_case_analysis 0 [get_ports scan_en]
}
