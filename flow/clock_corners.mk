# Clock insertion delay, skew and SRAM clock order of both steppings' routed
# layouts at the slow, typical and fast corners, one session per corner

.PHONY: clock-corners clock-corners-s2 clock-corners-test

CLOCKS := build/clocks
CLOCK_CORNERS := slow typ fast
CLOCK_THREADS ?= 4
# A position FIFO per lane and pass, and sixteen tile banks
CLOCK_SRAMS = $(shell expr 2 \* $(LANES) + 16)
CLOCK_SCRIPTS := scripts/clock_corners.tcl flow/settings.tcl $(SDC)

clock_layout_s1 := $(FIX_DIR)/8_fix
clock_layout_s2 = $(FLOW)/eco_$(ROUND)/eco_$(ROUND)

# $(1): layout stem, $(2): vclk period
clock_corner_run = rm -f $@; CLOCKS_DB=$(abspath $(1).odb) CLOCKS_SPEF=$(abspath $(1).spef) VCLK_PERIOD=$(2) \
	CLOCKS_CORNER=$* CLOCKS_OUT=$(abspath $(@D)) PNR_THREADS=$(CLOCK_THREADS) \
	$(call PNR_RUN,scripts/clock_corners.tcl,$(@D)/$*.log)

# $(1): reports folder; further options follow the call
clock_summary = $(PYTHON) scripts/clock_corners.py --reports $(1) --srams $(CLOCK_SRAMS)

# One session at a time, each with its own threads
.NOTPARALLEL: clock-corners clock-corners-s2 clock-corners-test

# Stepping 1: the routed layout after hold repair
$(CLOCKS)/s1/inputs.sha256: $(FIX_DIR)/done FORCE
	$(call hash,$(clock_layout_s1).odb $(clock_layout_s1).spef $(CLOCK_SCRIPTS),$(VCLK_PERIOD))

$(CLOCKS)/s1/%.rpt: $(CLOCKS)/s1/inputs.sha256
	$(call clock_corner_run,$(clock_layout_s1),$(VCLK_PERIOD))

clock-corners: $(foreach corner,$(CLOCK_CORNERS),$(CLOCKS)/s1/$(corner).rpt)
	$(call clock_summary,$(CLOCKS)/s1)

# Stepping 2: the last ECO round at its own period
$(CLOCKS)/s2/inputs.sha256: $(FLOW)/eco_$(ROUND)/done FORCE
	$(call hash,$(clock_layout_s2).odb $(clock_layout_s2).spef $(CLOCK_SCRIPTS),$(STEP2_PERIOD) $(ROUND))

$(CLOCKS)/s2/%.rpt: $(CLOCKS)/s2/inputs.sha256
	$(call clock_corner_run,$(clock_layout_s2),$(STEP2_PERIOD))

clock-corners-s2: $(foreach corner,$(CLOCK_CORNERS),$(CLOCKS)/s2/$(corner).rpt)
	$(call clock_summary,$(CLOCKS)/s2)

# The summary's own test: stepping 1's reports against a lead of 1 ns, more
# than any SRAM has, must fail on the margin
clock-corners-test: $(foreach corner,$(CLOCK_CORNERS),$(CLOCKS)/s1/$(corner).rpt)
	rm -rf $(CLOCKS)/test
	! $(call clock_summary,$(CLOCKS)/s1) --margin-ns 1.0 --out $(CLOCKS)/test
	grep -q '^problem: .* below the margin of 1.000 ns' $(CLOCKS)/test/summary.txt
	grep -q '^CLOCK CORNERS FAIL' $(CLOCKS)/test/summary.txt
