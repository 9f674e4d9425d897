SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck

# SYNTHESIS
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR_RUN = $(PNR) -exit -no_splash -no_init -threads $(THREADS)
# Layout scripts source the router's own options from here where a hook of their stage exists.
export LAYOUT_HOOKS := tools/hooks

# EQUIVALENCE
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE_RUN = sh $(EQUIVALENCE_SCRIPT)

# STAGE SUMMARIES
# The stage's own summary, up to the first full path, the placer's last density overflow and the
# global router's last total of use and overflow.
PNR_SUMMARY = sh -c 'sed -n "/^STAGE SUMMARY/,/^Startpoint/p" "$$0" | grep -v "^Startpoint"; grep -h "GPL-1019" "$$0" || true; sed -n "/GRT-0096/,/^Total/p" "$$0" | tail -1'
# The global router's last table of use and overflow by layer.
ROUTE_CONGESTION = sed -n '/GRT-0096/,/^Total/p'

# SIMULATION
POPPY := poppy
SIM_4STATE_RUN = $(POPPY) sim --threads 4 -nospecify
