// Byte credit pool between the head and the packet buffer, shared by backlog.
module dtu_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] issued,
  input  logic [6:0] credit_return,
  input  logic [4:0] released,
  input  logic [8:0] backlog0,
  input  logic [8:0] backlog1,
  output logic [1:0] allowance0,
  output logic [1:0] allowance1,
  output logic       pool_full
);

  // The pool must equal the packet buffer of dtu_packer (40 words of 16 bytes).
  localparam int POOL_BYTES     = 640;
  localparam int RECORD_BYTES   = 19;
  localparam int FULL_WHOLE     = POOL_BYTES / RECORD_BYTES;  // 33
  localparam int FULL_REMAINDER = POOL_BYTES % RECORD_BYTES;  // 13

  // RECORDS CHARGED THIS CYCLE
  logic [2:0] charged;

  always_comb begin
    charged = '0;
    for (int lane = 0; lane < 4; lane++) begin
      charged = charged + {2'b00, issued[lane]};
    end
  end

  // POOL
  // The pool is held as whole records and a remainder in bytes. Charges come
  // in whole records, so only the returned bytes need a carry into the whole
  // count, and the allowance needs no divider in the head's cycle.
  logic [5:0]        pool_whole;
  logic [4:0]        pool_remainder;
  logic [7:0]        refund;
  logic [7:0]        remainder_sum;
  logic [3:0]        carried;
  logic signed [7:0] whole_next;
  logic [7:0]        remainder_next;

  assign refund        = {1'b0, credit_return} + {3'b0, released};
  assign remainder_sum = {3'b0, pool_remainder} + refund;

  always_comb begin
    carried = '0;
    for (int k = 1; k <= 9; k++) begin
      if (remainder_sum >= 8'(k * RECORD_BYTES)) begin
        carried = 4'(k);
      end
    end
  end

  assign whole_next     = $signed({2'b00, pool_whole}) + $signed({4'b0000, carried}) - $signed({5'b00000, charged});
  assign remainder_next = remainder_sum - 8'(RECORD_BYTES) * {4'b0000, carried};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_whole     <= 6'(FULL_WHOLE);
      pool_remainder <= 5'(FULL_REMAINDER);
    end else begin
      pool_whole     <= whole_next[5:0];
      pool_remainder <= remainder_next[4:0];
    end
  end

  assign pool_full = pool_whole == 6'(FULL_WHOLE)
                  && pool_remainder == 5'(FULL_REMAINDER)
                  && issued == '0;

  // POOL RANGE
  always @(posedge clk) begin
    if (rst_n) begin
      assert (whole_next >= 0 && RECORD_BYTES * int'(whole_next) + int'(remainder_next) <= POOL_BYTES)
        else $error("credit pool out of range: %0d whole records and %0d bytes", whole_next, remainder_next);
    end
  end

  // ALLOWANCE
  // Records issued last cycle are charged to the pool only at this edge, so
  // they are taken off here.
  logic [5:0] available;
  logic [2:0] allowed;
  logic       core0_first;

  assign available   = pool_whole - {3'b000, charged};
  assign allowed     = (pool_whole < {3'b000, charged}) ? 3'd0
                     : (available > 6'd4)               ? 3'd4
                     : available[2:0];
  assign core0_first = backlog0 >= backlog1;

  always_comb begin
    case (allowed)
      3'd4: begin
        allowance0 = 2'd2;
        allowance1 = 2'd2;
      end
      3'd3: begin
        allowance0 = core0_first ? 2'd2 : 2'd1;
        allowance1 = core0_first ? 2'd1 : 2'd2;
      end
      3'd2: begin
        allowance0 = 2'd1;
        allowance1 = 2'd1;
      end
      3'd1: begin
        allowance0 = core0_first ? 2'd1 : 2'd0;
        allowance1 = core0_first ? 2'd0 : 2'd1;
      end
      default: begin
        allowance0 = 2'd0;
        allowance1 = 2'd0;
      end
    endcase
  end

endmodule
