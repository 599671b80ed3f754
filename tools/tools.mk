GATESYN ?= gatesyn
LAYPNR ?= laypnr
SIGNOFF ?= signoff

SYNTH_THREADS ?= 8
# layout runs repeat exactly only at one thread count; r51, the routed layout of record, ran on 7
PNR_THREADS ?= 7
SYNTH_EFFORT ?= medium

# synthesis: the script reads its settings from the environment
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# layout: one stage script a session, ending with the run's own checks
PNR_CMD = $(LAYPNR) -exit -no_splash

# messages that stop a stage: a constraint that names nothing, a pattern that matches nothing
PNR_FATAL_MESSAGES = 'STA-[0-9]+\] .*(not found|does nothing)'
