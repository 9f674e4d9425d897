read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# Cells and SRAMs, without the supply rails and straps that would hide them.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M4 Layers/M5 Layers/M6} {
    lappend options -display_option [list $control false]
}
# Optional highlights: PICTURE_HIGHLIGHT and PICTURE_HIGHLIGHT_2 each hold instance names or
# patterns, drawn in highlight groups 0 and 1.
foreach {variable group} {PICTURE_HIGHLIGHT 0 PICTURE_HIGHLIGHT_2 1} {
    if {[info exists ::env($variable)]} {
        foreach pattern $::env($variable) {
            select -type Inst -name $pattern -highlight $group
        }
    }
}
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE)
