// Scan shift testbench

`timescale 1ns / 1ps
`include "scan_config.svh"

module tb_scan_shift;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int SHIFTS = `SCAN_SHIFTS;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [SHIFTS];

  // Only the scan ports are driven. Functional inputs float at X, which
  // a shift must not see because every flop takes SI while scan_en is high.
  `SCAN_DUT dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemb(`SCAN_PATTERN, pattern);
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = pattern[0];
    $display("scan: %0d shifts through %0d chains", SHIFTS, CHAINS);

    // shift at 100 MHz and print scan_out after each edge
    for (int shift = 0; shift < SHIFTS; shift++) begin
      scan_in = pattern[shift];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $display("shift %0d %b", shift + 1, scan_out);
    end

    $display("scan: shift done");
    $finish;
  end

endmodule
