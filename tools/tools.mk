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

# Kit models that simulation needs beside the RTL: SRAMs with their cores and
# the clock-gate cell
KIT_REF = $(PDK_IHP)/libs.ref
KIT_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v +define+FUNCTIONAL

# Every simulation builds the RTL, and the bench, at the Makefile's lane count
SIM_DEFINES = +define+RSMP_LANES=$(LANES)

# $(1): file list or files, $(2): top, $(3): seed, $(4): log; passes on the word $(5) alone
SIM_CHECK = $(POPPY) sim $(SIM_DEFINES) $(1) $(KIT_MODELS) --top $(2) --seed $(3) > $(4) 2>&1; \
	status=$$?; tail -3 $(4); [ $$status -eq 0 ] && grep -q '$(5)' $(4)

# Netlist simulation without timing
SIM_NETLIST_FLAGS = -nospecify

# $(1): netlist, $(2): hints folder, $(3): work folder
EQUIV_CHECK = RSMP_LANES=$(LANES) PDK_IHP=$(PDK_IHP) tools/equiv.sh $(1) $(2) $(3) $(RTL)

# Scan shift bench on a stitched netlist, two threads for build and run;
# scripts/scan_shift.py adds the bench's file list at the end
SCAN_SIM = $(POPPY) sim $(SIM_DEFINES) $(SIM_NETLIST_FLAGS) $(KIT_MODELS) --threads 2 --build-threads 2 --top rsmp_scan_tb --seed 1 -f

# Netlist simulation for the idle-power check. scripts/idle_power.py fills in
# the fields in braces, and adds the activity options only to a run that ends
# at the close of a power window. Flops start from a random state, as on
# silicon. Started from X, the unused entries of every queue stay unknown
# through the full-load window, and so do a fifth of the nets.
POWER_SIM_THREADS ?= 4
POWER_SIM = $(POPPY) sim $(SIM_DEFINES) {files} $(KIT_MODELS) $(SIM_NETLIST_FLAGS) -initreg random:1 --top {top} --seed 1 \
	--threads $(POWER_SIM_THREADS) {plusargs}
POWER_SIM_ACTIVITY = --activity {activity} --activity-scope {scope} --activity-from {from_ps}
