// Bank-to-lane crossbar slice

module lds_bank_to_lane
  import lds_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [2:0]                         group_id,
  input  logic                               pass_valid,
  input  logic [OP_BITS-1:0]                 op,
  input  logic [LANES*BANK_BITS-1:0]         lane_bank,
  input  logic [LANES-1:0]                   lane_served,
  input  logic [LANES*2-1:0]                 lane_byte,
  input  logic [BANKS_PER_GROUP*32-1:0]      bank_data,
  output logic [LANES*32-1:0]                slice_data
);

  localparam int QUARTER = LANES / 4;

  // decode the operation
  logic [OP_BITS-1:0] base_op;
  logic               load;
  logic               atomic;
  logic               permute;
  logic               returns;

  assign base_op = op & ~OP_RETURN_BIT;
  assign load = (op == OP_LOAD_U8) | (op == OP_LOAD_I8) | (op == OP_LOAD_U16) | (op == OP_LOAD_I16) | (op == OP_LOAD_B32);
  assign atomic = (base_op >= OP_ATOMIC_ADD) & (base_op <= OP_ATOMIC_FADD);
  assign permute = (op == OP_PERMUTE) | (op == OP_SWIZZLE);
  assign returns = pass_valid & (load | (atomic & op[5]) | permute);

  // select each lane's bank
  logic [BANKS_PER_GROUP-1:0] select_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [BANK_BITS-1:0]       bank;
    logic                       in_group;
    logic [BANKS_PER_GROUP-1:0] select;

    assign bank = lane_bank[BANK_BITS*lane +: BANK_BITS];
    assign in_group = (bank[BANK_BITS-1:LOCAL_BANK_BITS] == group_id);

    for (genvar local_bank = 0; local_bank < BANKS_PER_GROUP; local_bank++) begin : g_bank
      assign select[local_bank] = returns & lane_served[lane] & in_group & (bank[LOCAL_BANK_BITS-1:0] == LOCAL_BANK_BITS'(local_bank));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_q[lane] <= '0;
      end else begin
        select_q[lane] <= select;
      end
    end
  end

  // keep byte offsets and access size
  logic                   size_byte_q;
  logic                   size_half_q;
  logic                   sign_extend_q;
  logic [LANES*2-1:0]     byte_q;
  logic                   pass_clk;

  lds_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_valid),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    size_byte_q <= (op == OP_LOAD_U8) | (op == OP_LOAD_I8);
    size_half_q <= (op == OP_LOAD_U16) | (op == OP_LOAD_I16);
    sign_extend_q <= (op == OP_LOAD_I8) | (op == OP_LOAD_I16);
    byte_q <= lane_byte;
  end

  // form the returned value of each lane
  // The selects are masked by rst_n so that the slice clears at the first
  // edge of a reset, not one cycle later.
  logic [31:0] lane_value [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_extract
    logic [31:0] dword;
    logic [1:0]  offset;
    logic [7:0]  byte_value;
    logic [15:0] half_value;

    always_comb begin
      dword = '0;
      for (int local_bank = 0; local_bank < BANKS_PER_GROUP; local_bank++) begin
        dword = dword | ({32{select_q[lane][local_bank] & rst_n}} & bank_data[32*local_bank +: 32]);
      end
    end

    assign offset = byte_q[2*lane +: 2];
    assign byte_value = dword[8*offset +: 8];
    assign half_value = offset[1] ? dword[31:16] : dword[15:0];

    always_comb begin
      if (size_byte_q) begin
        lane_value[lane] = {{24{sign_extend_q & byte_value[7]}}, byte_value};
      end else if (size_half_q) begin
        lane_value[lane] = {{16{sign_extend_q & half_value[15]}}, half_value};
      end else begin
        lane_value[lane] = dword;
      end
    end
  end

  // load the slice output registers
  // A quarter is clocked while any of its lanes returns data, for one more
  // cycle to clear it, and throughout reset.
  logic [3:0] live_q;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_slice
    logic active;
    logic slice_clk;

    always_comb begin
      active = 1'b0;
      for (int lane = QUARTER * quarter; lane < QUARTER * (quarter + 1); lane++) begin
        active = active | (|select_q[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_q[quarter] <= 1'b0;
      end else begin
        live_q[quarter] <= active;
      end
    end

    lds_clock_gate u_slice_gate (
      .clk       (clk),
      .enable    (active | live_q[quarter] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    logic [31:0] slice_q [QUARTER];

    always_ff @(posedge slice_clk) begin
      for (int lane = 0; lane < QUARTER; lane++) begin
        slice_q[lane] <= lane_value[QUARTER * quarter + lane];
      end
    end

    for (genvar lane = 0; lane < QUARTER; lane++) begin : g_lane
      assign slice_data[32*(QUARTER*quarter + lane) +: 32] = slice_q[lane];
    end
  end

endmodule
