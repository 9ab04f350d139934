// ----------------------------------------------------------------------------
// synctip_store.sv
// Ping-pong store of estimator capture samples
// ----------------------------------------------------------------------------
module synctip_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               lms_enable,

  input  logic               slot_valid,
  input  logic signed [15:0] slot_i,
  input  logic signed [15:0] slot_q,

  input  logic               flags_valid,
  input  logic               flag_line_start,
  input  logic               flag_capture,
  input  logic               flag_capture_last,
  input  logic               flag_level_ok,

  output logic               filled,

  input  logic               read_en,
  input  logic        [7:0]  read_addr,
  output logic               read_valid,
  output logic signed [15:0] read_i,
  output logic signed [15:0] read_q
);

  localparam logic [4:0] LINE_WORDS = 5'd30;
  localparam logic [2:0] LINES      = 3'd4;

  // ----------------------------------------------------------------------------
  // Sample held until its flags arrive
  // ----------------------------------------------------------------------------
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      sample <= {slot_q, slot_i};
    end
  end

  // ----------------------------------------------------------------------------
  // Line pairs
  // ----------------------------------------------------------------------------
  logic       fill;
  logic [2:0] pairs;
  logic [4:0] count;
  logic       line_ok;
  logic       pair_open;
  logic [1:0] age;
  logic       store_now;
  logic       write_now;
  logic [4:0] count_next;
  logic       good;
  logic [2:0] line;
  logic [7:0] line_base;
  logic [7:0] write_addr;

  assign store_now  = flags_valid && flag_capture && lms_enable;
  assign write_now  = store_now && (count < LINE_WORDS);
  assign count_next = write_now ? count + 5'd1 : count;
  assign good       = line_ok && flag_level_ok && (count_next == LINE_WORDS);
  assign line       = {pairs[1:0], pair_open};
  assign line_base  = {line, 5'b00000} - {4'b0000, line, 1'b0};
  assign write_addr = line_base + {3'b000, count};

  // A capture sample never carries line_start, so the two branches never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill      <= 1'b0;
      pairs     <= '0;
      count     <= '0;
      line_ok   <= 1'b1;
      pair_open <= 1'b0;
      age       <= '0;
      filled    <= 1'b0;
    end else begin
      filled <= 1'b0;
      if (flags_valid && flag_line_start) begin
        count   <= '0;
        line_ok <= 1'b1;
        if (pair_open) begin
          age <= age + 2'd1;
          if (age >= 2'd1) begin
            pair_open <= 1'b0;
          end
        end
      end else if (store_now) begin
        if (flag_capture_last) begin
          count   <= '0;
          line_ok <= 1'b1;
          if (good && pair_open) begin
            pair_open <= 1'b0;
            if (pairs == LINES - 3'd1) begin
              pairs  <= '0;
              fill   <= ~fill;
              filled <= 1'b1;
            end else begin
              pairs <= pairs + 3'd1;
            end
          end else if (good) begin
            pair_open <= 1'b1;
            age       <= '0;
          end else begin
            pair_open <= 1'b0;
          end
        end else begin
          count   <= count_next;
          line_ok <= line_ok && flag_level_ok;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Macro ports
  // ----------------------------------------------------------------------------
  // Every macro input comes from a register. Writes go to the buffer being
  // filled and reads to the other one, so the two never meet on one macro.
  logic        ram_en    [2];
  logic        ram_write [2];
  logic [8:0]  ram_addr  [2];
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata [2];
  logic [31:0] ram_word  [2];
  logic [2:0]  read_step;
  logic        read_bank [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en[0]    <= 1'b0;
      ram_en[1]    <= 1'b0;
      ram_write[0] <= 1'b0;
      ram_write[1] <= 1'b0;
      read_step    <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        ram_en[bank]    <= (write_now && (fill == bank[0])) || (read_en && (fill != bank[0]));
        ram_write[bank] <= write_now && (fill == bank[0]);
      end
      read_step <= {read_step[1:0], read_en};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_now && (fill == bank[0])) begin
        ram_addr[bank] <= {1'b0, write_addr};
      end else if (read_en) begin
        ram_addr[bank] <= {1'b0, read_addr};
      end
    end
    if (write_now) begin
      ram_wdata <= sample;
    end
    read_bank[0] <= ~fill;
    read_bank[1] <= read_bank[0];
    read_bank[2] <= read_bank[1];
  end

  sram_1p #(
    .WORDS (512),
    .WIDTH (32)
  ) u_ram0 (
    .clk       (clk),
    .en        (ram_en[0]),
    .write     (ram_write[0]),
    .addr      (ram_addr[0]),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata[0]),
    .test_mode (test_mode)
  );

  sram_1p #(
    .WORDS (512),
    .WIDTH (32)
  ) u_ram1 (
    .clk       (clk),
    .en        (ram_en[1]),
    .write     (ram_write[1]),
    .addr      (ram_addr[1]),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata[1]),
    .test_mode (test_mode)
  );

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------
  // The 512-word macro leaves about 0.8 ns after its output, so each output
  // goes into its own register with no logic in front and is selected after.
  always_ff @(posedge clk) begin
    ram_word[0] <= ram_rdata[0];
    ram_word[1] <= ram_rdata[1];
  end

  assign read_valid       = read_step[2];
  assign {read_q, read_i} = read_bank[2] ? ram_word[1] : ram_word[0];

endmodule
