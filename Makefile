# RSMP build: synthesis, floorplan, placement and pictures

include tools/tools.mk

LANES ?= 2
VCLK_PERIOD ?= 6.734
STEP2_PERIOD ?= 6.4646
# The last timing ECO round of stepping 2
ROUND ?= 1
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

.PHONY: all synth floorplan place pictures counts check-floorplan check-floorplan-test ci clean-flow FORCE \
	test-model unit xcheck xcheck-test signoff-sources signoff-early equiv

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

# Stages after placement: scan stitching, clock tree, global route and a
# detailed-routing trial, each with its own folder
STITCH_DIR := $(FLOW)/4_stitch
CTS_DIR := $(FLOW)/5_cts
GROUTE_DIR := $(FLOW)/6_groute
ROUTE_DIR := $(FLOW)/7_route

STITCH_TCL := flow/setup.tcl flow/settings.tcl flow/stitch.tcl
TIMED_TCL := flow/settings.tcl flow/timing_reports.tcl

.PHONY: stitch cts groute route check-scan check-scan-test

stitch: $(STITCH_DIR)/done
cts: $(CTS_DIR)/done
groute: $(GROUTE_DIR)/done $(GROUTE_DIR)/rsmp_congestion.png
route: $(ROUTE_DIR)/done $(ROUTE_DIR)/rsmp_route.png

# $(1): stage folder, $(2): folder of the stage before
STAGE_ENV = STAGE_DIR=$(abspath $(1)) PREVIOUS_DIR=$(abspath $(2)) \
	VCLK_PERIOD=$(VCLK_PERIOD) STEP2_PERIOD=$(STEP2_PERIOD)

$(STITCH_DIR)/inputs.sha256: $(PLACE_DIR)/done FORCE
	$(call hash,$(PLACE_DIR)/3_place.odb $(STITCH_TCL) $(SDC),$(VCLK_PERIOD))

$(STITCH_DIR)/done: $(STITCH_DIR)/inputs.sha256
	@rm -f $@
	$(call timed,$(call STAGE_ENV,$(@D),$(PLACE_DIR)) $(call PNR_RUN,flow/stitch.tcl,$(@D)/stitch.log))
	$(PYTHON) scripts/check_scan.py $(@D)/4_stitch.v > $(@D)/check_scan.log
	touch $@

$(CTS_DIR)/inputs.sha256: $(STITCH_DIR)/done FORCE
	$(call hash,$(STITCH_DIR)/4_stitch.odb flow/cts.tcl tools/pnr_options.tcl $(TIMED_TCL) $(SDC),$(VCLK_PERIOD) $(STEP2_PERIOD))

$(CTS_DIR)/done: $(CTS_DIR)/inputs.sha256
	@rm -f $@
	$(call timed,$(call STAGE_ENV,$(@D),$(STITCH_DIR)) $(call PNR_RUN,flow/cts.tcl,$(@D)/cts.log))
	touch $@

$(GROUTE_DIR)/inputs.sha256: $(CTS_DIR)/done FORCE
	$(call hash,$(CTS_DIR)/5_cts.odb flow/route.tcl $(TIMED_TCL) $(SDC),$(VCLK_PERIOD) $(STEP2_PERIOD))

$(GROUTE_DIR)/done: $(GROUTE_DIR)/inputs.sha256
	@rm -f $@ $(@D)/reports/congestion.rpt
	$(call timed,$(call STAGE_ENV,$(@D),$(CTS_DIR)) ROUTE_STEP=global $(call PNR_RUN,flow/route.tcl,$(@D)/groute.log))
	touch $@

$(ROUTE_DIR)/inputs.sha256: $(GROUTE_DIR)/done FORCE
	$(call hash,$(GROUTE_DIR)/6_groute.odb flow/route.tcl $(TIMED_TCL) $(SDC),$(VCLK_PERIOD) $(STEP2_PERIOD))

$(ROUTE_DIR)/done: $(ROUTE_DIR)/inputs.sha256
	@rm -f $@
	$(call timed,$(call STAGE_ENV,$(@D),$(GROUTE_DIR)) ROUTE_STEP=detailed $(call PNR_RUN,flow/route.tcl,$(@D)/route.log))
	touch $@

