`verilator_config
// ----------------------------------------------------------------------------
// lint.vlt
// Lint waivers for the PDK memory models
// ----------------------------------------------------------------------------
lint_off -file "*/sg13g2_sram/verilog/*"
