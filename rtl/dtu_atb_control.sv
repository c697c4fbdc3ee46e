// ATB flush handshake and synchronization request.
module dtu_atb_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       atb_afvalid,
  input  logic       atb_syncreq,
  input  logic [1:0] flush_done,
  input  logic       pool_full,
  input  logic       packer_empty,
  input  logic       fifo_empty,
  output logic       atb_afready,
  output logic       flush_start,
  output logic       flush_active,
  output logic       sync_request
);

  localparam int LATCH_CYCLES = 7;  // for the windows to take their flush targets

  // PORT REGISTERS
  logic afvalid;
  logic syncreq;
  logic syncreq_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      afvalid          <= 1'b0;
      syncreq          <= 1'b0;
      syncreq_previous <= 1'b0;
    end else begin
      afvalid          <= atb_afvalid;
      syncreq          <= atb_syncreq;
      syncreq_previous <= syncreq;
    end
  end

  // SYNCHRONIZATION REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_request <= 1'b0;
    end else begin
      sync_request <= syncreq & ~syncreq_previous;
    end
  end

  // FLUSH
  // The drain condition must hold on two successive cycles, because its
  // inputs come from units whose handover of a word is registered.
  logic       drained;
  logic       drained_previous;
  logic       flush_complete;
  logic       waiting_low;
  logic [2:0] latch_count;

  assign drained = (&flush_done) & pool_full & packer_empty & fifo_empty;

  assign flush_complete = flush_active
                        && latch_count == '0
                        && drained
                        && drained_previous;

  // A request still high when reset ends starts a new flush, so that the
  // requester does not wait forever for a completion it can no longer get.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start      <= 1'b0;
      flush_active     <= 1'b0;
      waiting_low      <= 1'b0;
      latch_count      <= '0;
      drained_previous <= 1'b0;
      atb_afready      <= 1'b0;
    end else begin
      flush_start      <= 1'b0;
      atb_afready      <= 1'b0;
      drained_previous <= drained;

      if (!flush_active && !waiting_low && afvalid) begin
        flush_start  <= 1'b1;
        flush_active <= 1'b1;
        latch_count  <= 3'(LATCH_CYCLES);
      end else if (flush_active && latch_count != '0) begin
        latch_count <= latch_count - 3'd1;
      end else if (flush_complete) begin
        atb_afready  <= 1'b1;
        flush_active <= 1'b0;
        waiting_low  <= 1'b1;
      end else if (waiting_low && !afvalid) begin
        waiting_low <= 1'b0;
      end
    end
  end

endmodule
