`timescale 1ns/1ps

module idle_case_tb;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_RANGE = 16'h0100;
  localparam int STATUS_ENABLED = 0;
  localparam int STATUS_HEAD_VALID0 = 4;
  localparam int STATUS_HEAD_VALID1 = 5;
  localparam int STATUS_IDLE = 6;

  localparam logic [47:0] TRACE_BASE = 48'h0000_4000_0000;
  localparam logic [47:0] TRACE_LIMIT = 48'h0000_7FFF_FFFF;
  localparam logic [47:0] OUTSIDE = 48'h0000_9000_0000;

  // Long enough for several release ticks at the reset TIMEOUT of 1024.
  localparam int PARKED_CYCLES = 1200;

  // CLOCKS
  real period_ns = 0.8889;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [3:0]  acc_valid = '0;
  logic [47:0] acc_addr [4] = '{default: '0};
  logic [63:0] acc_data [4] = '{default: '0};
  logic [9:0]  acc_key [4] = '{default: '0};
  logic        atb_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire         atb_valid;
  wire [127:0] atb_data;
  wire [3:0]   atb_bytes;
  wire [6:0]   atb_id;
  wire         atb_afready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;

  binnacle_dtu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .acc0_valid  (acc_valid[0]),
    .acc0_addr   (acc_addr[0]),
    .acc0_data   (acc_data[0]),
    .acc0_strb   (8'hFF),
    .acc0_type   (3'd0),
    .acc0_key    (acc_key[0]),
    .acc1_valid  (acc_valid[1]),
    .acc1_addr   (acc_addr[1]),
    .acc1_data   (acc_data[1]),
    .acc1_strb   (8'hFF),
    .acc1_type   (3'd0),
    .acc1_key    (acc_key[1]),
    .acc2_valid  (acc_valid[2]),
    .acc2_addr   (acc_addr[2]),
    .acc2_data   (acc_data[2]),
    .acc2_strb   (8'hFF),
    .acc2_type   (3'd0),
    .acc2_key    (acc_key[2]),
    .acc3_valid  (acc_valid[3]),
    .acc3_addr   (acc_addr[3]),
    .acc3_data   (acc_data[3]),
    .acc3_strb   (8'hFF),
    .acc3_type   (3'd0),
    .acc3_key    (acc_key[3]),
    .atb_valid   (atb_valid),
    .atb_data    (atb_data),
    .atb_bytes   (atb_bytes),
    .atb_id      (atb_id),
    .atb_ready   (atb_ready),
    .atb_afvalid (1'b0),
    .atb_afready (atb_afready),
    .atb_syncreq (1'b0),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // RESULTS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL idle_case at %.3f ns: %s", $realtime, message);
  endfunction

  // ATB SINK
  // Beats are only counted. The main bench checks the packets themselves.
  int atb_beats = 0;

  always @(posedge clk) begin
    if (rst_n && atb_valid === 1'b1)
      atb_beats <= atb_beats + 1;
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for 0x%04x", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 40);
  endtask

  task automatic reg_write_word(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_access(1'b0, REG_STATUS, 32'h0, status);
  endtask

  // ACCESSES
  // One cycle of accesses on the ports of both cores, pipe 0 of each.
  task automatic send(logic [9:0] key0, logic [47:0] addr0, logic [9:0] key1, logic [47:0] addr1);
    @(negedge clk);
    acc_valid = 4'b0101;
    acc_key[0] = key0;
    acc_addr[0] = addr0;
    acc_data[0] = {54'd0, key0};
    acc_key[2] = key1;
    acc_addr[2] = addr1;
    acc_data[2] = {54'd0, key1};
    @(negedge clk);
    acc_valid = '0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // The STATUS read must begin well after the last access, because STATUS
  // does not see an access that is still in C0 to C2.
  task automatic expect_parked(string phase);
    logic [31:0] status;
    wait_cycles(64);
    read_status(status);
    if (status[STATUS_ENABLED] !== 1'b1 || status[STATUS_IDLE] !== 1'b1
        || status[STATUS_HEAD_VALID0] !== 1'b1 || status[STATUS_HEAD_VALID1] !== 1'b1)
      fail($sformatf("%s: STATUS reads %08x, expected enabled, idle and both heads valid", phase, status));
  endtask

  // SEQUENCE
  initial begin
    int beats_before;

    // Resets and setup
    wait_cycles(20);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(8);
    reg_write_word(REG_RANGE + 16'h0, TRACE_BASE[31:0]);
    reg_write_word(REG_RANGE + 16'h4, {16'd0, TRACE_BASE[47:32]});
    reg_write_word(REG_RANGE + 16'h8, TRACE_LIMIT[31:0]);
    reg_write_word(REG_RANGE + 16'hC, {1'b1, 15'd0, TRACE_LIMIT[47:32]});
    reg_write_word(REG_CTRL, 32'd1);
    wait_cycles(200);

    // Core 0 parks at key 101 with key 102 filtered, so the head slot lies in
    // the odd bank. Core 1 parks at key 302 with key 303 filtered, in the even bank.
    beats_before = atb_beats;
    send(10'd100, TRACE_BASE + 48'h100, 10'd301, TRACE_BASE + 48'h301);
    send(10'd102, OUTSIDE, 10'd303, OUTSIDE);
    expect_parked("parked");
    if (atb_beats == beats_before)
      fail("the records of keys 100 and 301 did not leave");

    // Parked window
    wait_cycles(40);
    $display("FIGURE parked_start_ns %.3f", $realtime);
    wait_cycles(PARKED_CYCLES);
    $display("FIGURE parked_end_ns %.3f", $realtime);
    expect_parked("still parked");

    // The head slots are filled, and the heads pass the marks.
    beats_before = atb_beats;
    send(10'd101, TRACE_BASE + 48'h101, 10'd302, TRACE_BASE + 48'h302);
    wait_cycles(100);
    if (atb_beats == beats_before)
      fail("the records of keys 101 and 302 did not leave");

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20000.0);
    fail("watchdog");
    $finish;
  end

endmodule
