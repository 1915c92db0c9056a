// Taurage-LDS top

module taurage_lds
  import lds_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // request and configuration
  input  logic                             req_valid,
  output logic                             req_ready,
  input  logic [OP_BITS-1:0]               req_op,
  input  logic [SLOT_BITS-1:0]             req_slot,
  input  logic [TAG_BITS-1:0]              req_tag,
  input  logic [LANES-1:0]                 req_mask,
  input  logic [LANES*ADDR_BITS-1:0]       req_addr,
  input  logic [LANES*32-1:0]              req_data,

  // return
  output logic                             ret_valid,
  output logic [LANES-1:0]                 ret_mask,
  output logic [TAG_BITS-1:0]              ret_tag,
  output logic                             ret_last,
  output logic [LANES*32-1:0]              ret_data,
  input  logic                             ret_credit,

  // barrier
  input  logic                             bar_arrive_valid,
  input  logic [SLOT_BITS-1:0]             bar_arrive_slot,
  output logic [SLOTS-1:0]                 bar_release,

  // scan
  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

endmodule
