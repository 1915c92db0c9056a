// Four-state reset check

`timescale 1ns / 1ps

module tb_xstate
  import lds_pkg::*;
#(
  parameter int RESET_LENGTH = 16
);

  localparam int POWER_UP_CYCLES = 4;
  localparam int CHECK_CYCLES = 48;

  logic                        clk;
  logic                        rst_n;
  logic                        req_valid;
  logic                        req_ready;
  logic [OP_BITS-1:0]          req_op;
  logic [SLOT_BITS-1:0]        req_slot;
  logic [TAG_BITS-1:0]         req_tag;
  logic [LANES-1:0]            req_mask;
  logic [LANES*ADDR_BITS-1:0]  req_addr;
  logic [LANES*32-1:0]         req_data;
  logic                        ret_valid;
  logic [LANES-1:0]            ret_mask;
  logic [TAG_BITS-1:0]         ret_tag;
  logic                        ret_last;
  logic [LANES*32-1:0]         ret_data;
  logic                        ret_credit;
  logic                        bar_arrive_valid;
  logic [SLOT_BITS-1:0]        bar_arrive_slot;
  logic [SLOTS-1:0]            bar_release;
  logic                        scan_en;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [SCAN_CHAINS-1:0]      scan_out;

  int cycle;
  int unknown_cycles;
  int returns;
  int releases;

  taurage_lds dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Leave every register and the macros at X, and the data buses X
  // throughout, so that only the reset can clear the control state.
  initial begin
    rst_n = 1'bx;
    req_valid = 1'bx;
    req_op = 'x;
    req_slot = 'x;
    req_tag = 'x;
    req_mask = 'x;
    req_addr = 'x;
    req_data = 'x;
    ret_credit = 1'bx;
    bar_arrive_valid = 1'bx;
    bar_arrive_slot = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    unknown_cycles = 0;
    returns = 0;
    releases = 0;

    // power up with unknown inputs
    $display("xstate: %0d cycles with rst_n and every input unknown", POWER_UP_CYCLES);
    repeat (POWER_UP_CYCLES) @(posedge clk);

    // apply the minimum reset
    #0.1;
    rst_n = 1'b0;
    req_valid = 1'b0;
    ret_credit = 1'b0;
    bar_arrive_valid = 1'b0;
    $display("xstate: rst_n low for %0d edges", RESET_LENGTH);
    repeat (RESET_LENGTH) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    $display("xstate: rst_n released, checking %0d cycles", CHECK_CYCLES);

    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      drive(cycle);
      @(negedge clk);
      check(cycle);
      @(posedge clk);
      #0.1;
    end

    // verdict
    $display("xstate: %0d return transfers and %0d barrier releases seen", returns, releases);
    if (unknown_cycles != 0) begin
      $display("XSTATE FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, CHECK_CYCLES);
      $error("unknown control output after reset");
    end else if (returns == 0 || releases == 0) begin
      $display("XSTATE FAIL: the return or barrier outputs were never exercised");
      $error("return or barrier outputs not exercised");
    end else begin
      $display("XSTATE PASS: 0 of %0d cycles with an unknown control output", CHECK_CYCLES);
    end
    $finish;
  end

  // Configure slot 3 for two waves, load from unwritten memory, then let
  // both waves arrive, so that the return and barrier outputs are exercised
  // with unknown data behind them. Requests start in cycle 4, because
  // req_ready may stay low until the second edge with rst_n high.
  task automatic drive(int step);
    req_valid = 1'b0;
    bar_arrive_valid = 1'b0;
    ret_credit = 1'b0;
    case (step)
      4: begin
        req_valid = 1'b1;
        req_op = OP_CONFIG;
        req_slot = 4'd3;
        req_tag = 8'h00;
        req_mask = 32'h0000_0007;
        req_data[31:0] = 32'h0000_0000;
        req_data[63:32] = 32'h0001_0000;
        req_data[95:64] = 32'h0000_0002;
      end
      5: begin
        req_valid = 1'b1;
        req_op = OP_LOAD_B32;
        req_slot = 4'd3;
        req_tag = 8'h5a;
        req_mask = '1;
        for (int lane = 0; lane < LANES; lane++) begin
          req_addr[ADDR_BITS*lane +: ADDR_BITS] = 16'(4 * lane);
        end
      end
      8, 10: begin
        bar_arrive_valid = 1'b1;
        bar_arrive_slot = 4'd3;
      end
      default: ;
    endcase
    if (step >= 20 && step % 4 == 0) begin
      ret_credit = 1'b1;
    end
  endtask

  // print and check the control outputs
  task automatic check(int step);
    logic unknown;
    unknown = $isunknown({req_ready, ret_valid, ret_mask, ret_tag, ret_last, bar_release});
    $display("cycle %2d  req_ready %b  ret_valid %b  ret_mask %h  ret_tag %h  ret_last %b  bar_release %h%s",
             step, req_ready, ret_valid, ret_mask, ret_tag, ret_last, bar_release,
             unknown ? "  UNKNOWN" : "");
    if (unknown) begin
      unknown_cycles++;
    end
    if (ret_valid === 1'b1) begin
      returns++;
    end
    if (bar_release !== '0 && !$isunknown(bar_release)) begin
      releases++;
    end
  endtask

endmodule
