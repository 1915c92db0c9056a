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
  // The chains are stitched after synthesis, so scan_in has no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_GROUP_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_GROUP_CHAINS-1:0]          scan_out
);

  localparam int QUARTER = LANES / 4;

  // capture the reset
  // The reset pin arrives late and would fan out to every slice register, so
  // it is registered here first like the other inputs.
  logic group_rst_n;

  always_ff @(posedge clk) begin
    group_rst_n <= rst_n;
  end

  // capture the group strap
  // The strap is constrained like the pass inputs and each of the 32 lane
  // selects compares it, so it is registered before it fans out.
  logic [2:0] group_id_q;

  always_ff @(posedge clk) begin
    group_id_q <= group_id;
  end

  // capture the pass control
  logic                                 pass_valid_q;
  logic [BANKS_PER_GROUP-1:0]           grant_valid_q;
  logic [OP_BITS-1:0]                   op_q;
  logic [BANKS_PER_GROUP*LANE_BITS-1:0] grant_lane_q;
  logic                                 control_clk;

  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      pass_valid_q <= 1'b0;
      grant_valid_q <= '0;
    end else begin
      pass_valid_q <= pass_valid;
      grant_valid_q <= grant_valid;
    end
  end

  lds_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (pass_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    op_q <= pass_op;
    grant_lane_q <= grant_lane;
  end

  // capture the lane fields
  logic [LANES*32-1:0]        data_q;
  logic [LANES*ROW_BITS-1:0]  row_q;
  logic [LANES*2-1:0]         byte_q;
  logic [LANES*BANK_BITS-1:0] bank_q;
  logic [LANES-1:0]           served_q;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_capture
    localparam int FIRST = QUARTER * quarter;

    logic                         lane_clk;
    logic [32*QUARTER-1:0]        data;
    logic [ROW_BITS*QUARTER-1:0]  row;
    logic [2*QUARTER-1:0]         byte_offset;
    logic [BANK_BITS*QUARTER-1:0] bank;
    logic [QUARTER-1:0]           served;

    lds_clock_gate u_gate (
      .clk       (clk),
      .enable    (pass_valid),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= pass_data[32*FIRST +: 32*QUARTER];
      row <= pass_row[ROW_BITS*FIRST +: ROW_BITS*QUARTER];
      byte_offset <= pass_byte[2*FIRST +: 2*QUARTER];
      bank <= pass_bank[BANK_BITS*FIRST +: BANK_BITS*QUARTER];
      served <= pass_served[FIRST +: QUARTER];
    end

    assign data_q[32*FIRST +: 32*QUARTER] = data;
    assign row_q[ROW_BITS*FIRST +: ROW_BITS*QUARTER] = row;
    assign byte_q[2*FIRST +: 2*QUARTER] = byte_offset;
    assign bank_q[BANK_BITS*FIRST +: BANK_BITS*QUARTER] = bank;
    assign served_q[FIRST +: QUARTER] = served;
  end

  // route the granted lanes to the banks
  logic [BANKS_PER_GROUP*32-1:0]       bank_data;
  logic [BANKS_PER_GROUP*ROW_BITS-1:0] bank_row;
  logic [BANKS_PER_GROUP*2-1:0]        bank_byte;
  logic [BANKS_PER_GROUP*32-1:0]       bank_comparand;

  lds_lane_to_bank u_lane_to_bank (
    .lane_data  (data_q),
    .lane_row   (row_q),
    .lane_byte  (byte_q),
    .grant_lane (grant_lane_q),
    .bank_data  (bank_data),
    .bank_row   (bank_row),
    .bank_byte  (bank_byte)
  );

  lds_comparand u_comparand (
    .clk            (clk),
    .scan_en        (scan_en),
    .load           (pass_valid_q & (op_q == OP_COMPARAND)),
    .lane_served    (served_q),
    .lane_data      (data_q),
    .grant_lane     (grant_lane_q),
    .bank_comparand (bank_comparand)
  );

  // place the banks
  logic [BANKS_PER_GROUP*32-1:0] bank_return;

  for (genvar bank = 0; bank < BANKS_PER_GROUP; bank++) begin : g_bank
    lds_bank u_bank (
      .clk         (clk),
      .rst_n       (group_rst_n),
      .scan_en     (scan_en),
      .granted     (pass_valid_q & grant_valid_q[bank]),
      .op          (op_q),
      .data        (bank_data[32*bank +: 32]),
      .row         (bank_row[ROW_BITS*bank +: ROW_BITS]),
      .byte_offset (bank_byte[2*bank +: 2]),
      .comparand   (bank_comparand[32*bank +: 32]),
      .return_data (bank_return[32*bank +: 32])
    );
  end

  // return the lanes served here
  lds_bank_to_lane u_bank_to_lane (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .scan_en     (scan_en),
    .group_id    (group_id_q),
    .pass_valid  (pass_valid_q),
    .op          (op_q),
    .lane_bank   (bank_q),
    .lane_served (served_q),
    .lane_byte   (byte_q),
    .bank_data   (bank_return),
    .slice_data  (slice_data)
  );

  // tie off the scan outputs
  assign scan_out = '0;

endmodule
