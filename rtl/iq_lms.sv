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

  localparam logic [10:0] APPLY_WAIT   = 11'd1699;
  localparam logic [7:0]  APPLY_DELAY  = 8'd120;
  localparam logic [14:0] CUBE_LOW     = 15'd20642;
  localparam logic [14:0] CUBE_HIGH    = 15'd26008;
  localparam logic [3:0]  STEP_UPDATES = 4'd12;
  localparam int          QUIET_BITS   = -3;

  // Sum registers
  localparam logic [3:0] S_TIP_POWER   = 4'd0;
  localparam logic [3:0] S_PORCH_POWER = 4'd1;
  localparam logic [3:0] S_TURN_RE     = 4'd2;
  localparam logic [3:0] S_TURN_IM     = 4'd3;
  localparam logic [3:0] S_G_RE        = 4'd4;
  localparam logic [3:0] S_G_IM        = 4'd5;
  localparam logic [3:0] S_H_RE        = 4'd6;
  localparam logic [3:0] S_H_IM        = 4'd7;
  localparam logic [3:0] S_ERROR_RE    = 4'd8;
  localparam logic [3:0] S_ERROR_IM    = 4'd9;

  // Term shift
  localparam logic [1:0] TERM_13   = 2'd0;
  localparam logic [1:0] TERM_8    = 2'd1;
  localparam logic [1:0] TERM_FULL = 2'd2;
  localparam logic [1:0] TERM_WORK = 2'd3;

  // Product groups
  localparam logic [3:0] GROUP_PICTURE   = 4'd0;
  localparam logic [3:0] GROUP_SQUARE    = 4'd1;
  localparam logic [3:0] GROUP_RANGE     = 4'd2;
  localparam logic [3:0] GROUP_TURN      = 4'd4;
  localparam logic [3:0] GROUP_SPACING   = 4'd5;
  localparam logic [3:0] GROUP_RHO       = 4'd6;
  localparam logic [3:0] GROUP_LEVEL     = 4'd7;
  localparam logic [3:0] GROUP_SIZE      = 4'd8;
  localparam logic [3:0] GROUP_RADIAL    = 4'd9;
  localparam logic [3:0] GROUP_RADIAL_E  = 4'd10;
  localparam logic [3:0] GROUP_STEP      = 4'd11;

  // ----------------------------------------------------------------------------
  // Constants by standard
  // ----------------------------------------------------------------------------
  // Notch k1 = cs + cc, k2 = cs cc, prefilter zero z on the second sound
  // carrier, error turn t with its shift, and the main sound spacing per
  // sample, all Q13.
  logic signed [15:0] k1_re;
  logic signed [15:0] k1_im;
  logic signed [15:0] k2_re;
  logic signed [15:0] k2_im;
  logic signed [15:0] zero_re;
  logic signed [15:0] zero_im;
  logic signed [15:0] turn_re;
  logic signed [15:0] turn_im;
  logic        [2:0]  turn_shift;
  logic signed [15:0] spacing_re;
  logic signed [15:0] spacing_im;

  always_comb begin
    case (standard)
      atvd_pkg::STD_DK: begin
        {k1_re, k1_im, k2_re, k2_im}     = {16'sd4381, 16'sd13850, -16'sd6702, 16'sd4711};
        {zero_re, zero_im}               = {-16'sd506, 16'sd8176};
        {turn_re, turn_im, turn_shift}   = {16'sd364, 16'sd5864, 3'd3};
        {spacing_re, spacing_im}         = {-16'sd8137, 16'sd951};
      end
      atvd_pkg::STD_I: begin
        {k1_re, k1_im, k2_re, k2_im}     = {16'sd6279, 16'sd13960, -16'sd5435, 16'sd6129};
        {zero_re, zero_im}               = {16'sd0, 16'sd0};
        {turn_re, turn_im, turn_shift}   = {16'sd8192, 16'sd0, 3'd2};
        {spacing_re, spacing_im}         = {-16'sd7698, 16'sd2802};
      end
      atvd_pkg::STD_L: begin
        {k1_re, k1_im, k2_re, k2_im}     = {16'sd4454, 16'sd13775, -16'sd6641, 16'sd4796};
        {zero_re, zero_im}               = {16'sd0, 16'sd0};
        {turn_re, turn_im, turn_shift}   = {16'sd8192, 16'sd0, 3'd2};
        {spacing_re, spacing_im}         = {-16'sd8137, 16'sd951};
      end
      atvd_pkg::STD_MN: begin
        {k1_re, k1_im, k2_re, k2_im}     = {16'sd7747, 16'sd14010, -16'sd4356, 16'sd6938};
        {zero_re, zero_im}               = {16'sd1519, 16'sd8050};
        {turn_re, turn_im, turn_shift}   = {-16'sd1517, 16'sd8037, 3'd2};
        {spacing_re, spacing_im}         = {-16'sd4096, 16'sd7094};
      end
      default: begin
        {k1_re, k1_im, k2_re, k2_im}     = {16'sd8153, 16'sd13630, -16'sd3875, 16'sd7218};
        {zero_re, zero_im}               = {16'sd1452, 16'sd8062};
        {turn_re, turn_im, turn_shift}   = {-16'sd827, 16'sd4600, 3'd5};
        {spacing_re, spacing_im}         = {-16'sd6844, 16'sd4502};
      end
    endcase
  end

  // ----------------------------------------------------------------------------
  // Sequencer state
  // ----------------------------------------------------------------------------
  typedef enum logic [5:0] {
    IDLE,
    CLEAR,
    PICTURE_READ,
    PICTURE_WAIT,
    ISSUE,
    SETTLE,
    POWER,
    AMP_LOAD,
    AMP_SHIFT,
    AMP_ROOT,
    AMP_STORE,
    ABS_LOAD,
    ABS_ISSUE,
    ABS_OR,
    BITS,
    MANT_LOAD,
    MANT_SHIFT,
    DIVIDE,
    DIVIDE_STORE,
    RANGE_READ,
    RANGE_WAIT,
    RANGE_FLUSH,
    RANGE_NEXT,
    TEST_FIRST,
    TEST_NEXT,
    TEST,
    SIZE_ROOTS,
    RADIAL_ERROR,
    DOWN_LOAD,
    DOWN_SHIFT,
    DOWN_ISSUE,
    NEXT_LINE,
    DELTA_LOAD,
    DELTA_SHIFT,
    DELTA_CLAMP,
    DELTA_ISSUE,
    WEIGHT_LOAD,
    WEIGHT_ISSUE,
    WEIGHT_STORE,
    FINISH
  } state_t;

  // What the common normalisation states are working on
  typedef enum logic [2:0] {
    TASK_PICTURE,
    TASK_TURN,
    TASK_LINE,
    TASK_SIZE,
    TASK_BLOCK
  } task_t;

  state_t             state;
  state_t             resume;
  task_t              work_task;
  logic        [3:0]  group;
  logic        [4:0]  product_step;
  logic        [4:0]  product_last;
  logic        [3:0]  settle_count;
  logic        [3:0]  sample_index;
  logic        [2:0]  line;
  logic               porch_range;
  logic        [1:0]  index;
  logic        [5:0]  steps;
  logic        [1:0]  hypothesis;
  logic               first_term;
  logic               q_live;
  logic        [3:0]  updates;

  // Picture pass: tip samples j-2..j and porch samples j-2..j. The range
  // pass keeps samples n-1 and n in the tip registers and the prefiltered
  // samples n-3..n-1 in the porch registers.
  logic signed [15:0] tip_re   [3];
  logic signed [15:0] tip_im   [3];
  logic signed [16:0] porch_re [3];
  logic signed [16:0] porch_im [3];

  // normalisation
  logic        [31:0] work;
  logic        [31:0] magnitude;
  logic signed [6:0]  shift;
  logic               power_odd;
  logic signed [6:0]  shift_q;
  logic               quiet;
  logic signed [7:0]  total;
  logic        [16:0] remainder;
  logic        [14:0] root;
  logic        [14:0] amp_tip;
  logic        [14:0] amp_porch;
  logic        [1:0]  cube;
  logic               porch_smaller;
  logic signed [14:0] picture_turn_re;
  logic signed [14:0] picture_turn_im;
  logic signed [15:0] mant [4];

  // Divider, numerator <= denominator, quotient Q13. It runs only while no
  // root is formed, so it keeps its remainder in remainder and shifts its
  // quotient bits into root.
  logic        [15:0] divisor;
  logic               quotient_negative;
  logic        [3:0]  divide_count;

  // weights, kept through a dsp soft reset
  logic signed [31:0] weight_acc [2];

  // sum registers, split so that every adder stays at 24 bits
  logic        [23:0] sum_low  [10];
  logic        [7:0]  sum_high [10];
  logic        [31:0] sum_word [10];

  always_comb begin
    for (int entry = 0; entry < 10; entry++) begin
      sum_word[entry] = {sum_high[entry], sum_low[entry]};
    end
  end

  // ----------------------------------------------------------------------------
  // Product schedule
  // ----------------------------------------------------------------------------
  logic               issue;
  logic signed [16:0] pick_a;
  logic signed [16:0] pick_b;
  logic        [1:0]  pick_term;
  logic               pick_double;
  logic               pick_subtract;
  logic               pick_load;
  logic        [3:0]  pick_target;
  logic signed [16:0] g_re;
  logic signed [16:0] g_im;
  logic signed [16:0] h_re;
  logic signed [16:0] h_im;
  logic signed [16:0] prefilter_re;
  logic signed [16:0] prefilter_im;
  logic        [3:0]  q_re_target;
  logic        [3:0]  q_im_target;
  logic signed [16:0] tip_u_re;
  logic signed [16:0] tip_u_im;
  logic signed [16:0] porch_turned_re;
  logic signed [16:0] porch_turned_im;
  logic signed [16:0] porch_try_re;
  logic signed [16:0] porch_try_im;
  logic signed [16:0] radial;
  logic               late_hypothesis;

  assign g_re         = $signed(sum_low[S_G_RE][18:2]);
  assign g_im         = $signed(sum_low[S_G_IM][18:2]);
  assign h_re         = $signed(sum_low[S_H_RE][18:2]);
  assign h_im         = $signed(sum_low[S_H_IM][18:2]);
  assign prefilter_re = $signed(sum_low[S_G_RE][17:1]);
  assign prefilter_im = $signed(sum_low[S_G_IM][17:1]);
  assign q_re_target  = !q_live ? S_H_RE : (porch_range ? S_TURN_RE : S_TIP_POWER);
  assign q_im_target  = !q_live ? S_H_IM : (porch_range ? S_TURN_IM : S_PORCH_POWER);
  assign tip_u_re     = 17'(mant[0]);
  assign tip_u_im     = 17'(mant[1]);

  // The turned porch sum stays in S_G_RE and S_G_IM until the line error
  // overwrites it, a spacing hypothesis lands in S_TIP_POWER and
  // S_PORCH_POWER, and the radial term in S_H_RE. All stay below 2**16.
  assign porch_turned_re = $signed(sum_low[S_G_RE][16:0]);
  assign porch_turned_im = $signed(sum_low[S_G_IM][16:0]);
  assign porch_try_re    = (hypothesis == 2'd0) ? porch_turned_re : $signed(sum_low[S_TIP_POWER][16:0]);
  assign porch_try_im    = (hypothesis == 2'd0) ? porch_turned_im : $signed(sum_low[S_PORCH_POWER][16:0]);
  assign radial          = $signed(sum_low[S_H_RE][16:0]);

  // porch range one sample early (hypothesis 2) rather than late (1)
  assign late_hypothesis = (hypothesis == 2'd2);

  always_comb begin
    pick_a        = '0;
    pick_b        = '0;
    pick_term     = TERM_13;
    pick_double   = 1'b0;
    pick_subtract = 1'b0;
    pick_load     = 1'b0;
    pick_target   = S_G_RE;
    case (group)
      // notch outputs of both ranges, their powers and the picture turn
      GROUP_PICTURE: begin
        case (product_step)
          5'd0:  begin pick_a = 17'(tip_re[2]);   pick_b = 17'sd8192;    pick_load = 1'b1; end
          5'd1:  begin pick_a = 17'(k1_re);       pick_b = 17'(tip_re[1]);  pick_subtract = 1'b1; end
          5'd2:  begin pick_a = 17'(k1_im);       pick_b = 17'(tip_im[1]);  end
          5'd3:  begin pick_a = 17'(k2_re);       pick_b = 17'(tip_re[0]);  end
          5'd4:  begin pick_a = 17'(k2_im);       pick_b = 17'(tip_im[0]);  pick_subtract = 1'b1; end
          5'd5:  begin pick_a = 17'(tip_im[2]);   pick_b = 17'sd8192;    pick_load = 1'b1;     pick_target = S_G_IM; end
          5'd6:  begin pick_a = 17'(k1_re);       pick_b = 17'(tip_im[1]);  pick_subtract = 1'b1; pick_target = S_G_IM; end
          5'd7:  begin pick_a = 17'(k1_im);       pick_b = 17'(tip_re[1]);  pick_subtract = 1'b1; pick_target = S_G_IM; end
          5'd8:  begin pick_a = 17'(k2_re);       pick_b = 17'(tip_im[0]);  pick_target = S_G_IM; end
          5'd9:  begin pick_a = 17'(k2_im);       pick_b = 17'(tip_re[0]);  pick_target = S_G_IM; end
          5'd10: begin pick_a = 17'(porch_re[2]); pick_b = 17'sd8192;    pick_load = 1'b1;     pick_target = S_H_RE; end
          5'd11: begin pick_a = 17'(k1_re);       pick_b = 17'(porch_re[1]); pick_subtract = 1'b1; pick_target = S_H_RE; end
          5'd12: begin pick_a = 17'(k1_im);       pick_b = 17'(porch_im[1]); pick_target = S_H_RE; end
          5'd13: begin pick_a = 17'(k2_re);       pick_b = 17'(porch_re[0]); pick_target = S_H_RE; end
          5'd14: begin pick_a = 17'(k2_im);       pick_b = 17'(porch_im[0]); pick_subtract = 1'b1; pick_target = S_H_RE; end
          5'd15: begin pick_a = 17'(porch_im[2]); pick_b = 17'sd8192;    pick_load = 1'b1;     pick_target = S_H_IM; end
          5'd16: begin pick_a = 17'(k1_re);       pick_b = 17'(porch_im[1]); pick_subtract = 1'b1; pick_target = S_H_IM; end
          5'd17: begin pick_a = 17'(k1_im);       pick_b = 17'(porch_re[1]); pick_subtract = 1'b1; pick_target = S_H_IM; end
          5'd18: begin pick_a = 17'(k2_re);       pick_b = 17'(porch_im[0]); pick_target = S_H_IM; end
          5'd19: begin pick_a = 17'(k2_im);       pick_b = 17'(porch_re[0]); pick_target = S_H_IM; end
          5'd20: begin pick_a = g_re; pick_b = g_re; pick_term = TERM_8; pick_load = first_term; pick_target = S_TIP_POWER; end
          5'd21: begin pick_a = g_im; pick_b = g_im; pick_term = TERM_8; pick_target = S_TIP_POWER; end
          5'd22: begin pick_a = h_re; pick_b = h_re; pick_term = TERM_8; pick_load = first_term; pick_target = S_PORCH_POWER; end
          5'd23: begin pick_a = h_re; pick_b = g_re; pick_term = TERM_8; pick_load = first_term; pick_target = S_TURN_RE; end
          5'd24: begin pick_a = h_re; pick_b = g_im; pick_term = TERM_8; pick_load = first_term; pick_subtract = 1'b1; pick_target = S_TURN_IM; end
          5'd25: begin pick_a = h_im; pick_b = h_im; pick_term = TERM_8; pick_target = S_PORCH_POWER; end
          5'd26: begin pick_a = h_im; pick_b = g_im; pick_term = TERM_8; pick_target = S_TURN_RE; end
          5'd27: begin pick_a = h_im; pick_b = g_re; pick_term = TERM_8; pick_target = S_TURN_IM; end
          default: ;
        endcase
      end

      // square of the picture turn and its gain
      GROUP_SQUARE: begin
        case (product_step)
          5'd0: begin pick_a = 17'(mant[2]); pick_b = 17'(mant[2]); pick_load = 1'b1; pick_target = S_G_RE; end
          5'd1: begin pick_a = 17'(mant[2]); pick_b = 17'(mant[2]); pick_load = 1'b1; pick_target = S_H_RE; end
          5'd2: begin pick_a = 17'(mant[3]); pick_b = 17'(mant[3]); pick_target = S_G_RE; end
          5'd3: begin pick_a = 17'(mant[3]); pick_b = 17'(mant[3]); pick_subtract = 1'b1; pick_target = S_H_RE; end
          5'd4: begin pick_a = 17'(mant[2]); pick_b = 17'(mant[3]); pick_load = 1'b1; pick_double = 1'b1;
                      pick_subtract = 1'b1; pick_target = S_H_IM; end
          default: ;
        endcase
      end

      // prefilter f = (y[n] - z y[n-1]) / 2, then q = f[n]^2 - f[n-1] f[n+1]
      // of the triple ending at n-1
      GROUP_RANGE: begin
        case (product_step)
          5'd0:  begin pick_a = 17'(tip_re[2]); pick_b = 17'sd8192; pick_load = 1'b1; end
          5'd1:  begin pick_a = 17'(zero_re); pick_b = 17'(tip_re[1]); pick_subtract = 1'b1; end
          5'd2:  begin pick_a = 17'(zero_im); pick_b = 17'(tip_im[1]); end
          5'd3:  begin pick_a = 17'(tip_im[2]); pick_b = 17'sd8192; pick_load = 1'b1; pick_target = S_G_IM; end
          5'd4:  begin pick_a = 17'(zero_re); pick_b = 17'(tip_im[1]); pick_subtract = 1'b1; pick_target = S_G_IM; end
          5'd5:  begin pick_a = 17'(zero_im); pick_b = 17'(tip_re[1]); pick_subtract = 1'b1; pick_target = S_G_IM; end
          5'd6:  begin pick_a = porch_re[1]; pick_b = porch_re[1]; pick_term = TERM_8; pick_load = first_term;
                       pick_target = q_re_target; end
          5'd7:  begin pick_a = porch_im[1]; pick_b = porch_im[1]; pick_term = TERM_8; pick_subtract = 1'b1;
                       pick_target = q_re_target; end
          5'd8:  begin pick_a = porch_re[0]; pick_b = porch_re[2]; pick_term = TERM_8; pick_subtract = 1'b1;
                       pick_target = q_re_target; end
          5'd9:  begin pick_a = porch_im[0]; pick_b = porch_im[2]; pick_term = TERM_8; pick_target = q_re_target; end
          5'd10: begin pick_a = porch_re[1]; pick_b = porch_im[1]; pick_term = TERM_8; pick_double = 1'b1;
                       pick_load = first_term; pick_target = q_im_target; end
          5'd11: begin pick_a = porch_re[0]; pick_b = porch_im[2]; pick_term = TERM_8; pick_subtract = 1'b1;
                       pick_target = q_im_target; end
          5'd12: begin pick_a = porch_im[0]; pick_b = porch_re[2]; pick_term = TERM_8; pick_subtract = 1'b1;
                       pick_target = q_im_target; end
          default: ;
        endcase
      end

      // porch sum turned back by the picture turn
      GROUP_TURN: begin
        case (product_step)
          5'd0: begin pick_a = 17'(mant[2]); pick_b = 17'(picture_turn_re); pick_load = 1'b1; end
          5'd1: begin pick_a = 17'(mant[3]); pick_b = 17'(picture_turn_im); pick_subtract = 1'b1; end
          5'd2: begin pick_a = 17'(mant[2]); pick_b = 17'(picture_turn_im); pick_load = 1'b1; pick_target = S_G_IM; end
          5'd3: begin pick_a = 17'(mant[3]); pick_b = 17'(picture_turn_re); pick_target = S_G_IM; end
          default: ;
        endcase
      end

      // porch range one sample late or early
      GROUP_SPACING: begin
        case (product_step)
          5'd0: begin pick_a = porch_turned_re; pick_b = 17'(spacing_re); pick_load = 1'b1;
                      pick_target = S_TIP_POWER; end
          5'd1: begin pick_a = porch_turned_im; pick_b = 17'(spacing_im); pick_subtract = late_hypothesis;
                      pick_target = S_TIP_POWER; end
          5'd2: begin pick_a = porch_turned_im; pick_b = 17'(spacing_re); pick_load = 1'b1;
                      pick_target = S_PORCH_POWER; end
          5'd3: begin pick_a = porch_turned_re; pick_b = 17'(spacing_im); pick_subtract = !late_hypothesis;
                      pick_target = S_PORCH_POWER; end
          default: ;
        endcase
      end

      // rho = porch conj(tip)
      GROUP_RHO: begin
        pick_term = TERM_8;
        case (product_step)
          5'd0: begin pick_a = porch_try_re; pick_b = tip_u_re; pick_load = 1'b1; pick_target = S_H_RE; end
          5'd1: begin pick_a = porch_try_im; pick_b = tip_u_im; pick_target = S_H_RE; end
          5'd2: begin pick_a = porch_try_im; pick_b = tip_u_re; pick_load = 1'b1; pick_target = S_H_IM; end
          5'd3: begin pick_a = porch_try_re; pick_b = tip_u_im; pick_subtract = 1'b1; pick_target = S_H_IM; end
          default: ;
        endcase
      end

      // level difference a2 u1 - a1 u2
      GROUP_LEVEL: begin
        pick_term = TERM_FULL;
        case (product_step)
          5'd0: begin pick_a = 17'({1'b0, amp_porch}); pick_b = tip_u_re; pick_load = 1'b1; end
          5'd1: begin pick_a = 17'({1'b0, amp_tip}); pick_b = porch_try_re; pick_subtract = 1'b1; end
          5'd2: begin pick_a = 17'({1'b0, amp_porch}); pick_b = tip_u_im; pick_load = 1'b1; pick_target = S_G_IM; end
          5'd3: begin pick_a = 17'({1'b0, amp_tip}); pick_b = porch_try_im; pick_subtract = 1'b1; pick_target = S_G_IM; end
          default: ;
        endcase
      end

      // squared sizes of both sums
      GROUP_SIZE: begin
        pick_term = TERM_FULL;
        case (product_step)
          5'd0: begin pick_a = tip_u_re; pick_b = tip_u_re; pick_load = 1'b1; pick_target = S_H_RE; end
          5'd1: begin pick_a = tip_u_im; pick_b = tip_u_im; pick_target = S_H_RE; end
          5'd2: begin pick_a = porch_turned_re; pick_b = porch_turned_re; pick_load = 1'b1; pick_target = S_H_IM; end
          5'd3: begin pick_a = porch_turned_im; pick_b = porch_turned_im; pick_target = S_H_IM; end
          default: ;
        endcase
      end

      // radial term from the size ratio in the quotient
      GROUP_RADIAL: begin
        pick_target = S_H_RE;
        case (product_step)
          5'd0: begin
            pick_a    = 17'({1'b0, amp_porch});
            pick_b    = porch_smaller ? 17'sd8192 : 17'({3'b000, root[13:0]});
            pick_load = 1'b1;
          end
          5'd1: begin
            pick_a        = 17'({1'b0, amp_tip});
            pick_b        = porch_smaller ? 17'({3'b000, root[13:0]}) : 17'sd8192;
            pick_subtract = 1'b1;
          end
          default: ;
        endcase
      end

      // radial error, doubled because only its projection acts
      GROUP_RADIAL_E: begin
        pick_term   = TERM_FULL;
        pick_double = 1'b1;
        case (product_step)
          5'd0: begin pick_a = tip_u_re; pick_b = radial; pick_load = 1'b1; end
          5'd1: begin pick_a = tip_u_im; pick_b = radial; pick_load = 1'b1; pick_target = S_G_IM; end
          default: ;
        endcase
      end

      // block error turned back by the prefilter's phase
      GROUP_STEP: begin
        case (product_step)
          5'd0: begin pick_a = 17'(mant[0]); pick_b = 17'(turn_re); pick_load = 1'b1; end
          5'd1: begin pick_a = 17'(mant[1]); pick_b = 17'(turn_im); pick_subtract = 1'b1; end
          5'd2: begin pick_a = 17'(mant[0]); pick_b = 17'(turn_im); pick_load = 1'b1; pick_target = S_G_IM; end
          5'd3: begin pick_a = 17'(mant[1]); pick_b = 17'(turn_re); pick_target = S_G_IM; end
          default: ;
        endcase
      end

      default: ;
    endcase
  end

  // Terms taken from the work register in place of a product
  logic work_term;
  assign work_term = (state == ABS_ISSUE) || (state == DOWN_ISSUE) || (state == DELTA_ISSUE)
                     || (state == WEIGHT_ISSUE);

  logic       work_subtract;
  logic       work_load;
  logic [3:0] work_target;

  always_comb begin
    work_subtract = 1'b0;
    work_load     = 1'b1;
    work_target   = S_H_RE;
    case (state)
      ABS_ISSUE:    begin work_subtract = work[31]; end
      DOWN_ISSUE:   begin work_load = 1'b0; work_target = S_ERROR_RE + {3'b000, index[0]}; end
      DELTA_ISSUE:  begin work_subtract = 1'b1; work_target = S_G_RE + {3'b000, index[0]}; end
      WEIGHT_ISSUE: begin work_load = 1'b0; work_target = S_G_RE + {3'b000, index[0]}; end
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
  logic        [3:0]  term_target   [5];
  logic signed [31:0] term_value;
  logic signed [31:0] term;
  logic        [31:0] addend;
  logic        [24:0] low_total;
  logic               high_valid;
  logic               high_load;
  logic               high_carry;
  logic        [3:0]  high_target;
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
      term_valid <= {term_valid[3:0], issue || work_term};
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
      sum_low[S_ERROR_RE]  <= '0;
      sum_high[S_ERROR_RE] <= '0;
      sum_low[S_ERROR_IM]  <= '0;
      sum_high[S_ERROR_IM] <= '0;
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
  logic        [5:0]  power_bits;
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
  logic signed [7:0]  down;
  logic        [5:0]  down_size;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [17:0] divide_trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [23:0] rho_re;
  logic signed [23:0] rho_im;
  logic        [23:0] rho_im_size;
  logic               rho_coherent;
  logic signed [7:0]  quiet_bits;
  logic        [3:0]  abs_source;
  logic        [1:0]  abs_count;
  logic        [3:0]  mant_source;
  logic signed [6:0]  mant_bits;

  assign power_or     = sum_word[S_TIP_POWER] | sum_word[S_PORCH_POWER];
  assign power_bits   = bit_length(power_or);
  assign shift_size   = 6'(shift >>> 1);
  assign q_shift_size = shift_q[6] ? 6'(-shift_q) : 6'(shift_q);
  assign total_size   = total[7] ? 6'(-total) : 6'(total);

  // The line error goes to the block sum shifted down by at least 4, so
  // that eight lines stay within 31 bits.
  assign down      = 8'(shift) - 8'(shift_q) - 8'(cube) - 8'sd17;
  assign down_size = (down > -8'sd4) ? 6'd4 : 6'(-down);

  // |work| > 2**26
  assign beyond_delta = work[31] ? (work[31:26] != 6'b111111)
                                 : ((work[30:27] != 4'd0) || (work[26] && (work[25:0] != 26'd0)));

  always_comb begin
    delta_clamped = work;
    if (beyond_delta) begin
      delta_clamped = work[31] ? -32'sd67108864 : 32'sd67108864;
    end
  end

  // new weight in sum register 4 or 5, limited to 2**30
  logic [31:0] weight_sum;

  assign weight_sum = sum_word[S_G_RE + {3'b000, index[0]}];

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

  // one quotient bit per cycle
  assign divide_trial = {1'b0, remainder} - {2'b00, divisor};

  // Coherent line: Re rho > 0 and |Im rho| <= Re rho / 4. Both parts stay
  // below 2**22 with 14-bit mantissas, so the low 24 bits decide.
  assign rho_re       = $signed(sum_low[S_H_RE]);
  assign rho_im       = $signed(sum_low[S_H_IM]);
  assign rho_im_size  = rho_im[23] ? 24'(-rho_im) : 24'(rho_im);
  assign rho_coherent = !rho_re[23] && (rho_re != 24'sd0) && (rho_im_size <= 24'(rho_re >>> 2));

  // Bit length of the larger range sum less that of the larger picture
  // power, plus T shift. A line at or below QUIET_BITS that fails every
  // phase test keeps the level difference at the nominal porch range.
  assign quiet_bits = 8'(shift) + 8'({7'd0, power_odd}) + 8'({5'd0, turn_shift}) - 8'(shift_q) - 8'sd16;

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------
  logic [7:0] line_base;
  logic       picture_issue;
  logic       range_issue;

  assign line_base = {line, 5'b00000} - {4'b0000, line, 1'b0};
  assign issue     = (state == ISSUE);
  assign read_en   = (state == PICTURE_READ) || (state == RANGE_READ);
  assign read_addr = line_base + (porch_range ? 8'd15 : 8'd0) + {4'd0, sample_index};

  // a picture product group follows the porch sample of j >= 2
  assign picture_issue = porch_range && (sample_index >= 4'd2);
  assign range_issue   = (sample_index >= 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      resume       <= IDLE;
      work_task    <= TASK_PICTURE;
      group        <= GROUP_PICTURE;
      product_step <= '0;
      product_last <= '0;
      settle_count <= '0;
      sample_index <= '0;
      line         <= '0;
      porch_range  <= 1'b0;
      index        <= '0;
      steps        <= '0;
      hypothesis   <= '0;
      first_term   <= 1'b0;
      q_live       <= 1'b0;
      divide_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (filled) begin
            state <= CLEAR;
            line  <= '0;
          end
        end

        CLEAR: begin
          state        <= PICTURE_READ;
          sample_index <= '0;
          porch_range  <= 1'b0;
        end

        // picture pass, tip and porch sample j in turn
        PICTURE_READ: begin
          state <= PICTURE_WAIT;
        end

        PICTURE_WAIT: begin
          if (read_valid) begin
            porch_range <= !porch_range;
            if (picture_issue) begin
              state        <= ISSUE;
              group        <= GROUP_PICTURE;
              product_step <= '0;
              product_last <= 5'd27;
              first_term   <= (sample_index == 4'd2);
              resume       <= PICTURE_READ;
            end else begin
              state <= PICTURE_READ;
            end
            if (porch_range) begin
              sample_index <= sample_index + 4'd1;
              if (sample_index == 4'd14) begin
                state        <= ISSUE;
                resume       <= SETTLE;
                settle_count <= '0;
              end
            end
          end
        end

        ISSUE: begin
          product_step <= product_step + 5'd1;
          if (product_step == product_last) begin
            state <= resume;
            if (resume == SETTLE) begin
              resume       <= next_after_settle(group);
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

        // picture amplitudes of the line
        POWER: begin
          index     <= '0;
          work_task <= TASK_PICTURE;
          if (power_or == 32'd0) begin
            state <= NEXT_LINE;
          end else begin
            state <= AMP_LOAD;
          end
        end

        AMP_LOAD: begin
          steps <= (work_task == TASK_PICTURE) ? shift_size : 6'd0;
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
          index <= index + 2'd1;
          if (!index[0]) begin
            state <= AMP_LOAD;
          end else if (work_task == TASK_PICTURE) begin
            state     <= ABS_LOAD;
            index     <= '0;
            work_task <= TASK_TURN;
          end else begin
            if (divisor == 16'd0) begin
              state <= NEXT_LINE;
            end else begin
              state <= DIVIDE;
            end
          end
        end

        // largest |value| of a group of sums, through the sum adder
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
          if (index == abs_count) begin
            state <= BITS;
          end else begin
            state <= ABS_LOAD;
          end
        end

        BITS: begin
          index <= '0;
          if ((magnitude == 32'd0) && (work_task == TASK_BLOCK)) begin
            state <= FINISH;
          end else if (magnitude == 32'd0) begin
            state <= NEXT_LINE;
          end else begin
            state <= MANT_LOAD;
          end
        end

        MANT_LOAD: begin
          steps <= q_shift_size;
          state <= MANT_SHIFT;
        end

        MANT_SHIFT: begin
          if (steps == 6'd0) begin
            index <= index + 2'd1;
            if (index == abs_count) begin
              case (work_task)
                TASK_TURN: begin
                  state        <= ISSUE;
                  group        <= GROUP_SQUARE;
                  product_step <= '0;
                  product_last <= 5'd4;
                  resume       <= SETTLE;
                end
                TASK_LINE: begin
                  state        <= ISSUE;
                  group        <= GROUP_TURN;
                  product_step <= '0;
                  product_last <= 5'd3;
                  resume       <= SETTLE;
                end
                default: begin
                  state        <= ISSUE;
                  group        <= GROUP_STEP;
                  product_step <= '0;
                  product_last <= 5'd3;
                  resume       <= SETTLE;
                end
              endcase
            end else begin
              state <= MANT_LOAD;
            end
          end else begin
            steps <= steps - 6'd1;
          end
        end

        // numerator * 2**13 / denominator, numerator <= denominator
        DIVIDE: begin
          divide_count <= divide_count - 4'd1;
          if (divide_count == 4'd0) begin
            state <= DIVIDE_STORE;
          end
        end

        DIVIDE_STORE: begin
          if (work_task == TASK_TURN) begin
            index <= index + 2'd1;
            if (!index[0]) begin
              state <= DIVIDE;
            end else begin
              state        <= RANGE_READ;
              sample_index <= '0;
              porch_range  <= 1'b0;
            end
          end else begin
            state        <= ISSUE;
            group        <= GROUP_RADIAL;
            product_step <= '0;
            product_last <= 5'd1;
            resume       <= SETTLE;
          end
        end

        // range pass, prefilter of sample n and q of the triple ending at n-1
        RANGE_READ: begin
          state <= RANGE_WAIT;
        end

        RANGE_WAIT: begin
          if (read_valid) begin
            if (range_issue) begin
              state        <= ISSUE;
              group        <= GROUP_RANGE;
              product_step <= '0;
              product_last <= 5'd12;
              q_live       <= (sample_index >= 4'd4);
              first_term   <= (sample_index == 4'd4);
              if (sample_index == 4'd14) begin
                resume <= RANGE_FLUSH;
              end else begin
                resume <= RANGE_READ;
              end
            end else begin
              state <= RANGE_READ;
            end
            sample_index <= sample_index + 4'd1;
          end
        end

        RANGE_FLUSH: begin
          state        <= ISSUE;
          group        <= GROUP_RANGE;
          product_step <= 5'd6;
          product_last <= 5'd12;
          q_live       <= 1'b1;
          first_term   <= 1'b0;
          if (!porch_range) begin
            resume <= RANGE_NEXT;
          end else begin
            resume    <= SETTLE;
            work_task <= TASK_LINE;
          end
        end

        RANGE_NEXT: begin
          state        <= RANGE_READ;
          porch_range  <= 1'b1;
          sample_index <= '0;
        end

        // porch sum turned, then one to three spacing hypotheses
        TEST_FIRST: begin
          state        <= ISSUE;
          group        <= GROUP_RHO;
          product_step <= '0;
          product_last <= 5'd3;
          resume       <= SETTLE;
          hypothesis   <= '0;
        end

        TEST_NEXT: begin
          state        <= ISSUE;
          group        <= GROUP_RHO;
          product_step <= '0;
          product_last <= 5'd3;
          resume       <= SETTLE;
        end

        TEST: begin
          product_step <= '0;
          resume       <= SETTLE;
          state        <= ISSUE;
          if (rho_coherent) begin
            group        <= GROUP_LEVEL;
            product_last <= 5'd3;
          end else if (hypothesis != 2'd2) begin
            hypothesis   <= hypothesis + 2'd1;
            group        <= GROUP_SPACING;
            product_last <= 5'd3;
          end else if (quiet) begin
            hypothesis   <= '0;
            group        <= GROUP_LEVEL;
            product_last <= 5'd3;
          end else begin
            group        <= GROUP_SIZE;
            product_last <= 5'd3;
          end
        end

        SIZE_ROOTS: begin
          state     <= AMP_LOAD;
          index     <= '0;
          work_task <= TASK_SIZE;
        end

        RADIAL_ERROR: begin
          state        <= ISSUE;
          group        <= GROUP_RADIAL_E;
          product_step <= '0;
          product_last <= 5'd1;
          resume       <= SETTLE;
        end

        // line error down to the block sum
        DOWN_LOAD: begin
          steps <= down_size;
          state <= DOWN_SHIFT;
        end

        DOWN_SHIFT: begin
          if (steps == 6'd0) begin
            state <= DOWN_ISSUE;
          end else begin
            steps <= steps - 6'd1;
          end
        end

        DOWN_ISSUE: begin
          index        <= index + 2'd1;
          state        <= SETTLE;
          if (index[0]) begin
            resume <= NEXT_LINE;
          end else begin
            resume <= DOWN_LOAD;
          end
          settle_count <= '0;
        end

        NEXT_LINE: begin
          sample_index <= '0;
          porch_range  <= 1'b0;
          index        <= '0;
          if (line != 3'd7) begin
            line  <= line + 3'd1;
            state <= PICTURE_READ;
          end else begin
            state        <= SETTLE;
            resume       <= ABS_LOAD;
            settle_count <= '0;
            work_task    <= TASK_BLOCK;
          end
        end

        // step and limits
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
            state <= FINISH;
          end else begin
            state <= DELTA_LOAD;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // the divider runs in DIVIDE whatever set it up
      if ((state == SETTLE) && (settle_count == 4'd7) && (resume == DIVIDE)) begin
        divide_count <= 4'd13;
      end
      if ((state == DIVIDE_STORE) && (work_task == TASK_TURN) && !index[0]) begin
        divide_count <= 4'd13;
      end
      if ((state == AMP_STORE) && index[0] && (work_task == TASK_SIZE)) begin
        divide_count <= 4'd13;
      end
    end
  end

  // State after the settle that follows a product group
  function automatic state_t next_after_settle(input logic [3:0] done);
    case (done)
      GROUP_PICTURE:  return POWER;
      GROUP_SQUARE:   return DIVIDE;
      GROUP_RANGE:    return ABS_LOAD;
      GROUP_TURN:     return TEST_FIRST;
      GROUP_SPACING:  return TEST_NEXT;
      GROUP_RHO:      return TEST;
      GROUP_LEVEL:    return DOWN_LOAD;
      GROUP_SIZE:     return SIZE_ROOTS;
      GROUP_RADIAL:   return RADIAL_ERROR;
      GROUP_RADIAL_E: return DOWN_LOAD;
      default:        return DELTA_LOAD;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Sources of the common normalisation states
  // ----------------------------------------------------------------------------
  always_comb begin
    abs_source  = S_TURN_RE;
    abs_count   = 2'd1;
    mant_source = S_TURN_RE;
    mant_bits   = 7'sd12;
    case (work_task)
      TASK_LINE: begin
        abs_source  = {2'b00, index};
        abs_count   = 2'd3;
        mant_source = {2'b00, index};
        mant_bits   = 7'sd14;
      end
      TASK_BLOCK: begin
        abs_source  = S_ERROR_RE + {3'b000, index[0]};
        mant_source = S_ERROR_RE + {3'b000, index[0]};
        mant_bits   = 7'sd15;
      end
      default: begin
        abs_source  = S_TURN_RE + {3'b000, index[0]};
        mant_source = S_TURN_RE + {3'b000, index[0]};
      end
    endcase
  end

  // ----------------------------------------------------------------------------
  // Datapath registers of the sequence
  // ----------------------------------------------------------------------------
  logic [31:0] amp_source;

  always_comb begin
    case (work_task)
      TASK_SIZE: amp_source = index[0] ? sum_word[S_H_IM] : sum_word[S_H_RE];
      default:   amp_source = index[0] ? sum_word[S_PORCH_POWER] : sum_word[S_TIP_POWER];
    endcase
  end

  always_ff @(posedge clk) begin
    case (state)
      PICTURE_WAIT: begin
        if (read_valid) begin
          if (!porch_range) begin
            tip_re[0] <= tip_re[1];
            tip_im[0] <= tip_im[1];
            tip_re[1] <= tip_re[2];
            tip_im[1] <= tip_im[2];
            tip_re[2] <= read_i;
            tip_im[2] <= read_q;
          end else begin
            porch_re[0] <= porch_re[1];
            porch_im[0] <= porch_im[1];
            porch_re[1] <= porch_re[2];
            porch_im[1] <= porch_im[2];
            porch_re[2] <= 17'(read_i);
            porch_im[2] <= 17'(read_q);
          end
        end
      end

      // The prefiltered sample of n-1 has settled by the time sample n
      // arrives, and is taken before the prefilter of n overwrites it.
      RANGE_WAIT: begin
        if (read_valid) begin
          tip_re[1]   <= tip_re[2];
          tip_im[1]   <= tip_im[2];
          tip_re[2]   <= read_i;
          tip_im[2]   <= read_q;
          porch_re[0] <= porch_re[1];
          porch_im[0] <= porch_im[1];
          porch_re[1] <= porch_re[2];
          porch_im[1] <= porch_im[2];
          porch_re[2] <= prefilter_re;
          porch_im[2] <= prefilter_im;
        end
      end

      RANGE_FLUSH: begin
        porch_re[0] <= porch_re[1];
        porch_im[0] <= porch_im[1];
        porch_re[1] <= porch_re[2];
        porch_im[1] <= porch_im[2];
        porch_re[2] <= prefilter_re;
        porch_im[2] <= prefilter_im;
      end

      // A line power stays below 2**30, so the exponent is never negative
      // and the amplitude path only shifts left.
      POWER: begin
        shift     <= 7'(7'sd30 - $signed({1'b0, power_bits})) & ~7'sd1;
        power_odd <= power_bits[0];
      end

      AMP_LOAD: begin
        work <= amp_source;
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
        if (work_task == TASK_PICTURE) begin
          if (index[0]) begin
            amp_porch <= root;
            cube      <= 2'(((amp_tip > root) ? amp_tip : root) >= CUBE_LOW)
                         + 2'(((amp_tip > root) ? amp_tip : root) >= CUBE_HIGH);
          end else begin
            amp_tip <= root;
          end
        end else begin
          // The tip size waits in the divisor. The smaller size becomes the
          // numerator.
          if (index[0]) begin
            porch_smaller <= (root <= divisor[14:0]);
            if (root <= divisor[14:0]) begin
              remainder <= {2'b00, root};
            end else begin
              remainder <= {2'b00, divisor[14:0]};
              divisor   <= {1'b0, root};
            end
            root              <= '0;
            quotient_negative <= 1'b0;
          end else begin
            divisor <= {1'b0, root};
          end
        end
      end

      ABS_LOAD: begin
        work <= sum_word[abs_source];
        if (index == 2'd0) begin
          magnitude <= '0;
        end
      end

      ABS_OR: begin
        magnitude <= magnitude | sum_word[S_H_RE];
      end

      BITS: begin
        shift_q <= mant_bits - $signed({1'b0, bit_length(magnitude)});
      end

      MANT_LOAD: begin
        work <= sum_word[mant_source];
      end

      MANT_SHIFT: begin
        if (steps == 6'd0) begin
          // the picture turn's mantissas go to the porch sum's places
          if (work_task == TASK_TURN) begin
            mant[{1'b1, index[0]}] <= work[15:0];
          end else begin
            mant[index] <= work[15:0];
          end
        end else if (shift_q[6]) begin
          work <= $signed(work) >>> 1;
        end else begin
          work <= work << 1;
        end
      end

      DIVIDE: begin
        root <= {root[13:0], !divide_trial[17]};
        if (!divide_trial[17]) begin
          remainder <= {divide_trial[15:0], 1'b0};
        end else begin
          remainder <= {remainder[15:0], 1'b0};
        end
      end

      DIVIDE_STORE: begin
        if (work_task == TASK_TURN) begin
          if (index[0]) begin
            picture_turn_im <= quotient_negative ? -15'(root[13:0]) : 15'(root[13:0]);
          end else begin
            picture_turn_re <= quotient_negative ? -15'(root[13:0]) : 15'(root[13:0]);
            remainder          <= sum_word[S_H_IM][31] ? -sum_low[S_H_IM][16:0] : sum_low[S_H_IM][16:0];
            root              <= '0;
            quotient_negative <= sum_word[S_H_IM][31];
          end
        end
      end

      TEST_FIRST: begin
        quiet <= (int'(quiet_bits) <= QUIET_BITS);
      end

      DOWN_LOAD: begin
        work <= sum_word[S_G_RE + {3'b000, index[0]}];
      end

      DOWN_SHIFT: begin
        if (steps != 6'd0) begin
          work <= $signed(work) >>> 1;
        end
      end

      NEXT_LINE: begin
        total <= '0;
      end

      DELTA_LOAD: begin
        work <= sum_word[S_G_RE + {3'b000, index[0]}];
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

    // divider set-up for the turn, from the square and its gain
    if ((state == SETTLE) && (settle_count == 4'd7) && (resume == DIVIDE)) begin
      remainder          <= sum_word[S_H_RE][31] ? -sum_low[S_H_RE][16:0] : sum_low[S_H_RE][16:0];
      divisor           <= sum_word[S_G_RE][15:0];
      root              <= '0;
      quotient_negative <= sum_word[S_H_RE][31];
    end

    // step shift once the block's mantissas are known
    if ((state == MANT_SHIFT) && (work_task == TASK_BLOCK) && (steps == 6'd0) && index[0]) begin
      total <= 8'(turn_shift) - 8'(shift_q) - ((updates >= STEP_UPDATES) ? 8'sd2 : 8'sd0);
    end
  end

  // ----------------------------------------------------------------------------
  // Weight accumulator and step schedule
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      weight_acc[0] <= '0;
      weight_acc[1] <= '0;
      updates       <= '0;
    end else if (!dsp_quiesce) begin
      if (state == WEIGHT_STORE) begin
        weight_acc[index[0]] <= weight_clamped;
      end
      if ((state == FINISH) && (updates != STEP_UPDATES)) begin
        updates <= updates + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Load point
  // ----------------------------------------------------------------------------
  // An update is due at the first line start at least 1,700 slots after its
  // buffer filled, and iq_correct takes it 120 slots (480 input samples)
  // later. The estimate needs at most about 12,000 cycles, within 1,700
  // slots.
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
