# ------------------------------------------------------------------------------
# setup.tcl
# Settings of the atvd block by flow stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Design and kit
# ==============================================================================
set design          atvd
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow)  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SRAM fast views are characterised at -55 C, not the cells' -40 C.
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

set sram_lefs {}
foreach master $sram_masters {
    lappend sram_lefs $sram_dir/lef/$master.lef
    foreach corner {slow fast} {
        lappend sram_lib($corner) $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ==============================================================================
# Synthesis
# ==============================================================================
# ABC maps for area under a delay target of one clk_dsp period.
set synth_abc_delay_ps    8695
set synth_abc_driver      sg13g2_buf_4
set synth_abc_load_ff     6.0
set synth_tie_high        {sg13g2_tiehi L_HI}
set synth_tie_low         {sg13g2_tielo L_LO}

# ==============================================================================
# Floorplan
# ==============================================================================
set site                  CoreSite
set core_margin_x         10.08
set core_margin_y         11.34

# Outline and keep-out, fixed at RTL freeze. The specification derives them
# from 52% utilization of the scan-inserted netlist at an aspect of 1.6.
set die_width             2642.88
set die_height            1651.86
set keepout_right         660.96
set keepout_top           551.88

# Macros stand this far from the die edge and from the keep-out, and keep a
# channel in front of their pin edge.
set macro_edge_gap        10.0
set macro_keepout_gap     20.0
set macro_gap             20.0
set macro_channel         40.0
set macro_halo            5.0

# Scan flops replace plain flops at RTL freeze, and the outline is sized for it.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal2

# ==============================================================================
# Power grid
# ==============================================================================
set rail_width            0.44
set tm1_width             2.2
set tm1_pitch             75.6
set tm1_offset            13.6
set tm2_width             10.0
set tm2_pitch             100.0
set tm2_offset            30.0
set sram_m5_width         2.4
set sram_m5_pitch         20.0
set supply_pin_length     10.0

# ==============================================================================
# Placement and routing
# ==============================================================================
set place_density         0.60
set macro_output_buffer   sg13g2_buf_4
set signal_layers         Metal2-TopMetal1
set clock_layers          Metal2-Metal5
set obstruction_layers    {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set flow_threads          [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 1}]
