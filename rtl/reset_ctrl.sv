// ----------------------------------------------------------------------------
// reset_ctrl.sv
// Domain resets, regional copies and dsp soft reset
// ----------------------------------------------------------------------------
module reset_ctrl (
  input  logic       clk_dsp,
  input  logic       clk_adc,
  input  logic       clk_vid,
  input  logic       clk_aud,
  input  logic       rst_n,
  input  logic       valid_clk_adc,
  input  logic       valid_clk_vid,
  input  logic       valid_clk_aud,
  input  logic       test_mode,

  // soft reset bits, clk_dsp
  input  logic       soft_reset_dsp,
  input  logic       soft_reset_adc,
  input  logic       soft_reset_vid,
  input  logic       soft_reset_aud,
  output logic       soft_reset_dsp_clear,
  output logic       dsp_quiesce,

  // clk_dsp resets
  output logic [7:0] rst_dsp_n,
  output logic       rst_reg_n,
  output logic       rst_keep_n,
  output logic       rst_fifo_dsp_n,

  // stoppable domains
  output logic       rst_adc_n,
  output logic       rst_vid_n,
  output logic       rst_aud_n,
  output logic       rst_fifo_adc_n,
  output logic       rst_fifo_vid_n,
  output logic       rst_fifo_aud_n
);

  // ==========================================================================
  // clk_dsp
  // ==========================================================================
  logic chip_released;
  logic dsp_released;
  logic soft_hold;

  sync_bit #(.STAGES(2)) u_chip_sync (
    .clk   (clk_dsp),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (chip_released)
  );

  // Central synchronizer, placed at the middle of the clk_dsp logic
  sync_bit #(.STAGES(2)) u_dsp_sync (
    .clk   (clk_dsp),
    .rst_n (rst_n),
    .d     (chip_released & ~soft_hold),
    .q     (dsp_released)
  );

  // Regional copies, kept apart through synthesis and off the scan chains. The
  // test_mode bypass follows each copy, so rst_n drives the trees in scan mode.
  logic [7:0] region_copy;
  logic       release_seen;
  logic       reg_copy;
  logic       keep_copy;
  logic       fifo_copy;

  for (genvar i = 0; i < 8; i++) begin : g_region
    (* keep *)
    always_ff @(posedge clk_dsp or negedge rst_n) begin
      if (!rst_n) begin
        region_copy[i] <= 1'b0;
      end else begin
        region_copy[i] <= dsp_released & ~soft_hold;
      end
    end
  end

  // Local copy for the sequencer, released on the same edge as the regions
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      release_seen <= 1'b0;
    end else begin
      release_seen <= dsp_released & ~soft_hold;
    end
  end

  // Chip-reset-only copies
  (* keep *)
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      reg_copy <= 1'b0;
    end else begin
      reg_copy <= chip_released;
    end
  end

  (* keep *)
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      keep_copy <= 1'b0;
    end else begin
      keep_copy <= chip_released;
    end
  end

  (* keep *)
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      fifo_copy <= 1'b0;
    end else begin
      fifo_copy <= chip_released;
    end
  end

  assign rst_dsp_n      = test_mode ? {8{rst_n}} : region_copy;
  assign rst_reg_n      = test_mode ? rst_n : reg_copy;
  assign rst_keep_n     = test_mode ? rst_n : keep_copy;
  assign rst_fifo_dsp_n = test_mode ? rst_n : fifo_copy;

  // ==========================================================================
  // dsp soft reset sequence
  // ==========================================================================
  // quiesce at edge 0, copies low from edge 2 for six cycles, release through
  // the central synchronizer, quiesce low two cycles after the copies release
  typedef enum logic [2:0] {
    SOFT_IDLE,
    SOFT_ENTER,
    SOFT_HOLD,
    SOFT_RELEASE,
    SOFT_TAIL
  } soft_state_t;

  soft_state_t soft_state;
  logic [1:0]  hold_count;

  // The sequencer takes the synchronized chip reset, so its release never
  // races a clk_dsp edge; it has nothing to do before the register file runs.
  always_ff @(posedge clk_dsp or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      soft_state           <= SOFT_IDLE;
      hold_count           <= 2'd0;
      soft_hold            <= 1'b0;
      dsp_quiesce          <= 1'b0;
      soft_reset_dsp_clear <= 1'b0;
    end else begin
      soft_reset_dsp_clear <= 1'b0;
      case (soft_state)
        SOFT_IDLE: begin
          if (soft_reset_dsp) begin
            dsp_quiesce <= 1'b1;
            soft_state  <= SOFT_ENTER;
          end
        end
        SOFT_ENTER: begin
          soft_hold            <= 1'b1;
          soft_reset_dsp_clear <= 1'b1;
          hold_count           <= 2'd0;
          soft_state           <= SOFT_HOLD;
        end
        SOFT_HOLD: begin
          hold_count <= hold_count + 2'd1;
          if (hold_count == 2'd3) begin
            soft_hold  <= 1'b0;
            soft_state <= SOFT_RELEASE;
          end
        end
        SOFT_RELEASE: begin
          if (release_seen) begin
            soft_state <= SOFT_TAIL;
          end
        end
        default: begin
          dsp_quiesce <= 1'b0;
          soft_state  <= SOFT_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Stoppable domains
  // ==========================================================================
  // The soft reset bits are clk_dsp register outputs, so the gates below never
  // glitch on their account. A glitch on a valid flag is a reset by design.
  logic adc_cause_n;
  logic vid_cause_n;
  logic aud_cause_n;

  assign adc_cause_n = rst_n & valid_clk_adc & ~soft_reset_adc;
  assign vid_cause_n = rst_n & valid_clk_vid & ~soft_reset_vid;
  assign aud_cause_n = rst_n & valid_clk_aud & ~soft_reset_aud;

  sync_reset u_adc_sync (
    .clk         (clk_adc),
    .rst_async_n (adc_cause_n),
    .test_mode   (test_mode),
    .rst_test_n  (rst_n),
    .rst_sync_n  (rst_adc_n)
  );

  sync_reset u_vid_sync (
    .clk         (clk_vid),
    .rst_async_n (vid_cause_n),
    .test_mode   (test_mode),
    .rst_test_n  (rst_n),
    .rst_sync_n  (rst_vid_n)
  );

  sync_reset u_aud_sync (
    .clk         (clk_aud),
    .rst_async_n (aud_cause_n),
    .test_mode   (test_mode),
    .rst_test_n  (rst_n),
    .rst_sync_n  (rst_aud_n)
  );

  // FIFO pointer resets follow rst_n alone
  sync_reset u_adc_fifo_sync (
    .clk         (clk_adc),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_test_n  (rst_n),
    .rst_sync_n  (rst_fifo_adc_n)
  );

  sync_reset u_vid_fifo_sync (
    .clk         (clk_vid),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_test_n  (rst_n),
    .rst_sync_n  (rst_fifo_vid_n)
  );

  sync_reset u_aud_fifo_sync (
    .clk         (clk_aud),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_test_n  (rst_n),
    .rst_sync_n  (rst_fifo_aud_n)
  );

endmodule
