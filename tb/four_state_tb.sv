// Four-state run that checks every control output stays known once both resets have been applied.
`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  localparam real CLK_PERIOD_NS = 0.9259;
  localparam real REG_CLK_PERIOD_NS = 10.0;
  localparam int WATCHDOG_CYCLES = 40000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int cycle = 0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // reg_clk starts at an odd phase, so its edges move against those of clk.
  initial begin
    #2.7;
    forever #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_TIMEOUT = 16'h0008;
  localparam logic [15:0] REG_ATB_ID = 16'h000C;
  localparam logic [15:0] REG_DROPS0 = 16'h0010;
  localparam logic [15:0] REG_DROPS1 = 16'h0014;
  localparam logic [15:0] REG_PEAK = 16'h0018;
  localparam logic [15:0] REG_RANGE0 = 16'h0100;
  localparam logic [15:0] REG_UNMAPPED = 16'h0200;
  localparam int STATUS_IDLE = 6;

  // TRACED RANGE
  localparam logic [47:0] RANGE_BASE = 48'h0000_4000_0000;
  localparam logic [47:0] RANGE_LIMIT = 48'h0000_4FFF_FFFF;

  // PORTS
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [3:0]  acc_valid = '0;
  logic [47:0] acc_addr [4];
  logic [63:0] acc_data [4];
  logic [7:0]  acc_strb [4];
  logic [2:0]  acc_type [4];
  logic [9:0]  acc_key [4];
  logic        atb_ready = 1'b1;
  logic        atb_afvalid = 1'b0;
  logic        atb_syncreq = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  wire         atb_valid;
  wire [127:0] atb_data;
  wire [3:0]   atb_bytes;
  wire [6:0]   atb_id;
  wire         atb_afready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;

  // Payloads are unknown whenever no access or request is present, so that a control path
  // that wrongly reads an idle payload shows up as an unknown output.
  initial begin
    for (int port = 0; port < 4; port++) idle_port(port);
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  end

  binnacle_dtu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .acc0_valid  (acc_valid[0]),
    .acc0_addr   (acc_addr[0]),
    .acc0_data   (acc_data[0]),
    .acc0_strb   (acc_strb[0]),
    .acc0_type   (acc_type[0]),
    .acc0_key    (acc_key[0]),
    .acc1_valid  (acc_valid[1]),
    .acc1_addr   (acc_addr[1]),
    .acc1_data   (acc_data[1]),
    .acc1_strb   (acc_strb[1]),
    .acc1_type   (acc_type[1]),
    .acc1_key    (acc_key[1]),
    .acc2_valid  (acc_valid[2]),
    .acc2_addr   (acc_addr[2]),
    .acc2_data   (acc_data[2]),
    .acc2_strb   (acc_strb[2]),
    .acc2_type   (acc_type[2]),
    .acc2_key    (acc_key[2]),
    .acc3_valid  (acc_valid[3]),
    .acc3_addr   (acc_addr[3]),
    .acc3_data   (acc_data[3]),
    .acc3_strb   (acc_strb[3]),
    .acc3_type   (acc_type[3]),
    .acc3_key    (acc_key[3]),
    .atb_valid   (atb_valid),
    .atb_data    (atb_data),
    .atb_bytes   (atb_bytes),
    .atb_id      (atb_id),
    .atb_ready   (atb_ready),
    .atb_afvalid (atb_afvalid),
    .atb_afready (atb_afready),
    .atb_syncreq (atb_syncreq),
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

  // UNKNOWN CHECKS
  logic checking = 1'b0;
  int checked_cycles = 0;
  int checked_register_cycles = 0;
  int unknowns = 0;
  int beats = 0;
  int register_accesses = 0;
  int flushes = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("%.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void unknown(string port, logic [127:0] value);
    unknowns++;
    fail($sformatf("%s is unknown (%0b)", port, value));
  endfunction

  // Outputs leave flip-flops on the rising edge, so the falling edge sees them settled.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(atb_valid)) unknown("atb_valid", 128'(atb_valid));
      if ($isunknown(atb_afready)) unknown("atb_afready", 128'(atb_afready));
      if (atb_valid === 1'b1) begin
        if ($isunknown(atb_bytes)) unknown("atb_bytes", 128'(atb_bytes));
        if ($isunknown(atb_id)) unknown("atb_id", 128'(atb_id));
      end
      if (atb_valid === 1'b1 && atb_ready === 1'b1) beats++;
      if (atb_afready === 1'b1) flushes++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      checked_register_cycles++;
      if ($isunknown(reg_ack)) unknown("reg_ack", 128'(reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata", 128'(reg_rdata));
    end
  end

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address %04x", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("acknowledge for address %04x never fell", address));
    register_accesses++;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) fail($sformatf("register %04x reads %08x, expected %08x", address, data, expected));
  endtask

  // ACCESS PORTS
  int unsigned random_state = 32'h1234_5678;
  logic [9:0] next_key [2] = '{10'd0, 10'd300};
  logic [47:0] next_addr [2] = '{RANGE_BASE, RANGE_BASE + 48'h80_0000};

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic void idle_port(int port);
    acc_valid[port] = 1'b0;
    acc_addr[port] = 'x;
    acc_data[port] = 'x;
    acc_strb[port] = 'x;
    acc_type[port] = 'x;
    acc_key[port] = 'x;
  endfunction

  // One in eight accesses falls outside the range and is filtered.
  function automatic void drive_port(int port);
    int core = port / 2;
    acc_valid[port] = 1'b1;
    acc_key[port] = next_key[core];
    acc_addr[port] = random_below(8) == 0 ? 48'h0000_9000_0000 : next_addr[core];
    acc_data[port] = random_below(2) == 0 ? 64'h0 : {random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)};
    acc_strb[port] = random_below(4) == 0 ? 8'h0F : 8'hFF;
    acc_type[port] = 3'(random_below(6));
    next_key[core] = next_key[core] + 10'd1;
    next_addr[core] = next_addr[core] + 48'h40;
  endfunction

  // PERCENT sets how often a port carries an access in a cycle.
  task automatic burst(int cycles, int percent, bit random_ready);
    repeat (cycles) begin
      @(negedge clk);
      for (int port = 0; port < 4; port++) begin
        if (random_below(100) < percent) drive_port(port);
        else idle_port(port);
      end
      atb_ready = random_ready ? (random_below(4) != 0) : 1'b1;
    end
    @(negedge clk);
    for (int port = 0; port < 4; port++) idle_port(port);
    atb_ready = 1'b1;
  endtask

  // One key of core 0 is held back, so the window waits for it until release passes it.
  task automatic gap_and_late_access();
    logic [9:0] skipped;
    @(negedge clk);
    skipped = next_key[0];
    next_key[0] = next_key[0] + 10'd1;
    drive_port(0);
    @(negedge clk);
    idle_port(0);
    repeat (300) @(negedge clk);
    acc_valid[0] = 1'b1;
    acc_key[0] = skipped;
    acc_addr[0] = RANGE_BASE;
    acc_data[0] = 64'h0123_4567_89AB_CDEF;
    acc_strb[0] = 8'hFF;
    acc_type[0] = 3'd1;
    @(negedge clk);
    idle_port(0);
  endtask

  task automatic wait_idle();
    logic [31:0] status = '0;
    int reads = 0;
    while (status[STATUS_IDLE] !== 1'b1 && reads < 50) begin
      register_read(REG_STATUS, status);
      reads++;
    end
    if (status[STATUS_IDLE] !== 1'b1) fail($sformatf("STATUS %08x never showed idle", status));
  endtask

  task automatic flush();
    int waited = 0;
    @(negedge clk);
    atb_afvalid = 1'b1;
    while (atb_afready !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (atb_afready !== 1'b1) fail("flush never completed");
    atb_afvalid = 1'b0;
    @(negedge clk);
  endtask

  task automatic configure();
    register_write(REG_RANGE0 + 16'h0, RANGE_BASE[31:0]);
    register_write(REG_RANGE0 + 16'h4, {16'h0, RANGE_BASE[47:32]});
    register_write(REG_RANGE0 + 16'h8, RANGE_LIMIT[31:0]);
    register_write(REG_RANGE0 + 16'hC, {1'b1, 15'h0, RANGE_LIMIT[47:32]});
    register_write(REG_TIMEOUT, 32'd256);
    register_write(REG_ATB_ID, 32'h21);
    register_expect(REG_TIMEOUT, 32'd256);
    register_expect(REG_UNMAPPED, 32'h0);
    register_write(REG_CTRL, 32'h1);
  endtask

  // SEQUENCE
  logic [31:0] value;

  initial begin
    // Both resets are asserted from power-up and released apart.
    repeat (4) @(negedge reg_clk);
    #0.31;
    reg_rst_n = 1'b1;
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge reg_clk);

    // Registers and a first burst
    register_expect(REG_STATUS, 32'h40);
    configure();
    fork
      burst(40, 100, 1'b0);
      register_expect(REG_ATB_ID, 32'h21);
    join
    burst(60, 60, 1'b1);
    @(negedge clk);
    atb_syncreq = 1'b1;
    @(negedge clk);
    atb_syncreq = 1'b0;
    burst(30, 80, 1'b0);
    gap_and_late_access();
    flush();
    wait_idle();
    register_read(REG_DROPS0, value);
    register_read(REG_DROPS1, value);
    register_read(REG_PEAK, value);

    // Core reset alone in mid-burst
    fork
      burst(40, 100, 1'b1);
      begin
        repeat (20) @(negedge clk);
        #0.13;
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (10) @(negedge clk);
    configure();
    burst(20, 100, 1'b0);

    // Register reset alone in mid-request
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_TIMEOUT;
    reg_wdata = 32'd512;
    @(posedge reg_clk);
    #2.1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    repeat (3) @(posedge reg_clk);
    #4.4;
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    burst(20, 100, 1'b0);
    flush();
    wait_idle();

    $display("FIGURE four_state_checked_cycles %0d", checked_cycles);
    $display("FIGURE four_state_register_cycles %0d", checked_register_cycles);
    $display("FIGURE four_state_unknowns %0d", unknowns);
    $display("FIGURE four_state_atb_beats %0d", beats);
    $display("FIGURE four_state_register_accesses %0d", register_accesses);
    $display("FIGURE four_state_flushes %0d", flushes);
    $display("FIGURE four_state_errors %0d", errors);
    $display("FOUR-STATE %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
