# SPEED GRADE
# The core period and the core ports' budgets belong to the speed grade that RAT_GRADE names in the
# environment: 937 (937.5 MHz, release 1.0, the default) or 1067 (1066.7 MHz). The budgets are the
# same fractions of the core period in both grades (Implementation plan, "Speed grades").
set grades {
    937 {period 1066.667 two_periods 2133.333 decode 373 commit 533 recovery 587}
    1067 {period 937.5 two_periods 1875 decode 328 commit 469 recovery 516}
}
set grade [expr {[info exists ::env(RAT_GRADE)] ? $::env(RAT_GRADE) : 937}]
if {![dict exists $grades $grade]} {
    error "RAT_GRADE $grade names no speed grade"
}
set core_period [dict get $grades $grade period]
set core_two_periods [dict get $grades $grade two_periods]
set decode_budget [dict get $grades $grade decode]
set commit_budget [dict get $grades $grade commit]
set recovery_budget [dict get $grades $grade recovery]

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The epoch-table SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE CLOCK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set decode_in [get_ports {dec_valid dec_op dsp_ready}]
set decode_out [get_ports {dec_ready dsp_valid dsp_op}]
set_input_delay {*}$core -max $decode_budget $decode_in
set_input_delay {*}$core -min 0 $decode_in
set_output_delay {*}$core -max $decode_budget $decode_out
set_output_delay {*}$core -min 0 $decode_out

set commit_in [get_ports {cmt_* wb_*}]
set_input_delay {*}$core -max $commit_budget $commit_in
set_input_delay {*}$core -min 0 $commit_in

set recovery_in [get_ports {rcv_valid rcv_epoch rcv_flush}]
set_input_delay {*}$core -max $recovery_budget $recovery_in
set_input_delay {*}$core -min 0 $recovery_in

# Scan ports are idle while scan_en is low. They keep the decode budget so that they stay timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $decode_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $decode_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# APB CLOCK INTERFACE
set apb [at_mean_arrival pclk]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[8]}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# RESETS
# rst_n and presetn are asynchronous and enter two-flop synchronizers. They are launched from their
# own clock so that the synchronizer input counts as an endpoint, bounded to one core period, and
# hold is dropped because the synchronizer takes any arrival.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# Control values and debug reads cross as data held beside a request that passes a two-flop
# synchronizer, so the receiving clock takes the data two or more of its cycles after it changes.
# Data into the core is bounded to two core periods, data into the APB side to one, and hold is
# dropped, which has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency $core_two_periods -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
