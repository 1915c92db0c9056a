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

  logic                            core_rst_n;
  logic                            group_rst_n;

  logic                            credit_return;
  logic                            arrive_valid;
  logic [SLOT_BITS-1:0]            arrive_slot;
  logic                            config_valid;
  logic [SLOT_BITS-1:0]            config_slot;
  logic [WAVE_BITS-1:0]            config_waves;

  logic                            table_write_valid;
  logic [SLOT_BITS-1:0]            table_write_slot;
  logic                            table_write_base;
  logic                            table_write_limit;
  logic [ADDR_BITS-1:0]            table_base;
  logic [LIMIT_BITS-1:0]           table_limit;

  logic                            in_valid;
  logic                            in_ready;
  logic [OP_BITS-1:0]              in_op;
  logic [TAG_BITS-1:0]             in_tag;
  logic [LANES-1:0]                in_mask;
  logic [LANES*ADDR_BITS-1:0]      in_addr;
  logic [LANES*32-1:0]             in_data;
  logic [ADDR_BITS-1:0]            in_base;
  logic [LIMIT_BITS-1:0]           in_limit;
  logic [SLOT_READ_COPIES-1:0][SLOT_BITS-1:0] read_slot;
  logic [ADDR_BITS-1:0]            pin_base;
  logic [LIMIT_BITS-1:0]           pin_limit;

  logic                            credit_available;
  logic                            credit_take;

  logic                            pass_valid;
  logic [OP_BITS-1:0]              pass_op;
  logic [LANES*32-1:0]             pass_data;
  logic [LANES*ROW_BITS-1:0]       pass_row;
  logic [LANES*2-1:0]              pass_byte;
  logic [LANES*BANK_BITS-1:0]      pass_bank;
  logic [LANES-1:0]                pass_served;
  logic [BANKS-1:0]                grant_valid;
  logic [BANKS*LANE_BITS-1:0]      grant_lane;

  logic                            ret_info_valid;
  logic [LANES-1:0]                ret_info_mask;
  logic [TAG_BITS-1:0]             ret_info_tag;
  logic                            ret_info_last;
  logic [GROUPS-1:0][LANES*32-1:0] slice_data;

  // reset
  lds_reset_pipe u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .group_rst_n (group_rst_n)
  );

  // pin registers and input buffer
  lds_input_stage u_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pin_rst_n         (rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_op            (req_op),
    .req_slot          (req_slot),
    .req_tag           (req_tag),
    .req_mask          (req_mask),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .ret_credit        (ret_credit),
    .bar_arrive_valid  (bar_arrive_valid),
    .bar_arrive_slot   (bar_arrive_slot),
    .credit_return     (credit_return),
    .arrive_valid      (arrive_valid),
    .arrive_slot       (arrive_slot),
    .config_valid      (config_valid),
    .config_slot       (config_slot),
    .config_waves      (config_waves),
    .table_write_valid (table_write_valid),
    .table_write_slot  (table_write_slot),
    .table_write_base  (table_write_base),
    .table_write_limit (table_write_limit),
    .table_base        (table_base),
    .table_limit       (table_limit),
    .read_slot         (read_slot),
    .pin_base          (pin_base),
    .pin_limit         (pin_limit),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_op             (in_op),
    .in_tag            (in_tag),
    .in_base           (in_base),
    .in_limit          (in_limit),
    .in_mask           (in_mask),
    .in_addr           (in_addr),
    .in_data           (in_data)
  );

  // slot table
  lds_slot_table u_slots (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_valid   (table_write_valid),
    .write_slot    (table_write_slot),
    .write_base    (table_write_base),
    .write_limit   (table_write_limit),
    .base_value    (table_base),
    .limit_value   (table_limit),
    .read_slot     (read_slot),
    .pin_base      (pin_base),
    .pin_limit     (pin_limit)
  );

  // barrier
  lds_barrier u_barrier (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .config_valid (config_valid),
    .config_slot  (config_slot),
    .config_waves (config_waves),
    .arrive_valid (arrive_valid),
    .arrive_slot  (arrive_slot),
    .bar_release  (bar_release)
  );

  // return credits
  lds_credit_counter u_credits (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .credit_take      (credit_take),
    .credit_return    (credit_return),
    .credit_available (credit_available)
  );

  // decode and conflict scan
  lds_scan_unit u_scan (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_op            (in_op),
    .in_tag           (in_tag),
    .in_mask          (in_mask),
    .in_addr          (in_addr),
    .in_data          (in_data),
    .in_base          (in_base),
    .in_limit         (in_limit),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .pass_valid       (pass_valid),
    .pass_op          (pass_op),
    .pass_data        (pass_data),
    .pass_row         (pass_row),
    .pass_byte        (pass_byte),
    .pass_bank        (pass_bank),
    .pass_served      (pass_served),
    .grant_valid      (grant_valid),
    .grant_lane       (grant_lane),
    .ret_info_valid   (ret_info_valid),
    .ret_info_mask    (ret_info_mask),
    .ret_info_tag     (ret_info_tag),
    .ret_info_last    (ret_info_last)
  );

  // bank groups
  lds_bank_group u_group0 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .group_id    (3'd0),
    .pass_valid  (pass_valid),
    .pass_op     (pass_op),
    .pass_data   (pass_data),
    .pass_row    (pass_row),
    .pass_byte   (pass_byte),
    .pass_bank   (pass_bank),
    .pass_served (pass_served),
    .grant_valid (grant_valid[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .grant_lane  (grant_lane[0*BANKS_PER_GROUP*LANE_BITS +: BANKS_PER_GROUP*LANE_BITS]),
    .slice_data  (slice_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SCAN_TOP_CHAINS + 0*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS]),
    .scan_out    (scan_out[SCAN_TOP_CHAINS + 0*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS])
  );

  lds_bank_group u_group1 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .group_id    (3'd1),
    .pass_valid  (pass_valid),
    .pass_op     (pass_op),
    .pass_data   (pass_data),
    .pass_row    (pass_row),
    .pass_byte   (pass_byte),
    .pass_bank   (pass_bank),
    .pass_served (pass_served),
    .grant_valid (grant_valid[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .grant_lane  (grant_lane[1*BANKS_PER_GROUP*LANE_BITS +: BANKS_PER_GROUP*LANE_BITS]),
    .slice_data  (slice_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SCAN_TOP_CHAINS + 1*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS]),
    .scan_out    (scan_out[SCAN_TOP_CHAINS + 1*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS])
  );

  lds_bank_group u_group2 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .group_id    (3'd2),
    .pass_valid  (pass_valid),
    .pass_op     (pass_op),
    .pass_data   (pass_data),
    .pass_row    (pass_row),
    .pass_byte   (pass_byte),
    .pass_bank   (pass_bank),
    .pass_served (pass_served),
    .grant_valid (grant_valid[2*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .grant_lane  (grant_lane[2*BANKS_PER_GROUP*LANE_BITS +: BANKS_PER_GROUP*LANE_BITS]),
    .slice_data  (slice_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SCAN_TOP_CHAINS + 2*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS]),
    .scan_out    (scan_out[SCAN_TOP_CHAINS + 2*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS])
  );

  lds_bank_group u_group3 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .group_id    (3'd3),
    .pass_valid  (pass_valid),
    .pass_op     (pass_op),
    .pass_data   (pass_data),
    .pass_row    (pass_row),
    .pass_byte   (pass_byte),
    .pass_bank   (pass_bank),
    .pass_served (pass_served),
    .grant_valid (grant_valid[3*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .grant_lane  (grant_lane[3*BANKS_PER_GROUP*LANE_BITS +: BANKS_PER_GROUP*LANE_BITS]),
    .slice_data  (slice_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SCAN_TOP_CHAINS + 3*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS]),
    .scan_out    (scan_out[SCAN_TOP_CHAINS + 3*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS])
  );

  lds_bank_group u_group4 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .group_id    (3'd4),
    .pass_valid  (pass_valid),
    .pass_op     (pass_op),
    .pass_data   (pass_data),
    .pass_row    (pass_row),
    .pass_byte   (pass_byte),
    .pass_bank   (pass_bank),
    .pass_served (pass_served),
    .grant_valid (grant_valid[4*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .grant_lane  (grant_lane[4*BANKS_PER_GROUP*LANE_BITS +: BANKS_PER_GROUP*LANE_BITS]),
    .slice_data  (slice_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SCAN_TOP_CHAINS + 4*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS]),
    .scan_out    (scan_out[SCAN_TOP_CHAINS + 4*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS])
  );

  lds_bank_group u_group5 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .group_id    (3'd5),
    .pass_valid  (pass_valid),
    .pass_op     (pass_op),
    .pass_data   (pass_data),
    .pass_row    (pass_row),
    .pass_byte   (pass_byte),
    .pass_bank   (pass_bank),
    .pass_served (pass_served),
    .grant_valid (grant_valid[5*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .grant_lane  (grant_lane[5*BANKS_PER_GROUP*LANE_BITS +: BANKS_PER_GROUP*LANE_BITS]),
    .slice_data  (slice_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SCAN_TOP_CHAINS + 5*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS]),
    .scan_out    (scan_out[SCAN_TOP_CHAINS + 5*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS])
  );

  lds_bank_group u_group6 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .group_id    (3'd6),
    .pass_valid  (pass_valid),
    .pass_op     (pass_op),
    .pass_data   (pass_data),
    .pass_row    (pass_row),
    .pass_byte   (pass_byte),
    .pass_bank   (pass_bank),
    .pass_served (pass_served),
    .grant_valid (grant_valid[6*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .grant_lane  (grant_lane[6*BANKS_PER_GROUP*LANE_BITS +: BANKS_PER_GROUP*LANE_BITS]),
    .slice_data  (slice_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SCAN_TOP_CHAINS + 6*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS]),
    .scan_out    (scan_out[SCAN_TOP_CHAINS + 6*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS])
  );

  lds_bank_group u_group7 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .group_id    (3'd7),
    .pass_valid  (pass_valid),
    .pass_op     (pass_op),
    .pass_data   (pass_data),
    .pass_row    (pass_row),
    .pass_byte   (pass_byte),
    .pass_bank   (pass_bank),
    .pass_served (pass_served),
    .grant_valid (grant_valid[7*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .grant_lane  (grant_lane[7*BANKS_PER_GROUP*LANE_BITS +: BANKS_PER_GROUP*LANE_BITS]),
    .slice_data  (slice_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SCAN_TOP_CHAINS + 7*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS]),
    .scan_out    (scan_out[SCAN_TOP_CHAINS + 7*SCAN_GROUP_CHAINS +: SCAN_GROUP_CHAINS])
  );

  // return merge
  lds_return_merge u_return (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .info_valid (ret_info_valid),
    .info_mask  (ret_info_mask),
    .info_tag   (ret_info_tag),
    .info_last  (ret_info_last),
    .slice_data (slice_data),
    .ret_valid  (ret_valid),
    .ret_mask   (ret_mask),
    .ret_tag    (ret_tag),
    .ret_last   (ret_last),
    .ret_data   (ret_data)
  );

  // The top's own chains are stitched by the flow after placement, so their
  // outputs are tied off here and their inputs are left open.
  assign scan_out[SCAN_TOP_CHAINS-1:0] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_TOP_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[SCAN_TOP_CHAINS-1:0];
  // verilator lint_on UNUSEDSIGNAL

endmodule
