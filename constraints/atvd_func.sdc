# ------------------------------------------------------------------------------
# atvd_func.sdc
# Functional-mode constraints of the atvd block
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================
create_clock -name clk_dsp -period 8.695  [get_ports clk_dsp]
create_clock -name clk_adc -period 18.518 [get_ports clk_adc]
create_clock -name clk_vid -period 37.037 [get_ports clk_vid]
create_clock -name clk_aud -period 81.380 [get_ports clk_aud]

set_clock_uncertainty -setup 0.261 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.556 [get_clocks clk_adc]
set_clock_uncertainty -setup 1.112 [get_clocks clk_vid]
set_clock_uncertainty -setup 2.442 [get_clocks clk_aud]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================
# Functional mode holds scan off and every reset synchronizer in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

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
# clk_adc: ADC port
# ==============================================================================
set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_valid adc_ovr}]
set_input_delay {*}[at_mean_arrival clk_adc] -max 8.3 $adc_inputs
set_input_delay {*}[at_mean_arrival clk_adc] -min 0.0 $adc_inputs

# ==============================================================================
# clk_dsp: AGC port
# ==============================================================================
set agc_outputs [get_ports {agc_gain[*] agc_strobe}]
set_output_delay {*}[at_mean_arrival clk_dsp] -max 4.3 $agc_outputs
set_output_delay {*}[at_mean_arrival clk_dsp] -min 0.0 $agc_outputs

# ==============================================================================
# clk_vid: CVBS port
# ==============================================================================
set cvbs_outputs [get_ports {cvbs_data[*] cvbs_valid cvbs_sync}]
set_output_delay {*}[at_mean_arrival clk_vid] -max 14.8 $cvbs_outputs
set_output_delay {*}[at_mean_arrival clk_vid] -min 0.0  $cvbs_outputs

# ==============================================================================
# clk_aud: audio port
# ==============================================================================
set audio_outputs [get_ports {aud_ch1[*] aud_ch2[*] aud_strobe}]
set_output_delay {*}[at_mean_arrival clk_aud] -max 40.7 $audio_outputs
set_output_delay {*}[at_mean_arrival clk_aud] -min 0.0  $audio_outputs

# ==============================================================================
# Register port
# ==============================================================================
# Address, write data and direction are held stable from before reg_req
# rises, and the capture edge follows the request synchronizer, at least two
# clk_dsp periods later. They are bounded to those two periods, without hold.
set register_bundle [get_ports {reg_addr[*] reg_wdata[*] reg_write}]
set_max_delay 17.39 -ignore_clock_latency -from $register_bundle
set_false_path -hold -from $register_bundle

# The request enters a two-stage synchronizer, and one clk_dsp period bounds
# the wire to its first stage.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports reg_req]
set_false_path -hold -from [get_ports reg_req]

# Read data is stable one clk_dsp cycle before reg_ack rises, so both are
# bounded to one clk_dsp period from their registers, without hold.
set register_answer [get_ports {reg_rdata[*] reg_ack}]
set_max_delay 8.695 -ignore_clock_latency -to $register_answer
set_false_path -hold -to $register_answer

# ==============================================================================
# Chip reset and clock-valid flags
# ==============================================================================
# Each flag asserts its domain's reset asynchronously and is released through
# that domain's synchronizer. One clk_dsp period bounds the wire to the first
# stage, without hold.
set asynchronous_controls [get_ports {rst_n valid_clk_adc valid_clk_vid valid_clk_aud}]
set_max_delay 8.695 -ignore_clock_latency -from $asynchronous_controls
set_false_path -hold -from $asynchronous_controls

# ==============================================================================
# Clock-domain crossings
# ==============================================================================
# FIFO pointers cross in Gray code and every other crossing through a
# synchronizer. One clk_dsp period, the shortest of each pair, bounds every
# crossing so that two Gray codes never overlap at the first stage. Hold is
# meaningless between unrelated clocks.
foreach stoppable {clk_adc clk_vid clk_aud} {
    set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks $stoppable]
    set_max_delay 8.695 -ignore_clock_latency -from [get_clocks $stoppable] -to [get_clocks clk_dsp]
    set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks $stoppable]
    set_false_path -hold -from [get_clocks $stoppable] -to [get_clocks clk_dsp]
}
