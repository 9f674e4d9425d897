# SRAM ROW
# The sixteen epoch-table SRAMs stand in one row at mid-height. Each lookup port reads its two
# copies (sets 0 and 1), which form a pair whose pin edges face a shared channel for the port's
# read mux. Slot 0's ports take the west half and slot 1's the east half, in mirrored order, so the
# search core has a gap in the middle of the row.
set macro_master fakeregfile_64x64
set macro_halo 2.0
set channel_width 12.0
set middle_gap 30.0
set edge_gap 4.0

set sram_table {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    set plain_name [string map {\\ ""} $name]
    if {![regexp {g_set\[(\d+)\]\.g_port\[(\d+)\]} $plain_name -> set_index port_index]} {
        error "cannot tell set and lookup port from SRAM instance $name"
    }
    dict set sram_table $port_index $set_index $name
}
if {[dict size $sram_table] != 8} {
    error "expected eight lookup ports of SRAMs, found [dict size $sram_table]"
}

set macro [$block findInst [dict get $sram_table 0 0]]
set macro_width [expr {double([[$macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro getMaster] getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $channel_width}]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set middle [expr {($core_x0 + $core_x1) / 2}]

# Pairs spread evenly over each half, between the edge gap and the middle gap.
set half_span [expr {$middle - $middle_gap / 2 - $core_x0 - $edge_gap}]
set spacing [expr {($half_span - 4 * $pair_width) / 4}]
if {$spacing < 0} {
    error "the SRAM row does not fit the core: [format %.1f $half_span] um per half"
}

set row_y [expr {($core_y0 + $core_y1 - $macro_height) / 2}]
set row_y [expr {$core_y0 + round(($row_y - $core_y0) / 0.270) * 0.270}]

# Slot 0 runs ports 0 to 3 from the west end, slot 1 ports 7 to 4 from the middle.
set west_order {0 1 2 3}
set east_order {7 6 5 4}
set pair_x {}
for {set i 0} {$i < 4} {incr i} {
    set west_x [expr {$core_x0 + $edge_gap + $spacing / 2 + $i * ($pair_width + $spacing)}]
    set east_x [expr {$middle + $middle_gap / 2 + $spacing / 2 + $i * ($pair_width + $spacing)}]
    dict set pair_x [lindex $west_order $i] $west_x
    dict set pair_x [lindex $east_order $i] $east_x
}

dict for {port_index x} $pair_x {
    set left_x [expr {round($x / 0.054) * 0.054}]
    set right_x [expr {round(($x + $macro_width + $channel_width) / 0.054) * 0.054}]
    set left_set [expr {$port_index < 4 ? 0 : 1}]
    set right_set [expr {1 - $left_set}]
    # MY turns the left macro's pins to its east edge, toward the channel.
    place_macro -macro_name [dict get $sram_table $port_index $left_set] \
        -location [list $left_x $row_y] -orientation MY
    place_macro -macro_name [dict get $sram_table $port_index $right_set] \
        -location [list $right_x $row_y] -orientation R0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        $inst setPlacementStatus FIRM
    }
}
