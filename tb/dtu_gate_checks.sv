`timescale 1ns/1ps

// SHARED STATE
package dtu_gate_check_pkg;
  bit     clock;             // copy of clk
  bit     armed;             // a core reset has been applied and released
  bit     idle;              // STATUS read idle, nothing has happened since
  bit     register_quiet;    // no register access in flight
  int     macro_checkers;
  int     gate_checkers;
  longint macro_cycles;
  longint idle_cycles;
endpackage

// PORT MONITOR
module dtu_gate_port_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_rst_n,
  input logic        acc0_valid,
  input logic        acc1_valid,
  input logic        acc2_valid,
  input logic        acc3_valid,
  input logic        atb_ready,
  input logic        atb_afvalid,
  input logic        atb_syncreq,
  input logic        reg_req,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        scan_en,
  input logic        test_mode
);
  import dtu_gate_check_pkg::*;

  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam int STATUS_IDLE_BIT = 6;

  // A STATUS read counts only when it begins this long after the last access,
  // because STATUS does not see an access that is still in C0 to C2.
  localparam int QUIET_BEFORE_READ = 32;

  // The register path is allowed to clock until this long after reg_req and
  // reg_ack are both low, about three reg_clk periods.
  localparam int REGISTER_TAIL = 32;

  // A plain always block, because the simulator does not wake a process on a
  // package variable that always_comb drives.
  always @(clk) dtu_gate_check_pkg::clock = clk;

  // PORT ACTIVITY
  logic quiet;
  logic scanning;

  assign scanning = scan_en !== 1'b0 || test_mode !== 1'b0;
  assign quiet = rst_n === 1'b1 && reg_rst_n === 1'b1 && !scanning
              && {acc0_valid, acc1_valid, acc2_valid, acc3_valid} === 4'b0000
              && atb_ready === 1'b1 && atb_afvalid === 1'b0 && atb_syncreq === 1'b0;

  // ARMING
  bit reset_seen = 1'b0;
  int since_reset = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
      since_reset <= 0;
    end else if (since_reset < 1000) begin
      since_reset <= since_reset + 1;
    end
    dtu_gate_check_pkg::armed <= reset_seen && since_reset >= 8 && !scanning;
  end

  // IDLE
  int   quiet_cycles = 0;
  int   register_quiet_cycles = 0;
  logic status_read_open = 1'b0;
  logic status_read_clean = 1'b0;
  logic ack_before = 1'b0;
  logic idle_known = 1'b0;

  always @(posedge clk) begin
    quiet_cycles <= quiet ? quiet_cycles + 1 : 0;
    register_quiet_cycles <= (reg_req === 1'b0 && reg_ack === 1'b0) ? register_quiet_cycles + 1 : 0;
    ack_before <= reg_ack === 1'b1;

    if (reg_req === 1'b1 && !status_read_open && reg_ack !== 1'b1) begin
      status_read_open <= 1'b1;
      status_read_clean <= reg_write === 1'b0 && reg_addr === STATUS_ADDRESS && quiet_cycles >= QUIET_BEFORE_READ;
    end

    if (reg_ack === 1'b1 && !ack_before && status_read_open) begin
      status_read_open <= 1'b0;
      if (status_read_clean && quiet && reg_rdata[STATUS_IDLE_BIT] === 1'b1)
        idle_known <= 1'b1;
    end

    // A register write may enable the unit or change its settings, so idle
    // must be read again after it.
    if (!quiet || (reg_req === 1'b1 && reg_write !== 1'b0)) begin
      idle_known <= 1'b0;
      status_read_clean <= 1'b0;
    end

    dtu_gate_check_pkg::idle <= idle_known && quiet && armed;
    if (dtu_gate_check_pkg::idle)
      idle_cycles++;
    dtu_gate_check_pkg::register_quiet <= register_quiet_cycles >= REGISTER_TAIL;
  end

  // A checker that was never bound or never armed has checked nothing.
  // The idle check is judged over all runs by the script that runs them.
  final begin
    $display("FIGURE gate_idle_cycles %0d", idle_cycles);
    if (macro_checkers != 10 || gate_checkers == 0 || macro_cycles == 0)
      $error("BENCH FAIL gate checks: %0d macro checkers (10 expected), %0d clock gate checkers, %0d macro cycles checked",
             macro_checkers, gate_checkers, macro_cycles);
  end
endmodule

// MACRO CLOCK PINS
module dtu_gate_macro_check (
  input logic wclk,
  input logic rclk,
  input logic wen_in,
  input logic ren_in
);
  import dtu_gate_check_pkg::*;

  logic write_expected = 1'b0;
  logic read_expected = 1'b0;
  logic write_seen = 1'b0;
  logic read_seen = 1'b0;
  logic primed = 1'b0;

  initial macro_checkers++;

  always @(posedge wclk) write_seen = 1'b1;
  always @(posedge rclk) read_seen = 1'b1;

  // The enables are sampled at the falling edge, where nothing moves, and the
  // pulses of the rising edge in between are judged at the next falling edge.
  always @(negedge dtu_gate_check_pkg::clock) begin
    if (primed && armed) begin
      macro_cycles++;
      if (write_seen && !write_expected)
        $error("gate check: write clock pulsed after a cycle with wen_in low");
      if (!write_seen && write_expected)
        $error("gate check: wen_in high in a cycle without a write clock pulse");
      if (read_seen && !read_expected)
        $error("gate check: read clock pulsed after a cycle with ren_in low");
      if (!read_seen && read_expected)
        $error("gate check: ren_in high in a cycle without a read clock pulse");
    end
    write_expected = wen_in === 1'b1;
    read_expected = ren_in === 1'b1;
    write_seen = 1'b0;
    read_seen = 1'b0;
    primed = armed;
  end
endmodule

// CLOSED GATES IN IDLE
module dtu_gate_idle_check (
  input logic CLK,
  input logic GCLK
);
  import dtu_gate_check_pkg::*;

  logic opened = 1'b0;
  bit   register_path = 1'b0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // These instance names are the same in the RTL and in the flattened netlists.
  initial begin
    string path;
    path = $sformatf("%m");
    register_path = contains(path, "u_reg_port.") || contains(path, "u_registers.u_read_gate.");
    gate_checkers++;
  end

  always @(posedge GCLK) opened = 1'b1;

  always @(negedge CLK) begin
    if (idle && opened && (register_quiet || !register_path))
      $error("gate check: clock gate opened while the unit was idle");
    opened = 1'b0;
  end
endmodule

// BINDINGS
// The checkers sit on the top, the macros and the clock gate cells, which
// keep their pins when the design is flattened for mutants or synthesized.
bind binnacle_dtu dtu_gate_port_monitor u_gate_port_monitor (.*);
bind fakeregfile_128x64 dtu_gate_macro_check u_gate_check (.*);
bind fakeregfile_64x64 dtu_gate_macro_check u_gate_check (.*);
bind ICGx1_ASAP7_75t_R dtu_gate_idle_check u_gate_check (.*);
