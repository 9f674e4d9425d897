SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck

# SYNTHESIS
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR_RUN = $(PNR) -exit -no_splash -no_init -threads $(THREADS)

# EQUIVALENCE
EQCHECK_RUN = sh tools/eqcheck.sh

# STAGE SUMMARIES
# The stage's own summary, up to the first full path, and the placer's last density overflow.
PNR_SUMMARY = sh -c 'sed -n "/^STAGE SUMMARY/,/^Startpoint/p" "$$0" | grep -v "^Startpoint"; grep -h "GPL-1019" "$$0" || true'

# SIMULATION
POPPY := poppy
SIM_4STATE_RUN = $(POPPY) sim --threads 4 -nospecify
