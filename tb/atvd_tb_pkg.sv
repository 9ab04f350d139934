// ----------------------------------------------------------------------------
// atvd_tb_pkg.sv
// Testbench constants and random numbers
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package atvd_tb_pkg;

  // --------------------------------------------------------------------------
  // Clock periods
  // --------------------------------------------------------------------------
  localparam real DSP_PERIOD_NS = 8.695;
  localparam real ADC_PERIOD_NS = 18.518;
  localparam real VID_PERIOD_NS = 37.037;
  localparam real AUD_PERIOD_NS = 81.380;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_ADC_DROP     = 8'h03;
  localparam logic [7:0] REG_CVBS_DROP    = 8'h04;
  localparam logic [7:0] REG_AUD_DROP     = 8'h05;
  localparam logic [7:0] REG_CVBS_SLIP    = 8'h06;
  localparam logic [7:0] REG_ADC_OVR      = 8'h07;
  localparam logic [7:0] REG_CARRIER_FREQ = 8'h08;
  localparam logic [7:0] REG_IQ_WEIGHT_RE = 8'h09;
  localparam logic [7:0] REG_IQ_WEIGHT_IM = 8'h0A;
  localparam logic [7:0] REG_AGC_LEVEL    = 8'h0B;
  localparam logic [7:0] REG_DC_I         = 8'h0C;
  localparam logic [7:0] REG_DC_Q         = 8'h0D;
  localparam logic [7:0] REG_AUD_TRIM     = 8'h0E;
  localparam logic [7:0] REG_LINE_COUNT   = 8'h0F;
  localparam int         REG_COUNT        = 16;

  localparam logic [15:0] ID_VALUE      = 16'hA7D1;
  localparam logic [15:0] CONTROL_RESET = 16'h0F00;

  // CONTROL fields
  localparam int SOFT_RESET_DSP = 0;
  localparam int SOFT_RESET_ADC = 1;
  localparam int SOFT_RESET_VID = 2;
  localparam int SOFT_RESET_AUD = 3;
  localparam int STANDARD_LSB   = 4;
  localparam int LMS_ENABLE     = 8;
  localparam int CARRIER_ENABLE = 9;
  localparam int AGC_ENABLE     = 10;
  localparam int SOUND_ENABLE   = 11;

  // STATUS fields
  localparam int ADC_RUN      = 0;
  localparam int VID_RUN      = 1;
  localparam int AUD_RUN      = 2;
  localparam int DSP_RESET    = 3;
  localparam int SYNC_LOCK    = 4;
  localparam int CARRIER_LOCK = 5;

  // --------------------------------------------------------------------------
  // Domain timing
  // --------------------------------------------------------------------------
  localparam int RELEASE_EDGES      = 2;
  localparam int RESTART_BUDGET     = 512;
  localparam int CVBS_START_LEVEL   = 64;
  localparam int AUDIO_FRAME_CYCLES = 256;
  localparam int AUDIO_FIFO_FRAMES  = 256;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // xorshift32, so that runs repeat on any simulator and netlist
  function automatic int unsigned random_step(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = random_step(state);
    return low + int'(value % int'(high - low + 1));
  endfunction

  function automatic real random_real(inout int unsigned state, input real low, input real high);
    int unsigned value;
    value = random_step(state);
    return low + (high - low) * (real'(value) / 4294967296.0);
  endfunction

  function automatic int unsigned random_seed(input int seed, input int salt);
    int unsigned state;
    state = 32'h9E3779B9 ^ (int'(seed) * 32'h85EBCA6B) ^ (salt * 32'hC2B2AE35);
    if (state == 0) state = 32'h1234567;
    void'(random_step(state));
    void'(random_step(state));
    return state;
  endfunction

endpackage
