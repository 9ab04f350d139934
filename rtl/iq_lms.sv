// ----------------------------------------------------------------------------
// iq_lms.sv
// Block estimator of the I/Q imbalance weight
// ----------------------------------------------------------------------------
module iq_lms (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_keep_n,
  input  logic               dsp_quiesce,
  input  logic        [2:0]  standard,

  input  logic               flags_valid,
  input  logic               flag_line_start,
  input  logic               filled,

  output logic               read_en,
  output logic        [7:0]  read_addr,
  input  logic               read_valid,
  input  logic signed [15:0] read_i,
  input  logic signed [15:0] read_q,

  output logic               weight_load,
  output logic        [9:0]  weight_index,
  output logic signed [15:0] weight_re,
  output logic signed [15:0] weight_im,
  output logic               lms_active
);

  localparam logic [10:0] APPLY_WAIT  = 11'd1699;
  localparam logic [7:0]  APPLY_DELAY = 8'd120;
  localparam logic [14:0] CUBE_LOW    = 15'd20642;
  localparam logic [14:0] CUBE_HIGH   = 15'd26008;

  // Sum registers 0 to 5 hold q and power of the tip and porch ranges
  localparam logic [2:0] G_RE      = 3'd6;
  localparam logic [2:0] G_IM      = 3'd7;

  // Term shift
  localparam logic [1:0] TERM_13   = 2'd0;
  localparam logic [1:0] TERM_8    = 2'd1;
  localparam logic [1:0] TERM_FULL = 2'd2;
  localparam logic [1:0] TERM_WORK = 2'd3;

  // ----------------------------------------------------------------------------
  // Notch constants (Q13): k1 = cs + cc, k2 = cs cc
  // ----------------------------------------------------------------------------
  logic signed [15:0] k1_re;
  logic signed [15:0] k1_im;
  logic signed [15:0] k2_re;
  logic signed [15:0] k2_im;

  always_comb begin
    case (standard)
      atvd_pkg::STD_DK: {k1_re, k1_im, k2_re, k2_im} = {16'sd4381, 16'sd13850, -16'sd6702, 16'sd4711};
      atvd_pkg::STD_I:  {k1_re, k1_im, k2_re, k2_im} = {16'sd6279, 16'sd13960, -16'sd5435, 16'sd6129};
      atvd_pkg::STD_L:  {k1_re, k1_im, k2_re, k2_im} = {16'sd4454, 16'sd13775, -16'sd6641, 16'sd4796};
      atvd_pkg::STD_MN: {k1_re, k1_im, k2_re, k2_im} = {16'sd7747, 16'sd14010, -16'sd4356, 16'sd6938};
      default:          {k1_re, k1_im, k2_re, k2_im} = {16'sd8153, 16'sd13630, -16'sd3875, 16'sd7218};
    endcase
  end

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------
  typedef enum logic [4:0] {
    IDLE,
    CLEAR,
    READ,
    READ_WAIT,
    ISSUE,
    ADVANCE,
    SETTLE,
    POWER,
    ABS_LOAD,
    ABS_ISSUE,
    ABS_OR,
    Q_BITS,
    MANT_LOAD,
    MANT_SHIFT,
    AMP_LOAD,
    AMP_SHIFT,
    AMP_ROOT,
    AMP_STORE,
    ERROR_ISSUE,
    SCALE,
    DELTA_LOAD,
    DELTA_SHIFT,
    DELTA_CLAMP,
    DELTA_ISSUE,
    WEIGHT_LOAD,
    WEIGHT_ISSUE,
    WEIGHT_STORE
  } state_t;

  state_t             state;
  state_t             resume;
  logic        [4:0]  product_step;
  logic        [3:0]  settle_count;
  logic        [3:0]  sample_index;
  logic        [2:0]  line;
  logic               porch_range;
  logic        [7:0]  base;
  logic        [1:0]  index;
  logic        [5:0]  steps;

  // window samples j-2, j-1, j
  logic signed [15:0] a0;
  logic signed [15:0] b0;
  logic signed [15:0] a1;
  logic signed [15:0] b1;
  logic signed [15:0] a2;
  logic signed [15:0] b2;

  // normalisation
  logic        [31:0] work;
  logic        [31:0] magnitude;
  logic signed [6:0]  shift;
  logic signed [6:0]  shift_q;
  logic signed [7:0]  total;
  logic        [16:0] remainder;
  logic        [14:0] root;
  logic        [14:0] amp_tip;
  logic        [14:0] amp_porch;
  logic signed [15:0] mant [4];

  // weights, kept through a dsp soft reset
  logic signed [31:0] weight_acc [2];

  // sum registers, split so that every adder stays at 24 bits
  logic        [23:0] sum_low  [8];
  logic        [7:0]  sum_high [8];
  logic        [31:0] sum_word [8];

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      sum_word[entry] = {sum_high[entry], sum_low[entry]};
    end
  end

  // ----------------------------------------------------------------------------
  // Product schedule
  // ----------------------------------------------------------------------------
  // Steps 0 to 18 form one q value and one notch output, 19 to 22 the error.
  logic               issue;
  logic signed [16:0] pick_a;
  logic signed [16:0] pick_b;
  logic        [1:0]  pick_term;
  logic               pick_double;
  logic               pick_subtract;
  logic               pick_load;
  logic        [2:0]  pick_target;
  logic        [2:0]  q_re_target;
  logic        [2:0]  q_im_target;
  logic        [2:0]  power_target;
  logic signed [16:0] g_re;
  logic signed [16:0] g_im;

  assign q_re_target  = porch_range ? 3'd2 : 3'd0;
  assign q_im_target  = porch_range ? 3'd3 : 3'd1;
  assign power_target = porch_range ? 3'd5 : 3'd4;
  assign g_re         = $signed(sum_low[G_RE][18:2]);
  assign g_im         = $signed(sum_low[G_IM][18:2]);

  always_comb begin
    pick_a        = '0;
    pick_b        = '0;
    pick_term     = TERM_13;
    pick_double   = 1'b0;
    pick_subtract = 1'b0;
    pick_load     = 1'b0;
    pick_target   = G_RE;
    case (product_step)
      // notch, real part
      5'd0:  begin pick_a = 17'(a2);    pick_b = 17'sd8192;      pick_load = 1'b1; end
      5'd1:  begin pick_a = 17'(k1_re); pick_b = 17'(a1);        pick_subtract = 1'b1; end
      5'd2:  begin pick_a = 17'(k1_im); pick_b = 17'(b1);        end
      5'd3:  begin pick_a = 17'(k2_re); pick_b = 17'(a0);        end
      5'd4:  begin pick_a = 17'(k2_im); pick_b = 17'(b0);        pick_subtract = 1'b1; end
      // notch, imaginary part
      5'd5:  begin pick_a = 17'(b2);    pick_b = 17'sd8192;      pick_load = 1'b1;     pick_target = G_IM; end
      5'd6:  begin pick_a = 17'(k1_re); pick_b = 17'(b1);        pick_subtract = 1'b1; pick_target = G_IM; end
      5'd7:  begin pick_a = 17'(k1_im); pick_b = 17'(a1);        pick_subtract = 1'b1; pick_target = G_IM; end
      5'd8:  begin pick_a = 17'(k2_re); pick_b = 17'(b0);        pick_target = G_IM; end
      5'd9:  begin pick_a = 17'(k2_im); pick_b = 17'(a0);        pick_target = G_IM; end
      // q, real part
      5'd10: begin pick_a = 17'(a1);    pick_b = 17'(a1);        pick_term = TERM_8; pick_target = q_re_target; end
      5'd11: begin pick_a = 17'(b1);    pick_b = 17'(b1);        pick_term = TERM_8; pick_target = q_re_target; pick_subtract = 1'b1; end
      5'd12: begin pick_a = 17'(a0);    pick_b = 17'(a2);        pick_term = TERM_8; pick_target = q_re_target; pick_subtract = 1'b1; end
      5'd13: begin pick_a = 17'(b0);    pick_b = 17'(b2);        pick_term = TERM_8; pick_target = q_re_target; end
      // q, imaginary part
      5'd14: begin pick_a = 17'(a1);    pick_b = 17'(b1);        pick_term = TERM_8; pick_target = q_im_target; pick_double = 1'b1; end
      5'd15: begin pick_a = 17'(a0);    pick_b = 17'(b2);        pick_term = TERM_8; pick_target = q_im_target; pick_subtract = 1'b1; end
      5'd16: begin pick_a = 17'(b0);    pick_b = 17'(a2);        pick_term = TERM_8; pick_target = q_im_target; pick_subtract = 1'b1; end
      // picture power, notch outputs settled
      5'd17: begin pick_a = g_re;       pick_b = g_re;           pick_term = TERM_8; pick_target = power_target; end
      5'd18: begin pick_a = g_im;       pick_b = g_im;           pick_term = TERM_8; pick_target = power_target; end
      // error
      5'd19: begin pick_a = 17'({1'b0, amp_porch}); pick_b = 17'(mant[0]); pick_term = TERM_FULL; pick_load = 1'b1; end
      5'd20: begin pick_a = 17'({1'b0, amp_tip});   pick_b = 17'(mant[2]); pick_term = TERM_FULL; pick_subtract = 1'b1; end
      5'd21: begin pick_a = 17'({1'b0, amp_porch}); pick_b = 17'(mant[1]); pick_term = TERM_FULL; pick_load = 1'b1;     pick_target = G_IM; end
      5'd22: begin pick_a = 17'({1'b0, amp_tip});   pick_b = 17'(mant[3]); pick_term = TERM_FULL; pick_subtract = 1'b1; pick_target = G_IM; end
      default: ;
    endcase
  end

  // Terms taken from the work register in place of a product
  logic work_term;
  assign work_term = (state == ABS_ISSUE) || (state == DELTA_ISSUE) || (state == WEIGHT_ISSUE);

  logic       work_subtract;
  logic       work_load;
  logic [2:0] work_target;

  always_comb begin
    work_subtract  = 1'b0;
    work_load      = 1'b1;
    work_target    = G_RE;
    case (state)
      ABS_ISSUE:    begin work_subtract = work[31]; end
      DELTA_ISSUE:  begin work_subtract = 1'b1; work_target = 3'd4 + {2'b00, index[0]}; end
      WEIGHT_ISSUE: begin work_load = 1'b0;     work_target = 3'd4 + {2'b00, index[0]}; end
      default: ;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Multiplier and term
  // ----------------------------------------------------------------------------
  // A term reaches its sum register 5 cycles after the step is issued and the
  // whole word 2 cycles later.
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [33:0] product;
  logic        [4:0]  term_valid;
  logic        [1:0]  term_kind     [5];
  logic        [4:0]  term_double;
  logic        [4:0]  term_subtract;
  logic        [4:0]  term_load;
  logic        [2:0]  term_target   [5];
  logic signed [31:0] term_value;
  logic signed [31:0] term;
  logic        [31:0] addend;
  logic        [24:0] low_total;
  logic               high_valid;
  logic               high_load;
  logic               high_carry;
  logic        [2:0]  high_target;
  logic        [7:0]  high_addend;

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_a <= pick_a;
      operand_b <= pick_b;
    end
  end

  wide_multiplier #(
    .WIDTH   (17)
  ) u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= '0;
      high_valid <= 1'b0;
    end else begin
      term_valid <= {term_valid[3:0], issue};
      high_valid <= term_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    term_kind[0]     <= work_term ? TERM_WORK : pick_term;
    term_double[0]   <= !work_term && pick_double;
    term_subtract[0] <= work_term ? work_subtract : pick_subtract;
    term_load[0]     <= work_term ? work_load : pick_load;
    term_target[0]   <= work_term ? work_target : pick_target;
    for (int stage = 1; stage < 5; stage++) begin
      term_kind[stage]     <= term_kind[stage-1];
      term_double[stage]   <= term_double[stage-1];
      term_subtract[stage] <= term_subtract[stage-1];
      term_load[stage]     <= term_load[stage-1];
      term_target[stage]   <= term_target[stage-1];
    end
  end

  always_comb begin
    case (term_kind[3])
      TERM_13:   term_value = 32'(product >>> 13);
      TERM_8:    term_value = 32'(product >>> 8);
      TERM_FULL: term_value = 32'(product);
      default:   term_value = work;
    endcase
  end

  always_ff @(posedge clk) begin
    term <= term_double[3] ? (term_value <<< 1) : term_value;
  end

  // ----------------------------------------------------------------------------
  // Sum registers
  // ----------------------------------------------------------------------------
  // The low 24 bits add in the cycle after the term and the high 8 bits with
  // the registered carry one cycle later, so back-to-back terms into the same
  // register still sum correctly.
  assign addend    = term_subtract[4] ? ~term : term;
  assign low_total = {1'b0, term_load[4] ? 24'd0 : sum_low[term_target[4]]}
                     + {1'b0, addend[23:0]} + {24'd0, term_subtract[4]};

  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      for (int entry = 0; entry < 6; entry++) begin
        sum_low[entry]  <= '0;
        sum_high[entry] <= '0;
      end
    end else begin
      if (term_valid[4]) begin
        sum_low[term_target[4]] <= low_total[23:0];
      end
      if (high_valid) begin
        sum_high[high_target] <= (high_load ? 8'd0 : sum_high[high_target]) + high_addend + {7'd0, high_carry};
      end
    end
    high_load   <= term_load[4];
    high_carry  <= low_total[24];
    high_target <= term_target[4];
    high_addend <= addend[31:24];
  end

  // ----------------------------------------------------------------------------
  // Normalisation helpers
  // ----------------------------------------------------------------------------
  function automatic logic [5:0] bit_length(input logic [31:0] value);
    logic [5:0] length;
    length = '0;
    for (int position = 0; position < 32; position++) begin
      if (value[position]) begin
        length = 6'(position + 1);
      end
    end
    return length;
  endfunction

  logic        [31:0] power_or;
  logic        [14:0] amp_max;
  logic        [1:0]  cube;
  logic               beyond_delta;
  logic signed [31:0] delta_clamped;
  logic signed [31:0] weight_clamped;
  logic        [18:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [19:0] root_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [18:0] remainder_next;
  logic        [5:0]  shift_size;
  logic        [5:0]  q_shift_size;
  logic        [5:0]  total_size;

  assign power_or       = sum_word[4] | sum_word[5];
  assign amp_max        = (amp_tip > amp_porch) ? amp_tip : amp_porch;
  assign cube           = 2'(amp_max >= CUBE_LOW) + 2'(amp_max >= CUBE_HIGH);
  assign shift_size     = 6'(shift >>> 1);
  assign q_shift_size   = shift_q[6] ? 6'(-shift_q) : 6'(shift_q);
  assign total_size     = total[7] ? 6'(-total) : 6'(total);

  // |work| > 2**26
  assign beyond_delta   = work[31] ? (work[31:26] != 6'b111111)
                                   : ((work[30:27] != 4'd0) || (work[26] && (work[25:0] != 26'd0)));

  always_comb begin
    delta_clamped = work;
    if (beyond_delta) begin
      delta_clamped = work[31] ? -32'sd67108864 : 32'sd67108864;
    end
  end

  // new weight in sum register 4 or 5, limited to 2**30
  logic [31:0] weight_sum;

  assign weight_sum = sum_word[3'd4 + {2'b00, index[0]}];

  always_comb begin
    weight_clamped = weight_sum;
    if (!weight_sum[31] && weight_sum[30] && (weight_sum[29:0] != 30'd0)) begin
      weight_clamped = 32'sd1073741824;
    end else if (weight_sum[31] && !weight_sum[30]) begin
      weight_clamped = -32'sd1073741824;
    end
  end

  // square root, two bits of the operand per cycle
  assign trial          = {2'b00, root, 2'b01};
  assign remainder_next = {remainder[16:0], work[29:28]};
  assign root_diff      = {1'b0, remainder_next} - {1'b0, trial};

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------
  assign issue     = (state == ISSUE) || (state == ERROR_ISSUE) || (state == ABS_ISSUE)
                     || (state == DELTA_ISSUE) || (state == WEIGHT_ISSUE);
  assign read_en   = (state == READ);
  assign read_addr = base + {4'd0, sample_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      resume       <= IDLE;
      product_step <= '0;
      settle_count <= '0;
      sample_index <= '0;
      line         <= '0;
      porch_range  <= 1'b0;
      base         <= '0;
      index        <= '0;
      steps        <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (filled) begin
            state        <= CLEAR;
            sample_index <= '0;
            line         <= '0;
            porch_range  <= 1'b0;
            base         <= '0;
          end
        end

        CLEAR: begin
          state <= READ;
        end

        // windows
        READ: begin
          state <= READ_WAIT;
        end

        READ_WAIT: begin
          if (read_valid) begin
            product_step <= '0;
            if (sample_index >= 4'd2) begin
              state <= ISSUE;
            end else begin
              state <= ADVANCE;
            end
          end
        end

        ISSUE: begin
          product_step <= product_step + 5'd1;
          if (product_step == 5'd18) begin
            state <= ADVANCE;
          end
        end

        ADVANCE: begin
          state <= READ;
          if (sample_index != 4'd14) begin
            sample_index <= sample_index + 4'd1;
          end else begin
            sample_index <= '0;
            if (line != 3'd7) begin
              line <= line + 3'd1;
              base <= base + 8'd30;
            end else if (!porch_range) begin
              line        <= '0;
              porch_range <= 1'b1;
              base        <= 8'd15;
            end else begin
              state        <= SETTLE;
              resume       <= POWER;
              settle_count <= '0;
            end
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'd7) begin
            state <= resume;
          end
        end

        // picture power exponent
        POWER: begin
          index <= '0;
          if (power_or == 32'd0) begin
            state <= IDLE;
          end else begin
            state <= ABS_LOAD;
          end
        end

        // largest |q| component
        ABS_LOAD: begin
          state <= ABS_ISSUE;
        end

        ABS_ISSUE: begin
          state        <= SETTLE;
          resume       <= ABS_OR;
          settle_count <= '0;
        end

        ABS_OR: begin
          index <= index + 2'd1;
          if (index == 2'd3) begin
            state <= Q_BITS;
          end else begin
            state <= ABS_LOAD;
          end
        end

        Q_BITS: begin
          index <= '0;
          if (magnitude == 32'd0) begin
            state <= IDLE;
          end else begin
            state <= MANT_LOAD;
          end
        end

        // q mantissas
        MANT_LOAD: begin
          steps <= q_shift_size;
          state <= MANT_SHIFT;
        end

        MANT_SHIFT: begin
          if (steps == 6'd0) begin
            index <= index + 2'd1;
            if (index == 2'd3) begin
              state <= AMP_LOAD;
            end else begin
              state <= MANT_LOAD;
            end
          end else begin
            steps <= steps - 6'd1;
          end
        end

        // picture amplitudes
        AMP_LOAD: begin
          steps <= shift_size;
          state <= AMP_SHIFT;
        end

        AMP_SHIFT: begin
          if (steps == 6'd0) begin
            steps <= 6'd15;
            state <= AMP_ROOT;
          end else begin
            steps <= steps - 6'd1;
          end
        end

        AMP_ROOT: begin
          steps <= steps - 6'd1;
          if (steps == 6'd1) begin
            state <= AMP_STORE;
          end
        end

        AMP_STORE: begin
          index        <= index + 2'd1;
          product_step <= 5'd19;
          if (index[0]) begin
            state <= ERROR_ISSUE;
          end else begin
            state <= AMP_LOAD;
          end
        end

        // error and step
        ERROR_ISSUE: begin
          product_step <= product_step + 5'd1;
          if (product_step == 5'd22) begin
            state        <= SETTLE;
            resume       <= SCALE;
            settle_count <= '0;
          end
        end

        SCALE: begin
          index <= '0;
          state <= DELTA_LOAD;
        end

        DELTA_LOAD: begin
          steps <= total_size;
          state <= DELTA_SHIFT;
        end

        // Left shifts stop once the value is past the limit, so 32 bits
        // never overflow.
        DELTA_SHIFT: begin
          if ((steps == 6'd0) || (!total[7] && beyond_delta)) begin
            state <= DELTA_CLAMP;
          end else begin
            steps <= steps - 6'd1;
          end
        end

        DELTA_CLAMP: begin
          state <= DELTA_ISSUE;
        end

        DELTA_ISSUE: begin
          state        <= SETTLE;
          resume       <= WEIGHT_LOAD;
          settle_count <= '0;
        end

        WEIGHT_LOAD: begin
          state <= WEIGHT_ISSUE;
        end

        WEIGHT_ISSUE: begin
          state        <= SETTLE;
          resume       <= WEIGHT_STORE;
          settle_count <= '0;
        end

        WEIGHT_STORE: begin
          index <= index + 2'd1;
          if (index[0]) begin
            state <= IDLE;
          end else begin
            state <= DELTA_LOAD;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Datapath registers of the sequence
  // ----------------------------------------------------------------------------
  logic [2:0] power_index;
  assign power_index = 3'd4 + {2'b00, index[0]};

  always_ff @(posedge clk) begin
    case (state)
      READ_WAIT: begin
        if (read_valid) begin
          a0 <= a1;
          b0 <= b1;
          a1 <= a2;
          b1 <= b2;
          a2 <= read_i;
          b2 <= read_q;
        end
      end

      // A range power stays below 2**30 (about 7.5e8 at most, with full-scale
      // samples), so the exponent is never negative and the amplitude path
      // only shifts left.
      POWER: begin
        shift      <= 7'(7'sd30 - $signed({1'b0, bit_length(power_or)})) & ~7'sd1;
        magnitude  <= '0;
      end

      ABS_LOAD: begin
        work <= sum_word[{1'b0, index}];
      end

      ABS_OR: begin
        magnitude <= magnitude | sum_word[G_RE];
      end

      Q_BITS: begin
        shift_q <= 7'sd15 - $signed({1'b0, bit_length(magnitude)});
      end

      MANT_LOAD: begin
        work <= sum_word[{1'b0, index}];
      end

      MANT_SHIFT: begin
        if (steps == 6'd0) begin
          mant[index] <= work[15:0];
        end else if (shift_q[6]) begin
          work <= $signed(work) >>> 1;
        end else begin
          work <= work << 1;
        end
      end

      AMP_LOAD: begin
        work <= sum_word[power_index];
      end

      AMP_SHIFT: begin
        if (steps == 6'd0) begin
          remainder <= '0;
          root      <= '0;
        end else begin
          work <= work << 2;
        end
      end

      AMP_ROOT: begin
        work <= work << 2;
        if (!root_diff[19]) begin
          remainder <= root_diff[16:0];
          root      <= {root[13:0], 1'b1};
        end else begin
          remainder <= remainder_next[16:0];
          root      <= {root[13:0], 1'b0};
        end
      end

      AMP_STORE: begin
        if (index[0]) begin
          amp_porch <= root;
        end else begin
          amp_tip <= root;
        end
      end

      SCALE: begin
        total <= 8'(shift) - 8'(shift_q) - 8'sd14 - 8'(cube);
      end

      DELTA_LOAD: begin
        work <= sum_word[3'd6 + {2'b00, index[0]}];
      end

      DELTA_SHIFT: begin
        if (steps != 6'd0) begin
          if (total[7]) begin
            work <= $signed(work) >>> 1;
          end else if (!beyond_delta) begin
            work <= work << 1;
          end
        end
      end

      DELTA_CLAMP: begin
        work <= delta_clamped;
      end

      WEIGHT_LOAD: begin
        work <= weight_acc[index[0]];
      end

      default: ;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Weight accumulator
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      weight_acc[0] <= '0;
      weight_acc[1] <= '0;
    end else if ((state == WEIGHT_STORE) && !dsp_quiesce) begin
      weight_acc[index[0]] <= weight_clamped;
    end
  end

  // ----------------------------------------------------------------------------
  // Load point
  // ----------------------------------------------------------------------------
  // An update is due at the first line start at least 1,700 slots after its
  // buffer filled, and iq_correct takes it 120 slots (480 input samples)
  // later. The estimate needs about 5,400 cycles, well inside 1,700 slots.
  logic        pending;
  logic [10:0] wait_slots;
  logic [7:0]  slot_count;
  logic        load_now;

  assign load_now = flags_valid && flag_line_start && pending && (wait_slots == 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      wait_slots   <= '0;
      slot_count   <= '0;
      weight_load  <= 1'b0;
      weight_index <= '0;
    end else begin
      weight_load <= 1'b0;
      if (flags_valid) begin
        slot_count <= slot_count + 8'd1;
        if (load_now) begin
          pending      <= 1'b0;
          weight_load  <= !dsp_quiesce;
          weight_index <= {slot_count + APPLY_DELAY, 2'b00};
        end else if (pending && (wait_slots != 11'd0)) begin
          wait_slots <= wait_slots - 11'd1;
        end
      end
      if (filled) begin
        pending    <= 1'b1;
        wait_slots <= APPLY_WAIT;
      end
    end
  end

  // iq_correct reads the word when its counted sample arrives, so the word
  // changes together with weight_load and holds until the next one.
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      weight_re <= '0;
      weight_im <= '0;
    end else if (load_now && !dsp_quiesce) begin
      weight_re <= weight_acc[0][31:16];
      weight_im <= weight_acc[1][31:16];
    end
  end

  assign lms_active = pending || (state != IDLE);

endmodule
