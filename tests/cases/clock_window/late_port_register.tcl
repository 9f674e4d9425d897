set register [lindex [get_fanin -to [get_ports {dsp_valid[0]}] -startpoints_only -flat -only_cells] 0]
set clock_pin "[get_full_name $register]/CLK"
for {set index 0} {$index < 6} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $clock_pin] \
        -buffer_name late_clock_$index -net_name late_clock_$index
}
puts "delayed the clock of [get_full_name $register]"
