set source_sdc $::env(SOURCE_SDC)

# KIT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
# In shift mode the kit's clock gates, held open by scan_en, pass no rising edge in OpenSTA. The
# registers behind them then drop out of the mean, so the shift SDC may name another pin than
# sign-off, which mends that arc in its own copy of the Liberty.
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

# DESIGN
# The reference pins are chosen in openroad, on the routed DEF, because the layout tool runs the
# helper's fallback code, which counts the SRAM clock pins among the tree's sinks and picks
# another register. openroad runs the same code as sign-off and leaves the macros out.
read_def $::env(STAGE_DEF)
read_spef $::env(STAGE_SPEF)

# CONSTRAINTS
# The SDC is sourced at the top level, as sign-off sources it, so its variables can be read below.
set ::clock_tree_built 1
source $source_sdc
write_sdc -no_timestamp $::env(SDC_AS_READ)

# RESOLVED COPY
# Each 'set NAME [at_mean_arrival CLOCK]' is dropped, and every {*}$NAME takes the clock and the
# reference pin that it gave here. The helper propagates the clocks once the tree is built, so the
# copy does that where the source read the helper.
if {[info exists ::env(VIEW_SDC)]} {
    set input [open $source_sdc]
    set source_lines [split [string trimright [read $input] \n] \n]
    close $input

    # The speed-grade section is dropped, and the values that it chose for this grade stand in
    # for its variables, so the copy reads the same without RAT_GRADE.
    set grade_values {}
    set in_grade 0
    set resolved {}
    set view_lines {}
    foreach line $source_lines {
        if {[regexp {^# SPEED GRADE\s*$} $line]} {
            set in_grade 1
            continue
        }
        if {$in_grade} {
            if {[string trim $line] eq ""} {
                set in_grade 0
                lappend view_lines "# SPEED GRADE"
                lappend view_lines "# The core period and budgets below are those of speed grade $::grade."
                lappend view_lines ""
            } elseif {[regexp {^set\s+(\w+)\s} $line -> name]} {
                dict set grade_values $name [set ::$name]
            }
            continue
        }
        dict for {name value} $grade_values {
            regsub -all "\\\$$name\\M" $line $value line
        }
        if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
            lappend view_lines "# The clock tree is built, so the clocks are propagated."
            lappend view_lines "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            lassign [set ::$name] clock_option clock_name pin_option pin
            if {$pin_option ne "-reference_pin" || $clock_name ne $clock} {
                error "$source_sdc: at_mean_arrival $clock gave '[set ::$name]', not a reference pin of $clock"
            }
            set words "-clock $clock_name -reference_pin \[get_pins {[get_full_name $pin]}\]"
            dict set resolved $name $words
            puts "VIEW SDC $name: $words"
            continue
        }
        dict for {name words} $resolved {
            regsub -all "\\{\\*\\}\\\$$name\\M" $line [string map {\\ \\\\ & \\&} $words] line
        }
        if {![regexp {^\s*#} $line] && [regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|env)\M|\{\*\}} $line]} {
            error "$source_sdc: no resolved form for '$line'"
        }
        lappend view_lines $line
    }
    if {![dict size $resolved]} {
        error "$source_sdc: no port delay counts from a reference pin"
    }

    set view_file $::env(VIEW_SDC)
    set output [open $view_file w]
    puts $output "# Written by flow/view_sdc.tcl from $source_sdc on the routed block at the slow corner, with the"
    puts $output "# reference pins that the sign-off helper chose there."
    puts $output [join $view_lines \n]
    close $output
    puts "VIEW SDC wrote $view_file"
}
