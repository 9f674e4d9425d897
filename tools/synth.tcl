set out $::env(SYNTH_DIR)

# LIBRARIES
set_thread_count $::env(THREADS)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

set_dont_use $::env(DONT_USE)

# DESIGN
read_rtl -top rat $::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# BUILD
synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results
report_cell_usage