# Pictures: the global route's congestion over the placed cells, and the routed layout
$(GROUTE_DIR)/rsmp_congestion.png: $(GROUTE_DIR)/done flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(GROUTE_DIR)/6_groute.def) IMAGE=$(abspath $@) \
		REPORT=$(abspath $(GROUTE_DIR)/reports/congestion.rpt) \
		$(OPENROAD) -exit -no_init flow/congestion_picture.tcl > $(GROUTE_DIR)/picture.log 2>&1

$(ROUTE_DIR)/rsmp_route.png: $(ROUTE_DIR)/done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ROUTE_DIR)/7_route.def) IMAGE=$(abspath $@) \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1

# Hold repair on the routed database, with the changed nets routed again
FIX_DIR := $(FLOW)/8_fix

# Sign-off's capacitance factors of the kit's nominal extraction rules, and
# the copies of a SPEF file that they make. $(1): SPEF, $(2): folder
SPEF_SLOW_FACTOR := 1.12
SPEF_FAST_FACTOR := 0.88
spef_corners = $(PYTHON) scripts/spef_scale.py --spef $(1) --out $(2)/start_slow.spef --factor $(SPEF_SLOW_FACTOR) && \
	$(PYTHON) scripts/spef_scale.py --spef $(1) --out $(2)/start_fast.spef --factor $(SPEF_FAST_FACTOR)

.PHONY: fix

fix: $(FIX_DIR)/done

$(FIX_DIR)/inputs.sha256: $(ROUTE_DIR)/done FORCE
	$(call hash,$(ROUTE_DIR)/7_route.odb $(ROUTE_DIR)/7_route.spef flow/fix.tcl $(TIMED_TCL) $(SDC) \
		scripts/spef_scale.py,$(VCLK_PERIOD) $(STEP2_PERIOD) $(SPEF_SLOW_FACTOR) $(SPEF_FAST_FACTOR))

$(FIX_DIR)/done: $(FIX_DIR)/inputs.sha256
	@rm -f $@
	$(call spef_corners,$(ROUTE_DIR)/7_route.spef,$(@D))
	$(call timed,$(call STAGE_ENV,$(@D),$(ROUTE_DIR)) SPEF_SLOW=$(abspath $(@D))/start_slow.spef \
		SPEF_FAST=$(abspath $(@D))/start_fast.spef $(call PNR_RUN,flow/fix.tcl,$(@D)/fix.log))
	rm -f $(@D)/start_slow.spef $(@D)/start_fast.spef
	touch $@

# GDS of the routed layout, with the kit's cell and SRAM layouts in place of
# their abstracts
FINAL_DIR := $(FLOW)/final
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

.PHONY: gds check-route check-route-test

gds: $(FINAL_DIR)/rsmp.gds

$(FINAL_DIR)/inputs.sha256: $(FIX_DIR)/done FORCE
	$(call hash,$(FIX_DIR)/8_fix.def scripts/def2gds.py,$(SRAMS))

$(FINAL_DIR)/rsmp.gds: $(FINAL_DIR)/inputs.sha256
	@rm -f $@
	$(call timed,$(PYTHON) scripts/def2gds.py --def $(FIX_DIR)/8_fix.def --gds $@.new \
		$(foreach sram,$(SRAMS),--macro $(sram)) > $(@D)/gds.log 2>&1)
	mv $@.new $@

# Slack, router DRC, antennas and unrouted nets of the routed stage against
# signoff/pending, and the check's own test
check-route: $(FIX_DIR)/done
	$(PYTHON) scripts/check_route.py --stage $(FIX_DIR) --log fix.log --pending signoff/pending

check-route-test: $(FIX_DIR)/done
	$(PYTHON) scripts/check_route_test.py $(FIX_DIR) fix.log

# Scan chains of the stitched netlist, and the check's own test
check-scan: $(STITCH_DIR)/done
	$(PYTHON) scripts/check_scan.py $(STITCH_DIR)/4_stitch.v

check-scan-test: $(STITCH_DIR)/done
	$(PYTHON) scripts/check_scan_test.py $(STITCH_DIR)/4_stitch.v

