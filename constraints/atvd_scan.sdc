# ------------------------------------------------------------------------------
# atvd_scan.sdc
# Scan-shift constraints of the atvd block
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================
# The 25 MHz tester clock drives all four clock pins, under their own names.
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]
create_clock -name clk_vid -period 40.0 [get_ports clk_vid]
create_clock -name clk_aud -period 40.0 [get_ports clk_aud]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================
# Scan mode bypasses every reset synchronizer and holds the memories idle.
set_case_analysis 1 [get_ports test_mode]
# Scan mode shifts, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ==============================================================================
# Drivers, loads and derates
# ==============================================================================
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ==============================================================================
# Scan chains
# ==============================================================================
foreach {domain inputs outputs} {
    dsp {scan_in_dsp[*]} {scan_out_dsp[*]}
    adc scan_in_adc      scan_out_adc
    vid scan_in_vid      scan_out_vid
    aud scan_in_aud      scan_out_aud
} {
    set_input_delay  {*}[at_mean_arrival clk_$domain] -max 10.0 [get_ports $inputs]
    set_input_delay  {*}[at_mean_arrival clk_$domain] -min 0.0  [get_ports $inputs]
    set_output_delay {*}[at_mean_arrival clk_$domain] -max 10.0 [get_ports $outputs]
    set_output_delay {*}[at_mean_arrival clk_$domain] -min 0.0  [get_ports $outputs]
}

# ==============================================================================
# Chip reset
# ==============================================================================
# With test_mode set, rst_n drives every reset tree directly, past the
# synchronizers. One clk_dsp period bounds it to every reset pin, as the
# regional copies must release within one period, without hold.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ==============================================================================
# Functional ports
# ==============================================================================
# In scan shift the functional data ports carry nothing that is captured or
# compared, and they have no budget in this mode. They are bounded like the
# asynchronous inputs, by one clk_dsp period to or from their registers,
# without hold.
set functional_inputs  [get_ports {adc_i[*] adc_q[*] adc_valid adc_ovr}]
set functional_outputs [get_ports {agc_gain[*] agc_strobe cvbs_data[*] cvbs_valid cvbs_sync aud_ch1[*] aud_ch2[*] aud_strobe}]
set_max_delay 8.695 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 8.695 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# ==============================================================================
# Register port
# ==============================================================================
# The register port keeps its functional bounds in scan mode, because the
# tester gives it no budget of its own. Address, write data and direction are
# bundled with reg_req and captured at least two clk_dsp periods after it
# rises, without hold.
set register_bundle [get_ports {reg_addr[*] reg_wdata[*] reg_write}]
set_max_delay 17.39 -ignore_clock_latency -from $register_bundle
set_false_path -hold -from $register_bundle

# The request enters a two-stage synchronizer, and one clk_dsp period bounds
# the wire to its first stage, without hold.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports reg_req]
set_false_path -hold -from [get_ports reg_req]

# Read data is stable one clk_dsp cycle before reg_ack rises, so both are
# bounded to one clk_dsp period from their registers, without hold.
set register_answer [get_ports {reg_rdata[*] reg_ack}]
set_max_delay 8.695 -ignore_clock_latency -to $register_answer
set_false_path -hold -to $register_answer

# ==============================================================================
# Clock-valid flags
# ==============================================================================
# A valid flag still clears the first stages of its synchronizer, whose output
# test_mode bypasses. The wire keeps its functional bound, without hold.
set valid_flags [get_ports {valid_clk_adc valid_clk_vid valid_clk_aud}]
set_max_delay 8.695 -ignore_clock_latency -from $valid_flags
set_false_path -hold -from $valid_flags

# ==============================================================================
# Clock-domain crossings
# ==============================================================================
# Chains stay within one domain, so no shift path crosses. The functional
# crossings keep their bound of one clk_dsp period, without hold.
foreach stoppable {clk_adc clk_vid clk_aud} {
    set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks $stoppable]
    set_max_delay 8.695 -ignore_clock_latency -from [get_clocks $stoppable] -to [get_clocks clk_dsp]
    set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks $stoppable]
    set_false_path -hold -from [get_clocks $stoppable] -to [get_clocks clk_dsp]
}
