# ------------------------------------------------------------------------------
# atvd.toml
# Sign-off configuration of the atvd block
# ------------------------------------------------------------------------------

include = "signoff/atvd.shared.toml"
design  = "design.json"
patience = 4

# Another build tree is judged with -D flow=DIR.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ------------------------------------------------------------------------------
# Unit benches for coverage and mutants
# ------------------------------------------------------------------------------

[[extra_bench]]
top   = "reset_ctrl_tb"
files = ["tests/unit/reset/reset_ctrl_tb.sv"]

[[extra_bench]]
top   = "tb_rate_trim"
files = ["tests/unit/trim/tb_rate_trim.sv"]

[[extra_bench]]
top   = "tb_trim_fifo"
files = ["tests/unit/trim/tb_trim_fifo.sv"]

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "iq_lms"
text   = ["default: begin"]
reason = "every named state has its own item, and no input leads the 5-bit state register to an unused code"
