# ==============================================================================
# ortalis_ihp.sdc  --  Ortalis-CAL constraints on IHP SG13G2 (ns, pF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Sign-off names the mode in SIGNOFF_MODE. Without it the flow reads the
# functional clocks and leaves scan_en and test_mode free, so that shift paths
# and the registers behind clock gates are timed and repaired too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "ortalis_ihp.sdc: unknown mode $mode"
}

set core_period [dict get {flow 5.464 func 5.464 shift 40.0} $mode]
set fab_period  [dict get {flow 20.0 func 20.0 shift 40.0} $mode]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]

set_clock_uncertainty -setup 0.165 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk fab_clk}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
if {$mode eq "func"} {
    # Functional mode: no shift, clock gates and reset synchronizers in use
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers not bypassed
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: scan multiplexers select SI, clock gates held open
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set fab_clock  [at_mean_arrival fab_clk]

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------
set adc_inputs   [get_ports {adc_coarse[*] adc_fine[*]}]
set adc_outputs  [get_ports {adc_skip adc_ref_sel[*]}]
set cal_outputs  [get_ports {cal_data[*] cal_fill cal_valid}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

if {$mode eq "shift"} {
    set adc_input_delay  [expr {0.3 * $core_period}]
    set adc_output_delay [expr {0.3 * $core_period}]
    set cal_output_delay [expr {0.3 * $core_period}]
} else {
    set adc_input_delay  2.2
    set adc_output_delay 2.45
    set cal_output_delay 2.7
}
set core_scan_delay [expr {0.3 * $core_period}]

set_input_delay  {*}$core_clock -max $adc_input_delay  $adc_inputs
set_input_delay  {*}$core_clock -min 0                 $adc_inputs
set_output_delay {*}$core_clock -max $adc_output_delay $adc_outputs
set_output_delay {*}$core_clock -min 0                 $adc_outputs
set_output_delay {*}$core_clock -max $cal_output_delay $cal_outputs
set_output_delay {*}$core_clock -min 0                 $cal_outputs

set_input_delay  {*}$core_clock -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_clock -min 0                $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_clock -min 0                $core_scan_out

# ------------------------------------------------------------------------------
# fab_clk interfaces
# ------------------------------------------------------------------------------
# cfg_out_ready feeds the next state of the cfg_out registers directly
# (valid/ready), so its budget covers that logic as well.
set cfg_inputs  [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]

if {$mode eq "shift"} {
    set cfg_delay [expr {0.3 * $fab_period}]
} else {
    set cfg_delay 10.0
}
set fab_scan_delay [expr {0.3 * $fab_period}]

set_input_delay  {*}$fab_clock -max $cfg_delay $cfg_inputs
set_input_delay  {*}$fab_clock -min 0          $cfg_inputs
set_output_delay {*}$fab_clock -max $cfg_delay $cfg_outputs
set_output_delay {*}$fab_clock -min 0          $cfg_outputs

set_input_delay  {*}$fab_clock -max $fab_scan_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$fab_clock -min 0               [get_ports {scan_in[7]}]
set_output_delay {*}$fab_clock -max $fab_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$fab_clock -min 0               [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# core_rst_n is asynchronous to both clocks and is synchronized on both edges
# in each domain (and passes the bypass mux in test mode). Bound it to one period
# of the capturing clock without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_max_delay $fab_period  -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks fab_clk]
# fab_rst_n is asynchronous and synchronized on both edges in the fabric domain.
set_max_delay $fab_period  -ignore_clock_latency -from [get_ports fab_rst_n]  -to [get_clocks fab_clk]
# An asynchronous reset pin has no hold relation to either clock, and its
# first synchronizer stage absorbs any arrival.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between core_clk and fab_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Single bits cross through two-stage
# synchronizers and the configuration command and read data are held stable by
# the four-phase handshake until the far side has taken them. Each crossing is
# bounded to one period of the capturing clock, without clock latency, so that
# held data settles before the synchronized request or acknowledge arrives.
set_max_delay $fab_period  -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]
# The asynchronous crossings above have no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The asynchronous crossings above have no hold relation between the clocks.
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]
