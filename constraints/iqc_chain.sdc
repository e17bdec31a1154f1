# MODE
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "iqc_chain.sdc: unknown mode $mode"
}

# CORE CLOCK
# The 1.2 GHz grade gives its functional period through CORE_PERIOD.
set func_period 892.9
if {[info exists ::CORE_PERIOD]} {
    set func_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set func_period $::env(CORE_PERIOD)
}
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period $func_period
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAM macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# TEST MODE
# Functional mode runs with the scan chains and the reset bypass off, as the interface requires.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Shift mode holds scan enable and the reset bypass on for the whole load and unload.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.5 * $period}]

set sample_inputs [get_ports {rx_data[*] rx_valid}]
set command_inputs [get_ports {seq_stf_start seq_ltf_start seq_abort}]
set mask_inputs [get_ports {avoid_mask[*]}]
set config_inputs [get_ports {cfg_det_threshold[*] cfg_override_value[*] cfg_override_en}]
set scan_inputs [get_ports {scan_in[*]}]
if {$mode eq "flow"} {
    lappend scan_inputs {*}[get_ports {scan_en scan_mode}]
}
foreach inputs [list $sample_inputs $command_inputs $mask_inputs $config_inputs $scan_inputs] {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
}

set sample_outputs [get_ports {corrected_data[*] corrected_valid}]
set peak_outputs [get_ports {peak_map[*] peak_any}]
set status_outputs [get_ports {status_estimate[*] status_tones[*] status_done status_no_tone status_gain_range}]
set scan_outputs [get_ports {scan_out[*]}]
foreach outputs [list $sample_outputs $peak_outputs $status_outputs $scan_outputs] {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# RESET
# The top's reset is synchronized again inside, so it is bounded to one period and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
