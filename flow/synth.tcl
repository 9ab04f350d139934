# ------------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of the atvd block
# ------------------------------------------------------------------------------
yosys -import
source [file dirname [info script]]/atvd/setup.tcl

set rtl_files  $::env(FLOW_RTL)
set netlist    $::env(FLOW_NETLIST)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# ==============================================================================
# Read
# ==============================================================================
# Cells and SRAMs come in as black boxes, so the wrappers bind to their
# Liberty pins and no behavioral model is read.
read_liberty -lib -overwrite $cell_lib(slow)
read_liberty -lib -overwrite {*}$sram_lib(slow)

set parameter_args {}
foreach parameter [split [string trim $::env(FLOW_PARAMS)]] {
    lappend parameter_args -G $parameter
}
read_slang --top $design --ignore-assertions {*}$parameter_args {*}$rtl_files
hierarchy -check -top $design

# Register arrays become flops word by word before synthesis can merge their
# words into one wide register, so every flop keeps its element's RTL name.
yosys proc
memory_map

# The phase detector's level register holds a bit position that its shifter
# reads as a number. Recoded one-hot, its flops keep the register's name with
# another meaning, and the rtl check pairs them wrongly, so the register keeps
# its binary code.
set level_register w:u_carrier_loop.u_phase_detect.level_bit
select -assert-count 1 $level_register
setattr -set fsm_encoding {"none"} $level_register

# Bit 7 of the resampler's delay-line address has no reset and is only ever
# loaded with 1, so synthesis would put a constant in its place. The SRAM
# reads it only in cycles that load it, but the rtl check compares from
# arbitrary start states and then finds no partner for it. A power-up value
# of 0 on that bit, one of the values that the RTL's X allows, keeps the flop.
set address_register w:u_sound.u_resampler.ram_address
select -assert-count 1 $address_register
setattr -set init 8'b0xxxxxxx $address_register

# ==============================================================================
# Generic synthesis
# ==============================================================================
synth -top $design -flatten -booth \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops take the names of the registers they drive, bit by bit, so that the
# equivalence check and the constraints find them.
splitnets
yosys rename -wire t:\$_*DFF* t:\$_DLATCH*
opt_clean -purge

# ==============================================================================
# Mapping
# ==============================================================================
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# ABC's area script under a delay target, without its buffering step: the
# buffers would double the netlist's cell count, and the resizer replaces
# them after placement in any case.
set abc_dir [file dirname $netlist]
set abc_script $abc_dir/abc_area.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle
set abc_constraints $abc_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $synth_abc_driver\nset_load $synth_abc_load_ff"
close $handle

setundef -zero
abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use_args \
    -constr $abc_constraints -D $synth_abc_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf sg13g2_buf_1 A X

# ==============================================================================
# Reports and netlist
# ==============================================================================
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args [list -liberty $cell_lib(slow)]
foreach lib $sram_lib(slow) {
    lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
