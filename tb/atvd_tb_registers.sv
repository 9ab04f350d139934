// ----------------------------------------------------------------------------
// atvd_tb_registers.sv
// Four-phase register port master and monitor
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module atvd_tb_registers (
  input  logic        clk_dsp,
  input  logic        rst_n,
  input  int          seed,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  output logic        reg_write,
  output logic        reg_req,
  input  logic [15:0] reg_rdata,
  input  logic        reg_ack
);

  import atvd_tb_pkg::*;

  // Edges that sample reg_req before reg_ack follows: edges 0 to 4 for a
  // rise and 0 to 2 for a fall, one more when the synchronizer resolves late
  localparam int ACK_TIMEOUT_CYCLES = 24;
  localparam int ACK_RISE_EDGES     = 6;
  localparam int ACK_FALL_EDGES     = 4;

  int unsigned random_state;
  int          errors;
  int          transfers;
  bit          monitor_on;
  bit          busy;

  initial begin
    reg_addr     = '0;
    reg_wdata    = '0;
    reg_write    = 1'b0;
    reg_req      = 1'b0;
    errors       = 0;
    transfers    = 0;
    monitor_on   = 1'b0;
    busy         = 1'b0;
    random_state = random_seed(seed, 3);
  end

  // Each kind of failure is shown a few times.  The kind is the message up
  // to its first colon, without digits.
  int shown [string];

  function automatic void fail(input string message);
    string kind;
    kind = "";
    for (int k = 0; k < message.len() && message[k] != ":"; k++) if (message[k] < "0" || message[k] > "9") kind = {kind, message.substr(k, k)};
    errors++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 4) $display("BENCH FAIL registers: %s at %0t ps", message, $time);
  endfunction

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------
  task automatic wait_ack(input logic level, output bit timed_out);
    int cycles;
    cycles    = 0;
    timed_out = 1'b0;
    while (reg_ack !== level) begin
      @(posedge clk_dsp or reg_ack);
      if (reg_ack === level) break;
      if (clk_dsp) cycles++;
      if (cycles > ACK_TIMEOUT_CYCLES) begin
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  // First half: data is set up before req rises, as the bundled-data rule asks.
  // Several processes may use the port, so a transfer holds it until done.
  task automatic request(input bit write, input logic [7:0] addr, input logic [15:0] data);
    while (busy) @(posedge clk_dsp);
    busy      = 1'b1;
    reg_addr  = addr;
    reg_wdata = data;
    reg_write = write;
    #(random_real(random_state, 0.5, 3.0));
    reg_req = 1'b1;
  endtask

  task automatic complete(output logic [15:0] rdata);
    bit timed_out;
    wait_ack(1'b1, timed_out);
    if (timed_out) begin
      fail($sformatf("no ack for %s of 0x%02h", reg_write ? "write" : "read", reg_addr));
      rdata   = 'x;
      reg_req = 1'b0;
      busy    = 1'b0;
      return;
    end
    rdata = reg_rdata;
    #(random_real(random_state, 0.2, 12.0));
    if (!reg_write && reg_rdata !== rdata) fail("reg_rdata changed while reg_ack was high");
    reg_req = 1'b0;
    wait_ack(1'b0, timed_out);
    if (timed_out) fail($sformatf("reg_ack stuck high after 0x%02h", reg_addr));
    #(random_real(random_state, 0.5, 3.0));
    transfers++;
    busy = 1'b0;
  endtask

  // Drops a request that is not to be completed
  task automatic abandon();
    reg_req = 1'b0;
    busy    = 1'b0;
  endtask

  task automatic write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    request(1'b1, addr, data);
    complete(unused);
  endtask

  task automatic read(input logic [7:0] addr, output logic [15:0] data);
    request(1'b0, addr, 16'h0000);
    complete(data);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] data;
    read(addr, data);
    if (data !== expected) fail($sformatf("%s: 0x%02h read 0x%04h, expected 0x%04h", what, addr, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Protocol monitor
  // --------------------------------------------------------------------------
  logic        ack_last;
  logic        req_last;
  logic        req_older;
  logic [15:0] rdata_last;
  logic        rst_last;
  int          rise_wait;
  int          fall_wait;
  int          since_release;
  bit          service_due;
  int          rise_worst;
  int          fall_worst;

  initial begin
    rise_wait     = 0;
    fall_wait     = 0;
    since_release = 0;
    service_due   = 1'b0;
    rise_worst    = 0;
    fall_worst    = 0;
  end

  // A request raised during rst_n or in the port's release cycles is not
  // held to the 8-cycle bound
  always @(posedge reg_req) service_due = rst_n && since_release >= 4;
  always @(negedge rst_n) service_due = 1'b0;

  always @(posedge clk_dsp) begin
    if (!rst_n) since_release = 0;
    else if (since_release < 1000) since_release++;

    if (monitor_on && rst_n) begin
      if (reg_req && !reg_ack && service_due) begin
        rise_wait++;
        if (rise_wait > rise_worst) rise_worst = rise_wait;
        if (rise_wait == ACK_RISE_EDGES + 1) fail("reg_ack not high 6 clk_dsp edges after reg_req rose");
      end else begin
        rise_wait = 0;
      end
      if (!reg_req && reg_ack) begin
        fall_wait++;
        if (fall_wait > fall_worst) fall_worst = fall_wait;
        if (fall_wait == ACK_FALL_EDGES + 1) fail("reg_ack still high 4 clk_dsp edges after reg_req fell");
      end else begin
        fall_wait = 0;
      end
    end

    if (monitor_on && !rst_n && (reg_ack !== 1'b0 || reg_rdata !== 16'h0000))
      fail($sformatf("reg_ack %0d reg_rdata 0x%04h during chip reset", reg_ack, reg_rdata));

    if (monitor_on) begin
      if (reg_ack && !ack_last) begin
        if (!req_last || !req_older) fail("reg_ack rose without a standing reg_req");
        if (!reg_write && reg_rdata !== rdata_last) fail("reg_rdata not stable one cycle before reg_ack rose");
      end
      if (reg_ack && ack_last && !reg_write && reg_rdata !== rdata_last) fail("reg_rdata changed while reg_ack was high");
      if (!reg_ack && ack_last && rst_n && (req_last || req_older)) fail("reg_ack fell while reg_req was high");
      if (reg_rdata !== rdata_last && rst_n && rst_last && !(req_last && !reg_write && !ack_last))
        fail("reg_rdata changed outside a read");
    end
    ack_last   <= reg_ack;
    req_last   <= reg_req;
    req_older  <= req_last;
    rdata_last <= reg_rdata;
    rst_last   <= rst_n;
  end

  // The port is in reset while rst_n is low, so it must not acknowledge
  always @(negedge rst_n) begin
    #0.001;
    if (monitor_on && (reg_ack !== 1'b0 || reg_rdata !== 16'h0000)) fail("reg_ack or reg_rdata not at its reset value at rst_n");
  end

  always @(posedge reg_ack) begin
    if (monitor_on && !rst_n) fail("reg_ack rose during chip reset");
  end

endmodule
