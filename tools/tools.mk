THREADS = 8

# VERSIONS
# Part of every stage's input hash, so that a new tool release redoes the stages
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# SYNTHESIS
# $(call synthesize,TOP,FILE_LIST,OUT_DIR)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 \
	|| { tail -20 $(3)/synth.log; exit 1; }

# PLACE AND ROUTE
# $(call pnr,SCRIPT,LOG)
pnr = BUILD=$(BUILD) THREADS=$(THREADS) laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	|| { grep -E '^(Error|\[ERROR)' $(2) | head; tail -5 $(2); exit 1; }
# $(call pnr_in,BUILD,SCRIPT,LOG): the same on another build folder
pnr_in = BUILD=$(1) THREADS=$(THREADS) laypnr -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 \
	|| { grep -E '^(Error|\[ERROR)' $(3) | head; tail -5 $(3); exit 1; }

# EQUIVALENCE
# $(call equivalence,TOP,FILE_LIST,LEVEL_DIR): the placed netlist against the RTL, scan held off
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(THREADS)

# SIMULATION
# $(call simulate,FILE_LIST,TOP,ARGS,LOG): four-state; fails on $error, a failed assertion or a fatal
simulate = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify $(3) > $(4) 2>&1
