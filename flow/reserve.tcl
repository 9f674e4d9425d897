# REVISION-B RESERVE
# Revision B puts a longer allocation cone in front of the two ECO buffers on the same routed base,
# and the cone loads the registers that it reads. While setup is repaired, paths through the
# buffers are held ECO_RESERVE_PS shorter than the period, and other paths from those registers
# ECO_LOAD_RESERVE_PS shorter. The cone in front of the buffers is dont_touch meanwhile: revision B
# replaces it, and a repair that copies it leaves the old cone without loads once the ECO moves the
# buffers' inputs. Called with 0, the limits go back to one period, which times these clk-to-clk
# paths exactly as the clock does, and the cone is released.
set eco_cone_registers {
    u_apb.core_chicken[1]* u_apb.core_limit[*]* u_epoch_ctrl.live_q[*]* u_input.slot_valid_q[*]*
    u_input.field_q[28]* u_input.field_q[29]* u_input.field_q[30]*
    u_input.field_q[59]* u_input.field_q[60]* u_input.field_q[61]*
}

proc eco_reserve {reserve load_reserve} {
    set period [get_property [get_clocks clk] period]
    set buffers [get_cells -hierarchical *g_opens*u_eco_buffer]
    set openers [get_pins -of_objects $buffers -filter "direction == output"]
    set buffer_inputs [get_pins -of_objects $buffers -filter "direction == input"]
    set buffer_names [lmap buffer $buffers {get_full_name $buffer}]
    set cone {}
    foreach inst [get_fanin -to $buffer_inputs -only_cells -flat] {
        set name [get_full_name $inst]
        if {$name eq "" || [get_property $inst is_sequential] || $name in $buffer_names} continue
        lappend cone $inst
    }
    set cone_nets [get_nets -of_objects [get_pins -of_objects $cone -filter "direction == output"]]
    set registers [get_cells $::eco_cone_registers]
    set register_clocks [get_pins -of_objects $registers -filter "direction == input && is_clock"]
    set_max_delay -from $register_clocks [expr {$period - $load_reserve}]
    set_max_delay -from $register_clocks -through $openers [expr {$period - $reserve}]
    set_max_delay -through $openers [expr {$period - $reserve}]
    if {$reserve > 0} {
        set_dont_touch $cone
        set_dont_touch $cone_nets
    } else {
        unset_dont_touch $cone
        unset_dont_touch $cone_nets
    }
    puts "eco reserve: paths through [llength $openers] ECO buffers held to [expr {$period - $reserve}] ps,\
        other paths from [llength $registers] registers of the new cone to [expr {$period - $load_reserve}] ps,\
        [llength $cone] cells in front of the buffers [expr {$reserve > 0 ? "held" : "released"}]"
}
