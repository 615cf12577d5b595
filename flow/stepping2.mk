# Stepping 2: timing ECO rounds on the routed stepping-1 layout, their
# equivalence with the RTL, and the hand-off views of both revisions

.PHONY: eco eco-equiv views views-s1 views-s2

eco: $(FLOW)/eco_$(ROUND)/done

# Folder and file stem of the layout that round $(1) starts from
eco_previous = $(if $(filter 1,$(1)),$(FIX_DIR),$(FLOW)/eco_$(shell expr $(1) - 1))
eco_start = $(call eco_previous,$(1))/$(if $(filter 1,$(1)),8_fix,eco_$(shell expr $(1) - 1))

# Stepping-1 cells as the first round found them; every later round counts
# its changes against them too
eco_frozen_cells = $(if $(filter 1,$(1)),,$(abspath $(FLOW)/eco_1/frozen_cells.txt))

.SECONDEXPANSION:
.PRECIOUS: $(FLOW)/eco_%/inputs.sha256 $(FLOW)/eco_%/done

# A round: sizing, buffering and hold repair at the stepping-2 period, the
# changed nets routed again, then its GDS
$(FLOW)/eco_%/inputs.sha256: $$(call eco_previous,$$*)/done FORCE
	$(call hash,$(call eco_start,$*).odb $(call eco_start,$*).spef flow/eco_round.tcl $(TIMED_TCL) $(SDC) \
		scripts/def2gds.py scripts/spef_scale.py,$(STEP2_PERIOD) $(SRAMS) $(SPEF_SLOW_FACTOR) $(SPEF_FAST_FACTOR))

$(FLOW)/eco_%/done: $(FLOW)/eco_%/inputs.sha256
	@rm -f $@
	$(call spef_corners,$(call eco_start,$*).spef,$(@D))
	$(call timed,$(call STAGE_ENV,$(@D),$(call eco_previous,$*)) VCLK_PERIOD=$(STEP2_PERIOD) \
		PREVIOUS_DB=$(abspath $(call eco_start,$*).odb) \
		SPEF_SLOW=$(abspath $(@D))/start_slow.spef SPEF_FAST=$(abspath $(@D))/start_fast.spef \
		FROZEN_CELLS=$(call eco_frozen_cells,$*) $(call PNR_RUN,flow/eco_round.tcl,$(@D)/eco.log))
	rm -f $(@D)/start_slow.spef $(@D)/start_fast.spef
	$(PYTHON) scripts/def2gds.py --def $(@D)/eco_$*.def --gds $(@D)/eco_$*.gds.new \
		$(foreach sram,$(SRAMS),--macro $(sram)) > $(@D)/gds.log 2>&1
	mv $(@D)/eco_$*.gds.new $(@D)/eco_$*.gds
	touch $@

# The round's routed netlist against the RTL, as for stepping 1
eco-equiv: $(FLOW)/eco_$(ROUND)/done
	EQUIV_STITCHED=1 $(call EQUIV_CHECK,$(FLOW)/eco_$(ROUND)/eco_$(ROUND).v,$(SYNTH_DIR)/stages,build/eq/eco_$(ROUND))

# Hand-off views: s1 is the signed-off stepping-1 layout, s2 the layout of
# round $(ROUND). Each corner's timing view is written in a run of its own.
VIEWS := build/views
VIEW_CORNERS := slow typ fast

view_layout_s1 = $(FIX_DIR)/8_fix
view_gds_s1 = $(FINAL_DIR)/rsmp.gds
view_ready_s1 = $(FIX_DIR)/done $(FINAL_DIR)/rsmp.gds
view_period_s1 = $(VCLK_PERIOD)
view_layout_s2 = $(FLOW)/eco_$(ROUND)/eco_$(ROUND)
view_gds_s2 = $(view_layout_s2).gds
view_ready_s2 = $(FLOW)/eco_$(ROUND)/done
view_period_s2 = $(STEP2_PERIOD)

# $(1): step, $(2): log name; the corner comes from the shell
view_run = VIEW_STEP=$(1) VIEW_DB=$(abspath $(view_layout_$*).odb) STAGE_DIR=$(abspath $(@D)) \
	VCLK_PERIOD=$(view_period_$*) SIGNOFF_MODE=func $(call PNR_RUN,flow/views.tcl,$(@D)/logs/$(2).log)

views: views-s1 views-s2
views-s1: $(VIEWS)/s1/done
views-s2: $(VIEWS)/s2/done

.PRECIOUS: $(VIEWS)/%/inputs.sha256

$(VIEWS)/%/inputs.sha256: $$(view_ready_$$*) FORCE
	$(call hash,$(view_layout_$*).odb $(view_layout_$*).v $(view_gds_$*) flow/views.tcl flow/settings.tcl \
		scripts/views_sdc.py $(SDC),$(view_period_$*) $(VIEW_CORNERS))

$(VIEWS)/%/done: $(VIEWS)/%/inputs.sha256
	@rm -f $@
	@mkdir -p $(@D)/logs
	cp $(view_gds_$*) $(@D)/rsmp.gds
	cp $(view_layout_$*).v $(@D)/rsmp.v
	$(call view_run,extract,extract)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(call view_run,constraints,constraints_$$corner) && \
		$(PYTHON) scripts/views_sdc.py --sdc $(@D)/logs/raw_$$corner.sdc --arrivals $(@D)/logs/arrivals_$$corner.txt \
			--corner $$corner --out $(@D)/rsmp_$$corner.sdc && \
		VIEW_CORNER=$$corner $(call view_run,liberty,liberty_$$corner) || exit 1; \
	done
	touch $@

# Stand-in for the sign-off command's frozen check, which refuses to compare a
# layout with a start of the same content. A round that changes nothing
# leaves its DEF equal to stepping 1's byte for byte, and then every frozen
# item holds and no instance changed. Any other round is for that check alone.
ECO_DEF ?= $(FLOW)/eco_$(ROUND)/eco_$(ROUND).def

.PHONY: eco-unchanged eco-unchanged-test

eco-unchanged: $(FLOW)/eco_$(ROUND)/done
	cmp $(FIX_DIR)/8_fix.def $(ECO_DEF)
	grep -Eq '^changed_pct +0\.000 +0\.000$$' $(FLOW)/eco_$(ROUND)/record.txt
	@echo "ECO UNCHANGED PASS: $(ECO_DEF) equals $(FIX_DIR)/8_fix.def, and the round's record counts no change"

# Its test: one cell moved by a site in a copy of the round's DEF
eco-unchanged-test: $(FLOW)/eco_$(ROUND)/done
	@mkdir -p build/eco_unchanged_test
	awk '!done && match($$0, / \+ PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 12, RLENGTH - 13); \
		$$0 = substr($$0, 1, RSTART + 11) (x + 480) substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
		$(FLOW)/eco_$(ROUND)/eco_$(ROUND).def > build/eco_unchanged_test/moved.def
	! $(MAKE) --no-print-directory eco-unchanged ECO_DEF=build/eco_unchanged_test/moved.def
