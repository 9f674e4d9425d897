set side $::env(VIEW_TIMING_SIDE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEW_TIMING_WORK)
set view_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/rat_$corner.lib"}]
set failures {}
set start [clock seconds]

proc fail {message} {
    lappend ::failures $message
}

# Runs a command and counts its warnings and errors as faults, since a view or netlist that reads
# with warnings may time fewer arcs than it holds.
proc read_checked {label command {allowed {}}} {
    set count [llength $::failures]
    sta::redirect_string_begin
    set code [catch {uplevel #0 $command} message]
    set messages [sta::redirect_string_end]
    if {$code} {
        fail "$label stopped: $message"
    }
    foreach line [split $messages \n] {
        if {[regexp {^(Warning|Error)} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
            fail "$label: $line"
        }
    }
    return [expr {[llength $::failures] == $count}]
}

proc give_up {} {
    foreach failure $::failures {
        puts "FAIL $::side: $failure"
    }
    puts "VIEW TIMING FAIL: $::views $::corner: the $::side timing could not run"
    exit 1
}

# CONSTRAINTS
# The view's own SDC, with every port delay set to 0 against its clock at the port, so that a
# time reads from the clock edge at the block's clock pin. The reference pins go, since the view
# holds the tree's latency in its arcs. The -ignore_clock_latency bounds from the reset ports go
# on both sides, because a Liberty check arc can only hold the clocked check behind them.
# The view's delay arcs come without the block's derates and its check arcs with them, so the
# view takes the derates on every cell, as it does in the core. Derates on named cells stay on the
# flat side alone, since those cells sit inside the view.
set sdc $views/timing_model.sdc
if {![file readable $sdc]} {
    fail "no SDC $sdc"
    give_up
}
set input [open $sdc]
set lines [split [read $input] \n]
close $input

set base {}
set input_delays {}
set output_delays {}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
        lappend base $line
        continue
    }
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    switch -- $command {
        set - create_clock - set_clock_uncertainty - set_case_analysis - set_load -
        set_propagated_clock - set_false_path {
            lappend base $line
        }
        set_timing_derate {
            if {$side eq "flat" || ![regexp {\[get_} $line]} {
                lappend base $line
            }
        }
        set_max_delay {
            if {![regexp {\-from \[get_ports } $line]} {
                lappend base $line
            }
        }
        set_input_delay - set_output_delay {
            regsub {\s-reference_pin \[get_pins (\{[^\}]*\}|[^\]]*)\]} $line {} delay
            set form {^(set_\w+_delay -clock \w+( -max| -min)?) -?[0-9.]+ (\S.*)$}
            if {![regexp $form $delay -> head - objects]} {
                fail "unparsed line $number of $sdc: $line"
                continue
            }
            if {$command eq "set_input_delay"} {
                lappend input_delays "$head 0 $objects"
            } else {
                lappend output_delays "$head 0 $objects"
            }
        }
        default {
            fail "unparsed line $number of $sdc: $line"
        }
    }
}
if {![llength $input_delays] || ![llength $output_delays]} {
    fail "$sdc sets no input or no output delay"
}
if {[llength $failures]} {
    give_up
}

foreach {name body} [list base $base inputs $input_delays outputs $output_delays] {
    set output [open $work/$side.$name.sdc w]
    puts $output [join $body \n]
    close $output
}

# DESIGN
suppress_msg 1212
if {$side eq "flat"} {
    set libraries [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)]
    set netlist $views/rat.v
    set top rat
} else {
    set libraries [list $view_lib]
    set netlist $work/view_wrapper.v
    set top rat_view
}
foreach library $libraries {
    if {![file readable $library]} {
        fail "no Liberty $library"
        give_up
    }
    if {![read_checked "Liberty $library" [list read_liberty $library]]} {
        give_up
    }
}
if {$side eq "view" && ![llength [get_lib_cells -quiet */rat]]} {
    fail "$view_lib holds no cell rat"
    give_up
}

if {![file readable $views/rat.v]} {
    fail "no netlist $views/rat.v"
    give_up
}

