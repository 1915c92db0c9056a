// Bank group unit testbench

module tb_lds_bank_group;
  import lds_pkg::*;

  localparam logic [2:0] GROUP = 3'd5;
  localparam int FIRST_BANK = BANKS_PER_GROUP * GROUP;
  localparam int ROWS = 1 << ROW_BITS;

  // clock and pins
  logic                                  clk;
  logic                                  rst_n = 1'b0;
  logic                                  pass_valid = 1'b0;
  logic [OP_BITS-1:0]                    pass_op = '0;
  logic [LANES*32-1:0]                   pass_data = '0;
  logic [LANES*ROW_BITS-1:0]             pass_row = '0;
  logic [LANES*2-1:0]                    pass_byte = '0;
  logic [LANES*BANK_BITS-1:0]            pass_bank = '0;
  logic [LANES-1:0]                      pass_served = '0;
  logic [BANKS_PER_GROUP-1:0]            grant_valid = '0;
  logic [BANKS_PER_GROUP*LANE_BITS-1:0]  grant_lane = '0;
  logic [LANES*32-1:0]                   slice_data;
  logic [SCAN_GROUP_CHAINS-1:0]          scan_out;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  lds_bank_group dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .group_id    (GROUP),
    .pass_valid  (pass_valid),
    .pass_op     (pass_op),
    .pass_data   (pass_data),
    .pass_row    (pass_row),
    .pass_byte   (pass_byte),
    .pass_bank   (pass_bank),
    .pass_served (pass_served),
    .grant_valid (grant_valid),
    .grant_lane  (grant_lane),
    .slice_data  (slice_data),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // reference state
  logic [31:0] memory [BANKS_PER_GROUP][ROWS];
  logic        known [BANKS_PER_GROUP][ROWS];
  logic [31:0] comparand [LANES];

  // pass under construction
  logic [15:0]      lane_address [LANES];
  logic [31:0]      lane_data [LANES];
  logic [LANES-1:0] lane_mask;

  // expected slices, oldest at index 2
  logic [LANES*32-1:0] pipe [3];
  int                  errors = 0;
  int                  checks = 0;
  int                  cycle = 0;
  string               test_name = "reset";
  logic                release_pending = 1'b0;

  // FP32 operands in this bench are normal and every sum is exact, so a
  // double-precision add gives the binary32 result.
  function automatic real float_to_real(input logic [31:0] value);
    logic [63:0] bits;
    if (value[30:0] == '0) begin
      bits = {value[31], 63'b0};
    end else begin
      bits = {value[31], 11'(value[30:23]) + 11'd896, value[22:0], 29'b0};
    end
    return $bitstoreal(bits);
  endfunction

  function automatic logic [31:0] real_to_float(input real value);
    logic [63:0] bits;
    bits = $realtobits(value);
    if (bits[62:0] == '0) begin
      return {bits[63], 31'b0};
    end
    return {bits[63], 8'(bits[62:52] - 11'd896), bits[51:29]};
  endfunction

  // compute a lane's loaded value
  function automatic logic [31:0] extract(input logic [OP_BITS-1:0] op, input logic [31:0] dword, input logic [1:0] offset);
    logic [7:0]  byte_value;
    logic [15:0] half_value;
    byte_value = dword[8*offset +: 8];
    half_value = offset[1] ? dword[31:16] : dword[15:0];
    case (op)
      OP_LOAD_U8: return {24'b0, byte_value};
      OP_LOAD_I8: return {{24{byte_value[7]}}, byte_value};
      OP_LOAD_U16: return {16'b0, half_value};
      OP_LOAD_I16: return {{16{half_value[15]}}, half_value};
      default: return dword;
    endcase
  endfunction

  // compute a read-modify-write
  function automatic logic [31:0] modify(input logic [OP_BITS-1:0] op, input logic [31:0] old, input logic [31:0] operand, input logic [31:0] compare, input logic [1:0] offset);
    logic [31:0] value;
    value = old;
    case (op & ~OP_RETURN_BIT)
      OP_ATOMIC_ADD: value = old + operand;
      OP_ATOMIC_SUB: value = old - operand;
      OP_ATOMIC_SMIN: value = ($signed(old) < $signed(operand)) ? old : operand;
      OP_ATOMIC_UMIN: value = (old < operand) ? old : operand;
      OP_ATOMIC_SMAX: value = ($signed(old) > $signed(operand)) ? old : operand;
      OP_ATOMIC_UMAX: value = (old > operand) ? old : operand;
      OP_ATOMIC_AND: value = old & operand;
      OP_ATOMIC_OR: value = old | operand;
      OP_ATOMIC_XOR: value = old ^ operand;
      OP_ATOMIC_SWAP: value = operand;
      OP_ATOMIC_CMPSWAP: value = (old == compare) ? operand : old;
      OP_ATOMIC_FADD: value = real_to_float(float_to_real(old) + float_to_real(operand));
      OP_STORE_B8: value[8*offset +: 8] = operand[7:0];
      OP_STORE_B16: value[16*offset[1] +: 16] = operand[15:0];
      default: value = old;
    endcase
    return value;
  endfunction

  // build a lane address
  function automatic logic [15:0] address_of(input int bank, input int row, input int offset);
    return {ROW_BITS'(row), BANK_BITS'(bank), 2'(offset)};
  endfunction

  // start an empty pass
  task automatic clear_pass();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_address[lane] = '0;
      lane_data[lane] = '0;
    end
    lane_mask = '0;
  endtask

  // put one lane into the pass
  task automatic set_lane(input int lane, input int bank, input int row, input int offset, input logic [31:0] data);
    lane_address[lane] = address_of(bank, row, offset);
    lane_data[lane] = data;
    lane_mask[lane] = 1'b1;
  endtask

  // check the slice, then advance the expected pipeline
  task automatic next_cycle(input logic [LANES*32-1:0] expect_next);
    @(negedge clk);
    cycle++;
    checks++;
    if (slice_data !== pipe[2]) begin
      errors++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (slice_data[32*lane +: 32] !== pipe[2][32*lane +: 32]) begin
          $display("  FAIL %s cycle %0d lane %0d: slice %h, expected %h", test_name, cycle, lane, slice_data[32*lane +: 32], pipe[2][32*lane +: 32]);
        end
      end
    end
    pipe[2] = pipe[1];
    pipe[1] = pipe[0];
    pipe[0] = expect_next;
    if (release_pending) begin
      rst_n = 1'b1;
      release_pending = 1'b0;
    end
  endtask

  // drive an idle cycle
  task automatic idle();
    next_cycle('0);
    pass_valid = 1'b0;
    grant_valid = '0;
  endtask

  // drive the pass and update the reference
  // When apply is 0 the partition's reset reaches the pass before its write
  // edge, so the reference memory keeps its old contents.
  task automatic issue(input logic [OP_BITS-1:0] op, input logic apply);
    logic [LANES*32-1:0]          expected;
    logic [BANKS_PER_GROUP-1:0]   grants;
    logic [LANE_BITS-1:0]         granted [BANKS_PER_GROUP];
    logic                         permute;
    logic                         returns;
    logic [OP_BITS-1:0]           base_op;

    base_op = op & ~OP_RETURN_BIT;
    permute = (op == OP_PERMUTE) | (op == OP_SWIZZLE);
    returns = (op >= OP_LOAD_U8 && op <= OP_LOAD_B32) | permute | (op[5] & base_op >= OP_ATOMIC_ADD & base_op <= OP_ATOMIC_FADD);
    expected = '0;
    grants = '0;
    for (int bank = 0; bank < BANKS_PER_GROUP; bank++) begin
      granted[bank] = '0;
    end

    // grant each local bank its lowest lane
    if (permute) begin
      for (int bank = 0; bank < BANKS_PER_GROUP; bank++) begin
        grants[bank] = lane_mask[FIRST_BANK + bank];
        granted[bank] = LANE_BITS'(FIRST_BANK + bank);
      end
    end else if (op != OP_COMPARAND) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        int bank;
        bank = int'(lane_address[lane][6:2]) - FIRST_BANK;
        if (lane_mask[lane] && bank >= 0 && bank < BANKS_PER_GROUP) begin
          grants[bank] = 1'b1;
          granted[bank] = LANE_BITS'(lane);
        end
      end
    end

    // form the expected slice
    for (int lane = 0; lane < LANES; lane++) begin
      int bank;
      int row;
      int lead;
      bank = int'(lane_address[lane][6:2]) - FIRST_BANK;
      row = int'(lane_address[lane][15:7]);
      if (permute) begin
        if (lane_mask[lane] && bank >= 0 && bank < BANKS_PER_GROUP && grants[bank]) begin
          expected[32*lane +: 32] = lane_data[FIRST_BANK + bank];
        end
      end else if (returns && lane_mask[lane] && bank >= 0 && bank < BANKS_PER_GROUP) begin
        lead = int'(granted[bank]);
        if (lane_address[lead][15:2] != lane_address[lane][15:2]) begin
          $display("  BENCH ERROR %s: lanes %0d and %0d share bank %0d with different dwords", test_name, lead, lane, bank);
          errors++;
        end
        if (!known[bank][row]) begin
          $display("  BENCH ERROR %s: lane %0d reads an unwritten dword", test_name, lane);
          errors++;
        end
        if (op <= OP_LOAD_B32) begin
          expected[32*lane +: 32] = extract(op, memory[bank][row], lane_address[lane][1:0]);
        end else if (lane == lead) begin
          expected[32*lane +: 32] = memory[bank][row];
        end
      end
    end

    // apply the writes
    for (int bank = 0; bank < BANKS_PER_GROUP; bank++) begin
      int lane;
      int row;
      lane = int'(granted[bank]);
      row = int'(lane_address[lane][15:7]);
      if (apply && grants[bank] && !permute && op > OP_LOAD_B32) begin
        if (op == OP_STORE_B32) begin
          memory[bank][row] = lane_data[lane];
          known[bank][row] = 1'b1;
        end else begin
          memory[bank][row] = modify(op, memory[bank][row], lane_data[lane], comparand[lane], lane_address[lane][1:0]);
        end
      end
    end
    if (op == OP_COMPARAND) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_mask[lane]) begin
          comparand[lane] = lane_data[lane];
        end
      end
    end

    // drive the pins
    next_cycle(expected);
    pass_valid = 1'b1;
    pass_op = op;
    pass_served = lane_mask;
    for (int lane = 0; lane < LANES; lane++) begin
      pass_data[32*lane +: 32] = lane_data[lane];
      pass_row[ROW_BITS*lane +: ROW_BITS] = permute ? '0 : lane_address[lane][15:7];
      pass_byte[2*lane +: 2] = permute ? '0 : lane_address[lane][1:0];
      pass_bank[BANK_BITS*lane +: BANK_BITS] = lane_address[lane][6:2];
    end
    grant_valid = grants;
    for (int bank = 0; bank < BANKS_PER_GROUP; bank++) begin
      grant_lane[LANE_BITS*bank +: LANE_BITS] = granted[bank];
    end
  endtask

  // sample rst_n low at the coming edge
  // The partition registers rst_n, so its logic is reset from the edge after
  // this one. Slices loaded from that edge on are zero, and the passes whose
  // write edge comes then change nothing.
  task automatic sample_reset();
    rst_n = 1'b0;
    pipe[0] = '0;
    pipe[1] = '0;
  endtask

  // hold reset with idle pins
  // The release comes with the next cycle's pins. That edge still finds the
  // partition in reset, so a pass driven then is dropped and the first pass
  // served is the one after it.
  task automatic hold_reset(input int length);
    for (int count = 0; count < length; count++) begin
      idle();
      sample_reset();
    end
    release_pending = 1'b1;
  endtask

  // load one dword from every local bank, broadcast to eight lanes each
  task automatic load_rows(input logic [OP_BITS-1:0] op, input int row0, input int row1, input int row2, input int row3);
    int rows [BANKS_PER_GROUP];
    rows = '{row0, row1, row2, row3};
    clear_pass();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane % 8 < BANKS_PER_GROUP) begin
        set_lane(lane, FIRST_BANK + lane % 8, rows[lane % 8], lane / 8, 32'h0);
      end else begin
        set_lane(lane, (FIRST_BANK + 4 * (lane % 8)) % BANKS, rows[lane % 4], lane / 8, 32'h0);
      end
    end
    issue(op, 1'b1);
  endtask

  // report one test
  int errors_before = 0;

  task automatic begin_test(input string name);
    test_name = name;
    errors_before = errors;
    $display("test %s", name);
  endtask

  task automatic end_test();
    if (errors == errors_before) begin
      $display("  ok");
    end else begin
      $display("  %0d errors", errors - errors_before);
    end
  endtask

  logic [31:0] patterns [8] = '{32'h8A7B_F00D, 32'h7F80_01FF, 32'hC3A5_5A3C, 32'h0000_8000, 32'hFFFF_FFFF, 32'h1234_5678, 32'h8000_0001, 32'h00FF_7F80};
  int          data_rows [8] = '{0, 1, 2, 3, 100, 101, 510, 511};

  initial begin
    for (int bank = 0; bank < BANKS_PER_GROUP; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        known[bank][row] = 1'b0;
        memory[bank][row] = '0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      comparand[lane] = '0;
    end
    for (int stage = 0; stage < 3; stage++) begin
      pipe[stage] = '0;
    end
    clear_pass();

    begin_test("reset");
    hold_reset(16);
    idle();
    end_test();

    // fill eight rows of every bank, both macros
    begin_test("dword stores");
    for (int index = 0; index < 8; index++) begin
      clear_pass();
      for (int bank = 0; bank < BANKS_PER_GROUP; bank++) begin
        set_lane((4 * index + 3 * bank + 1) % LANES, FIRST_BANK + bank, data_rows[index], 0, patterns[(index + bank) % 8] ^ (32'h0101_0000 * bank));
      end
      set_lane((4 * index + 30) % LANES, 3, data_rows[index], 0, 32'hDEAD_BEEF);
      issue(OP_STORE_B32, 1'b1);
    end
    end_test();

    // broadcast loads, lanes of other groups stay zero
    begin_test("loads with broadcast and byte extraction");
    load_rows(OP_LOAD_B32, 0, 1, 2, 3);
    load_rows(OP_LOAD_U8, 100, 101, 510, 511);
    load_rows(OP_LOAD_I8, 100, 101, 510, 511);
    load_rows(OP_LOAD_U16, 2, 3, 0, 1);
    load_rows(OP_LOAD_I16, 2, 3, 0, 1);
    load_rows(OP_LOAD_I8, 0, 1, 2, 3);
    load_rows(OP_LOAD_B32, 511, 510, 101, 100);
    clear_pass();
    set_lane(0, FIRST_BANK, 3, 0, 32'h0);
    set_lane(9, FIRST_BANK + 1, 3, 1, 32'h0);
    issue(OP_LOAD_B32, 1'b1);
    lane_mask[0] = 1'b0;
    lane_mask[9] = 1'b0;
    issue(OP_LOAD_B32, 1'b1);
    idle();
    end_test();

    // byte and halfword merges, back to back on one dword
    begin_test("sub-dword stores");
    clear_pass();
    set_lane(2, FIRST_BANK, 1, 2, 32'h0000_00AB);
    set_lane(6, FIRST_BANK + 1, 2, 1, 32'h0000_00CD);
    issue(OP_STORE_B8, 1'b1);
    clear_pass();
    set_lane(9, FIRST_BANK, 1, 0, 32'h0000_0012);
    set_lane(4, FIRST_BANK + 1, 3, 3, 32'h0000_0034);
    issue(OP_STORE_B8, 1'b1);
    clear_pass();
    set_lane(1, FIRST_BANK, 1, 3, 32'h5555_5566);
    set_lane(8, FIRST_BANK + 2, 100, 2, 32'h7777_BEEF);
    set_lane(12, FIRST_BANK + 3, 101, 0, 32'h7777_CAFE);
    issue(OP_STORE_B16, 1'b1);
    load_rows(OP_LOAD_B32, 1, 2, 101, 101);
    load_rows(OP_LOAD_B32, 1, 3, 100, 100);
    idle();
    end_test();

    // a chain of integer atomics on one dword, with writes to the other macro
    begin_test("integer atomics back to back");
    begin
      static logic [OP_BITS-1:0] chain [12] = '{6'h30, 6'h31, 6'h32, 6'h34, 6'h33, 6'h35, 6'h36, 6'h37, 6'h38, 6'h39, 6'h10, 6'h30};
      for (int index = 0; index < 12; index++) begin
        clear_pass();
        set_lane(3 + index % 5, FIRST_BANK + 2, 101, 0, $urandom());
        set_lane(20 + index % 3, FIRST_BANK, 3, 0, $urandom());
        set_lane(10 + index % 2, FIRST_BANK + 1, 100 + index % 2, 0, $urandom());
        issue(chain[index], 1'b1);
      end
    end
    load_rows(OP_LOAD_B32, 3, 100, 101, 0);
    load_rows(OP_LOAD_B32, 3, 101, 101, 0);
    idle();
    end_test();

    // a comparand pass, then compare-swaps that match and miss
    begin_test("compare-swap after a comparand pass");
    clear_pass();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane(lane, 0, 0, 0, $urandom());
    end
    lane_data[3] = memory[0][3];
    lane_data[8] = memory[2][2];
    issue(OP_COMPARAND, 1'b1);
    clear_pass();
    set_lane(3, FIRST_BANK, 3, 0, 32'h1111_2222);
    set_lane(5, FIRST_BANK + 1, 100, 0, 32'h3333_4444);
    set_lane(8, FIRST_BANK + 2, 2, 0, 32'h5555_6666);
    issue(OP_ATOMIC_CMPSWAP | OP_RETURN_BIT, 1'b1);
    load_rows(OP_LOAD_B32, 3, 100, 2, 0);
    clear_pass();
    set_lane(5, 0, 0, 0, memory[1][100]);
    issue(OP_COMPARAND, 1'b1);
    clear_pass();
    set_lane(3, FIRST_BANK, 3, 0, 32'h7777_8888);
    set_lane(5, FIRST_BANK + 1, 100, 0, 32'h9999_AAAA);
    issue(OP_ATOMIC_CMPSWAP | OP_RETURN_BIT, 1'b1);
    clear_pass();
    set_lane(3, FIRST_BANK, 3, 0, 32'h0BAD_F00D);
    issue(OP_ATOMIC_CMPSWAP, 1'b1);
    load_rows(OP_LOAD_B32, 3, 100, 2, 0);
    idle();
    end_test();

    // FP32 adds once per three cycles, with legal traffic between them
    begin_test("FP32 add once per three cycles");
    begin
      static logic [31:0] addends [5] = '{32'h4010_0000, 32'hBF00_0000, 32'h3E00_0000, 32'h42C8_0000, 32'hC2C8_0000};
      clear_pass();
      set_lane(0, FIRST_BANK + 3, 510, 0, 32'h3FC0_0000);
      set_lane(1, FIRST_BANK + 1, 511, 0, 32'h4040_0000);
      issue(OP_STORE_B32, 1'b1);
      for (int index = 0; index < 5; index++) begin
        clear_pass();
        set_lane(6, FIRST_BANK + 3, 510, 0, addends[index]);
        set_lane(7, FIRST_BANK + 1, 511, 0, addends[index]);
        issue(index == 3 ? OP_ATOMIC_FADD : OP_ATOMIC_FADD | OP_RETURN_BIT, 1'b1);
        load_rows(OP_LOAD_B32, 0, 101, 1, 100);
        load_rows(OP_LOAD_B32, 2, 510, 3, 101);
      end
      load_rows(OP_LOAD_B32, 0, 511, 1, 510);
      idle();
    end
    end_test();

    // reversal permute with an inactive source, then a swizzle
    begin_test("permute and swizzle");
    clear_pass();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane(lane, 0, 0, 0, 32'hA000_0000 | lane);
      lane_address[lane] = {9'b0, 5'(LANES - 1 - lane), 2'b0};
    end
    lane_mask[FIRST_BANK + 1] = 1'b0;
    issue(OP_PERMUTE, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = 32'hB000_0000 | lane;
      lane_address[lane] = {9'b0, 5'(lane ^ 1), 2'b0};
    end
    lane_mask = '1;
    issue(OP_SWIZZLE, 1'b1);
    clear_pass();
    set_lane(2, FIRST_BANK, 3, 0, 32'h0000_0100);
    issue(OP_ATOMIC_ADD | OP_RETURN_BIT, 1'b1);
    clear_pass();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane(lane, 0, 0, 0, 32'hC000_0000 | lane);
      lane_address[lane] = {9'b0, 5'(FIRST_BANK + lane % 4), 2'b0};
    end
    issue(OP_PERMUTE, 1'b1);
    load_rows(OP_LOAD_B32, 3, 100, 2, 0);
    idle();
    end_test();

    // write an FP add, an atomic and a store at the last edge before the internal reset
    begin_test("reset after the write edges");
    clear_pass();
    set_lane(6, FIRST_BANK + 3, 510, 0, 32'h3F80_0000);
    issue(OP_ATOMIC_FADD | OP_RETURN_BIT, 1'b1);
    clear_pass();
    set_lane(4, FIRST_BANK + 2, 101, 0, 32'h0000_0001);
    set_lane(5, FIRST_BANK, 3, 0, 32'h0000_0010);
    issue(OP_ATOMIC_ADD | OP_RETURN_BIT, 1'b1);
    clear_pass();
    set_lane(7, FIRST_BANK + 1, 2, 0, 32'hFEED_FACE);
    issue(OP_STORE_B32, 1'b1);
    hold_reset(16);
    clear_pass();
    set_lane(2, FIRST_BANK, 3, 0, 32'hBAD0_0001);
    set_lane(3, FIRST_BANK + 1, 2, 0, 32'hBAD0_0002);
    issue(OP_STORE_B32, 1'b0);
    load_rows(OP_LOAD_B32, 3, 2, 101, 510);
    idle();
    idle();
    idle();
    end_test();

    // cut an FP add, an atomic and a store each at its write edge
    begin_test("reset at the write edges");
    clear_pass();
    set_lane(6, FIRST_BANK + 3, 510, 0, 32'h4000_0000);
    issue(OP_ATOMIC_FADD | OP_RETURN_BIT, 1'b0);
    clear_pass();
    set_lane(4, FIRST_BANK + 2, 101, 0, 32'h0000_0100);
    set_lane(5, FIRST_BANK, 3, 0, 32'h0000_1000);
    issue(OP_ATOMIC_ADD | OP_RETURN_BIT, 1'b0);
    clear_pass();
    set_lane(7, FIRST_BANK + 1, 2, 0, 32'h0BAD_FACE);
    issue(OP_STORE_B32, 1'b0);
    sample_reset();
    hold_reset(15);
    clear_pass();
    set_lane(2, FIRST_BANK + 2, 101, 0, 32'hBAD0_0003);
    set_lane(3, FIRST_BANK + 3, 510, 0, 32'hBAD0_0004);
    issue(OP_STORE_B32, 1'b0);
    load_rows(OP_LOAD_B32, 3, 2, 101, 510);
    load_rows(OP_LOAD_U8, 3, 2, 101, 510);
    idle();
    idle();
    idle();
    end_test();

    if (errors == 0 && checks > 0) begin
      $display("%0d slices checked", checks);
      $display("UNIT PASS");
    end else begin
      $display("%0d errors in %0d slices", errors, checks);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