# Current density of the supply grid from the IR check's segment currents,
# and the check's own test
IR_DIR ?= build/signoff/rsmp/ir
SIGNOFF_DEF ?= $(FIX_DIR)/8_fix.def
CURRENT_DIR := build/current

.PHONY: current-density current-density-s2 current-density-test outline

current-density:
	@mkdir -p $(CURRENT_DIR)
	$(PYTHON) scripts/current_density.py --ir $(IR_DIR) --def $(SIGNOFF_DEF) > $(CURRENT_DIR)/current_density.log 2>&1; \
		status=$$?; cat $(CURRENT_DIR)/current_density.log; exit $$status

# Stepping 2, from its own sign-off run
current-density-s2:
	@mkdir -p $(CURRENT_DIR)/s2
	$(PYTHON) scripts/current_density.py --ir build/signoff/rsmp_s2/ir --def $(FLOW)/eco_$(ROUND)/eco_$(ROUND).def \
		> $(CURRENT_DIR)/s2/current_density.log 2>&1; status=$$?; cat $(CURRENT_DIR)/s2/current_density.log; exit $$status

current-density-test:
	$(PYTHON) scripts/current_density_test.py --ir $(IR_DIR) --def $(SIGNOFF_DEF) --work $(CURRENT_DIR)/test

# Two GDS files record by record, dates aside (GDS_FIRST, GDS_SECOND), and
# the comparison's own test on small layouts
.PHONY: gds-records gds-records-test
gds-records:
	$(PYTHON) scripts/gds_records.py $(GDS_FIRST) $(GDS_SECOND)

gds-records-test:
	$(PYTHON) scripts/gds_records_test.py

# Die outline that the routed cell area needs at the target utilisation
outline: $(FIX_DIR)/done
	@mkdir -p $(CURRENT_DIR)
	$(PYTHON) scripts/outline.py --def $(FIX_DIR)/8_fix.def --settings flow/settings.tcl > $(CURRENT_DIR)/outline.log 2>&1; \
		status=$$?; cat $(CURRENT_DIR)/outline.log; exit $$status

# Idle standard-cell power against full load on the routed netlist and its
# parasitics, and the check's own test with every flop clock running while idle
POWER_DIR := build/power
# $(1): stem of the routed layout's netlist, DEF and SPEF
POWER_RUN_OF = POWER_SIM='$(POWER_SIM)' POWER_SIM_ACTIVITY='$(POWER_SIM_ACTIVITY)' OPENROAD=$(OPENROAD) \
	$(PYTHON) scripts/idle_power.py --netlist $(1).v --def $(1).def --spef $(1).spef
POWER_RUN = $(call POWER_RUN_OF,$(FIX_DIR)/8_fix)

.PHONY: idle-power idle-power-s2 idle-power-s2-test idle-power-test

idle-power: $(FIX_DIR)/done
	$(POWER_RUN) --out $(POWER_DIR)/route

# Stepping 2: the last ECO round's layout with the bench's vclk at its period
idle-power-s2: $(FLOW)/eco_$(ROUND)/done
	$(call POWER_RUN_OF,$(FLOW)/eco_$(ROUND)/eco_$(ROUND)) --period-ns $(STEP2_PERIOD) --out $(POWER_DIR)/s2

# Its period check's test: a simulation command that holds the bench at
# stepping 1's period, which the bench takes before the one asked for
idle-power-s2-test: $(FLOW)/eco_$(ROUND)/done
	! $(call POWER_RUN_OF,$(FLOW)/eco_$(ROUND)/eco_$(ROUND)) --period-ns $(STEP2_PERIOD) --out $(POWER_DIR)/s2_test \
		--sim '$(subst {plusargs},+period_ns=$(VCLK_PERIOD) {plusargs},$(POWER_SIM))'
	grep -q 'not the $(STEP2_PERIOD) ns asked for' $(POWER_DIR)/s2_test/idle_power.txt

idle-power-test: $(FIX_DIR)/done
	! $(POWER_RUN) --ungated-idle --out $(POWER_DIR)/ungated_idle
	grep -q '^idle_power: FAIL idle_in at' $(POWER_DIR)/ungated_idle/idle_power.txt

