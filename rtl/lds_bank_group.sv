// Bank group partition

module lds_bank_group
  import lds_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [2:0]                            group_id,

  // pass broadcast
  input  logic                                  pass_valid,
  input  logic [OP_BITS-1:0]                    pass_op,
  input  logic [LANES*32-1:0]                   pass_data,
  input  logic [LANES*ROW_BITS-1:0]             pass_row,
  input  logic [LANES*2-1:0]                    pass_byte,
  input  logic [LANES*BANK_BITS-1:0]            pass_bank,
  input  logic [LANES-1:0]                      pass_served,

  // per-bank grants
  input  logic [BANKS_PER_GROUP-1:0]            grant_valid,
  input  logic [BANKS_PER_GROUP*LANE_BITS-1:0]  grant_lane,

  // return slice
  output logic [LANES*32-1:0]                   slice_data,

  // scan
  input  logic                                  scan_en,
  input  logic [SCAN_GROUP_CHAINS-1:0]          scan_in,
  output logic [SCAN_GROUP_CHAINS-1:0]          scan_out
);

endmodule
