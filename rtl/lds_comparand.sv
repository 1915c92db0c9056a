// Comparand register

module lds_comparand
  import lds_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  load,
  input  logic [LANES-1:0]                      lane_served,
  input  logic [LANES*32-1:0]                   lane_data,
  input  logic [BANKS_PER_GROUP*LANE_BITS-1:0]  grant_lane,
  output logic [BANKS_PER_GROUP*32-1:0]         bank_comparand
);

  logic [31:0] comparand [LANES];

  // load the served lanes of a comparand pass
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] value;

    lds_clock_gate u_gate (
      .clk       (clk),
      .enable    (load & lane_served[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= lane_data[32*lane +: 32];
    end

    assign comparand[lane] = value;
  end

  // read the granted lane's comparand for each bank
  for (genvar bank = 0; bank < BANKS_PER_GROUP; bank++) begin : g_bank
    assign bank_comparand[32*bank +: 32] = comparand[grant_lane[LANE_BITS*bank +: LANE_BITS]];
  end

endmodule
