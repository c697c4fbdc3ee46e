// Binnacle-DTU load/store data trace unit.
module binnacle_dtu #(
  parameter int VALUE_CACHE_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         acc0_valid,
  input  logic [47:0]  acc0_addr,
  input  logic [63:0]  acc0_data,
  input  logic [7:0]   acc0_strb,
  input  logic [2:0]   acc0_type,
  input  logic [9:0]   acc0_key,
  input  logic         acc1_valid,
  input  logic [47:0]  acc1_addr,
  input  logic [63:0]  acc1_data,
  input  logic [7:0]   acc1_strb,
  input  logic [2:0]   acc1_type,
  input  logic [9:0]   acc1_key,
  input  logic         acc2_valid,
  input  logic [47:0]  acc2_addr,
  input  logic [63:0]  acc2_data,
  input  logic [7:0]   acc2_strb,
  input  logic [2:0]   acc2_type,
  input  logic [9:0]   acc2_key,
  input  logic         acc3_valid,
  input  logic [47:0]  acc3_addr,
  input  logic [63:0]  acc3_data,
  input  logic [7:0]   acc3_strb,
  input  logic [2:0]   acc3_type,
  input  logic [9:0]   acc3_key,
  output logic         atb_valid,
  output logic [127:0] atb_data,
  output logic [3:0]   atb_bytes,
  output logic [6:0]   atb_id,
  input  logic         atb_ready,
  input  logic         atb_afvalid,
  output logic         atb_afready,
  input  logic         atb_syncreq,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic register_rst_n;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_register_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  // CONFIGURATION
  logic         enable;
  logic         restart;
  logic [15:0]  timeout;
  logic [6:0]   atb_id_config;
  logic [7:0]   range_enable;
  logic [383:0] range_base;
  logic [383:0] range_limit;

  // ACCESS PORTS
  logic        acc_valid [4];
  logic [47:0] acc_addr  [4];
  logic [63:0] acc_data  [4];
  logic [7:0]  acc_strb  [4];
  logic [2:0]  acc_type  [4];
  logic [9:0]  acc_key   [4];

  assign acc_valid[0] = acc0_valid;
  assign acc_addr[0]  = acc0_addr;
  assign acc_data[0]  = acc0_data;
  assign acc_strb[0]  = acc0_strb;
  assign acc_type[0]  = acc0_type;
  assign acc_key[0]   = acc0_key;

  assign acc_valid[1] = acc1_valid;
  assign acc_addr[1]  = acc1_addr;
  assign acc_data[1]  = acc1_data;
  assign acc_strb[1]  = acc1_strb;
  assign acc_type[1]  = acc1_type;
  assign acc_key[1]   = acc1_key;

  assign acc_valid[2] = acc2_valid;
  assign acc_addr[2]  = acc2_addr;
  assign acc_data[2]  = acc2_data;
  assign acc_strb[2]  = acc2_strb;
  assign acc_type[2]  = acc2_type;
  assign acc_key[2]   = acc2_key;

  assign acc_valid[3] = acc3_valid;
  assign acc_addr[3]  = acc3_addr;
  assign acc_data[3]  = acc3_data;
  assign acc_strb[3]  = acc3_strb;
  assign acc_type[3]  = acc3_type;
  assign acc_key[3]   = acc3_key;

  // INGRESS (C0, C1)
  logic        c1_valid  [4];
  logic        c1_traced [4];
  logic [47:0] c1_addr   [4];
  logic [63:0] c1_data   [4];
  logic [7:0]  c1_strb   [4];
  logic [2:0]  c1_type   [4];
  logic [9:0]  c1_key    [4];

  for (genvar port = 0; port < 4; port++) begin : g_ingress
    dtu_ingress u_ingress (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .enable       (enable),
      .acc_valid    (acc_valid[port]),
      .acc_addr     (acc_addr[port]),
      .acc_data     (acc_data[port]),
      .acc_strb     (acc_strb[port]),
      .acc_type     (acc_type[port]),
      .acc_key      (acc_key[port]),
      .range_enable (range_enable),
      .range_base   (range_base),
      .range_limit  (range_limit),
      .c1_valid     (c1_valid[port]),
      .c1_traced    (c1_traced[port]),
      .c1_addr      (c1_addr[port]),
      .c1_data      (c1_data[port]),
      .c1_strb      (c1_strb[port]),
      .c1_type      (c1_type[port]),
      .c1_key       (c1_key[port])
    );
  end

  // REORDER WINDOWS (C2 TO C4)
  logic         quarter_tick;
  logic         sync_request;
  logic         flush_start;
  logic [1:0]   allowance  [2];
  logic [8:0]   backlog    [2];
  logic [3:0]   issued;
  logic [1:0]   flush_done;
  logic [3:0]   lane_valid;
  logic [7:0]   lane_kind;
  logic [3:0]   lane_full_key;
  logic [39:0]  lane_key;
  logic [3:0]   lane_pipe;
  logic [11:0]  lane_type;
  logic [31:0]  lane_strb;
  logic [191:0] lane_addr;
  logic [255:0] lane_data;
  logic [1:0]   dropped    [2];
  logic [1:0]   overrun;
  logic [1:0]   head_valid;
  logic [1:0]   window_busy;

  for (genvar core = 0; core < 2; core++) begin : g_window
    dtu_window #(.CORE(core)) u_window (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .restart       (restart),
      .quarter_tick  (quarter_tick),
      .timeout       (timeout),
      .in_valid      ({c1_valid[2*core+1], c1_valid[2*core]}),
      .in_traced     ({c1_traced[2*core+1], c1_traced[2*core]}),
      .in_addr       ({c1_addr[2*core+1], c1_addr[2*core]}),
      .in_data       ({c1_data[2*core+1], c1_data[2*core]}),
      .in_strb       ({c1_strb[2*core+1], c1_strb[2*core]}),
      .in_type       ({c1_type[2*core+1], c1_type[2*core]}),
      .in_key        ({c1_key[2*core+1], c1_key[2*core]}),
      .allowance     (allowance[core]),
      .backlog       (backlog[core]),
      .issued        (issued[2*core +: 2]),
      .sync_request  (sync_request),
      .flush_start   (flush_start),
      .flush_done    (flush_done[core]),
      .lane_valid    (lane_valid[2*core +: 2]),
      .lane_kind     (lane_kind[4*core +: 4]),
      .lane_full_key (lane_full_key[2*core +: 2]),
      .lane_key      (lane_key[20*core +: 20]),
      .lane_pipe     (lane_pipe[2*core +: 2]),
      .lane_type     (lane_type[6*core +: 6]),
      .lane_strb     (lane_strb[16*core +: 16]),
      .lane_addr     (lane_addr[96*core +: 96]),
      .lane_data     (lane_data[128*core +: 128]),
      .dropped       (dropped[core]),
      .overrun       (overrun[core]),
      .head_valid    (head_valid[core]),
      .busy          (window_busy[core])
    );
  end

  // COMPRESSOR (C5, C6)
  logic [3:0]   packet_valid;
  logic [19:0]  packet_length;
  logic [607:0] packet_bytes;
  logic [6:0]   credit_return;

  dtu_compressor #(.VALUE_CACHE_ENTRIES(VALUE_CACHE_ENTRIES)) u_compressor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_kind     (lane_kind),
    .lane_full_key (lane_full_key),
    .lane_key      (lane_key),
    .lane_pipe     (lane_pipe),
    .lane_type     (lane_type),
    .lane_strb     (lane_strb),
    .lane_addr     (lane_addr),
    .lane_data     (lane_data),
    .packet_valid  (packet_valid),
    .packet_length (packet_length),
    .packet_bytes  (packet_bytes),
    .credit_return (credit_return)
  );

  // PACKER (C7 TO C9)
  logic         word_valid;
  logic [127:0] word_data;
  logic [3:0]   word_bytes;
  logic         word_ready;
  logic [4:0]   released;
  logic         packer_empty;

  dtu_packer u_packer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .packet_valid  (packet_valid),
    .packet_length (packet_length),
    .packet_bytes  (packet_bytes),
    .word_ready    (word_ready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .released      (released),
    .empty         (packer_empty)
  );

  // TRACE FIFO AND ATB (C10, C11)
  logic fifo_empty;

  dtu_trace_fifo u_trace_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_ready    (word_ready),
    .atb_id_config (atb_id_config),
    .atb_valid     (atb_valid),
    .atb_data      (atb_data),
    .atb_bytes     (atb_bytes),
    .atb_id        (atb_id),
    .atb_ready     (atb_ready),
    .empty         (fifo_empty)
  );

  // CREDIT
  logic pool_full;

  dtu_credit u_credit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .issued        (issued),
    .credit_return (credit_return),
    .released      (released),
    .backlog0      (backlog[0]),
    .backlog1      (backlog[1]),
    .allowance0    (allowance[0]),
    .allowance1    (allowance[1]),
    .pool_full     (pool_full)
  );

  // RELEASE TIMER
  dtu_release_timer u_release_timer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .restart        (restart),
    .quarter_period (timeout[15:2]),
    .quarter_tick   (quarter_tick)
  );

  // ATB FLUSH AND SYNCHRONIZATION
  logic flush_active;

  dtu_atb_control u_atb_control (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .atb_afvalid  (atb_afvalid),
    .atb_syncreq  (atb_syncreq),
    .flush_done   (flush_done),
    .pool_full    (pool_full),
    .packer_empty (packer_empty),
    .fifo_empty   (fifo_empty),
    .atb_afready  (atb_afready),
    .flush_start  (flush_start),
    .flush_active (flush_active),
    .sync_request (sync_request)
  );

  // REGISTERS
  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  dtu_registers u_registers (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .flush_active (flush_active),
    .overrun      (overrun),
    .head_valid   (head_valid),
    .window_busy  (window_busy),
    .pool_full    (pool_full),
    .packer_empty (packer_empty),
    .fifo_empty   (fifo_empty),
    .dropped0     (dropped[0]),
    .dropped1     (dropped[1]),
    .backlog0     (backlog[0]),
    .backlog1     (backlog[1]),
    .enable       (enable),
    .restart      (restart),
    .timeout      (timeout),
    .atb_id       (atb_id_config),
    .range_enable (range_enable),
    .range_base   (range_base),
    .range_limit  (range_limit)
  );

  // REGISTER PORT
  dtu_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (register_rst_n),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata)
  );

  // SCAN
  // The chains are stitched in the layout, which drives scan_out from the
  // last flop of each chain.
  assign scan_out = '0;

endmodule
