// Integer atomic ALU

module lds_int_alu
  import lds_pkg::*;
(
  // The return bit (op[5]) does not change the new value.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [OP_BITS-1:0] op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]        memory,
  input  logic [31:0]        operand,
  input  logic [31:0]        comparand,
  input  logic [1:0]         byte_offset,
  output logic [31:0]        result
);

  localparam int WIDTH = 32;
  localparam int PREFIX_LEVELS = 5;

  logic [4:0] base_op;
  logic       select_sum;
  logic       select_and;
  logic       select_or;
  logic       select_xor;
  logic       select_merge;
  logic       select_min;
  logic       select_max;
  logic       compare_signed;
  logic       take_operand;
  logic       compare_swap;
  logic       store_byte;
  logic       store_half;
  logic [3:0] byte_write;

  // decode the operation
  assign base_op = op[4:0];

  always_comb begin
    select_sum = 1'b0;
    select_and = 1'b0;
    select_or = 1'b0;
    select_xor = 1'b0;
    select_min = 1'b0;
    select_max = 1'b0;
    compare_signed = 1'b0;
    take_operand = 1'b0;
    compare_swap = 1'b0;
    store_byte = 1'b0;
    store_half = 1'b0;
    case (base_op)
      OP_ATOMIC_ADD[4:0]: begin
        select_sum = 1'b1;
      end
      OP_ATOMIC_SUB[4:0]: begin
        select_sum = 1'b1;
      end
      OP_ATOMIC_SMIN[4:0]: begin
        select_min = 1'b1;
        compare_signed = 1'b1;
      end
      OP_ATOMIC_UMIN[4:0]: begin
        select_min = 1'b1;
      end
      OP_ATOMIC_SMAX[4:0]: begin
        select_max = 1'b1;
        compare_signed = 1'b1;
      end
      OP_ATOMIC_UMAX[4:0]: begin
        select_max = 1'b1;
      end
      OP_ATOMIC_AND[4:0]: begin
        select_and = 1'b1;
      end
      OP_ATOMIC_OR[4:0]: begin
        select_or = 1'b1;
      end
      OP_ATOMIC_XOR[4:0]: begin
        select_xor = 1'b1;
      end
      OP_ATOMIC_SWAP[4:0]: begin
        take_operand = 1'b1;
      end
      OP_ATOMIC_CMPSWAP[4:0]: begin
        compare_swap = 1'b1;
      end
      OP_STORE_B8[4:0]: begin
        store_byte = 1'b1;
      end
      OP_STORE_B16[4:0]: begin
        store_half = 1'b1;
      end
      default: ;
    endcase
  end

  assign select_merge = ~(select_sum | select_and | select_or | select_xor);

  // derive the subtract control
  // Only add and subtract read the adder, and the low three bits tell them apart, so the control
  // is one gate deep and stays off the decode.
  logic subtract;

  assign subtract = |op[2:0];

  // pick the bytes written by a sub-dword store
  always_comb begin
    byte_write = 4'b0000;
    if (store_byte) begin
      byte_write[byte_offset] = 1'b1;
    end
    if (store_half) begin
      byte_write = byte_offset[1] ? 4'b1100 : 4'b0011;
    end
  end

  // place the store data in its byte lanes
  logic [31:0] placed_operand;

  always_comb begin
    placed_operand = operand;
    if (store_byte) begin
      placed_operand = {4{operand[7:0]}};
    end
    if (store_half) begin
      placed_operand = {2{operand[15:0]}};
    end
  end

  // form the adder inputs
  logic [WIDTH-1:0] addend;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;

  assign addend = operand ^ {WIDTH{subtract}};
  assign bit_propagate = memory ^ addend;

  // fold the carry-in into bit 0
  always_comb begin
    bit_generate = memory & addend;
    bit_generate[0] = (memory[0] & addend[0]) | (bit_propagate[0] & subtract);
  end

  // build the Kogge-Stone carry tree
  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << level;
    // The last level's propagate and top generate have no reader.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WIDTH-1:0] previous_generate;
    logic [WIDTH-1:0] previous_propagate;

    if (level == 0) begin : first
      assign previous_generate = bit_generate;
      assign previous_propagate = bit_propagate;
    end else begin : next
      assign previous_generate = prefix[level-1].group_generate;
      assign previous_propagate = prefix[level-1].group_propagate;
    end

    for (genvar position = 0; position < WIDTH; position++) begin : node
      if (position >= SPAN) begin : merge
        assign group_generate[position] = previous_generate[position] | (previous_propagate[position] & previous_generate[position-SPAN]);
        assign group_propagate[position] = previous_propagate[position] & previous_propagate[position-SPAN];
      end else begin : pass
        assign group_generate[position] = previous_generate[position];
        assign group_propagate[position] = previous_propagate[position];
      end
    end
  end

  // form the sum
  logic [WIDTH-1:0] carries;
  logic [WIDTH-1:0] sum;

  assign carries = {prefix[PREFIX_LEVELS-1].group_generate[WIDTH-2:0], subtract};
  assign sum = bit_propagate ^ carries;

  // compare beside the adder
  // The compare has its own tree, so that the min/max choice does not wait
  // for the adder's carry out.
  logic signs_differ;
  logic sign_decides;
  logic memory_below;
  logic minmax_operand;

  assign signs_differ = memory[WIDTH-1] ^ operand[WIDTH-1];
  assign sign_decides = compare_signed & signs_differ;
  assign memory_below = sign_decides ? memory[WIDTH-1] : (memory < operand);
  assign minmax_operand = memory_below ? select_max : select_min;

  // compare with the comparand
  logic comparand_match;

  assign comparand_match = (memory == comparand);

  // merge the fixed bytes, then apply the late choice
  // Stores and swap pick their bytes from the op alone. The compare results
  // choose between the whole operand and that merge in the last mux.
  logic [3:0]       fixed_byte;
  logic [WIDTH-1:0] fixed_merge;
  logic             take_late;
  logic [WIDTH-1:0] merged;

  assign fixed_byte = byte_write | {4{take_operand}};

  for (genvar index = 0; index < 4; index++) begin : merge_byte
    assign fixed_merge[8*index +: 8] = fixed_byte[index] ? placed_operand[8*index +: 8] : memory[8*index +: 8];
  end

  assign take_late = (compare_swap & comparand_match) | minmax_operand;
  assign merged = take_late ? placed_operand : fixed_merge;

  // select the result
  assign result = ({WIDTH{select_sum}} & sum)
                | ({WIDTH{select_and}} & (memory & operand))
                | ({WIDTH{select_or}} & (memory | operand))
                | ({WIDTH{select_xor}} & (memory ^ operand))
                | ({WIDTH{select_merge}} & merged);

endmodule
