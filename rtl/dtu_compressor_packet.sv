// Compressor C6 of one lane: delta size, header, packet bytes and length.
module dtu_compressor_packet #(
  parameter bit CORE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stage_valid,
  input  logic [1:0]   stage_kind,
  input  logic [1:0]   stage_access_kind,
  input  logic [9:0]   stage_key_field,
  input  logic         stage_pipe,
  input  logic [2:0]   stage_type,
  input  logic [7:0]   stage_strb,
  input  logic [47:0]  stage_delta,
  input  logic [63:0]  stage_data,
  input  logic         stage_literal,
  input  logic [3:0]   stage_index,
  output logic [4:0]   refund,          // 19 less the length, 0 when idle
  output logic         packet_valid,
  output logic [4:0]   packet_length,
  output logic [151:0] packet_bytes
);

  localparam logic [1:0] KIND_RECORD   = 2'd0;
  localparam logic [1:0] KIND_OVERFLOW = 2'd1;
  localparam logic [4:0] LONGEST       = 5'd19;

  // DELTA SIZE
  logic [6:0] fits;
  logic [2:0] size;

  assign fits[0] = stage_delta == 48'd0;
  assign fits[6] = 1'b1;

  for (genvar n = 1; n < 6; n++) begin : g_fit
    assign fits[n] = (&stage_delta[47:8*n-1]) | ~(|stage_delta[47:8*n-1]);
  end

  always_comb begin
    size = 3'd6;
    for (int n = 5; n >= 0; n--) begin
      if (fits[n]) begin
        size = 3'(n);
      end
    end
  end

  // HEADER AND DESCRIPTOR
  logic       access;
  logic [2:0] packet_kind;
  logic [7:0] header;
  logic [7:0] descriptor;

  assign access = stage_kind == KIND_RECORD;

  always_comb begin
    case (stage_kind)
      KIND_RECORD:   packet_kind = {1'b0, stage_access_kind};
      KIND_OVERFLOW: packet_kind = 3'd3;
      default:       packet_kind = 3'd4;
    endcase
  end

  assign header     = {packet_kind, access ? stage_type : 3'd0, access & stage_pipe, CORE};
  assign descriptor = {stage_literal ? 4'd0 : stage_index, stage_literal, size};

  // ACCESS PACKET
  logic [47:0]  delta_kept;
  logic [111:0] body;
  logic [39:0]  prefix;
  logic [2:0]   prefix_length;
  logic [151:0] access_bytes;
  logic [4:0]   access_length;

  for (genvar b = 0; b < 6; b++) begin : g_delta_byte
    assign delta_kept[8*b +: 8] = (3'(b) < size) ? stage_delta[8*b +: 8] : 8'd0;
  end

  assign body = {64'd0, delta_kept} | (stage_literal ? ({48'd0, stage_data} << {size, 3'b000}) : 112'd0);

  always_comb begin
    case (stage_access_kind)
      2'd0: begin
        prefix        = {16'd0, stage_strb, descriptor, header};
        prefix_length = 3'd3;
      end
      2'd1: begin
        prefix        = {8'd0, stage_strb, stage_key_field[7:0], descriptor, header};
        prefix_length = 3'd4;
      end
      default: begin
        prefix        = {stage_strb, 6'd0, stage_key_field[9:8], stage_key_field[7:0], descriptor, header};
        prefix_length = 3'd5;
      end
    endcase
  end

  assign access_bytes  = {112'd0, prefix} | ({40'd0, body} << {prefix_length, 3'b000});
  assign access_length = {2'b00, prefix_length} + {2'b00, size} + (stage_literal ? 5'd8 : 5'd0);

  // PACKET SELECT
  logic [151:0] bytes_next;
  logic [4:0]   length_next;

  always_comb begin
    case (stage_kind)
      KIND_RECORD: begin
        bytes_next  = access_bytes;
        length_next = access_length;
      end
      KIND_OVERFLOW: begin
        bytes_next  = {128'd0, stage_data[15:0], header};
        length_next = 5'd3;
      end
      default: begin
        bytes_next  = {144'd0, header};
        length_next = 5'd1;
      end
    endcase
  end

  assign refund = stage_valid ? LONGEST - length_next : 5'd0;

  // C6 REGISTERS
  logic packet_clk;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_length <= length_next;
    packet_bytes  <= bytes_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= stage_valid;
    end
  end

endmodule
