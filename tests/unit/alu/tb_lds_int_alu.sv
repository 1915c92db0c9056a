// Integer ALU unit test

module tb_lds_int_alu;
  import lds_pkg::*;

  localparam int RANDOM_PER_OP = 20000;

  logic [OP_BITS-1:0] op;
  logic [31:0]        memory;
  logic [31:0]        operand;
  logic [31:0]        comparand;
  logic [1:0]         byte_offset;
  logic [31:0]        result;

  lds_int_alu dut (
    .op          (op),
    .memory      (memory),
    .operand     (operand),
    .comparand   (comparand),
    .byte_offset (byte_offset),
    .result      (result)
  );

  function automatic logic [31:0] reference(input logic [OP_BITS-1:0] code, input logic [31:0] mem,
                                            input logic [31:0] data, input logic [31:0] compare,
                                            input logic [1:0] offset);
    logic [31:0] value;
    value = mem;
    case (code & ~OP_RETURN_BIT)
      OP_ATOMIC_ADD: value = mem + data;
      OP_ATOMIC_SUB: value = mem - data;
      OP_ATOMIC_SMIN: value = ($signed(mem) < $signed(data)) ? mem : data;
      OP_ATOMIC_UMIN: value = (mem < data) ? mem : data;
      OP_ATOMIC_SMAX: value = ($signed(mem) > $signed(data)) ? mem : data;
      OP_ATOMIC_UMAX: value = (mem > data) ? mem : data;
      OP_ATOMIC_AND: value = mem & data;
      OP_ATOMIC_OR: value = mem | data;
      OP_ATOMIC_XOR: value = mem ^ data;
      OP_ATOMIC_SWAP: value = data;
      OP_ATOMIC_CMPSWAP: value = (mem == compare) ? data : mem;
      OP_STORE_B8: value[8*offset +: 8] = data[7:0];
      OP_STORE_B16: value[16*offset[1] +: 16] = data[15:0];
      default: value = mem;
    endcase
    return value;
  endfunction

  // operands that sit on carry, sign and byte edges
  localparam int CORNERS = 12;
  logic [31:0] corner_values [CORNERS] = '{
    32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h7FFF_FFFF,
    32'h8000_0000, 32'h8000_0001, 32'h7FFF_FFFE, 32'h0000_00FF,
    32'h0000_FFFF, 32'hFFFF_0000, 32'h5555_5555, 32'hAAAA_AAAA
  };

  localparam int OPS = 24;
  logic [OP_BITS-1:0] op_list [OPS] = '{
    OP_ATOMIC_ADD, OP_ATOMIC_SUB, OP_ATOMIC_SMIN, OP_ATOMIC_UMIN, OP_ATOMIC_SMAX,
    OP_ATOMIC_UMAX, OP_ATOMIC_AND, OP_ATOMIC_OR, OP_ATOMIC_XOR, OP_ATOMIC_SWAP,
    OP_ATOMIC_CMPSWAP, OP_STORE_B8, OP_STORE_B16,
    OP_ATOMIC_ADD | OP_RETURN_BIT, OP_ATOMIC_SUB | OP_RETURN_BIT, OP_ATOMIC_SMIN | OP_RETURN_BIT,
    OP_ATOMIC_UMIN | OP_RETURN_BIT, OP_ATOMIC_SMAX | OP_RETURN_BIT, OP_ATOMIC_UMAX | OP_RETURN_BIT,
    OP_ATOMIC_AND | OP_RETURN_BIT, OP_ATOMIC_OR | OP_RETURN_BIT, OP_ATOMIC_XOR | OP_RETURN_BIT,
    OP_ATOMIC_SWAP | OP_RETURN_BIT, OP_ATOMIC_CMPSWAP | OP_RETURN_BIT
  };

  int checks;
  int errors;

  task automatic check_one(input logic [OP_BITS-1:0] code, input logic [31:0] mem, input logic [31:0] data,
                           input logic [31:0] compare, input logic [1:0] offset);
    logic [31:0] expected;
    op = code;
    memory = mem;
    operand = data;
    comparand = compare;
    byte_offset = offset;
    #1;
    expected = reference(code, mem, data, compare, offset);
    checks++;
    if (result !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH op=%02h mem=%08h operand=%08h comparand=%08h offset=%0d result=%08h expected=%08h",
                 code, mem, data, compare, offset, result, expected);
      end
    end
  endtask

  initial begin
    int unused_seed;
    logic [31:0] mem;
    logic [31:0] data;
    unused_seed = $urandom(32'h1d5a_0001);
    checks = 0;
    errors = 0;

    // run every op on the corner pairs
    for (int code_index = 0; code_index < OPS; code_index++) begin
      for (int m = 0; m < CORNERS; m++) begin
        for (int d = 0; d < CORNERS; d++) begin
          for (int offset = 0; offset < 4; offset++) begin
            check_one(op_list[code_index], corner_values[m], corner_values[d], corner_values[m], 2'(offset));
            check_one(op_list[code_index], corner_values[m], corner_values[d], corner_values[d], 2'(offset));
          end
        end
      end
    end
    // Wait a step before reading the counts, because the simulator can show them stale right after
    // the last check resumes.
    #1;
    $display("corner pairs: %0d checks, %0d errors", checks, errors);

    // run every op on random pairs
    foreach (op_list[code_index]) begin
      for (int count = 0; count < RANDOM_PER_OP; count++) begin
        mem = $urandom();
        data = $urandom();
        // draw near values half of the time to reach equal and off-by-one compares
        if (count % 2 == 1) begin
          data = mem + 32'($urandom_range(0, 4)) - 32'd2;
        end
        check_one(op_list[code_index], mem, data, (count % 3 == 0) ? mem : $urandom(), 2'($urandom_range(0, 3)));
      end
      $display("op %02h: %0d checks so far, %0d errors", op_list[code_index], checks, errors);
    end

    #1;
    if (errors == 0) begin
      $display("integer ALU: PASS (%0d checks)", checks);
    end else begin
      $display("integer ALU: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
