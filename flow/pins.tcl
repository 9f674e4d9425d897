# EDGE PINS
# Decode and dispatch share one pitch along the long edges, so that payload bit k of a decode
# slot and its copy, bit k + 40 of the dispatch slot, run straight down. The pitch is set by the
# dispatch half, the fuller one.
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set long_edge_gap 2.0
set half_positions 192
set long_pitch [expr {($middle - $core_x0 - $long_edge_gap) / $half_positions}]

set placed_pins {}
proc put_pin {name layer x y} {
    global placed_pins
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed_pins $name
}

# Position 0 is at the outer end of a half, position 191 at the middle
proc long_edge_x {slot position} {
    global core_x0 core_x1 long_edge_gap long_pitch
    set offset [expr {$long_edge_gap + ($position + 0.5) * $long_pitch}]
    expr {$slot == 0 ? $core_x0 + $offset : $core_x1 - $offset}
}

# DECODE, NORTH
for {set slot 0} {$slot < 2} {incr slot} {
    set base [expr {150 * $slot}]
    for {set bit 149} {$bit >= 31} {incr bit -1} {
        put_pin "dec_op\[[expr {$base + $bit}]\]" M5 [long_edge_x $slot [expr {149 - $bit}]] $die_y1
    }
    put_pin "dec_valid\[$slot\]" M5 [long_edge_x $slot 191] $die_y1
    for {set bit 0} {$bit <= 30} {incr bit} {
        put_pin "dec_op\[[expr {$base + $bit}]\]" M5 [long_edge_x $slot [expr {190 - $bit}]] $die_y1
    }
}
put_pin dec_ready M5 [long_edge_x 0 159] $die_y1

# DISPATCH, SOUTH
for {set slot 0} {$slot < 2} {incr slot} {
    set base [expr {190 * $slot}]
    for {set bit 189} {$bit >= 71} {incr bit -1} {
        put_pin "dsp_op\[[expr {$base + $bit}]\]" M5 [long_edge_x $slot [expr {189 - $bit}]] 0
    }
    for {set bit 70} {$bit >= 0} {incr bit -1} {
        put_pin "dsp_op\[[expr {$base + $bit}]\]" M5 [long_edge_x $slot [expr {189 - $bit}]] 0
    }
    put_pin "dsp_valid\[$slot\]" M5 [long_edge_x $slot 190] 0
}
put_pin dsp_ready M5 [long_edge_x 1 191] 0

# SHORT EDGES
# Short-edge pins spread evenly over the core height, in list order from south to north.
proc bus_bits {name high} {
    set bits {}
    for {set bit 0} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc put_edge {names x} {
    global core_y0 core_y1
    set pitch [expr {($core_y1 - $core_y0) / [llength $names]}]
    set y [expr {$core_y0 + $pitch / 2}]
    foreach name $names {
        put_pin $name M4 $x $y
        set y [expr {$y + $pitch}]
    }
}

# Commit, writeback and recovery, east
set east_pins [concat \
    [bus_bits wb_valid 3] [bus_bits wb_class 3] [bus_bits wb_tag 31] \
    [bus_bits cmt_valid 1] [bus_bits cmt_dst_valid 1] [bus_bits cmt_class 1] [bus_bits cmt_reg 9] \
    [bus_bits cmt_new_tag 15] [bus_bits cmt_old_tag 15] [bus_bits cmt_epoch_open 1] \
    rcv_valid [bus_bits rcv_epoch 2] rcv_flush]
put_edge $east_pins $die_x1

# APB, clocks, resets and scan, west, with clk at mid-height
set west_pins [concat \
    [bus_bits apb_pwdata 31] [bus_bits apb_paddr 11] apb_psel apb_penable apb_pwrite pclk presetn \
    clk rst_n \
    scan_en [bus_bits scan_in 8] [bus_bits scan_out 8] [bus_bits apb_prdata 31] apb_pready apb_pslverr]
put_edge $west_pins 0

# Every port must have been placed from the tables above.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_pins} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: [lrange $unplaced 0 9]"
}
