// Four-phase register handshake between reg_clk and clk.
module dtu_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  // REQUESTER SIDE (reg_clk)
  logic        request_level;
  logic        ack_seen;
  logic [1:0]  requester_ready;
  logic        take;
  logic        response;
  logic        held_clock;
  logic        response_clock;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] response_data;

  synchronizer #(.STAGES(2)) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // After a reset of this side alone, the acknowledge synchronizer must be
  // refilled before its output can be trusted as "previous acknowledge gone".
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      requester_ready <= '0;
    end else begin
      requester_ready <= {requester_ready[0], 1'b1};
    end
  end

  assign take     = reg_req & ~request_level & ~reg_ack & ~ack_seen & requester_ready[1];
  assign response = request_level & ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else if (take) begin
      request_level <= 1'b1;
    end else if (response) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b1;
    end else if (reg_ack && !reg_req && !ack_seen) begin
      reg_ack <= 1'b0;
    end
  end

  clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write <= reg_write;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  clock_gate u_response_gate (
    .clk         (reg_clk),
    .enable      (response),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    reg_rdata <= response_data;
  end

  // CORE SIDE (clk)
  logic        request_seen;
  logic        start;
  logic        capture;
  logic        command_clock;
  logic        capture_clock;
  logic [5:0]  settle_count;
  logic        settled;

  synchronizer #(.STAGES(2)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // After a reset of this side, no request is started for 63 cycles. An
  // acknowledge cut short by the reset can still reach the requester within
  // three reg_clk periods, and a request answered that way must not be carried
  // out again. Together with the requester's own reset of at least three
  // reg_clk cycles, this needs a reg_clk period of 2 to 21 clk periods.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign settled = &settle_count;
  assign start   = request_seen & settled & ~cfg_valid & ~capture & ~ack_level;

  // An acknowledge is raised only while the request is still seen, so a
  // requester that was reset during the access gets no stale acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      capture   <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      cfg_valid <= start;
      capture   <= cfg_valid;
      if (capture) begin
        ack_level <= request_seen;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    cfg_write <= held_write;
    cfg_addr  <= held_addr;
    cfg_wdata <= held_wdata;
  end

  // The read data is loaded at the edge that raises ack_level and held until
  // the next access, so it is stable whenever the requester samples it.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    response_data <= cfg_rdata;
  end

endmodule
