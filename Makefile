# RSMP build: synthesis, floorplan, placement and pictures

include tools/tools.mk

LANES ?= 4
VCLK_PERIOD ?= 6.734
STEP2_PERIOD ?= 6.4646
PDK_ROOT ?= /opt/pdk
PDK_IHP ?= $(PDK_ROOT)/ihp-sg13g2
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

SDC := constraints/rsmp.sdc
RTL ?= rtl/rsmp_pkg.sv $(filter-out rtl/rsmp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW := build/flow
SYNTH_DIR := $(FLOW)/1_synth
FLOORPLAN_DIR := $(FLOW)/2_floorplan
PLACE_DIR := $(FLOW)/3_place

FLOORPLAN_TCL := flow/setup.tcl flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/power_grid.tcl
PLACE_TCL := flow/setup.tcl flow/settings.tcl flow/place.tcl flow/pins.tcl flow/report.tcl

export PDK_IHP FLOW_HOME
export FLOW_SDC := $(abspath $(SDC))

.PHONY: all synth floorplan place pictures counts check-floorplan check-floorplan-test ci clean-flow FORCE

all: place pictures

synth: $(SYNTH_DIR)/done
floorplan: $(FLOORPLAN_DIR)/done
place: $(PLACE_DIR)/done
pictures: $(PLACE_DIR)/rsmp_place.png

# A stage is redone when the content of what it reads changes. Its hash file
# is rewritten only then, so its date moves only then.
# $(1): files read, $(2): settings
hash = @mkdir -p $(@D); { echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

# Seconds taken by a stage, beside its stamp
# $(1): command
timed = start=$$(date +%s); $(1); status=$$?; echo $$(( $$(date +%s) - start )) > $(@D)/runtime_s; exit $$status

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call hash,$(RTL) tools/synth.tcl $(SDC),$(LANES) $(VCLK_PERIOD))

$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	$(call timed,$(call SYNTH_RUN,$(SYNTH_DIR),$(LANES),$(RTL)))
	touch $@

# Floorplan, scan swap and power grid
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/done FORCE
	$(call hash,$(SYNTH_DIR)/rsmp.v $(FLOORPLAN_TCL) $(SDC),$(VCLK_PERIOD))

$(FLOORPLAN_DIR)/done: $(FLOORPLAN_DIR)/inputs.sha256
	@rm -f $@
	$(call timed,STAGE_DIR=$(abspath $(@D)) NETLIST=$(abspath $(SYNTH_DIR)/rsmp.v) VCLK_PERIOD=$(VCLK_PERIOD) \
		$(call PNR_RUN,flow/floorplan.tcl,$(@D)/floorplan.log))
	touch $@

# Placement, repair and timing at both steppings' periods
$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/done FORCE
	$(call hash,$(FLOORPLAN_DIR)/2_floorplan.odb $(PLACE_TCL) $(SDC),$(VCLK_PERIOD) $(STEP2_PERIOD))

$(PLACE_DIR)/done: $(PLACE_DIR)/inputs.sha256
	@rm -f $@
	$(call timed,STAGE_DIR=$(abspath $(@D)) PREVIOUS_DIR=$(abspath $(FLOORPLAN_DIR)) VCLK_PERIOD=$(VCLK_PERIOD) \
		$(call PNR_RUN,flow/place.tcl,$(@D)/place.log))
	for period in $(VCLK_PERIOD) $(STEP2_PERIOD); do \
		STAGE_DIR=$(abspath $(@D)) STAGE_DB=3_place.odb VCLK_PERIOD=$$period \
		$(call PNR_RUN,flow/report.tcl,$(@D)/report_$$period.log) || exit 1; \
	done
	touch $@

# Picture of the placed layout
$(PLACE_DIR)/rsmp_place.png: $(PLACE_DIR)/done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(PLACE_DIR)/3_place.def) IMAGE=$(abspath $@) \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# Floorplan and layer targets on the placed layout, and the check's own test
check-floorplan: $(PLACE_DIR)/done
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/3_place.def --settings flow/settings.tcl \
		--floorplan $(FLOORPLAN_DIR)/reports/floorplan.txt --before-tree

check-floorplan-test: $(PLACE_DIR)/done
	$(PYTHON) scripts/check_floorplan_test.py $(PLACE_DIR)/3_place.def

# Cell counts at two, three and four lanes
COUNT_LANES := 2 3 4

$(FLOW)/lanes_%/inputs.sha256: FORCE
	$(call hash,$(RTL) tools/synth.tcl $(SDC),$* $(VCLK_PERIOD))

$(FLOW)/lanes_%/done: $(FLOW)/lanes_%/inputs.sha256
	@rm -f $@
	$(call timed,$(call SYNTH_RUN,$(@D),$*,$(RTL)))
	touch $@

.PRECIOUS: $(FLOW)/lanes_%/inputs.sha256 $(FLOW)/lanes_%/done

counts: $(foreach lanes,$(COUNT_LANES),$(FLOW)/lanes_$(lanes)/done)
	@for lanes in $(COUNT_LANES); do \
		awk -v lanes=$$lanes '$$3 ~ /^sg13g2_/ { all += $$1; area += $$2 } \
			$$3 ~ /^sg13g2_(buf|tie|dlygate)/ { skip += $$1; skipped += $$2 } \
			$$3 ~ /^sg13g2_(s?df|dl)/ { flops += $$1 } \
			END { printf "lanes %d: %d logic cells without buffers and ties, %d flops, cell area %.0f um2 (%.0f um2 without them)\n", \
				lanes, all - skip, flops, area, area - skipped }' $(FLOW)/lanes_$$lanes/cells.rpt; \
	done | tee $(FLOW)/lane_counts.txt

ci: place check-floorplan check-floorplan-test

clean-flow:
	rm -rf $(FLOW)/1_synth $(FLOW)/2_floorplan $(FLOW)/3_place
