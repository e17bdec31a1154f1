# MODE
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "iqc_top.sdc: unknown mode $mode"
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
    set core_period 10000.0
} else {
    set core_period $func_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# REGISTER CLOCK
set reg_period 10000.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# CLOCK CROSSINGS
# The register port crosses by a four-phase handshake through two-flop
# synchronizers, with address, data and read data held while the request or
# acknowledge crosses. Each crossing is bounded to one core period and has no
# hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# B0 and the 1.2 GHz grade carry the power-up fix (POWERUP_FIX = 1), in which
# the request into the core is the port's request register ANDed with
# csr_req. The requester changes csr_req only while that register is low,
# which the port asserts in simulation, so csr_req never decides the value
# that crosses. Its path keeps a bound of one reg_clk period, since its input
# delay alone is longer than a core period.
set powerup_fix 0
if {[info exists ::POWERUP_FIX]} {
    set powerup_fix $::POWERUP_FIX
} elseif {[info exists ::env(POWERUP_FIX)]} {
    set powerup_fix $::env(POWERUP_FIX)
}
if {$powerup_fix} {
    set_max_delay $reg_period -ignore_clock_latency -from [get_ports csr_req] -to [get_clocks core_clk]
}

# DERATES
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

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

# Flat analysis of the whole chip names the registers that the top's own
# sign-off counted from, because the partitions' registers would otherwise
# move the mean.
foreach clock {core_clk reg_clk} {
    if {[info exists ::port_reference($clock)]} {
        set outside($clock) [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
    } else {
        set outside($clock) [at_mean_arrival $clock]
    }
}
set core_outside $outside(core_clk)
set reg_outside $outside(reg_clk)

# Shift mode gives every port half the period of its clock.
set sample_input_max 360
set sample_output_max 400
set register_budget 5000
set core_scan_budget [expr {0.5 * $core_period}]
set reg_scan_budget [expr {0.5 * $reg_period}]
if {$mode eq "shift"} {
    set sample_input_max $core_scan_budget
    set sample_output_max $core_scan_budget
}

set sample_inputs [get_ports {rx_data[*] rx_valid[*] timing_pkt_detect timing_ltf_start}]
set_input_delay {*}$core_outside -max $sample_input_max $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

set sample_outputs [get_ports {corrected_data[*] corrected_valid[*]}]
set_output_delay {*}$core_outside -max $sample_output_max $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg_outside -max $register_budget $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs

set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg_outside -max $register_budget $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 17 run on core_clk and chain 18 on reg_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[18]}]

# TEST PINS IN THE FLOW
# The layout flow leaves scan_en and scan_mode free, so that the scan links keep
# their timing arcs and get hold repair at the functional clock. Both pins
# switch only between load and capture, so they get the shift mode's 5 ns
# rather than one core cycle, through a multicycle of six core periods.
if {$mode eq "flow"} {
    set test_inputs [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core_outside -max 0 $test_inputs
    set_input_delay {*}$core_outside -min 0 $test_inputs
    set_multicycle_path -setup 6 -from $test_inputs
    set_multicycle_path -hold 5 -from $test_inputs

    # The register port's flops take the test pins on reg_clk, which is chain
    # 18's shift clock. The core clock's bound on crossings would hold them to
    # one core period, so the flow leaves them untimed, as sign-off holds them
    # constant in both modes.
    set_false_path -from $test_inputs -to [get_clocks reg_clk]
}

# RESETS
# Both resets are asynchronous and synchronized on release in their own domain,
# so each is bounded to one period of its clock and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
