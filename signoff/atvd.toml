# ------------------------------------------------------------------------------
# atvd.toml
# Sign-off configuration of the atvd block
# ------------------------------------------------------------------------------

include  = "signoff/atvd.shared.toml"
design   = "design.json"
patience = 4

# Another build tree is judged with -D flow=DIR, and the 1.0 database from
# another one with -D base=DIR.
[vars]
flow = "build/flow"
base = "build/v1.0/build/flow"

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
reason = "the layout is placed and routed from its RTL on the 1.0 floorplan, so the ports, their pins and order, and the die and core stay those of the signed-off 1.0 layout, which release 1.1 kept as well"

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

[[extra_bench]]
top   = "tb_lms_corners"
files = ["tests/unit/frontend/tb_lms_corners.sv"]

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "iq_lms"
text   = ["default: begin"]
reason = "every one of the 40 named states has its own item, and no input leads the 6-bit state register to one of its 24 unused codes"
