// Compressor: encodes the four lanes into variable-length packets in C5 and C6.
module dtu_compressor #(
  parameter int VALUE_CACHE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   lane_valid,
  input  logic [7:0]   lane_kind,
  input  logic [3:0]   lane_full_key,
  input  logic [39:0]  lane_key,
  input  logic [3:0]   lane_pipe,
  input  logic [11:0]  lane_type,
  input  logic [31:0]  lane_strb,
  input  logic [191:0] lane_addr,
  input  logic [255:0] lane_data,
  output logic [3:0]   packet_valid,
  output logic [19:0]  packet_length,
  output logic [607:0] packet_bytes,
  output logic [6:0]   credit_return
);

  if (VALUE_CACHE_ENTRIES < 4 || VALUE_CACHE_ENTRIES > 12) begin : g_entries_check
    $error("VALUE_CACHE_ENTRIES must lie between 4 and 12");
  end

  // C5 PER CORE
  logic [3:0]   stage_valid;
  logic [7:0]   stage_kind;
  logic [7:0]   stage_access_kind;
  logic [39:0]  stage_key_field;
  logic [3:0]   stage_pipe;
  logic [11:0]  stage_type;
  logic [31:0]  stage_strb;
  logic [191:0] stage_delta;
  logic [255:0] stage_data;
  logic [3:0]   stage_literal;
  logic [15:0]  stage_index;

  for (genvar c = 0; c < 2; c++) begin : g_core
    dtu_compressor_core #(
      .VALUE_CACHE_ENTRIES (VALUE_CACHE_ENTRIES)
    ) u_core (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .lane_valid        (lane_valid[2*c +: 2]),
      .lane_kind         (lane_kind[4*c +: 4]),
      .lane_full_key     (lane_full_key[2*c +: 2]),
      .lane_key          (lane_key[20*c +: 20]),
      .lane_pipe         (lane_pipe[2*c +: 2]),
      .lane_type         (lane_type[6*c +: 6]),
      .lane_strb         (lane_strb[16*c +: 16]),
      .lane_addr         (lane_addr[96*c +: 96]),
      .lane_data         (lane_data[128*c +: 128]),
      .stage_valid       (stage_valid[2*c +: 2]),
      .stage_kind        (stage_kind[4*c +: 4]),
      .stage_access_kind (stage_access_kind[4*c +: 4]),
      .stage_key_field   (stage_key_field[20*c +: 20]),
      .stage_pipe        (stage_pipe[2*c +: 2]),
      .stage_type        (stage_type[6*c +: 6]),
      .stage_strb        (stage_strb[16*c +: 16]),
      .stage_delta       (stage_delta[96*c +: 96]),
      .stage_data        (stage_data[128*c +: 128]),
      .stage_literal     (stage_literal[2*c +: 2]),
      .stage_index       (stage_index[8*c +: 8])
    );
  end

  // C6 PER LANE
  logic [4:0] refund [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    dtu_compressor_packet #(
      .CORE (l >= 2)
    ) u_packet (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .stage_valid       (stage_valid[l]),
      .stage_kind        (stage_kind[2*l +: 2]),
      .stage_access_kind (stage_access_kind[2*l +: 2]),
      .stage_key_field   (stage_key_field[10*l +: 10]),
      .stage_pipe        (stage_pipe[l]),
      .stage_type        (stage_type[3*l +: 3]),
      .stage_strb        (stage_strb[8*l +: 8]),
      .stage_delta       (stage_delta[48*l +: 48]),
      .stage_data        (stage_data[64*l +: 64]),
      .stage_literal     (stage_literal[l]),
      .stage_index       (stage_index[4*l +: 4]),
      .refund            (refund[l]),
      .packet_valid      (packet_valid[l]),
      .packet_length     (packet_length[5*l +: 5]),
      .packet_bytes      (packet_bytes[152*l +: 152])
    );
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= 7'(refund[0]) + 7'(refund[1]) + 7'(refund[2]) + 7'(refund[3]);
    end
  end

endmodule
