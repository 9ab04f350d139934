// ----------------------------------------------------------------------------
// lint.vlt
// Lint waiver for the clock-gate simulation model
// ----------------------------------------------------------------------------
`verilator_config

// The model stands in for rtl/clock_gate.sv and keeps its module name
lint_off -rule DECLFILENAME -file "*/clock_gate_model.sv"
