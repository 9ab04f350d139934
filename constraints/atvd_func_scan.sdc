# ------------------------------------------------------------------------------
# atvd_func_scan.sdc
# Functional-mode constraints of the scan ports
# ------------------------------------------------------------------------------

# Read after atvd_func.sdc. The flow reads only that file, so that the shift
# paths keep their hold repair with scan_en free.
source /opt/signoff/sdc.tcl

# ==============================================================================
# Scan chains
# ==============================================================================
# In functional mode the tester holds scan_in and leaves scan_out unread, and
# scan_en at 0 keeps every scan flop on its functional input. Each port still
# gets a budget of a quarter of its domain's period, the share that scan
# mode gives (10 ns of 40), so that the path from a chain's last flop to its
# scan_out is timed.
foreach {domain period inputs outputs} {
    dsp 8.695  {scan_in_dsp[*]} {scan_out_dsp[*]}
    adc 18.518 scan_in_adc      scan_out_adc
    vid 37.037 scan_in_vid      scan_out_vid
    aud 81.380 scan_in_aud      scan_out_aud
} {
    set budget [expr {$period / 4}]
    set_input_delay  {*}[at_mean_arrival clk_$domain] -max $budget [get_ports $inputs]
    set_input_delay  {*}[at_mean_arrival clk_$domain] -min 0.0     [get_ports $inputs]
    set_output_delay {*}[at_mean_arrival clk_$domain] -max $budget [get_ports $outputs]
    set_output_delay {*}[at_mean_arrival clk_$domain] -min 0.0     [get_ports $outputs]
}