# Scan shift through every chain of the routed netlist, or of the stitched one
# before routing, and the bench's own test on a copy with two chain faults
SCAN_NETLIST ?= $(if $(wildcard $(FIX_DIR)/8_fix.v),$(FIX_DIR)/8_fix.v,$(STITCH_DIR)/4_stitch.v)
SCAN_ARGS = --netlist $(SCAN_NETLIST) --stitch-log $(STITCH_DIR)/stitch.log --simulator "$(SCAN_SIM)"

.PHONY: scan-shift scan-shift-test

scan-shift: $(STITCH_DIR)/done
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGS) --out build/scan/shift

scan-shift-test: $(STITCH_DIR)/done
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGS) --out build/scan/shift_test --faulty

# Floorplan and layer targets on the placed layout, and the check's own test
check-floorplan: $(PLACE_DIR)/done
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/3_place.def --settings flow/settings.tcl --pending signoff/pending \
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

# Tests of the model, the unit benches and the four-state check
UNIT_BENCHES := $(sort $(patsubst tb/unit/%.f,%,$(wildcard tb/unit/*_tb.f)))
TEST_DIR := build/test

test-model:
	$(PYTHON) -m pytest -q model

unit:
	@mkdir -p $(TEST_DIR)/unit
	@failed=0; for bench in $(UNIT_BENCHES); do \
		echo "unit $$bench"; \
		( $(call SIM_CHECK,-f tb/unit/$$bench.f,$$bench,1,$(TEST_DIR)/unit/$$bench.log,UNIT PASS) ) || { echo "FAILED $$bench"; failed=1; }; \
	done; exit $$failed

# No control output unknown after reset, on the RTL and on the synthesized
# netlist, and the check's own test on a copy whose output valid lacks a reset
XCHECK_BENCH := tb/xcheck/rsmp_xcheck_tb.sv

xcheck: $(SYNTH_DIR)/done
	@mkdir -p $(TEST_DIR)/xcheck
	$(call SIM_CHECK,$(RTL) $(XCHECK_BENCH),rsmp_xcheck_tb,1,$(TEST_DIR)/xcheck/rtl.log,XCHECK PASS)
	$(call SIM_CHECK,rtl/rsmp_pkg.sv $(SYNTH_DIR)/rsmp.v $(SIM_NETLIST_FLAGS) $(XCHECK_BENCH),rsmp_xcheck_tb,1,$(TEST_DIR)/xcheck/netlist.log,XCHECK PASS)

xcheck-test:
	@rm -rf $(TEST_DIR)/xcheck_bad && mkdir -p $(TEST_DIR)/xcheck_bad
	sed '/if (!rst_n) begin/,/end else begin/{/out_valid <= 1.b0;/d}' rtl/rsmp_out_slice.sv > $(TEST_DIR)/xcheck_bad/rsmp_out_slice.sv
	! cmp -s rtl/rsmp_out_slice.sv $(TEST_DIR)/xcheck_bad/rsmp_out_slice.sv
	! ( $(call SIM_CHECK,$(filter-out rtl/rsmp_out_slice.sv,$(RTL)) $(TEST_DIR)/xcheck_bad/rsmp_out_slice.sv $(XCHECK_BENCH),rsmp_xcheck_tb,1,$(TEST_DIR)/xcheck_bad/run.log,XCHECK PASS) )
	grep -q 'XCHECK FAIL' $(TEST_DIR)/xcheck_bad/run.log

# Sign-off checks of the sources; each --only run keeps its own folder
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/rsmp.toml

signoff-sources:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/sources

# Every result from committed files, for each revision: its layout to GDS and
# its hand-off views, the sign-off command's whole run, then the project's own
# checks. Each result is kept, and a target fails if any of them failed.
# make signoff builds every layout and view one stage at a time, then runs the
# two revisions' whole sign-off runs one after the other, with stepping 1's own
# checks beside stepping 2's run, then stepping 2's own checks. The two whole
# runs side by side took all 48 GB of the machine at their DRC and LVS, and
# the system stopped one of them (run 033).
SIGNOFF_JOBS ?= 8
SIGNOFF_S2_CONFIG := signoff/rsmp_s2.toml
OWN_CHECKS_S1 := check-floorplan check-scan scan-shift xcheck check-route equiv idle-power current-density outline \
	clock-corners
# ECO round 1 changes no cell on this layout, so the sign-off command's frozen
# check refuses to run and eco-unchanged stands in for it (signoff/pending)
OWN_CHECKS_S2 := eco-equiv eco-unchanged eco-unchanged-test idle-power-s2 current-density-s2 clock-corners-s2

# $(1): configuration, $(2): log name under build/signoff
# A run passes only on SIGNOFF PASS: the command exits 0 on SIGNOFF OPEN too (run 034).
signoff_whole = $(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) > build/signoff/$(2).log 2>&1 && grep -q '^SIGNOFF PASS' build/signoff/$(2).log

.PHONY: signoff signoff-s1 signoff-s2 layouts

layouts: gds eco views

signoff-s1: gds views-s1
	@mkdir -p build/signoff
	$(call signoff_whole,$(SIGNOFF_CONFIG),rsmp); status=$$?; tail -50 build/signoff/rsmp.log; \
		$(MAKE) -k $(OWN_CHECKS_S1) || status=1; \
		exit $$status

signoff-s2: eco views-s2
	@mkdir -p build/signoff
	$(call signoff_whole,$(SIGNOFF_S2_CONFIG),rsmp_s2); status=$$?; tail -50 build/signoff/rsmp_s2.log; \
		$(MAKE) -k $(OWN_CHECKS_S2) || status=1; \
		exit $$status

signoff:
	$(MAKE) layouts
	@mkdir -p build/signoff
	status=0; \
		$(call signoff_whole,$(SIGNOFF_CONFIG),rsmp) || status=1; tail -50 build/signoff/rsmp.log; \
		{ $(call signoff_whole,$(SIGNOFF_S2_CONFIG),rsmp_s2); } & s2=$$!; \
		$(MAKE) -k $(OWN_CHECKS_S1) > build/signoff/own_checks_s1.log 2>&1 || status=1; \
		cat build/signoff/own_checks_s1.log; \
		wait $$s2 || status=1; tail -50 build/signoff/rsmp_s2.log; \
		$(MAKE) -k $(OWN_CHECKS_S2) || status=1; \
		exit $$status

signoff-early: $(PLACE_DIR)/done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def --out build/signoff/early

# Equivalence of the last netlist of the flow, the routed one, with the RTL
equiv: $(FIX_DIR)/done
	EQUIV_STITCHED=1 $(call EQUIV_CHECK,$(FIX_DIR)/8_fix.v,$(SYNTH_DIR)/stages,build/eq/route)

ci: test-model unit xcheck xcheck-test signoff-sources place check-floorplan check-floorplan-test signoff-early \
	groute check-scan check-scan-test route fix check-route check-route-test equiv clock-corners clock-corners-test \
	gds-records-test

clean-flow:
	rm -rf $(FLOW)/1_synth $(FLOW)/2_floorplan $(FLOW)/3_place $(FLOW)/4_stitch $(FLOW)/5_cts $(FLOW)/6_groute $(FLOW)/7_route \
		$(FLOW)/8_fix $(FLOW)/final

# The README's pictures, made from the placed and the routed layout by flow/picture.tcl
doc/images/rsmp_route.png: $(FIX_DIR)/done flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(FIX_DIR)/8_fix.def) IMAGE=$(abspath $@) PICTURE_WIDTH=720 \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(FIX_DIR)/doc_picture.log 2>&1

# The global route's congestion over the routed tree's placement
doc/images/rsmp_congestion.png: $(GROUTE_DIR)/done flow/congestion_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(GROUTE_DIR)/6_groute.def) IMAGE=$(abspath $@) PICTURE_WIDTH=720 \
		REPORT=$(abspath $(GROUTE_DIR)/reports/congestion.rpt) \
		$(OPENROAD) -exit -no_init flow/congestion_picture.tcl > $(GROUTE_DIR)/doc_picture.log 2>&1

# The placed layout's picture
doc/images/rsmp_place.png: $(PLACE_DIR)/done flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(PLACE_DIR)/3_place.def) IMAGE=$(abspath $@) PICTURE_WIDTH=720 \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(PLACE_DIR)/doc_picture.log 2>&1
include flow/stepping2.mk
include flow/clock_corners.mk
