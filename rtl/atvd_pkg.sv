// ----------------------------------------------------------------------------
// atvd_pkg.sv
// Register map, standard codes and common sizes
// ----------------------------------------------------------------------------
// Not every unit uses every constant
/* verilator lint_off UNUSEDPARAM */
package atvd_pkg;

  // --------------------------------------------------------------------------
  // Word widths
  // --------------------------------------------------------------------------
  localparam int ADC_BITS      = 12;
  localparam int SAMPLE_BITS   = 16;
  localparam int CVBS_BITS     = 10;
  localparam int AUDIO_BITS    = 16;
  localparam int AGC_BITS      = 10;
  localparam int REG_ADDR_BITS = 8;
  localparam int REG_DATA_BITS = 16;

  // --------------------------------------------------------------------------
  // Slot timing and memories
  // --------------------------------------------------------------------------
  localparam int SLOT_CYCLES       = 8;
  localparam int ADC_FIFO_WORDS    = 256;
  localparam int ADC_FIFO_WIDTH    = 32;
  localparam int CVBS_FIFO_WORDS   = 512;
  localparam int CVBS_FIFO_WIDTH   = 16;
  localparam int AUD_FIFO_WORDS    = 256;
  localparam int AUD_FIFO_WIDTH    = 32;
  localparam int SYNCTIP_WORDS     = 512;
  localparam int SYNCTIP_WIDTH     = 32;
  localparam int SOUND_DELAY_WORDS = 256;
  localparam int SOUND_DELAY_WIDTH = 32;
  localparam int CVBS_START_LEVEL  = 64;
  localparam int CVBS_SKIP_ABOVE   = 80;
  localparam int CVBS_REPEAT_BELOW = 48;

  // --------------------------------------------------------------------------
  // clk_dsp reset regions
  // --------------------------------------------------------------------------
  localparam int REGION_FRONT    = 0;
  localparam int REGION_DECIMATE = 1;
  localparam int REGION_SYNC     = 2;
  localparam int REGION_CARRIER  = 3;
  localparam int REGION_NYQUIST  = 4;
  localparam int REGION_VIDEO    = 5;
  localparam int REGION_SOUND    = 6;
  localparam int REGION_AUDIO    = 7;
  localparam int REGIONS         = 8;

  // --------------------------------------------------------------------------
  // Standard codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] STD_BG = 3'd0;
  localparam logic [2:0] STD_DK = 3'd1;
  localparam logic [2:0] STD_I  = 3'd2;
  localparam logic [2:0] STD_L  = 3'd3;
  localparam logic [2:0] STD_MN = 3'd4;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_ADC_DROP     = 8'h03;
  localparam logic [7:0] ADDR_CVBS_DROP    = 8'h04;
  localparam logic [7:0] ADDR_AUD_DROP     = 8'h05;
  localparam logic [7:0] ADDR_CVBS_SLIP    = 8'h06;
  localparam logic [7:0] ADDR_ADC_OVR      = 8'h07;
  localparam logic [7:0] ADDR_CARRIER_FREQ = 8'h08;
  localparam logic [7:0] ADDR_IQ_WEIGHT_RE = 8'h09;
  localparam logic [7:0] ADDR_IQ_WEIGHT_IM = 8'h0A;
  localparam logic [7:0] ADDR_AGC_LEVEL    = 8'h0B;
  localparam logic [7:0] ADDR_DC_I         = 8'h0C;
  localparam logic [7:0] ADDR_DC_Q         = 8'h0D;
  localparam logic [7:0] ADDR_AUD_TRIM     = 8'h0E;
  localparam logic [7:0] ADDR_LINE_COUNT   = 8'h0F;

  // --------------------------------------------------------------------------
  // Register values and fields
  // --------------------------------------------------------------------------
  localparam logic [15:0] ID_VALUE      = 16'hA7D1;
  localparam logic [15:0] CONTROL_RESET = 16'h0F00;

  localparam int CONTROL_SOFT_RESET_DSP = 0;
  localparam int CONTROL_SOFT_RESET_ADC = 1;
  localparam int CONTROL_SOFT_RESET_VID = 2;
  localparam int CONTROL_SOFT_RESET_AUD = 3;
  localparam int CONTROL_STANDARD_LSB   = 4;
  localparam int CONTROL_STANDARD_MSB   = 6;
  localparam int CONTROL_LMS_ENABLE     = 8;
  localparam int CONTROL_CARRIER_ENABLE = 9;
  localparam int CONTROL_AGC_ENABLE     = 10;
  localparam int CONTROL_SOUND_ENABLE   = 11;

  localparam int STATUS_ADC_RUN      = 0;
  localparam int STATUS_VID_RUN      = 1;
  localparam int STATUS_AUD_RUN      = 2;
  localparam int STATUS_DSP_RESET    = 3;
  localparam int STATUS_SYNC_LOCK    = 4;
  localparam int STATUS_CARRIER_LOCK = 5;
  localparam int STATUS_LMS_ACTIVE   = 6;

endpackage
/* verilator lint_on UNUSEDPARAM */
