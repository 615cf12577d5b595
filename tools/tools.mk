# Command lines of synthesis (gatesyn), place and route (laypnr), simulation
# (Poppy) and equivalence (eqcheck), included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 8

# $(1): output folder, $(2): lane count, $(3): source files
SYNTH_RUN = SYNTH_OUT=$(abspath $(1)) RSMP_LANES=$(2) SYNTH_FILES="$(abspath $(3))" \
	SYNTH_SDC=$(abspath $(SDC)) SYNTH_THREADS=$(SYNTH_THREADS) VCLK_PERIOD=$(VCLK_PERIOD) PDK_IHP=$(PDK_IHP) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1

# $(1): stage script, $(2): log file
PNR_RUN = $(LAYPNR) -exit $(1) > $(2) 2>&1

# $(1): file list, $(2): top, $(3): seed
SIM_RUN = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# $(1): job file
EQUIV_RUN = $(EQCHECK) --config $(1)

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
