# THREADS
# Pinned, so that runs repeat exactly.
THREADS := 4

# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
# $(call synthesize,TOP,OUTPUT DIR,SDC,RTL FILES,FURTHER WORDS)
synthesize = $(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) rtl="$(4)" threads=$(THREADS) $(5)

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -n 1)
# $(call layout,SCRIPT)
layout = $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1)

TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION)