# The view is timed as one instance in a top with the netlist's own ports.
if {$side eq "view"} {
    set input [open $views/rat.v]
    set declarations {}
    set names {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> - - name]} {
            lappend declarations $line
            lappend names $name
        } elseif {[regexp {^\s*wire\M} $line]} {
            break
        }
    }
    close $input
    set output [open $netlist w]
    puts $output "module rat_view ([join $names {, }]);"
    puts $output [join $declarations \n]
    puts $output "  rat u_view ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $output "endmodule"
    close $output
}
read_verilog $netlist
# Fillers and tap cells have no Liberty and no pins, so they link as empty black boxes.
set black_boxes {^Warning 198: .* module (FILLER|TAPCELL)\w* not found}
if {![read_checked "link" [list link_design $top] $black_boxes]} {
    give_up
}
if {$side eq "flat"} {
    if {![file readable $views/final.spef]} {
        fail "no SPEF $views/final.spef"
        give_up
    }
    if {![read_checked SPEF [list read_spef $views/final.spef]]} {
        give_up
    }
}
if {![read_checked "SDC $side.base.sdc" [list read_sdc $work/$side.base.sdc]]} {
    give_up
}

# MEASURES
# Each record holds the check, the port's edge, where the path starts and ends, and a time in ps
# after the clock edge at the clock port:
#   setup  latest input arrival that meets setup (the setup slack at a zero input delay)
#   hold   earliest input arrival that meets hold (the hold slack at a zero input delay, negated)
#   late   latest output arrival (clock to output, or input to output)
#   early  earliest output arrival
set records {}

proc record {check edge from to value} {
    lappend ::records [format "%s %s %s %s %.2f" $check $edge $from $to $value]
}

proc ps {time} {
    return [sta::time_sta_ui $time]
}

proc clock_of {path_end property} {
    set clock [get_property $path_end $property]
    return [expr {$clock eq "" ? "" : [get_full_name $clock]}]
}

# Ports with an input delay alone: every path from an input ends at a register, a macro or a
# synchronizer of the port's own clock.
if {![read_checked "SDC $side.inputs.sdc" [list read_sdc $work/$side.inputs.sdc]]} {
    give_up
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set clocked_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend clocked_inputs $port
    }
}
foreach port $clocked_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
            set worst {}
            foreach end $ends {
                set from_clock [clock_of $end startpoint_clock]
                set to_clock [clock_of $end endpoint_clock]
                if {$from_clock eq "" || $from_clock ne $to_clock} continue
                set slack [ps [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set clock $to_clock
                }
            }
            if {$worst ne ""} {
                record $check $edge $name $clock [expr {$check eq "setup" ? $worst : -$worst}]
            }
        }
    }
}
puts "inputs measured in [expr {[clock seconds] - $start}] s"

# Input and output delays together: paths from an input to an output.
if {![read_checked "SDC $side.outputs.sdc" [list read_sdc $work/$side.outputs.sdc]]} {
    give_up
}
set outputs [all_outputs]
foreach port $clocked_inputs {
    set name [get_full_name $port]
    foreach {check delay} {late max early min} {
        set ends [find_timing_paths -from $port -to $outputs -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            if {[clock_of $end startpoint_clock] ne [clock_of $end endpoint_clock]} continue
            set to [get_full_name [get_property $end endpoint]]
            record $check through $name $to [ps [$end data_arrival_time]]
        }
    }
}
puts "input to output measured in [expr {[clock seconds] - $start}] s"

# Output delays alone: clock to output.
unset_input_delay $clocked_inputs
foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {check delay} {late max early min} {
            set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
            set value {}
            foreach end $ends {
                set from_clock [clock_of $end startpoint_clock]
                set to_clock [clock_of $end endpoint_clock]
                if {$from_clock eq "" || $from_clock ne $to_clock} continue
                set arrival [ps [$end data_arrival_time]]
                if {$value eq "" || ($check eq "late" ? $arrival > $value : $arrival < $value)} {
                    set value $arrival
                    set clock $from_clock
                }
            }
            if {$value ne ""} {
                record $check $edge $clock $name $value
            }
        }
    }
}
puts "outputs measured in [expr {[clock seconds] - $start}] s"

set output [open $work/$side.table w]
puts $output [join $records \n]
close $output
puts "$side: [llength $records] records in [expr {[clock seconds] - $start}] s"
if {![llength $records]} {
    fail "no port is timed"
    give_up
}
if {$side eq "flat"} {
    exit 0
}

