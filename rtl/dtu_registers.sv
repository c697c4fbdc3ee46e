// Register map of the core domain, drop counters and enable edge.
module dtu_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         flush_active,
  input  logic [1:0]   overrun,
  input  logic [1:0]   head_valid,
  input  logic [1:0]   window_busy,
  input  logic         pool_full,
  input  logic         packer_empty,
  input  logic         fifo_empty,
  input  logic [1:0]   dropped0,
  input  logic [1:0]   dropped1,
  input  logic [8:0]   backlog0,
  input  logic [8:0]   backlog1,
  output logic         enable,
  output logic         restart,
  output logic [15:0]  timeout,
  output logic [6:0]   atb_id,
  output logic [7:0]   range_enable,
  output logic [383:0] range_base,
  output logic [383:0] range_limit
);

  localparam logic [15:0] ADDRESS_CTRL    = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0004;
  localparam logic [15:0] ADDRESS_TIMEOUT = 16'h0008;
  localparam logic [15:0] ADDRESS_ATB_ID  = 16'h000C;
  localparam logic [15:0] ADDRESS_DROPS0  = 16'h0010;
  localparam logic [15:0] ADDRESS_DROPS1  = 16'h0014;
  localparam logic [15:0] ADDRESS_PEAK    = 16'h0018;

  // ADDRESS DECODE
  logic       write;
  logic       range_space;
  logic [2:0] range_index;
  logic [1:0] range_word;

  assign write       = cfg_valid & cfg_write;
  assign range_space = (cfg_addr[15:7] == 9'd2) && (cfg_addr[1:0] == 2'd0);
  assign range_index = cfg_addr[6:4];
  assign range_word  = cfg_addr[3:2];

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable  <= 1'b0;
      restart <= 1'b0;
      timeout <= 16'd1024;
      atb_id  <= 7'h10;
    end else begin
      restart <= 1'b0;
      if (write && cfg_addr == ADDRESS_CTRL) begin
        enable  <= cfg_wdata[0];
        restart <= cfg_wdata[0] & ~enable;
      end
      if (write && cfg_addr == ADDRESS_TIMEOUT) begin
        timeout <= cfg_wdata[15:0];
      end
      if (write && cfg_addr == ADDRESS_ATB_ID) begin
        atb_id <= cfg_wdata[6:0];
      end
    end
  end

  // RANGE REGISTERS
  // Each 32-bit word has its own gate opened by a write to it. Only the
  // enable bits are reset.
  for (genvar n = 0; n < 8; n++) begin : g_range
    logic [3:0]  word_write;
    logic [3:0]  word_clock;
    logic [31:0] base_low;
    logic [15:0] base_high;
    logic [31:0] limit_low;
    logic [15:0] limit_high;

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign word_write[w] = write && range_space && range_index == 3'(n) && range_word == 2'(w);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_write[w]),
        .test_enable (scan_en),
        .gated_clk   (word_clock[w])
      );
    end

    always_ff @(posedge word_clock[0]) begin
      base_low <= cfg_wdata;
    end

    always_ff @(posedge word_clock[1]) begin
      base_high <= cfg_wdata[15:0];
    end

    always_ff @(posedge word_clock[2]) begin
      limit_low <= cfg_wdata;
    end

    always_ff @(posedge word_clock[3]) begin
      limit_high <= cfg_wdata[15:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        range_enable[n] <= 1'b0;
      end else if (word_write[3]) begin
        range_enable[n] <= cfg_wdata[31];
      end
    end

    assign range_base[48*n +: 48]  = {base_high, base_low};
    assign range_limit[48*n +: 48] = {limit_high, limit_low};
  end

  // DROP COUNTERS AND PEAK BACKLOG
  logic        statistics_update;
  logic        statistics_clock;
  logic [31:0] drops0;
  logic [31:0] drops1;
  logic [8:0]  peak0;
  logic [8:0]  peak1;
  logic [32:0] drops0_sum;
  logic [32:0] drops1_sum;

  assign statistics_update = !rst_n
                           || restart
                           || dropped0 != '0
                           || dropped1 != '0
                           || backlog0 > peak0
                           || backlog1 > peak1;

  clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (statistics_update),
    .test_enable (scan_en),
    .gated_clk   (statistics_clock)
  );

  assign drops0_sum = {1'b0, drops0} + {31'b0, dropped0};
  assign drops1_sum = {1'b0, drops1} + {31'b0, dropped1};

  always_ff @(posedge statistics_clock) begin
    if (!rst_n || restart) begin
      drops0 <= '0;
      drops1 <= '0;
      peak0  <= '0;
      peak1  <= '0;
    end else begin
      drops0 <= drops0_sum[32] ? '1 : drops0_sum[31:0];
      drops1 <= drops1_sum[32] ? '1 : drops1_sum[31:0];
      if (backlog0 > peak0) begin
        peak0 <= backlog0;
      end
      if (backlog1 > peak1) begin
        peak1 <= backlog1;
      end
    end
  end

  // READ DATA
  logic        idle;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_clock;

  assign idle   = window_busy == '0 && pool_full && packer_empty && fifo_empty;
  assign status = {25'b0, idle, head_valid, overrun, flush_active, enable};

  always_comb begin
    read_value = '0;
    if (!cfg_write) begin
      case (cfg_addr)
        ADDRESS_CTRL:    read_value = {31'b0, enable};
        ADDRESS_STATUS:  read_value = status;
        ADDRESS_TIMEOUT: read_value = {16'b0, timeout};
        ADDRESS_ATB_ID:  read_value = {25'b0, atb_id};
        ADDRESS_DROPS0:  read_value = drops0;
        ADDRESS_DROPS1:  read_value = drops1;
        ADDRESS_PEAK:    read_value = {7'b0, peak1, 7'b0, peak0};
        default: begin
          if (range_space) begin
            case (range_word)
              2'd0:    read_value = range_base[48*range_index +: 32];
              2'd1:    read_value = {16'b0, range_base[48*range_index+32 +: 16]};
              2'd2:    read_value = range_limit[48*range_index +: 32];
              default: read_value = {range_enable[range_index], 15'b0, range_limit[48*range_index+32 +: 16]};
            endcase
          end
        end
      endcase
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    cfg_rdata <= read_value;
  end

endmodule
