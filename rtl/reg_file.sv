// ----------------------------------------------------------------------------
// reg_file.sv
// Control, status and event counter registers
// ----------------------------------------------------------------------------
module reg_file
  import atvd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic [15:0] read_data,

  output logic        soft_reset_dsp,
  input  logic        soft_reset_dsp_clear,
  input  logic        dsp_reset_busy,
  output logic        soft_reset_adc,
  output logic        soft_reset_vid,
  output logic        soft_reset_aud,
  output logic [2:0]  standard,
  output logic        lms_enable,
  output logic        carrier_enable,
  output logic        agc_enable,
  output logic        sound_enable,

  input  logic        rst_adc_n,
  input  logic        rst_vid_n,
  input  logic        rst_aud_n,
  input  logic        sync_lock,
  input  logic        carrier_lock,
  input  logic        lms_active,

  input  logic        adc_drop_event,
  input  logic        cvbs_drop_event,
  input  logic        aud_drop_event,
  input  logic        cvbs_slip_event,
  input  logic        adc_ovr_event,

  input  logic [15:0] carrier_freq,
  input  logic [15:0] iq_weight_re,
  input  logic [15:0] iq_weight_im,
  input  logic [9:0]  agc_level,
  input  logic [15:0] dc_i,
  input  logic [15:0] dc_q,
  input  logic [15:0] aud_trim,
  input  logic        line_start_event
);

  localparam int COUNTERS = 5;

  logic [15:0]         control;
  logic [2:0]          standard_field;
  logic                adc_run;
  logic                vid_run;
  logic                aud_run;
  logic [15:0]         status;
  logic                control_write;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [15:0]         count [COUNTERS];
  logic [15:0]         line_count;

  // --------------------------------------------------------------------------
  // CONTROL
  // --------------------------------------------------------------------------
  assign control_write = access_write & (access_addr == ADDR_CONTROL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_adc <= CONTROL_RESET[CONTROL_SOFT_RESET_ADC];
      soft_reset_vid <= CONTROL_RESET[CONTROL_SOFT_RESET_VID];
      soft_reset_aud <= CONTROL_RESET[CONTROL_SOFT_RESET_AUD];
      standard_field <= CONTROL_RESET[CONTROL_STANDARD_MSB:CONTROL_STANDARD_LSB];
      lms_enable     <= CONTROL_RESET[CONTROL_LMS_ENABLE];
      carrier_enable <= CONTROL_RESET[CONTROL_CARRIER_ENABLE];
      agc_enable     <= CONTROL_RESET[CONTROL_AGC_ENABLE];
      sound_enable   <= CONTROL_RESET[CONTROL_SOUND_ENABLE];
    end else if (control_write) begin
      soft_reset_adc <= access_wdata[CONTROL_SOFT_RESET_ADC];
      soft_reset_vid <= access_wdata[CONTROL_SOFT_RESET_VID];
      soft_reset_aud <= access_wdata[CONTROL_SOFT_RESET_AUD];
      standard_field <= access_wdata[CONTROL_STANDARD_MSB:CONTROL_STANDARD_LSB];
      lms_enable     <= access_wdata[CONTROL_LMS_ENABLE];
      carrier_enable <= access_wdata[CONTROL_CARRIER_ENABLE];
      agc_enable     <= access_wdata[CONTROL_AGC_ENABLE];
      sound_enable   <= access_wdata[CONTROL_SOUND_ENABLE];
    end
  end

  // SOFT_RESET_DSP is only set by a write. reset_ctrl clears it once the
  // clk_dsp reset has taken effect. A write of 1 in the clearing cycle wins,
  // so the request is kept and starts a further sequence.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_dsp <= CONTROL_RESET[CONTROL_SOFT_RESET_DSP];
    end else if (control_write && access_wdata[CONTROL_SOFT_RESET_DSP]) begin
      soft_reset_dsp <= 1'b1;
    end else if (soft_reset_dsp_clear) begin
      soft_reset_dsp <= 1'b0;
    end
  end

  // STANDARD reads back as written, reserved codes run as B/G
  assign standard = (standard_field > STD_MN) ? STD_BG : standard_field;

  always_comb begin
    control                                    = '0;
    control[CONTROL_SOFT_RESET_DSP]            = soft_reset_dsp;
    control[CONTROL_SOFT_RESET_ADC]            = soft_reset_adc;
    control[CONTROL_SOFT_RESET_VID]            = soft_reset_vid;
    control[CONTROL_SOFT_RESET_AUD]            = soft_reset_aud;
    control[CONTROL_STANDARD_MSB:CONTROL_STANDARD_LSB] = standard_field;
    control[CONTROL_LMS_ENABLE]                = lms_enable;
    control[CONTROL_CARRIER_ENABLE]            = carrier_enable;
    control[CONTROL_AGC_ENABLE]                = agc_enable;
    control[CONTROL_SOUND_ENABLE]              = sound_enable;
  end

  // --------------------------------------------------------------------------
  // STATUS
  // --------------------------------------------------------------------------
  sync_bit #(.STAGES(2)) u_adc_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_adc_n),
    .q     (adc_run)
  );

  sync_bit #(.STAGES(2)) u_vid_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_vid_n),
    .q     (vid_run)
  );

  sync_bit #(.STAGES(2)) u_aud_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_aud_n),
    .q     (aud_run)
  );

  always_comb begin
    status                      = '0;
    status[STATUS_ADC_RUN]      = adc_run;
    status[STATUS_VID_RUN]      = vid_run;
    status[STATUS_AUD_RUN]      = aud_run;
    status[STATUS_DSP_RESET]    = soft_reset_dsp | dsp_reset_busy;
    status[STATUS_SYNC_LOCK]    = sync_lock;
    status[STATUS_CARRIER_LOCK] = carrier_lock;
    status[STATUS_LMS_ACTIVE]   = lms_active;
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  assign count_event[0] = adc_drop_event;
  assign count_event[1] = cvbs_drop_event;
  assign count_event[2] = aud_drop_event;
  assign count_event[3] = cvbs_slip_event;
  assign count_event[4] = adc_ovr_event;

  assign count_clear[0] = access_write & (access_addr == ADDR_ADC_DROP);
  assign count_clear[1] = access_write & (access_addr == ADDR_CVBS_DROP);
  assign count_clear[2] = access_write & (access_addr == ADDR_AUD_DROP);
  assign count_clear[3] = access_write & (access_addr == ADDR_CVBS_SLIP);
  assign count_clear[4] = access_write & (access_addr == ADDR_ADC_OVR);

  // A clear keeps the event of its own cycle, so the counter then reads 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (count_clear[k]) begin
          count[k] <= {15'b0, count_event[k]};
        end else if (count_event[k] && (count[k] != 16'hFFFF)) begin
          count[k] <= count[k] + 16'd1;
        end
      end
    end
  end

  // Line starts since chip reset, wrapping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
    end else if (line_start_event) begin
      line_count <= line_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  always_comb begin
    case (access_addr)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_CONTROL:      read_data = control;
      ADDR_STATUS:       read_data = status;
      ADDR_ADC_DROP:     read_data = count[0];
      ADDR_CVBS_DROP:    read_data = count[1];
      ADDR_AUD_DROP:     read_data = count[2];
      ADDR_CVBS_SLIP:    read_data = count[3];
      ADDR_ADC_OVR:      read_data = count[4];
      ADDR_CARRIER_FREQ: read_data = carrier_freq;
      ADDR_IQ_WEIGHT_RE: read_data = iq_weight_re;
      ADDR_IQ_WEIGHT_IM: read_data = iq_weight_im;
      ADDR_AGC_LEVEL:    read_data = {6'b0, agc_level};
      ADDR_DC_I:         read_data = dc_i;
      ADDR_DC_Q:         read_data = dc_q;
      ADDR_AUD_TRIM:     read_data = aud_trim;
      ADDR_LINE_COUNT:   read_data = line_count;
      default:           read_data = '0;
    endcase
  end

endmodule
