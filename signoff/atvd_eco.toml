# ------------------------------------------------------------------------------
# atvd_eco.toml
# Sign-off configuration of atvd release 1.1
# ------------------------------------------------------------------------------

# The lock binds the locked limits to a configuration by its name, so
# release 1.1 keeps the block's name.
include  = "signoff/atvd.shared.toml"
name     = "atvd"
design   = "build/eco/design.json"
patience = 4

# The 1.0 database is judged from another build tree with -D base=DIR.
[vars]
flow   = "build/eco/flow"
source = "build/eco/src"
base   = "build/v1.0/build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the estimator change replaces about a tenth of the cells, so 1.1 is placed and routed again from its RTL on the 1.0 floorplan; the ports, their pins and order, and the die and core stay those of the signed-off 1.0 layout"

# ------------------------------------------------------------------------------
# Unit benches for coverage and mutants
# ------------------------------------------------------------------------------

[[extra_bench]]
top   = "reset_ctrl_tb"
files = ["$source/tests/unit/reset/reset_ctrl_tb.sv"]

[[extra_bench]]
top   = "tb_rate_trim"
files = ["$source/tests/unit/trim/tb_rate_trim.sv"]

[[extra_bench]]
top   = "tb_trim_fifo"
files = ["$source/tests/unit/trim/tb_trim_fifo.sv"]

[[extra_bench]]
top      = "tb_lms_corners"
files    = ["$source/tests/unit/frontend/tb_lms_corners.sv"]
plusargs = ["+cases=build/eco/src/tests/cases"]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "iq_lms"
text   = ["default: begin"]
reason = "every one of the 40 named states has its own item, and no input leads the 6-bit state register to one of its 24 unused codes"
