// Input stage unit test

module tb_lds_input_stage;
  import lds_pkg::*;

  typedef struct {
    logic [OP_BITS-1:0]         op;
    logic [SLOT_BITS-1:0]       slot;
    logic [TAG_BITS-1:0]        tag;
    logic [LANES-1:0]           mask;
    logic [LANES*ADDR_BITS-1:0] addr;
    logic [LANES*32-1:0]        data;
    logic [ADDR_BITS-1:0]       base;
    logic [LIMIT_BITS-1:0]      limit;
    int                         edge_number;
  } transfer_t;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         scan_en = 1'b0;
  logic                         req_valid = 1'b0;
  logic                         req_ready;
  logic [OP_BITS-1:0]           req_op = '0;
  logic [SLOT_BITS-1:0]         req_slot = '0;
  logic [TAG_BITS-1:0]          req_tag = '0;
  logic [LANES-1:0]             req_mask = '0;
  logic [LANES*ADDR_BITS-1:0]   req_addr = '0;
  logic [LANES*32-1:0]          req_data = '0;
  logic                         in_ready = 1'b0;

  logic                         core_rst_n;
  logic                         group_rst_n;
  logic                         credit_return;
  logic                         arrive_valid;
  logic [SLOT_BITS-1:0]         arrive_slot;
  logic                         config_valid;
  logic [SLOT_BITS-1:0]         config_slot;
  logic [WAVE_BITS-1:0]         config_waves;
  logic                         table_write_valid;
  logic [SLOT_BITS-1:0]         table_write_slot;
  logic                         table_write_base;
  logic                         table_write_limit;
  logic [ADDR_BITS-1:0]         table_base;
  logic [LIMIT_BITS-1:0]        table_limit;
  logic                         in_valid;
  logic [OP_BITS-1:0]           in_op;
  logic [SLOT_READ_COPIES-1:0][SLOT_BITS-1:0] read_slot;
  logic [ADDR_BITS-1:0]         pin_base;
  logic [LIMIT_BITS-1:0]        pin_limit;
  logic [TAG_BITS-1:0]          in_tag;
  logic [LANES-1:0]             in_mask;
  logic [LANES*ADDR_BITS-1:0]   in_addr;
  logic [LANES*32-1:0]          in_data;
  logic [ADDR_BITS-1:0]         in_base;
  logic [LIMIT_BITS-1:0]        in_limit;

  lds_reset_pipe u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .group_rst_n (group_rst_n)
  );

  lds_input_stage dut (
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
    .ret_credit        (1'b0),
    .bar_arrive_valid  (1'b0),
    .bar_arrive_slot   ('0),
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
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_op             (in_op),
    .read_slot         (read_slot),
    .pin_base          (pin_base),
    .pin_limit         (pin_limit),
    .in_tag            (in_tag),
    .in_base           (in_base),
    .in_limit          (in_limit),
    .in_mask           (in_mask),
    .in_addr           (in_addr),
    .in_data           (in_data)
  );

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

  always #5 clk = ~clk;

  transfer_t             expected_queue [$];
  logic [ADDR_BITS-1:0]  model_base [SLOTS];
  logic [LIMIT_BITS-1:0] model_limit [SLOTS];
  logic                  expect_config;
  logic [SLOT_BITS-1:0]  expect_config_slot;
  logic [WAVE_BITS-1:0]  expect_config_waves;
  logic [ADDR_BITS-1:0]  base_seen [int];
  int                    edge_number;
  int                    high_edges;
  int                    low_edges;
  int                    accepted;
  int                    discarded;
  bit                    watch_discard;
  bit                    discard_ready;
  int                    consumed;
  int                    longest_wait;
  int                    checks;
  int                    errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("MISMATCH edge %0d: %s", edge_number, message);
    end
  endtask

  // compare before each edge, then step the model
  always @(posedge clk) begin
    transfer_t item;
    edge_number++;

    // ready may be high only at the first low edge, and is ready two edges after the pin rises
    checks++;
    if (!rst_n && low_edges >= 1 && req_ready !== 1'b0) begin
      fail($sformatf("req_ready high at low edge %0d of rst_n", low_edges + 1));
    end
    if (rst_n && high_edges == 2 && req_ready !== 1'b1) begin
      fail("req_ready low in the cycle after the second edge out of reset");
    end

    // a transfer offered at the first low edge must leave no trace
    if (watch_discard && !rst_n && low_edges == 0) begin
      discard_ready = req_valid && req_ready;
    end
    if (watch_discard && !rst_n && low_edges >= 1) begin
      checks++;
      if (in_valid !== 1'b0 || config_valid !== 1'b0 || table_write_valid !== 1'b0) begin
        fail($sformatf("discarded transfer seen at low edge %0d: in_valid=%b config_valid=%b table_write_valid=%b",
                       low_edges + 1, in_valid, config_valid, table_write_valid));
      end
    end
    high_edges = rst_n ? high_edges + 1 : 0;

    // wave count one edge after acceptance
    if (core_rst_n) begin
      checks++;
      if (config_valid !== expect_config) begin
        fail($sformatf("config_valid=%b expected %b", config_valid, expect_config));
      end else if (expect_config && (config_slot !== expect_config_slot || config_waves !== expect_config_waves)) begin
        fail($sformatf("config slot %0d waves %0d, expected slot %0d waves %0d", config_slot, config_waves,
                       expect_config_slot, expect_config_waves));
      end
    end
    expect_config = 1'b0;

    // head taken by decode
    if (core_rst_n && in_valid && in_ready) begin
      checks++;
      consumed++;
      if (expected_queue.size() == 0) begin
        fail($sformatf("tag %02h reached decode but nothing is outstanding", in_tag));
      end else begin
        item = expected_queue.pop_front();
        if (edge_number - item.edge_number > longest_wait) begin
          longest_wait = edge_number - item.edge_number;
        end
        if (in_op !== item.op || in_tag !== item.tag || in_mask !== item.mask ||
            in_addr !== item.addr || in_data !== item.data) begin
          fail($sformatf("head tag %02h op %02h, expected tag %02h op %02h", in_tag, in_op, item.tag, item.op));
        end
        if (in_base !== item.base || in_limit !== item.limit) begin
          fail($sformatf("tag %02h read base %04h limit %05h, expected %04h %05h", in_tag, in_base, in_limit,
                         item.base, item.limit));
        end
        base_seen[int'(in_tag)] = in_base;
      end
    end

    // a handshake counts only while the pin is high
    if (req_valid && req_ready && !rst_n) begin
      discarded++;
    end
    low_edges = rst_n ? 0 : low_edges + 1;

    // accepted transfer
    if (req_valid && req_ready && rst_n) begin
      accepted++;
      if (req_op == OP_CONFIG) begin
        if (req_mask[0]) begin
          model_base[req_slot] = req_data[ADDR_BITS-1:0];
        end
        if (req_mask[1]) begin
          model_limit[req_slot] = req_data[32 +: LIMIT_BITS];
        end
        expect_config = req_mask[2];
        expect_config_slot = req_slot;
        expect_config_waves = req_data[64 +: WAVE_BITS];
      end else begin
        item.op = req_op;
        item.slot = req_slot;
        item.tag = req_tag;
        item.mask = req_mask;
        item.addr = req_addr;
        item.data = req_data;
        item.base = model_base[req_slot];
        item.limit = model_limit[req_slot];
        item.edge_number = edge_number;
        expected_queue.push_back(item);
      end
    end

    // in-flight transfers are dropped by the core reset
    if (!core_rst_n) begin
      expected_queue.delete();
      expect_config = 1'b0;
      foreach (model_base[s]) begin
        model_base[s] = '0;
        model_limit[s] = '0;
      end
    end
  end

  // drive one transfer and keep it until taken
  logic [TAG_BITS-1:0] next_tag = '0;

  task automatic offer(input logic [OP_BITS-1:0] op, input int slot, input logic [LANES-1:0] mask,
                       input logic [31:0] lane0, input logic [31:0] lane1, input logic [31:0] lane2);
    req_valid = 1'b1;
    req_op = op;
    req_slot = SLOT_BITS'(slot);
    req_tag = next_tag;
    req_mask = mask;
    for (int lane = 0; lane < LANES; lane++) begin
      req_addr[ADDR_BITS*lane +: ADDR_BITS] = ADDR_BITS'($urandom);
      req_data[32*lane +: 32] = $urandom;
    end
    req_data[31:0] = lane0;
    req_data[63:32] = lane1;
    req_data[95:64] = lane2;
    next_tag++;
    do begin
      #4;
      if (req_ready && rst_n) begin
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end while (1);
    req_valid = 1'b0;
  endtask

  task automatic offer_random();
    int choice;
    logic [OP_BITS-1:0] op;
    choice = $urandom_range(0, 9);
    if (choice < 2) begin
      op = OP_CONFIG;
    end else if (choice < 6) begin
      op = OP_LOAD_B32;
    end else if (choice < 8) begin
      op = OP_STORE_B32;
    end else begin
      op = OP_ATOMIC_ADD | OP_RETURN_BIT;
    end
    offer(op, $urandom_range(0, 3), $urandom, $urandom, $urandom, $urandom);
  endtask

  task automatic hold_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int count;
    logic [TAG_BITS-1:0] first_tag;
    logic [TAG_BITS-1:0] last_tag;
    int unused_seed;
    unused_seed = $urandom(32'h1b0f_0004);
    edge_number = 0;
    high_edges = 0;
    low_edges = 0;
    accepted = 0;
    discarded = 0;
    watch_discard = 1'b0;
    discard_ready = 1'b0;
    consumed = 0;
    longest_wait = 0;
    checks = 0;
    errors = 0;
    expect_config = 1'b0;
    foreach (model_base[s]) begin
      model_base[s] = '0;
      model_limit[s] = '0;
    end

    // reset of the minimum length
    $display("reset");
    @(negedge clk);
    hold_reset(16);

    // back-to-back transfers with decode always ready
    $display("full rate");
    in_ready = 1'b1;
    repeat (3) @(negedge clk);
    count = accepted;
    fork
      begin
        repeat (400) offer_random();
      end
      begin
        repeat (400) begin
          #4;
          if (!req_ready) begin
            fail("req_ready fell at full rate");
          end
          @(negedge clk);
        end
      end
    join
    if (accepted - count != 400 || longest_wait != 1) begin
      fail($sformatf("full rate took %0d transfers, longest wait %0d", accepted - count, longest_wait));
    end
    repeat (3) @(negedge clk);

    // a configuration between two stalled requests
    $display("configuration order");
    in_ready = 1'b0;
    first_tag = next_tag;
    last_tag = next_tag + 8'd2;
    offer(OP_LOAD_B32, 1, '1, 0, 0, 0);
    offer(OP_CONFIG, 1, 32'h7, 32'h0000_1240, 32'h0000_0800, 32'h0000_0005);
    fork
      offer(OP_LOAD_B32, 1, '1, 0, 0, 0);
      begin
        repeat (4) @(negedge clk);
        in_ready = 1'b1;
      end
    join
    repeat (4) @(negedge clk);
    if (!base_seen.exists(int'(first_tag)) || !base_seen.exists(int'(last_tag)) ||
        base_seen[int'(last_tag)] != 16'h1240 || base_seen[int'(first_tag)] == 16'h1240) begin
      fail("a request read the table on the wrong side of the configuration");
    end

    // random traffic and decode stalls
    $display("random traffic");
    fork
      begin
        repeat (3000) begin
          if ($urandom_range(0, 3) == 0) begin
            @(negedge clk);
          end
          offer_random();
        end
      end
      begin
        repeat (4000) begin
          in_ready = ($urandom_range(0, 2) != 0);
          @(negedge clk);
        end
      end
    join_any
    disable fork;
    in_ready = 1'b1;
    repeat (4) @(negedge clk);

    // reset in mid-traffic with decode stalled
    $display("reset in mid-traffic");
    for (int round = 0; round < 20; round++) begin
      in_ready = 1'b0;
      fork
        begin
          forever offer_random();
        end
        begin
          repeat ($urandom_range(1, 6)) @(negedge clk);
          in_ready = ($urandom_range(0, 1) == 0);
          hold_reset(16 + $urandom_range(0, 4));
          repeat ($urandom_range(0, 30)) @(negedge clk);
        end
      join_any
      disable fork;
      req_valid = 1'b0;
      in_ready = 1'b1;
      repeat (4) @(negedge clk);
    end

    // a transfer at the first low edge of rst_n, with the buffer empty and req_ready high
    $display("transfer at the first reset edge");
    for (int round = 0; round < 2; round++) begin
      logic [TAG_BITS-1:0] dropped_tag;
      logic [TAG_BITS-1:0] load_tag;
      in_ready = 1'b1;
      repeat (4) @(negedge clk);
      dropped_tag = next_tag;
      next_tag++;
      load_tag = next_tag;
      base_seen.delete(int'(dropped_tag));
      base_seen.delete(int'(load_tag));
      req_valid = 1'b1;
      req_op = (round == 0) ? OP_CONFIG : OP_LOAD_B32;
      req_slot = SLOT_BITS'(3);
      req_tag = dropped_tag;
      req_mask = '1;
      req_data[31:0] = 32'h0000_2460;
      req_data[63:32] = 32'h0000_0400;
      req_data[95:64] = 32'h0000_0007;
      rst_n = 1'b0;
      watch_discard = 1'b1;
      discard_ready = 1'b0;
      @(negedge clk);
      req_valid = 1'b0;
      if (!discard_ready) begin
        fail("req_ready was not high at the first reset edge, so the discard case did not run");
      end
      repeat (15) @(negedge clk);
      rst_n = 1'b1;
      watch_discard = 1'b0;

      // the slot must read as reset, and the tag must never reach decode
      repeat (3) @(negedge clk);
      offer(OP_LOAD_B32, 3, '1, 0, 0, 0);
      repeat (4) @(negedge clk);
      if (base_seen.exists(int'(dropped_tag)) || expected_queue.size() != 0) begin
        fail($sformatf("discarded tag %02h reached decode", dropped_tag));
      end
      if (!base_seen.exists(int'(load_tag)) || base_seen[int'(load_tag)] != '0) begin
        fail($sformatf("load tag %02h after the discard did not read the reset base of slot 3", load_tag));
      end
    end

    // nothing may be left behind
    in_ready = 1'b1;
    repeat (4) @(negedge clk);
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d transfers never reached decode", expected_queue.size()));
    end

    $display("input stage: %0d accepted, %0d discarded at reset, %0d decoded, %0d checks, %0d errors", accepted,
             discarded, consumed, checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
