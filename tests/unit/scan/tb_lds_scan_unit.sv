// Scan unit testbench

module tb_lds_scan_unit;
  import lds_pkg::*;

  localparam int PERIOD = 10;
  localparam int KIND_NONE = 0;
  localparam int KIND_INT = 1;
  localparam int KIND_FP = 2;

  typedef struct packed {
    logic [OP_BITS-1:0] op;
    logic [TAG_BITS-1:0] tag;
    logic [LANES-1:0] mask;
    logic [LANES-1:0][ADDR_BITS-1:0] addr;
    logic [LANES-1:0][31:0] data;
    logic [ADDR_BITS-1:0] base;
    logic [LIMIT_BITS-1:0] limit;
  } request_t;

  typedef struct packed {
    int cycle;
    logic [TAG_BITS-1:0] tag;
    logic [LANES-1:0] served;
    logic [BANKS-1:0] grant_valid;
    logic [BANKS-1:0][LANE_BITS-1:0] grant_lane;
    logic last;
    logic returns;
  } pass_t;

  typedef struct packed {
    logic valid;
    int kind;
    logic [ADDR_BITS-3:0] dword;
  } history_t;

  // device under test
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  request_t head;
  logic credit_available = 1'b0;
  logic credit_take;
  logic pass_valid;
  logic [OP_BITS-1:0] pass_op;
  logic [LANES*32-1:0] pass_data;
  logic [LANES*ROW_BITS-1:0] pass_row;
  logic [LANES*2-1:0] pass_byte;
  logic [LANES*BANK_BITS-1:0] pass_bank;
  logic [LANES-1:0] pass_served;
  logic [BANKS-1:0] grant_valid;
  logic [BANKS*LANE_BITS-1:0] grant_lane;
  logic ret_info_valid;
  logic [LANES-1:0] ret_info_mask;
  logic [TAG_BITS-1:0] ret_info_tag;
  logic ret_info_last;

  lds_scan_unit u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_op            (head.op),
    .in_tag           (head.tag),
    .in_mask          (head.mask),
    .in_addr          (head.addr),
    .in_data          (head.data),
    .in_base          (head.base),
    .in_limit         (head.limit),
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

  always #(PERIOD / 2) clk = ~clk;

  // test control
  int errors = 0;
  int cycle = 0;
  int credit_mode = 0;
  int offer_mode = 0;
  int accepted = 0;
  int ready_cycles = 0;
  request_t requests[$];
  pass_t passes[$];

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("  ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // classify operations
  function automatic bit is_load(input logic [OP_BITS-1:0] op);
    return op inside {OP_LOAD_U8, OP_LOAD_I8, OP_LOAD_U16, OP_LOAD_I16, OP_LOAD_B32};
  endfunction

  function automatic bit is_fp(input logic [OP_BITS-1:0] op);
    return op == OP_ATOMIC_FADD || op == (OP_ATOMIC_FADD | OP_RETURN_BIT);
  endfunction

  function automatic bit is_int_rmw(input logic [OP_BITS-1:0] op);
    if (op == OP_STORE_B8 || op == OP_STORE_B16) begin
      return 1'b1;
    end
    return op[4] && op[3:0] <= 4'hA;
  endfunction

  function automatic bit is_memory(input logic [OP_BITS-1:0] op);
    return is_load(op) || is_fp(op) || is_int_rmw(op) || op == OP_STORE_B32;
  endfunction

  function automatic bit is_lane_move(input logic [OP_BITS-1:0] op);
    return op == OP_PERMUTE || op == OP_SWIZZLE;
  endfunction

  function automatic int access_size(input logic [OP_BITS-1:0] op);
    if (op inside {OP_LOAD_U8, OP_LOAD_I8, OP_STORE_B8}) begin
      return 1;
    end
    if (op inside {OP_LOAD_U16, OP_LOAD_I16, OP_STORE_B16}) begin
      return 2;
    end
    return 4;
  endfunction

  // reference state
  bit model_busy;
  bit model_first;
  logic [LANES-1:0] model_pending;
  logic [LANES-1:0] model_dropped;
  request_t model_request;
  logic [LANES-1:0][ADDR_BITS-1:0] model_address;
  logic [LANES-1:0][LANE_BITS-1:0] model_source;
  history_t history_last[BANKS];
  history_t history_before[BANKS];

  // reference decisions of the current cycle
  bit expect_fire;
  bit expect_last;
  bit expect_ready;
  bit expect_take;
  logic [LANES-1:0] expect_served;
  logic [BANKS-1:0] expect_grant_valid;
  logic [BANKS-1:0][LANE_BITS-1:0] expect_grant_lane;

  // expected launch registers
  bit launch_known;
  pass_t launch;
  logic [OP_BITS-1:0] launch_op;
  request_t launch_request;
  logic [LANES-1:0][ADDR_BITS-1:0] launch_address;
  logic [LANES-1:0][LANE_BITS-1:0] launch_source;
  logic [LANES-1:0] launch_mask;

  function automatic void model_reset();
    model_busy = 1'b0;
    model_first = 1'b0;
    model_pending = '0;
    for (int b = 0; b < BANKS; b++) begin
      history_last[b] = '0;
      history_before[b] = '0;
    end
  endfunction

  // take a request into the reference scan
  function automatic void model_load(input request_t request);
    logic [14:0] pattern;
    pattern = request.addr[0][14:0];
    model_request = request;
    model_busy = 1'b1;
    model_first = 1'b1;
    model_pending = '0;
    model_dropped = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int offset;
      offset = int'(request.addr[lane]);
      model_address[lane] = ADDR_BITS'(int'(request.base) + offset);
      if (request.op == OP_PERMUTE) begin
        model_source[lane] = request.addr[lane][6:2];
      end else begin
        model_source[lane] = ((LANE_BITS'(lane) & pattern[4:0]) | pattern[9:5]) ^ pattern[14:10];
      end
      if (request.mask[lane]) begin
        if (is_memory(request.op)) begin
          if (offset + access_size(request.op) <= int'(request.limit)) begin
            model_pending[lane] = 1'b1;
          end else begin
            model_dropped[lane] = 1'b1;
          end
        end else if (is_lane_move(request.op) || request.op == OP_COMPARAND) begin
          model_pending[lane] = 1'b1;
        end
      end
    end
  endfunction

  // apply the hazard table to one lane
  function automatic bit model_blocked(input int lane);
    int bank;
    logic [ADDR_BITS-3:0] dword;
    logic [OP_BITS-1:0] op;
    bit rmw;
    bank = int'(model_address[lane][6:2]);
    dword = model_address[lane][ADDR_BITS-1:2];
    op = model_request.op;
    rmw = is_int_rmw(op) || is_fp(op);
    if (history_last[bank].valid) begin
      bit same_macro;
      bit same_dword;
      same_macro = history_last[bank].dword[5] == dword[5];
      same_dword = history_last[bank].dword == dword;
      if (history_last[bank].kind == KIND_INT && same_macro) begin
        if (!(same_dword && (is_load(op) || is_int_rmw(op)))) begin
          return 1'b1;
        end
      end
      if (history_last[bank].kind == KIND_FP) begin
        if (same_dword || (same_macro && rmw)) begin
          return 1'b1;
        end
      end
    end
    if (history_before[bank].valid && history_before[bank].kind == KIND_FP) begin
      if (history_before[bank].dword[5] == dword[5]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // decide the pass of this cycle
  function automatic void model_evaluate();
    logic [OP_BITS-1:0] op;
    bit progress;
    op = model_request.op;
    expect_served = '0;
    expect_grant_valid = '0;
    expect_grant_lane = '0;
    if (model_busy) begin
      if (is_lane_move(op)) begin
        expect_served = model_pending;
        for (int b = 0; b < BANKS; b++) begin
          expect_grant_valid[b] = model_pending[b];
          expect_grant_lane[b] = LANE_BITS'(b);
        end
      end else if (op == OP_COMPARAND) begin
        expect_served = model_pending;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          int bank;
          bank = int'(model_address[lane][6:2]);
          if (model_pending[lane] && !expect_grant_valid[bank] && !model_blocked(lane)) begin
            expect_grant_valid[bank] = 1'b1;
            expect_grant_lane[bank] = LANE_BITS'(lane);
            expect_served[lane] = 1'b1;
          end
        end
        if (is_load(op)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            int bank;
            int owner;
            bank = int'(model_address[lane][6:2]);
            owner = int'(expect_grant_lane[bank]);
            if (model_pending[lane] && expect_grant_valid[bank]) begin
              if (model_address[owner][ADDR_BITS-1:2] == model_address[lane][ADDR_BITS-1:2]) begin
                expect_served[lane] = 1'b1;
              end
            end
          end
        end
      end
    end
    progress = (expect_served != 0) || (model_pending == 0);
    expect_fire = model_busy && (credit_available || op == OP_COMPARAND) && progress;
    expect_last = (model_pending & ~expect_served) == 0;
    expect_ready = rst_n && (!model_busy || (expect_fire && expect_last));
    expect_take = expect_fire && op != OP_COMPARAND;
    if (!expect_fire || op == OP_COMPARAND) begin
      expect_grant_valid = '0;
    end
  endfunction

  // advance the reference scan at a clock edge
  function automatic void model_commit(input bit take_head, input request_t new_request);
    logic [OP_BITS-1:0] op;
    op = model_request.op;
    launch_known = 1'b1;
    launch.cycle = cycle;
    launch.tag = model_request.tag;
    launch.served = expect_served;
    launch.grant_valid = expect_grant_valid;
    launch.grant_lane = expect_grant_lane;
    launch.last = expect_last;
    launch.returns = op != OP_COMPARAND;
    if (expect_fire) begin
      launch_op = op;
      launch_request = model_request;
      launch_address = model_address;
      launch_source = model_source;
      launch_mask = expect_served | (model_first ? model_dropped : '0);
    end

    // shift the bank history
    for (int b = 0; b < BANKS; b++) begin
      history_before[b] = history_last[b];
      history_last[b] = '0;
    end
    if (expect_fire && is_memory(op)) begin
      for (int b = 0; b < BANKS; b++) begin
        if (expect_grant_valid[b]) begin
          history_last[b].valid = 1'b1;
          history_last[b].kind = is_fp(op) ? KIND_FP : is_int_rmw(op) ? KIND_INT : KIND_NONE;
          history_last[b].dword = model_address[expect_grant_lane[b]][ADDR_BITS-1:2];
        end
      end
    end

    if (expect_fire) begin
      passes.push_back(launch);
      model_pending = model_pending & ~expect_served;
      model_first = 1'b0;
      if (expect_last) begin
        model_busy = 1'b0;
      end
    end
    if (take_head) begin
      model_load(new_request);
    end
  endfunction

  // compare the launch registers with the reference
  task automatic check_launch();
    if (!rst_n || !launch_known) begin
      check(pass_valid == 1'b0, "pass_valid high in reset");
      check(ret_info_valid == 1'b0, "ret_info_valid high in reset");
      check(grant_valid == '0, "grant_valid high in reset");
      return;
    end
    check(pass_valid == expect_fire_q, $sformatf("pass_valid %0b, expected %0b", pass_valid, expect_fire_q));
    check(ret_info_valid == (expect_fire_q && launch.returns), "ret_info_valid");
    check(grant_valid == launch.grant_valid, $sformatf("grant_valid %h, expected %h", grant_valid, launch.grant_valid));
    for (int b = 0; b < BANKS; b++) begin
      if (grant_valid[b] && launch.grant_valid[b]) begin
        check(grant_lane[LANE_BITS*b +: LANE_BITS] == launch.grant_lane[b], $sformatf("grant_lane of bank %0d", b));
      end
    end
    if (expect_fire_q) begin
      check(pass_served == launch.served, $sformatf("pass_served %h, expected %h", pass_served, launch.served));
      check(pass_op == launch_op, "pass_op");
      check(pass_data == launch_request.data, "pass_data");
      for (int lane = 0; lane < LANES; lane++) begin
        if (is_lane_move(launch_op)) begin
          check(pass_bank[BANK_BITS*lane +: BANK_BITS] == launch_source[lane], $sformatf("pass_bank of lane %0d", lane));
        end else if (launch.served[lane]) begin
          check(pass_bank[BANK_BITS*lane +: BANK_BITS] == launch_address[lane][6:2], $sformatf("pass_bank of lane %0d", lane));
          check(pass_row[ROW_BITS*lane +: ROW_BITS] == launch_address[lane][15:7], $sformatf("pass_row of lane %0d", lane));
          check(pass_byte[2*lane +: 2] == launch_address[lane][1:0], $sformatf("pass_byte of lane %0d", lane));
        end
      end
      if (launch.returns) begin
        check(ret_info_mask == launch_mask, $sformatf("ret_info_mask %h, expected %h", ret_info_mask, launch_mask));
        check(ret_info_tag == launch.tag, "ret_info_tag");
        check(ret_info_last == launch.last, "ret_info_last");
      end
    end
  endtask

  // cycle loop: drive, compare the combinational outputs, step the model
  bit expect_fire_q;

  initial begin
    model_reset();
    launch_known = 1'b0;
    expect_fire_q = 1'b0;
    head = '0;
    forever begin
      @(posedge clk);
      cycle++;
      #1;
      check_launch();
      #1;

      // drive the head and the credit
      case (credit_mode)
        0: credit_available = 1'b1;
        1: credit_available = 1'b0;
        default: credit_available = ($urandom_range(3) != 0);
      endcase
      if (requests.size() > 0 && (offer_mode == 0 || $urandom_range(2) != 0)) begin
        in_valid = 1'b1;
        head = requests[0];
      end else begin
        in_valid = 1'b0;
        head.op = 6'($urandom);
        head.mask = $urandom;
      end
      #6;
      if (!rst_n) begin
        model_reset();
        launch_known = 1'b0;
        expect_fire_q = 1'b0;
        check(in_ready == 1'b0, "in_ready high in reset");
        check(credit_take == 1'b0, "credit_take high in reset");
      end else begin
        model_evaluate();
        check(in_ready == expect_ready, $sformatf("in_ready %0b, expected %0b", in_ready, expect_ready));
        check(credit_take == expect_take, $sformatf("credit_take %0b, expected %0b", credit_take, expect_take));
        if (in_ready) begin
          ready_cycles++;
        end
        expect_fire_q = expect_fire;
        if (in_valid && expect_ready) begin
          model_commit(1'b1, requests.pop_front());
          accepted++;
        end else begin
          model_commit(1'b0, head);
        end
      end
    end
  end

  // build requests
  function automatic request_t make_request(input logic [OP_BITS-1:0] op, input int tag, input logic [LANES-1:0] mask);
    request_t request;
    request.op = op;
    request.tag = TAG_BITS'(tag);
    request.mask = mask;
    request.base = '0;
    request.limit = 17'h10000;
    for (int lane = 0; lane < LANES; lane++) begin
      request.addr[lane] = ADDR_BITS'(4 * lane);
      request.data[lane] = {8'(tag), 8'(lane), 16'($urandom)};
    end
    return request;
  endfunction

  // wait until the scan and the queue are empty
  task automatic drain();
    int limit;
    limit = 0;
    while ((requests.size() > 0 || model_busy) && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
    check(limit < 5000, "scan did not drain");
    repeat (4) @(posedge clk);
  endtask

  // passes of one tag
  function automatic int pass_count(input int tag);
    int count;
    count = 0;
    foreach (passes[index]) begin
      if (passes[index].tag == TAG_BITS'(tag)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic pass_t pass_of(input int tag, input int number);
    int count;
    count = 0;
    foreach (passes[index]) begin
      if (passes[index].tag == TAG_BITS'(tag)) begin
        if (count == number) begin
          return passes[index];
        end
        count++;
      end
    end
    return '0;
  endfunction

  // cycles between the first grants of two lanes of a bank
  function automatic int grant_cycle(input int tag, input int bank, input int lane);
    foreach (passes[index]) begin
      if (passes[index].tag == TAG_BITS'(tag) && passes[index].grant_valid[bank] && passes[index].grant_lane[bank] == LANE_BITS'(lane)) begin
        return passes[index].cycle;
      end
    end
    return -1000;
  endfunction

  task automatic expect_passes(input int tag, input int count, input string what);
    check(pass_count(tag) == count, $sformatf("%s: %0d passes, expected %0d", what, pass_count(tag), count));
  endtask

  task automatic expect_gap(input int first_tag, input int first_lane, input int second_tag, input int second_lane, input int bank, input int gap, input string what);
    int measured;
    measured = grant_cycle(second_tag, bank, second_lane) - grant_cycle(first_tag, bank, first_lane);
    check(measured == gap, $sformatf("%s: grants %0d cycles apart, expected %0d", what, measured, gap));
  endtask

  // pair of single-lane requests on bank 0, for the hazard table
  task automatic hazard_pair(input logic [OP_BITS-1:0] first_op, input int first_offset, input logic [OP_BITS-1:0] second_op, input int second_offset, input int gap, input string what);
    request_t first_request;
    request_t second_request;
    int tag;
    tag = 100 + 2 * (cycle % 60);
    first_request = make_request(first_op, tag, 32'h1);
    first_request.addr[0] = ADDR_BITS'(first_offset);
    second_request = make_request(second_op, tag + 1, 32'h1);
    second_request.addr[0] = ADDR_BITS'(second_offset);
    requests.push_back(first_request);
    requests.push_back(second_request);
    drain();
    expect_gap(tag, 0, tag + 1, 0, 0, gap, $sformatf("%s across requests", what));

    // the same two accesses from lanes 0 and 1 of one request
    if (first_op == second_op) begin
      first_request = make_request(first_op, tag, 32'h3);
      first_request.addr[0] = ADDR_BITS'(first_offset);
      first_request.addr[1] = ADDR_BITS'(second_offset);
      passes.delete();
      requests.push_back(first_request);
      drain();
      expect_gap(tag, 0, tag, 1, 0, gap, $sformatf("%s within a request", what));
    end
    passes.delete();
  endtask

  // random traffic
  function automatic request_t random_request(input int tag);
    request_t request;
    logic [OP_BITS-1:0] op;
    int style;
    int window;
    case ($urandom_range(15))
      0: op = OP_LOAD_U8;
      1: op = OP_LOAD_I16;
      2, 3: op = OP_LOAD_B32;
      4: op = OP_STORE_B8;
      5: op = OP_STORE_B16;
      6: op = OP_STORE_B32;
      7: op = OP_ATOMIC_ADD;
      8: op = OP_ATOMIC_CMPSWAP | OP_RETURN_BIT;
      9, 10: op = OP_ATOMIC_FADD;
      11: op = OP_PERMUTE;
      12: op = OP_SWIZZLE;
      13: op = OP_COMPARAND;
      14: op = 6'h06;
      default: op = OP_ATOMIC_SWAP | OP_RETURN_BIT;
    endcase
    request = make_request(op, tag, $urandom);
    if ($urandom_range(7) == 0) begin
      request.mask = '1;
    end else if ($urandom_range(15) == 0) begin
      request.mask = '0;
    end
    request.base = ADDR_BITS'($urandom_range(3) == 0 ? $urandom : 16'h0100 * $urandom_range(3));
    request.limit = ($urandom_range(5) == 0) ? LIMIT_BITS'($urandom_range(600)) : 17'h10000;
    style = $urandom_range(3);
    window = 64 << $urandom_range(5);
    for (int lane = 0; lane < LANES; lane++) begin
      case (style)
        0: request.addr[lane] = ADDR_BITS'(4 * lane);
        1: request.addr[lane] = ADDR_BITS'($urandom_range(window - 1));
        2: request.addr[lane] = ADDR_BITS'(128 * $urandom_range(7) + 4 * $urandom_range(3));
        default: request.addr[lane] = ADDR_BITS'($urandom);
      endcase
    end
    return request;
  endfunction

  // scenarios
  initial begin
    request_t request;
    pass_t pass;
    int start_cycle;

    $display("scan unit: reset");
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #2;
    rst_n = 1'b1;

    $display("scan unit: conflict-free load, broadcast and lane order");
    request = make_request(OP_LOAD_B32, 1, '1);
    requests.push_back(request);
    request = make_request(OP_LOAD_B32, 2, '1);
    for (int lane = 0; lane < LANES; lane++) begin
      request.addr[lane] = 16'h0040;
    end
    requests.push_back(request);
    request = make_request(OP_LOAD_U8, 3, '1);
    for (int lane = 0; lane < LANES; lane++) begin
      request.addr[lane] = ADDR_BITS'(128 * lane + (lane % 4));
    end
    requests.push_back(request);
    request = make_request(OP_LOAD_I16, 4, '1);
    for (int lane = 0; lane < LANES; lane++) begin
      request.addr[lane] = (lane < 16) ? 16'h020C : 16'h028C;
    end
    requests.push_back(request);
    drain();
    expect_passes(1, 1, "stride-4 load");
    expect_passes(2, 1, "broadcast load");
    pass = pass_of(2, 0);
    check(pass.served == '1 && pass.grant_valid == 32'h0001_0000 && pass.grant_lane[16] == 0, "broadcast load serves all lanes from lane 0");
    expect_passes(3, 32, "one bank, 32 rows");
    for (int number = 0; number < LANES; number++) begin
      pass = pass_of(3, number);
      check(pass.served == (32'h1 << number), $sformatf("one bank, pass %0d serves lane %0d only", number, number));
    end
    expect_passes(4, 2, "two dwords of one bank");
    check(pass_of(4, 0).served == 32'h0000_FFFF && pass_of(4, 1).served == 32'hFFFF_0000, "two dwords, lanes 0-15 then 16-31");
    passes.delete();

    $display("scan unit: stores and integer atomics to one dword");
    request = make_request(OP_STORE_B32, 5, 32'hFF);
    for (int lane = 0; lane < 8; lane++) begin
      request.addr[lane] = 16'h0100;
    end
    requests.push_back(request);
    request = make_request(OP_ATOMIC_ADD, 6, 32'hFF);
    for (int lane = 0; lane < 8; lane++) begin
      request.addr[lane] = 16'h0100;
    end
    requests.push_back(request);
    request = make_request(OP_STORE_B8, 7, 32'hF);
    for (int lane = 0; lane < 4; lane++) begin
      request.addr[lane] = ADDR_BITS'(16'h0100 + lane);
    end
    requests.push_back(request);
    drain();
    expect_passes(5, 8, "dword stores to one dword");
    expect_passes(6, 8, "atomics to one dword");
    expect_passes(7, 4, "byte stores to one dword");
    for (int number = 0; number < 8; number++) begin
      check(pass_of(5, number).served == (32'h1 << number), $sformatf("store pass %0d in lane order", number));
      check(pass_of(6, number).cycle == pass_of(6, 0).cycle + number, $sformatf("atomic pass %0d on consecutive cycles", number));
    end
    check(pass_of(6, 0).cycle == pass_of(5, 7).cycle + 1, "atomics follow the stores at once");
    check(pass_of(7, 3).cycle == pass_of(7, 0).cycle + 3, "byte stores on consecutive cycles");
    passes.delete();

    $display("scan unit: FP32 adds to one dword");
    request = make_request(OP_ATOMIC_FADD, 8, 32'h7);
    for (int lane = 0; lane < 3; lane++) begin
      request.addr[lane] = 16'h0200;
    end
    requests.push_back(request);
    drain();
    expect_passes(8, 3, "FP32 adds to one dword");
    check(pass_of(8, 1).cycle == pass_of(8, 0).cycle + 3 && pass_of(8, 2).cycle == pass_of(8, 1).cycle + 3, "FP32 adds once per three cycles");
    passes.delete();

    // Offsets 0x000, 0x100 and 0x080 are dword 0 of bank 0 in macro 0,
    // another dword of macro 0, and a dword of macro 1.
    $display("scan unit: hazard table, within a request and across the boundary");
    hazard_pair(OP_LOAD_B32, 16'h000, OP_LOAD_B32, 16'h100, 1, "load then load, same macro");
    hazard_pair(OP_STORE_B32, 16'h000, OP_STORE_B32, 16'h000, 1, "dword store then dword store, same dword");
    hazard_pair(OP_STORE_B32, 16'h000, OP_ATOMIC_ADD, 16'h000, 1, "dword store then atomic, same dword");
    hazard_pair(OP_ATOMIC_ADD, 16'h000, OP_ATOMIC_ADD, 16'h000, 1, "atomic then atomic, same dword");
    hazard_pair(OP_ATOMIC_ADD, 16'h000, OP_LOAD_B32, 16'h000, 1, "atomic then load, same dword");
    hazard_pair(OP_ATOMIC_ADD, 16'h000, OP_STORE_B8, 16'h001, 1, "atomic then byte store, same dword");
    hazard_pair(OP_ATOMIC_ADD, 16'h000, OP_STORE_B32, 16'h000, 2, "atomic then dword store, same dword");
    hazard_pair(OP_ATOMIC_ADD, 16'h000, OP_ATOMIC_FADD, 16'h000, 2, "atomic then FP32 add, same dword");
    hazard_pair(OP_ATOMIC_ADD, 16'h000, OP_LOAD_B32, 16'h100, 2, "atomic then load, same macro");
    hazard_pair(OP_ATOMIC_ADD, 16'h000, OP_ATOMIC_ADD, 16'h100, 2, "atomic then atomic, same macro");
    hazard_pair(OP_ATOMIC_ADD, 16'h000, OP_ATOMIC_ADD, 16'h080, 1, "atomic then atomic, other macro");
    hazard_pair(OP_STORE_B16, 16'h002, OP_LOAD_B32, 16'h100, 2, "halfword store then load, same macro");
    hazard_pair(OP_ATOMIC_FADD, 16'h000, OP_LOAD_B32, 16'h000, 3, "FP32 add then load, same dword");
    hazard_pair(OP_ATOMIC_FADD, 16'h000, OP_ATOMIC_FADD, 16'h000, 3, "FP32 add then FP32 add, same dword");
    hazard_pair(OP_ATOMIC_FADD, 16'h000, OP_LOAD_B32, 16'h100, 1, "FP32 add then load, same macro");
    hazard_pair(OP_ATOMIC_FADD, 16'h000, OP_STORE_B32, 16'h100, 1, "FP32 add then dword store, same macro");
    hazard_pair(OP_ATOMIC_FADD, 16'h000, OP_ATOMIC_ADD, 16'h100, 3, "FP32 add then atomic, same macro");
    hazard_pair(OP_ATOMIC_FADD, 16'h000, OP_ATOMIC_FADD, 16'h100, 3, "FP32 add then FP32 add, same macro");
    hazard_pair(OP_ATOMIC_FADD, 16'h000, OP_ATOMIC_ADD, 16'h080, 1, "FP32 add then atomic, other macro");
    hazard_pair(OP_ATOMIC_FADD, 16'h000, OP_LOAD_B32, 16'h080, 1, "FP32 add then load, other macro");

    $display("scan unit: FP32 hold across a lane move");
    request = make_request(OP_ATOMIC_FADD, 20, 32'h1);
    requests.push_back(request);
    request = make_request(OP_PERMUTE, 21, '1);
    requests.push_back(request);
    request = make_request(OP_LOAD_B32, 22, 32'h1);
    request.addr[0] = 16'h0100;
    requests.push_back(request);
    drain();
    check(pass_of(21, 0).cycle == pass_of(20, 0).cycle + 1, "lane move goes at once after an FP32 add");
    check(pass_of(22, 0).cycle == pass_of(20, 0).cycle + 3, "load to the FP32 macro waits for the write");
    passes.delete();

    $display("scan unit: permute and swizzle");
    request = make_request(OP_PERMUTE, 23, 32'hFFFF_7FFE);
    for (int lane = 0; lane < LANES; lane++) begin
      request.addr[lane] = ADDR_BITS'(16'h1000 + 4 * (31 - lane) + 1);
    end
    requests.push_back(request);
    request = make_request(OP_SWIZZLE, 24, '1);
    request.addr[0] = {1'b0, 5'b10101, 5'b00011, 5'b11100};
    requests.push_back(request);
    drain();
    expect_passes(23, 1, "lane-reversal permute");
    expect_passes(24, 1, "swizzle");
    pass = pass_of(23, 0);
    check(pass.served == 32'hFFFF_7FFE && pass.grant_valid == 32'hFFFF_7FFE, "permute serves and grants the active lanes");
    for (int b = 0; b < BANKS; b++) begin
      check(pass.grant_valid[b] == 1'b0 || pass.grant_lane[b] == LANE_BITS'(b), $sformatf("permute grants bank %0d lane %0d", b, b));
    end
    passes.delete();

    $display("scan unit: comparand, empty and dropped passes");
    credit_mode = 1;
    request = make_request(OP_COMPARAND, 25, 32'h0F0F_0F0F);
    requests.push_back(request);
    drain();
    expect_passes(25, 1, "comparand without credit");
    check(pass_of(25, 0).served == 32'h0F0F_0F0F && pass_of(25, 0).grant_valid == '0, "comparand serves its mask with no grants");
    credit_mode = 0;
    request = make_request(OP_LOAD_B32, 26, '0);
    requests.push_back(request);
    request = make_request(OP_STORE_B32, 27, '1);
    request.limit = '0;
    requests.push_back(request);
    request = make_request(6'h06, 28, '1);
    requests.push_back(request);
    request = make_request(OP_LOAD_B32, 29, '1);
    request.limit = 17'd256;
    for (int lane = 16; lane < LANES; lane++) begin
      request.addr[lane] = ADDR_BITS'(128 * (lane - 15));
    end
    requests.push_back(request);
    drain();
    expect_passes(26, 1, "empty mask");
    expect_passes(27, 1, "all lanes dropped");
    expect_passes(28, 1, "reserved operation");
    check(pass_of(27, 0).served == '0 && pass_of(27, 0).last, "dropped request: one last pass with nothing served");
    expect_passes(29, 2, "partly dropped load");
    passes.delete();

    $display("scan unit: credits");
    credit_mode = 1;
    request = make_request(OP_LOAD_B32, 30, '1);
    requests.push_back(request);
    repeat (10) @(posedge clk);
    check(pass_count(30) == 0, "no return pass without credit");
    credit_mode = 2;
    drain();
    expect_passes(30, 1, "load after the credit comes");
    credit_mode = 0;
    passes.delete();

    $display("scan unit: back-to-back throughput");
    for (int number = 0; number < 24; number++) begin
      request = make_request(OP_LOAD_B32, 40 + number, '1);
      request.addr[0] = ADDR_BITS'(number * 128);
      requests.push_back(request);
    end
    drain();
    start_cycle = pass_of(40, 0).cycle;
    for (int number = 0; number < 24; number++) begin
      check(pass_count(40 + number) == 1, $sformatf("request %0d takes one pass", number));
      check(pass_of(40 + number, 0).cycle == start_cycle + number, $sformatf("request %0d launches in cycle %0d", number, number));
    end
    $display("  24 conflict-free requests in %0d cycles", pass_of(63, 0).cycle - start_cycle + 1);
    passes.delete();

    $display("scan unit: random traffic against the reference");
    credit_mode = 2;
    offer_mode = 1;
    for (int number = 0; number < 1500; number++) begin
      requests.push_back(random_request(number % 256));
      if (requests.size() > 8) begin
        drain();
        passes.delete();
      end
    end
    drain();
    passes.delete();
    $display("  %0d requests accepted so far", accepted);

    $display("scan unit: reset in mid-traffic");
    credit_mode = 0;
    offer_mode = 0;
    request = make_request(OP_ATOMIC_FADD, 90, '1);
    for (int lane = 0; lane < LANES; lane++) begin
      request.addr[lane] = 16'h0300;
    end
    requests.push_back(request);
    repeat (10) @(posedge clk);
    #2;
    rst_n = 1'b0;
    requests.delete();
    repeat (16) @(posedge clk);
    #2;
    rst_n = 1'b1;
    request = make_request(OP_LOAD_B32, 91, '1);
    for (int lane = 0; lane < LANES; lane++) begin
      request.addr[lane] = 16'h0300;
    end
    requests.push_back(request);
    drain();
    check(pass_count(91) == 1, "load right after reset takes one pass");
    passes.delete();

    $display("scan unit: %0d requests, %0d cycles, %0d errors", accepted, cycle, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