# COMPARISON
# The tolerance is 3 ps. Both sides see ideal input and clock edges and 5 fF on every output, so
# the view's tables are read at their first slew points and only the load lies between two table
# points. Where the view writer times each gate as OpenSTA does, that interpolation and the
# writer's own delay calculation on the same parasitics moved no arc of release 1.0 by more than
# 1.8 ps at either corner. 3 ps leaves some room for other layouts and stays under a third of the
# 10 ps hold uncertainty.
set tolerance 3.0
set pattern {^(setup|hold|late|early) (rise|fall|through) (\S+) (\S+) (-?[0-9]+\.[0-9]+)$}

proc read_table {file} {
    set table [dict create]
    if {![file readable $file]} {
        fail "no flat timing table $file"
        return $table
    }
    set input [open $file]
    set number 0
    while {[gets $input line] >= 0} {
        incr number
        if {![regexp $::pattern $line -> check edge from to value]} {
            fail "unparsed line $number of $file: $line"
            continue
        }
        dict set table "$check $edge $from $to" $value
    }
    close $input
    if {![dict size $table]} {
        fail "$file holds no timed port"
    }
    return $table
}

set flat [read_table $work/flat.table]
set view [read_table $work/view.table]
if {[llength $failures]} {
    give_up
}

# Each arc belongs to the port whose Liberty pin holds it: the input for setup and hold, the
# output for clock to output and input to output. The view is optimistic where it gives a later
# setup or early time, or an earlier hold or late time, than flat timing.
set faults [dict create]
set worst [dict create]
set counts [dict create]
set ports {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
    lassign $key check edge from to
    set port [expr {$check in {setup hold} ? $from : $to}]
    set arc [expr {$edge eq "through" ? "$check from $from" : "$check $edge"}]
    if {![dict exists $view $key]} {
        set text "$arc: no arc in the view, flat [dict get $flat $key] ps"
        dict lappend faults $port [list Inf $text]
        continue
    }
    if {![dict exists $flat $key]} {
        set text "$arc: no path in flat timing, view [dict get $view $key] ps"
        dict lappend faults $port [list Inf $text]
        continue
    }
    lappend ports $port
    set difference [expr {[dict get $view $key] - [dict get $flat $key]}]
    set optimistic [expr {$check in {setup early} ? $difference > 0 : $difference < 0}]
    set sense [expr {$optimistic ? "optimistic" : "pessimistic"}]
    set text [format "%s: view %s ps, flat %s ps, %+.2f ps %s" $arc [dict get $view $key] \
        [dict get $flat $key] $difference $sense]
    if {abs($difference) > $tolerance} {
        dict lappend faults $port [list [expr {abs($difference)}] $text]
    }
    set group [expr {$edge eq "through" ? "$check through" : $check}]
    if {![dict exists $worst $group] ||
        abs($difference) > abs([lindex [dict get $worst $group] 0])} {
        dict set worst $group [list $difference $port $text]
    }
    dict incr counts $group
}
set ports [lsort -unique $ports]

# REPORT
foreach port [lsort -dictionary [dict keys $faults]] {
    set list [lsort -real -decreasing -index 0 [dict get $faults $port]]
    set others [expr {[llength $list] - 1}]
    set more [expr {$others ? ", and $others more [expr {$others > 1 ? "arcs" : "arc"}]" : ""}]
    puts "FAIL $port: [lindex $list 0 1]$more"
}
puts "tolerance $tolerance ps: interpolation at the 5 fF load and the view writer's own delay\
    calculation, up to 1.8 ps on release 1.0"
foreach group {setup hold late early {late through} {early through}} {
    if {![dict exists $worst $group]} continue
    lassign [dict get $worst $group] difference port text
    puts [format "%-13s %4d arcs, worst %+.2f ps at %s (%s)" $group [dict get $counts $group] \
        $difference $port $text]
}
set verdict [expr {[dict size $faults] ? "FAIL" : "PASS"}]
set largest {0 - -}
dict for {group entry} $worst {
    if {abs([lindex $entry 0]) > abs([lindex $largest 0])} {
        set largest $entry
    }
}
puts [format "VIEW TIMING %s: %s %s: %d ports, worst difference %.2f ps at %s" \
    $verdict $views $corner [llength $ports] [expr {abs([lindex $largest 0])}] [lindex $largest 1]]
exit [expr {$verdict eq "FAIL"}]
