// Memory bank

module lds_bank
  import lds_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 granted,
  input  logic [OP_BITS-1:0]   op,
  input  logic [31:0]          data,
  input  logic [ROW_BITS-1:0]  row,
  input  logic [1:0]           byte_offset,
  input  logic [31:0]          comparand,
  output logic [31:0]          return_data
);

  localparam int MACROS = MACROS_PER_BANK;

  // decode the operation
  logic [OP_BITS-1:0] base_op;
  logic               load;
  logic               store_dword;
  logic               store_part;
  logic               atomic;
  logic               fp_add;
  logic               compare_swap;
  logic               int_rmw;
  logic               permute;

  assign base_op = op & ~OP_RETURN_BIT;
  assign load = (op == OP_LOAD_U8) | (op == OP_LOAD_I8) | (op == OP_LOAD_U16) | (op == OP_LOAD_I16) | (op == OP_LOAD_B32);
  assign store_dword = (op == OP_STORE_B32);
  assign store_part = (op == OP_STORE_B8) | (op == OP_STORE_B16);
  assign atomic = (base_op >= OP_ATOMIC_ADD) & (base_op <= OP_ATOMIC_FADD);
  assign fp_add = (base_op == OP_ATOMIC_FADD);
  assign compare_swap = (base_op == OP_ATOMIC_CMPSWAP);
  assign int_rmw = (atomic & ~fp_add) | store_part;
  assign permute = (op == OP_PERMUTE) | (op == OP_SWIZZLE);

  // state of the pass ahead
  logic [MACROS-1:0]          read_valid_q;
  logic                       bypass_select_q;
  logic [MACROS-1:0]          rmw_macro_q;
  logic                       fp_stage_q;
  logic [MACROS-1:0]          fp_macro_q;
  logic [OP_BITS-1:0]         op_q;
  logic [31:0]                operand_q;
  logic [31:0]                comparand_q;
  logic [1:0]                 byte_q;
  logic [ROW_BITS-1:0]        row_q;
  logic [MACRO_ROW_BITS-1:0]  fp_address_q;
  logic [31:0]                bypass_q;
  logic                       rmw_pending;

  assign rmw_pending = |rmw_macro_q;

  // take the forwarded dword
  // The scan lets only loads and integer read-modify-writes of the same
  // dword, or accesses to the other macros, follow an integer
  // read-modify-write, so a row match is enough to forward.
  logic forward;

  assign forward = granted & (load | int_rmw) & rmw_pending & (row == row_q);

  // decode the macro of this access
  logic [MACROS-1:0] row_macro;
  logic [MACROS-1:0] stage_macro;
  logic [MACROS-1:0] access_macro;
  logic              access;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_decode
    assign row_macro[macro] = (row[MACRO_BITS-1:0] == MACRO_BITS'(macro));
    assign stage_macro[macro] = (row_q[MACRO_BITS-1:0] == MACRO_BITS'(macro));
  end

  assign access = granted & (load | store_dword | int_rmw | fp_add) & ~forward;
  assign access_macro = row_macro & {MACROS{access}};

  // update the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      bypass_select_q <= 1'b0;
      rmw_macro_q <= '0;
      fp_stage_q <= 1'b0;
      fp_macro_q <= '0;
    end else begin
      read_valid_q <= access_macro & ~{MACROS{store_dword}};
      bypass_select_q <= forward | (granted & permute);
      rmw_macro_q <= row_macro & {MACROS{granted & int_rmw}};
      fp_stage_q <= granted & fp_add;
      fp_macro_q <= stage_macro & {MACROS{fp_stage_q}};
    end
  end

  // hold the operands of a read-modify-write
  logic stage_clk;
  logic comparand_clk;

  lds_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (granted & (int_rmw | fp_add)),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    op_q <= op;
    operand_q <= data;
    byte_q <= byte_offset;
    row_q <= row;
  end

  lds_clock_gate u_comparand_gate (
    .clk       (clk),
    .enable    (granted & compare_swap),
    .scan_en   (scan_en),
    .gated_clk (comparand_clk)
  );

  always_ff @(posedge comparand_clk) begin
    comparand_q <= comparand;
  end

  // select the dword of this pass
  // Every term is masked by its registered valid bit, so the X that a macro
  // drives after a cycle without access never reaches the ALU or the lanes.
  logic [31:0] read_data [MACROS];
  logic [31:0] memory;

  always_comb begin
    memory = {32{bypass_select_q}} & bypass_q;
    for (int macro = 0; macro < MACROS; macro++) begin
      memory = memory | ({32{read_valid_q[macro]}} & read_data[macro]);
    end
  end

  assign return_data = memory;

  // compute the atomics
  logic [31:0] alu_result;
  logic [31:0] fp_sum;

  lds_int_alu u_int_alu (
    .op          (op_q),
    .memory      (memory),
    .operand     (operand_q),
    .comparand   (comparand_q),
    .byte_offset (byte_q),
    .result      (alu_result)
  );

  lds_fp32_add u_fp32_add (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fp_stage_q),
    .a       (memory),
    .b       (operand_q),
    .sum     (fp_sum)
  );

  // keep the address of the FP write
  logic fp_clk;

  lds_clock_gate u_fp_gate (
    .clk       (clk),
    .enable    (fp_stage_q),
    .scan_en   (scan_en),
    .gated_clk (fp_clk)
  );

  always_ff @(posedge fp_clk) begin
    fp_address_q <= row_q[ROW_BITS-1:MACRO_BITS];
  end

  // load the bypass register
  // A permute takes the register from a read-modify-write finishing at the
  // same edge, because the pass after a permute never forwards.
  logic permute_load;
  logic bypass_clk;

  assign permute_load = granted & permute;

  lds_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (permute_load | rmw_pending),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_q <= permute_load ? data : alu_result;
  end

  // drive the macros
  // The integer write-back is the last mux in front of the write data,
  // because the ALU result is the latest signal of the cycle.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic                       chip_enable;
    logic                       write_enable;
    logic [MACRO_ROW_BITS-1:0]  address;
    logic [31:0]                write_data;

    always_comb begin
      address = row[ROW_BITS-1:MACRO_BITS];
      write_data = data;
      if (fp_macro_q[macro]) begin
        address = fp_address_q;
        write_data = fp_sum;
      end
      if (rmw_macro_q[macro]) begin
        address = row_q[ROW_BITS-1:MACRO_BITS];
        write_data = alu_result;
      end
    end

    assign chip_enable = (access_macro[macro] | rmw_macro_q[macro] | fp_macro_q[macro]) & rst_n;
    assign write_enable = store_dword | rmw_macro_q[macro] | fp_macro_q[macro];

    lds_sram u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[macro])
    );
  end

endmodule
