# ------------------------------------------------------------------------------
# cells.tcl
# Quick cell count of one video unit
# ------------------------------------------------------------------------------
# yosys -c tests/unit/video/cells.tcl, with TOP, NYQ_TAPS and REPORT set

yosys -import

set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set top     $::env(TOP)
set taps    $::env(NYQ_TAPS)
set sources {
  rtl/atvd_pkg.sv rtl/video_tables_pkg.sv rtl/product_pair.sv rtl/window_mean.sv rtl/clock_gate.sv
  rtl/cmixer.sv rtl/nco.sv rtl/phase_detect.sv rtl/freq_detect.sv rtl/pi_filter.sv rtl/carrier_loop.sv
  rtl/nyquist_filter.sv rtl/if_agc.sv rtl/synctip_clamp.sv rtl/interp2.sv
}

read_liberty -lib $liberty
if {$top eq "nyquist_filter"} {
  read_slang -G NYQ_TAPS=$taps --top $top {*}$sources
} else {
  read_slang --top $top {*}$sources
}
synth -top $top -flatten
dfflibmap -liberty $liberty
abc -liberty $liberty
opt_clean
tee -o $::env(REPORT) stat -liberty $liberty
