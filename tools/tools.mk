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

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)
# $(call prove,TOP,WORK DIR,RESULT,RTL FILES,LIBERTY FILES,STAGES DIR,NETLIST,CLOCKS,
#     HELD INPUTS,REMOVED OUTPUTS,CELLS WITHOUT PINS)
prove = python3 tools/equiv.py --top $(1) --work $(2) --result $(3) --rtl $(4) --lib $(5) \
    --stages $(6) --netlist $(7) --clock $(8) --constant $(9) --remove-port $(10) \
    --drop-cell $(11) --threads $(THREADS) --budget 900
