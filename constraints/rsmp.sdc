# RSMP constraints: the flow's own mode, and func and shift for sign-off

# Mode and periods
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

set vclk_period 6.734
if {[info exists ::env(VCLK_PERIOD)]} { set vclk_period $::env(VCLK_PERIOD) }
if {[info exists ::VCLK_PERIOD]} { set vclk_period $::VCLK_PERIOD }
set pclk_period 20.0

if {$mode eq "shift"} {
    set vclk_period 40.0
    set pclk_period 40.0
}

# Clocks
create_clock -name vclk -period $vclk_period [get_ports vclk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The flow leaves scan_en and test_mode free so that shift paths are timed and
# get hold repair. Sign-off holds them to the mode under test.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {fs_wr_valid fs_wr_data* fs_wr_addr* fs_wr_last fs_rd_ready}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

proc port_budget {clock share inputs outputs} {
    set outside [at_mean_arrival $clock]
    set delay [expr {[get_property [get_clocks $clock] period] * $share / 100.0}]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay [get_ports $inputs]
        set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}

# Video in, the input formatter abuts
port_budget vclk 40 {vin_tvalid* vin_tdata* vin_tlast* vin_tuser*} {vin_tready*}

# Positions, both passes
port_budget vclk 45 {pos1_valid* pos1_data* pos2_valid* pos2_data*} \
    {pos1_ready* pos1_restart pos2_ready* pos2_restart}

# Frame store, the memory controller sits across the die
port_budget vclk 55 {fs_wr_ready fs_rd_valid fs_rd_data* fs_rd_addr* fs_rd_last} \
    {fs_wr_valid fs_wr_data* fs_wr_addr* fs_wr_last fs_rd_ready}

# Video out, the keyer
port_budget vclk 45 {vout_tready*} {vout_tvalid* vout_tdata* vout_tlast* vout_tuser*}

# APB registers
port_budget pclk 50 {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} \
    {apb_prdata* apb_pready apb_pslverr irq}

# Scan ports, chains 0 to 14 on vclk and chain 15 on pclk
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
port_budget vclk 20 $scan_inputs $scan_outputs
port_budget pclk 20 [list "scan_in\[15\]"] [list "scan_out\[15\]"]

# Crossings
# Each bound runs from the sending register to the data pin of the receiving
# one, so that scan paths through the same flops keep their normal checks.
set cfg_to [get_pins {u_cfg_cdc.v_cfg_q*/D u_cfg_cdc.v_error_clear*/D}]
set stat_to [get_pins u_cfg_cdc.p_stat_q*/D]

# The configuration snapshot, with the error clears that travel in it, is held
# steady by the handshake while the vclk side captures it, so only its skew
# against the request needs a bound.
set_max_delay 6.0 -ignore_clock_latency -from [get_cells u_cfg_cdc.p_cfg_q*] -to $cfg_to
# Unrelated clocks, so hold has no meaning on this crossing.
set_false_path -hold -from [get_cells u_cfg_cdc.p_cfg_q*] -to $cfg_to

# The status snapshot is held steady in the same way on its way into pclk.
set_max_delay 6.0 -ignore_clock_latency -from [get_cells u_cfg_cdc.v_stat_q*] -to $stat_to
# Unrelated clocks, so hold has no meaning on this crossing.
set_false_path -hold -from [get_cells u_cfg_cdc.v_stat_q*] -to $stat_to

# Request and acknowledge enter the other domain through a two-flop
# synchroniser, whose first stage may go metastable by design.
set req_to [get_pins u_cfg_cdc.u_req_sync.sync_q1*/D]
set ack_to [get_pins u_cfg_cdc.u_ack_sync.sync_q1*/D]

# The request from pclk only needs its wire bounded into the first stage.
set_max_delay 6.0 -ignore_clock_latency -from [get_cells u_cfg_cdc.p_req*] -to $req_to
# The first stage samples an unrelated clock, so hold has no meaning.
set_false_path -hold -from [get_cells u_cfg_cdc.p_req*] -to $req_to

# The acknowledge from vclk, likewise.
set_max_delay 6.0 -ignore_clock_latency -from [get_cells u_cfg_cdc.v_ack*] -to $ack_to
# The first stage samples an unrelated clock, so hold has no meaning.
set_false_path -hold -from [get_cells u_cfg_cdc.v_ack*] -to $ack_to

# Resets
if {$mode eq "shift"} {
    # With test_mode at 1 the synchronisers are bypassed and each reset port
    # drives its domain's reset pins directly. The tester drives both ports on
    # the test clock like every other input, so here they take the shift
    # budget of a clocked input: recovery and removal are both checked.
    port_budget vclk 20 {vrst_n} {}
    port_budget pclk 20 {prst_n} {}
} elseif {$mode eq "func"} {
    # Both resets are asserted asynchronously and released through their own
    # synchronisers, so they need a bound on the wire and no clocked budget.
    set_max_delay 6.0 -ignore_clock_latency -from [get_ports {vrst_n prst_n}]
    # Assertion is asynchronous, so hold has no meaning at the reset pins.
    set_false_path -hold -from [get_ports {vrst_n prst_n}]
} else {
    # The flow's own mode bounds the wire as the functional mode does, and
    # keeps the shift mode's removal check at the synchronisers, which the
    # ports reach directly in both modes, so that hold repair covers it.
    set_max_delay 6.0 -ignore_clock_latency -from [get_ports {vrst_n prst_n}]
    set_input_delay {*}[at_mean_arrival vclk] 0.0 [get_ports vrst_n]
    set_input_delay {*}[at_mean_arrival pclk] 0.0 [get_ports prst_n]
}

# Test controls, in the flow's own mode only. Sign-off holds both by case
# analysis, where these bounds would match no path.
if {$mode eq "flow"} {
    # test_mode only bypasses the 22 reset synchronisers and is static for a
    # whole test, so the flow times functional resets with it at 0 and leaves
    # the bypass to the shift mode's own check.
    set_case_analysis 0 [get_ports test_mode]

    # scan_en reaches flops of both clocks and settles in the dead cycles
    # between shift and capture, so it too gets a bound on its tree.
    set_max_delay 6.0 -ignore_clock_latency -from [get_ports scan_en]
    # It changes only while the clocks are stopped, so hold has no meaning.
    set_false_path -hold -from [get_ports scan_en]
}
