read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# The routed DEF carries no global-route grid, so the picture shows RUDY, the wire demand that
# each net's box spreads over its area, with SRAMs and pins only.
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
gui::set_heatmap RUDY rebuild
save_image -width 1600 {*}$options $::env(PICTURE)
gui::dump_heatmap RUDY $::env(PICTURE_TABLE)
