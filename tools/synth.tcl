# RSMP synthesis with gatesyn; settings come from tools/tools.mk through env

set out $::env(SYNTH_OUT)
set pdk $::env(PDK_IHP)

# Libraries, slow corner, macros last
read_liberty $pdk/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $pdk/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Flops with a complement output have no single-output scan twin, so only
# the Q-only flops are mapped. Latches and the holder cell serve no function here.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold}
set_thread_count $::env(SYNTH_THREADS)

# Registers stay as written, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf gates on register enables
set_clock_gating -cells sg13g2_slgcp_1

read_slang -top rsmp -D RSMP_LANES=$::env(RSMP_LANES) {*}$::env(SYNTH_FILES)
link_design rsmp

set VCLK_PERIOD $::env(VCLK_PERIOD)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/rsmp.v
