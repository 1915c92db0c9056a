// Request decode

module lds_request_decode
  import lds_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              load,

  // head request
  input  logic [OP_BITS-1:0]                in_op,
  input  logic [TAG_BITS-1:0]               in_tag,
  input  logic [LANES-1:0]                  in_mask,
  input  logic [LANES*ADDR_BITS-1:0]        in_addr,
  input  logic [LANES*32-1:0]               in_data,
  input  logic [ADDR_BITS-1:0]              in_base,
  input  logic [LIMIT_BITS-1:0]             in_limit,

  // lanes of the request in the scan that its current pass serves
  input  logic [LANES-1:0]                  scan_pending,

  // head fields that the scan loads with the request
  output logic [LANES-1:0]                  next_active,
  output logic                              next_memory,
  output logic [LANES-1:0][BANK_BITS+MACRO_BITS-1:0] next_macro_code,

  // decoded request
  output logic [OP_BITS-1:0]                op,
  output logic [TAG_BITS-1:0]               tag,
  output logic [LANES-1:0]                  dropped,
  output logic [LANES*32-1:0]               data,
  output logic [LANES*ROW_BITS-1:0]         row,
  output logic [LANES*2-1:0]                byte_offset,
  output logic [LANES*BANK_BITS-1:0]        bank,
  output logic                              is_memory,
  output logic                              is_fp,
  output logic                              is_lane_move,
  output logic                              is_comparand,

  // lane-pair matrices, [lane][other lane], and head lanes blocked by the
  // last pass of the request ahead
  output logic [LANES-1:0][LANES-1:0]       lower_same_bank,
  output logic [LANES-1:0][LANES-1:0]       load_same_dword,
  output logic [LANES-1:0][LANES-1:0]       own_hazard,
  output logic [LANES-1:0]                  ahead_blocked
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int ROW_LOW = 2 + BANK_BITS;

  // classify the operation
  logic load_op;
  logic dword_store_op;
  logic int_rmw_op;
  logic fp_op;
  logic lane_move_op;
  logic comparand_op;
  logic memory_op;
  logic [2:0] access_size;

  always_comb begin
    load_op = 1'b0;
    dword_store_op = 1'b0;
    int_rmw_op = 1'b0;
    fp_op = 1'b0;
    lane_move_op = 1'b0;
    comparand_op = 1'b0;
    access_size = 3'd4;
    case (in_op)
      OP_LOAD_U8,
      OP_LOAD_I8: begin
        load_op = 1'b1;
        access_size = 3'd1;
      end
      OP_LOAD_U16,
      OP_LOAD_I16: begin
        load_op = 1'b1;
        access_size = 3'd2;
      end
      OP_LOAD_B32: begin
        load_op = 1'b1;
      end
      OP_STORE_B8: begin
        int_rmw_op = 1'b1;
        access_size = 3'd1;
      end
      OP_STORE_B16: begin
        int_rmw_op = 1'b1;
        access_size = 3'd2;
      end
      OP_STORE_B32: begin
        dword_store_op = 1'b1;
      end
      OP_PERMUTE,
      OP_SWIZZLE: begin
        lane_move_op = 1'b1;
      end
      OP_COMPARAND: begin
        comparand_op = 1'b1;
      end
      OP_ATOMIC_FADD,
      OP_ATOMIC_FADD | OP_RETURN_BIT: begin
        fp_op = 1'b1;
      end
      default: begin
        int_rmw_op = (in_op[4] == 1'b1) && (in_op[3:0] <= OP_ATOMIC_CMPSWAP[3:0]);
      end
    endcase
    memory_op = load_op | dword_store_op | int_rmw_op | fp_op;
  end

  // form lane addresses
  logic [14:0] pattern;
  logic [LANES-1:0][ADDR_BITS-1:0] address;
  logic [LANES-1:0][BANK_BITS-1:0] lane_bank;
  logic [LANES-1:0] in_range;
  logic [LANES-1:0] active_d;
  logic [LANES-1:0] dropped_d;

  assign pattern = in_addr[14:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ADDR_BITS-1:0] offset;
      logic [LIMIT_BITS-1:0] offset_end;
      logic [BANK_BITS-1:0] swizzle_source;
      offset = in_addr[ADDR_BITS*lane +: ADDR_BITS];
      address[lane] = in_base + offset;
      offset_end = {1'b0, offset} + LIMIT_BITS'(access_size);
      in_range[lane] = offset_end <= in_limit;

      // pick the source lane of a lane move
      swizzle_source = ((BANK_BITS'(lane) & pattern[4:0]) | pattern[9:5]) ^ pattern[14:10];
      if (in_op == OP_SWIZZLE) begin
        lane_bank[lane] = swizzle_source;
      end else if (in_op == OP_PERMUTE) begin
        lane_bank[lane] = offset[6:2];
      end else begin
        lane_bank[lane] = address[lane][2 +: BANK_BITS];
      end
    end
  end

  // mask lanes by range
  assign active_d = memory_op ? in_mask & in_range : (lane_move_op | comparand_op) ? in_mask : '0;
  assign dropped_d = memory_op ? in_mask & ~in_range : '0;
  assign next_active = active_d;
  assign next_memory = memory_op;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_macro_code[lane] = {address[lane][2 +: BANK_BITS], address[lane][ROW_LOW +: MACRO_BITS]};
    end
  end

  // split each lane's dword into bank, macro and macro row
  logic [LANES-1:0][BANK_BITS-1:0] lane_dword_bank;
  logic [LANES-1:0] lane_macro;
  logic [LANES-1:0][MACRO_ROW_BITS-1:0] lane_macro_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_dword_bank[lane] = address[lane][2 +: BANK_BITS];
      lane_macro[lane] = address[lane][ROW_LOW];
      lane_macro_row[lane] = address[lane][ADDR_BITS-1:ROW_LOW+MACRO_BITS];
    end
  end

  // Compare lanes by their dword index less the base's. Two lanes meet in a
  // bank, macro or dword exactly when their offsets plus the base's byte
  // position do, because the rest of the base is common to both. This keeps
  // the base's upper bits and their adder out of the lane-pair matrices.
  logic [LANES-1:0][ADDR_BITS-3:0] relative_dword;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ADDR_BITS-1:0] offset;
      logic byte_carry;
      offset = in_addr[ADDR_BITS*lane +: ADDR_BITS];
      byte_carry = ({1'b0, offset[1:0]} + {1'b0, in_base[1:0]}) >= 3'd4;
      relative_dword[lane] = byte_carry ? offset[ADDR_BITS-1:2] + 1'b1 : offset[ADDR_BITS-1:2];
    end
  end

  // Every matrix entry is the same macro bit gated by a per-request choice
  // between its value for the same dword and for another dword of the macro.
  // The choice bits are formed once here rather than in every pair.
  logic own_same_dword;
  logic own_other_dword;
  logic ahead_same_dword;
  logic ahead_other_dword;
  logic is_int_rmw;

  assign own_same_dword = fp_op;
  assign own_other_dword = fp_op | int_rmw_op;
  assign ahead_same_dword = memory_op & ((is_int_rmw & ~(load_op | int_rmw_op)) | is_fp);
  assign ahead_other_dword = memory_op & (is_int_rmw | (is_fp & (int_rmw_op | fp_op)));

  // compare lanes of the head with each other
  logic [PAIRS-1:0] same_bank_d;
  logic [PAIRS-1:0] load_dword_d;
  logic [PAIRS-1:0] own_hazard_d;

  always_comb begin
    for (int lane = 1; lane < LANES; lane++) begin
      for (int other = 0; other < lane; other++) begin
        logic same_bank;
        logic same_macro;
        logic same_row;
        same_bank = relative_dword[lane][BANK_BITS-1:0] == relative_dword[other][BANK_BITS-1:0];
        same_macro = same_bank & (relative_dword[lane][BANK_BITS] == relative_dword[other][BANK_BITS]);
        same_row = relative_dword[lane][ADDR_BITS-3:BANK_BITS+MACRO_BITS]
                   == relative_dword[other][ADDR_BITS-3:BANK_BITS+MACRO_BITS];
        same_bank_d[lane * (lane - 1) / 2 + other] = memory_op & same_bank;
        load_dword_d[lane * (lane - 1) / 2 + other] = load_op & same_macro & same_row;
        own_hazard_d[lane * (lane - 1) / 2 + other] = same_macro & (same_row ? own_same_dword : own_other_dword);
      end
    end
  end

  // The request ahead is in its last pass whenever the head is taken, and
  // that pass grants exactly its pending lanes when it is an integer
  // read-modify-write or an FP32 add, so no bank holds two of them. Pick the
  // row of each bank's pending lane from the field registers early in the
  // cycle, then select it by the head lane's bank while the upper address
  // bits are still being added. With two pending lanes in a bank the rows are
  // ORed, but then no head is taken or the choice bits are clear.
  logic [BANKS-1:0] ahead_bank_pending;
  logic [BANKS-1:0][ROW_BITS-1:0] ahead_bank_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ahead_bank_pending[b] = 1'b0;
      ahead_bank_row[b] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (scan_pending[other] && bank[BANK_BITS*other +: BANK_BITS] == BANK_BITS'(b)) begin
          ahead_bank_pending[b] = 1'b1;
          ahead_bank_row[b] = ahead_bank_row[b] | row[ROW_BITS*other +: ROW_BITS];
        end
      end
    end
  end

  // compare each head lane with the pending lane of its bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ROW_BITS-1:0] ahead_row;
      logic ahead_pending;
      logic same_macro;
      logic same_row;
      ahead_row = '0;
      ahead_pending = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (lane_dword_bank[lane] == BANK_BITS'(b)) begin
          ahead_row = ahead_row | ahead_bank_row[b];
          ahead_pending = ahead_pending | ahead_bank_pending[b];
        end
      end
      same_macro = ahead_pending & (lane_macro[lane] == ahead_row[0]);
      same_row = lane_macro_row[lane] == ahead_row[MACRO_BITS +: MACRO_ROW_BITS];
      ahead_blocked[lane] = same_macro & (same_row ? ahead_same_dword : ahead_other_dword);
    end
  end

  // register the lane fields
  logic fields_clk;

  lds_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    op <= in_op;
    tag <= in_tag;
    dropped <= dropped_d;
    data <= in_data;
    is_memory <= memory_op;
    is_int_rmw <= int_rmw_op;
    is_fp <= fp_op;
    is_lane_move <= lane_move_op;
    is_comparand <= comparand_op;
    for (int lane = 0; lane < LANES; lane++) begin
      row[ROW_BITS*lane +: ROW_BITS] <= address[lane][ADDR_BITS-1:ROW_LOW];
      byte_offset[2*lane +: 2] <= address[lane][1:0];
      bank[BANK_BITS*lane +: BANK_BITS] <= lane_bank[lane];
    end
  end

  // register the matrices
  logic matrix_clk;
  logic [PAIRS-1:0] same_bank_q;
  logic [PAIRS-1:0] load_dword_q;
  logic [PAIRS-1:0] own_hazard_q;

  lds_clock_gate u_matrix_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    same_bank_q <= same_bank_d;
    load_dword_q <= load_dword_d;
    own_hazard_q <= own_hazard_d;
  end

  // expand the symmetric matrices
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          lower_same_bank[lane][other] = same_bank_q[lane * (lane - 1) / 2 + other];
          load_same_dword[lane][other] = load_dword_q[lane * (lane - 1) / 2 + other];
          own_hazard[lane][other] = own_hazard_q[lane * (lane - 1) / 2 + other];
        end else if (other > lane) begin
          lower_same_bank[lane][other] = 1'b0;
          load_same_dword[lane][other] = load_dword_q[other * (other - 1) / 2 + lane];
          own_hazard[lane][other] = own_hazard_q[other * (other - 1) / 2 + lane];
        end else begin
          lower_same_bank[lane][other] = 1'b0;
          load_same_dword[lane][other] = 1'b0;
          own_hazard[lane][other] = 1'b0;
        end
      end
    end
  end

endmodule
