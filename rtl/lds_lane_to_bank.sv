// Lane-to-bank crossbar slice

module lds_lane_to_bank
  import lds_pkg::*;
(
  input  logic [LANES*32-1:0]                   lane_data,
  input  logic [LANES*ROW_BITS-1:0]             lane_row,
  input  logic [LANES*2-1:0]                    lane_byte,
  input  logic [BANKS_PER_GROUP*LANE_BITS-1:0]  grant_lane,
  output logic [BANKS_PER_GROUP*32-1:0]         bank_data,
  output logic [BANKS_PER_GROUP*ROW_BITS-1:0]   bank_row,
  output logic [BANKS_PER_GROUP*2-1:0]          bank_byte
);

  logic [31:0]          data_by_lane [LANES];
  logic [ROW_BITS-1:0]  row_by_lane [LANES];
  logic [1:0]           byte_by_lane [LANES];

  // unpack the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign data_by_lane[lane] = lane_data[32*lane +: 32];
    assign row_by_lane[lane] = lane_row[ROW_BITS*lane +: ROW_BITS];
    assign byte_by_lane[lane] = lane_byte[2*lane +: 2];
  end

  // select the granted lane for each bank
  for (genvar bank = 0; bank < BANKS_PER_GROUP; bank++) begin : g_bank
    logic [LANE_BITS-1:0] granted;

    assign granted = grant_lane[LANE_BITS*bank +: LANE_BITS];
    assign bank_data[32*bank +: 32] = data_by_lane[granted];
    assign bank_row[ROW_BITS*bank +: ROW_BITS] = row_by_lane[granted];
    assign bank_byte[2*bank +: 2] = byte_by_lane[granted];
  end

endmodule
