/^# CORE CLOCK INTERFACES$/a source /opt/signoff/sdc.tcl
