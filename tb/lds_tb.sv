// LDS top-level testbench

`timescale 1ns / 1ps

module lds_tb;
  import lds_pkg::*;

  // bench constants
  localparam int READ_LATENCY = 8;
  localparam int RESET_LENGTH = 16;
  localparam int RESET_SETTLE = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int HANG_CYCLES = 400;
  localparam int RECEIVER_DEPTH = 16;
  localparam int DWORD_BITS = ADDR_BITS - 2;

  // access classes
  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_LOAD = 1;
  localparam int ACCESS_STORE = 2;
  localparam int ACCESS_RMW = 3;
  localparam int ACCESS_FADD = 4;

  typedef struct {
    logic [OP_BITS-1:0]         op;
    logic [SLOT_BITS-1:0]       slot;
    logic [TAG_BITS-1:0]        tag;
    logic [LANES-1:0]           mask;
    logic [LANES*ADDR_BITS-1:0] addr;
    logic [LANES*32-1:0]        data;
    int                         not_before;
    int                         expect_passes;
    bit                         consecutive;
    bit                         back_to_back;
    bit                         stream;
  } request_t;

  typedef struct {
    logic [TAG_BITS-1:0]         tag;
    logic [OP_BITS-1:0]          op;
    int                          access;
    int                          accept_edge;
    logic [LANES-1:0]            active;
    logic [LANES-1:0]            dropped;
    logic [LANES-1:0]            remaining;
    logic [LANES-1:0]            known;
    logic [LANES*32-1:0]         data;
    logic [LANES*DWORD_BITS-1:0] dword;
    int                          transfers;
    int                          first_edge;
    int                          last_edge;
    int                          expect_passes;
    bit                          consecutive;
    bit                          back_to_back;
    bit                          stream;
    bit                          latency_probe;
  } expected_t;

  // clock and reset
  logic    clk;
  logic    rst_n;
  real     period_ns;
  realtime half_period;

  // design ports
  logic                       req_valid;
  logic                       req_ready;
  logic [OP_BITS-1:0]         req_op;
  logic [SLOT_BITS-1:0]       req_slot;
  logic [TAG_BITS-1:0]        req_tag;
  logic [LANES-1:0]           req_mask;
  logic [LANES*ADDR_BITS-1:0] req_addr;
  logic [LANES*32-1:0]        req_data;
  logic                       ret_valid;
  logic [LANES-1:0]           ret_mask;
  logic [TAG_BITS-1:0]        ret_tag;
  logic                       ret_last;
  logic [LANES*32-1:0]        ret_data;
  logic                       ret_credit;
  logic                       bar_arrive_valid;
  logic [SLOT_BITS-1:0]       bar_arrive_slot;
  logic [SLOTS-1:0]           bar_release;
  logic                       scan_en;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

  taurage_lds dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_slot         (req_slot),
    .req_tag          (req_tag),
    .req_mask         (req_mask),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .ret_valid        (ret_valid),
    .ret_mask         (ret_mask),
    .ret_tag          (ret_tag),
    .ret_last         (ret_last),
    .ret_data         (ret_data),
    .ret_credit       (ret_credit),
    .bar_arrive_valid (bar_arrive_valid),
    .bar_arrive_slot  (bar_arrive_slot),
    .bar_release      (bar_release),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run control
  string test_name;
  int    seed;
  int    cycle;
  int    errors;
  int    max_cycles;
  int    idle_cycles;
  logic [63:0] random_state;

  // request driver
  request_t request_queue [$];
  request_t presented;
  int       next_tag;
  int       accept_edge_of_tag [int];
  int       requests_accepted;

  // barrier driver
  int arrival_at [int];

  // receiver
  int receiver_arrivals [$];
  bit credit_next;
  bit credit_hold;
  int credit_delay;
  int credit_burst;
  int credit_burst_left;
  int credit_skip_percent;
  bit credit_in_reset;
  int transfers_received;
  int credits_returned;
  int last_credit_edge;

  // reset tracking
  int reset_edges;
  int reset_end_edge;
  bit ready_seen;
  bit checks_enabled;
  int discarded_offers;
  int discard_tag;
  bit discard_seen;

  // scoreboard state
  logic [7:0]           memory_image [65536];
  bit                   memory_known [65536];
  logic [15:0]          slot_base [SLOTS];
  logic [16:0]          slot_limit [SLOTS];
  logic [WAVE_BITS-1:0] slot_waves [SLOTS];
  int                   slot_arrivals [SLOTS];
  logic [31:0]          comparand [LANES];
  bit                   comparand_known [LANES];
  expected_t            expected_queue [$];
  int                   last_comparand_edge;
  int                   previous_last_edge;

  // barrier model
  bit                   config_pending;
  int                   config_slot;
  logic [WAVE_BITS-1:0] config_waves;
  bit                   arrival_pending;
  int                   arrival_slot;
  logic [SLOTS-1:0]     release_expected [int];
  int                   releases_seen;

  // pass history for the hazard rules
  int                    history_edge [2];
  int                    history_access [2][BANKS];
  logic [DWORD_BITS-1:0] history_dword [2][BANKS];

  // statistics
  int  stream_bytes;
  int  stream_transfers;
  int  stream_first_edge;
  int  stream_last_edge;
  real total_stream_bytes;
  real total_stream_cycles;
  int  latency_max;
  int  latency_samples;

  // ---------------------------------------------------------------------------
  // Bench utilities
  // ---------------------------------------------------------------------------

  function automatic void progress(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR [%0d] %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // xorshift generator, so that every simulator draws the same traffic
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int count_ones(logic [LANES-1:0] value);
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      count = count + int'(value[i]);
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Operation properties
  // ---------------------------------------------------------------------------

  function automatic bit is_atomic(logic [OP_BITS-1:0] op);
    logic [OP_BITS-1:0] base_op;
    base_op = op & ~OP_RETURN_BIT;
    return base_op >= OP_ATOMIC_ADD && base_op <= OP_ATOMIC_FADD;
  endfunction

  function automatic bit is_reserved(logic [OP_BITS-1:0] op);
    case (op)
      OP_LOAD_U8, OP_LOAD_I8, OP_LOAD_U16, OP_LOAD_I16, OP_LOAD_B32,
      OP_STORE_B8, OP_STORE_B16, OP_STORE_B32,
      OP_PERMUTE, OP_SWIZZLE, OP_CONFIG, OP_COMPARAND: return 0;
      default: return !is_atomic(op);
    endcase
  endfunction

  function automatic int access_class(logic [OP_BITS-1:0] op);
    case (op)
      OP_LOAD_U8, OP_LOAD_I8, OP_LOAD_U16, OP_LOAD_I16, OP_LOAD_B32: return ACCESS_LOAD;
      OP_STORE_B32: return ACCESS_STORE;
      OP_STORE_B8, OP_STORE_B16: return ACCESS_RMW;
      default: begin
        if (!is_atomic(op)) begin
          return ACCESS_NONE;
        end
        if ((op & ~OP_RETURN_BIT) == OP_ATOMIC_FADD) begin
          return ACCESS_FADD;
        end
        return ACCESS_RMW;
      end
    endcase
  endfunction

  function automatic int access_size(logic [OP_BITS-1:0] op);
    case (op)
      OP_LOAD_U8, OP_LOAD_I8, OP_STORE_B8: return 1;
      OP_LOAD_U16, OP_LOAD_I16, OP_STORE_B16: return 2;
      default: return 4;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // FP32 add reference
  // ---------------------------------------------------------------------------

  // Widen to double by hand: the simulator's shortreal conversions are not
  // IEEE binary32. Double addition then one rounding to binary32 is exact
  // round-to-nearest-even, because 53 >= 2 * 24 + 2.
  function automatic real fp32_to_real(logic [31:0] value);
    logic [63:0] bits;
    if (value[30:23] == 8'hFF) begin
      bits = {value[31], 11'h7FF, value[22:0], 29'b0};
      return $bitstoreal(bits);
    end
    if (value[30:23] == 8'h00) begin
      return (value[31] ? -1.0 : 1.0) * real'(value[22:0]) * (2.0 ** -149);
    end
    bits = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'b0};
    return $bitstoreal(bits);
  endfunction

  function automatic logic [31:0] real_to_fp32(real value);
    logic [63:0] bits;
    longint unsigned significand;
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned half;
    int exponent;
    int target;
    int shift;
    bits = $realtobits(value);
    if (bits[62:52] == 11'h7FF) begin
      if (bits[51:0] != 0) begin
        return 32'h7FC00000;
      end
      return {bits[63], 8'hFF, 23'b0};
    end
    if (bits[62:52] == 11'h000) begin
      return {bits[63], 31'b0};
    end
    exponent = int'(bits[62:52]) - 1023;
    significand = {11'b0, 1'b1, bits[51:0]};
    target = (exponent < -126) ? -126 : exponent;
    shift = 29 + target - exponent;
    if (shift > 62) begin
      shift = 62;
    end
    quotient = significand >> shift;
    remainder = significand & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    if (quotient >= (64'd1 << 24)) begin
      quotient = quotient >> 1;
      target = target + 1;
    end
    if (target > 127) begin
      return {bits[63], 8'hFF, 23'b0};
    end
    if (quotient < (64'd1 << 23)) begin
      return {bits[63], 8'h00, quotient[22:0]};
    end
    return {bits[63], 8'(target + 127), quotient[22:0]};
  endfunction

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    return real_to_fp32(fp32_to_real(a) + fp32_to_real(b));
  endfunction

  // ---------------------------------------------------------------------------
  // Memory image
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] image_dword(int dword);
    return {memory_image[4*dword+3], memory_image[4*dword+2], memory_image[4*dword+1], memory_image[4*dword]};
  endfunction

  function automatic bit image_dword_known(int dword);
    return memory_known[4*dword] && memory_known[4*dword+1] && memory_known[4*dword+2] && memory_known[4*dword+3];
  endfunction

  function automatic void image_write_dword(int dword, logic [31:0] value, bit known);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      memory_image[4*dword+k] = value[8*k +: 8];
      memory_known[4*dword+k] = known;
    end
  endfunction

  function automatic logic [31:0] integer_atomic(logic [OP_BITS-1:0] op, logic [31:0] memory,
                                                 logic [31:0] operand, logic [31:0] compare);
    case (op & ~OP_RETURN_BIT)
      OP_ATOMIC_ADD: return memory + operand;
      OP_ATOMIC_SUB: return memory - operand;
      OP_ATOMIC_SMIN: return ($signed(operand) < $signed(memory)) ? operand : memory;
      OP_ATOMIC_UMIN: return (operand < memory) ? operand : memory;
      OP_ATOMIC_SMAX: return ($signed(operand) > $signed(memory)) ? operand : memory;
      OP_ATOMIC_UMAX: return (operand > memory) ? operand : memory;
      OP_ATOMIC_AND: return memory & operand;
      OP_ATOMIC_OR: return memory | operand;
      OP_ATOMIC_XOR: return memory ^ operand;
      OP_ATOMIC_SWAP: return operand;
      OP_ATOMIC_CMPSWAP: return (memory == compare) ? operand : memory;
      default: return fp32_add(memory, operand);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard: acceptance
  // ---------------------------------------------------------------------------

  function automatic bit scan_idle();
    return expected_queue.size() == 0 && receiver_arrivals.size() == 0 &&
           cycle - last_credit_edge > 8 && cycle - last_comparand_edge > 4;
  endfunction

  function automatic void model_accept(request_t request);
    expected_t expected;
    logic [15:0] offset;
    logic [15:0] address;
    logic [15:0] pattern;
    logic [31:0] operand;
    logic [31:0] value;
    logic [31:0] prior;
    logic [LANE_BITS-1:0] source;
    int access;
    int size;
    int dword;
    bit known;
    bit single_pass;

    // configuration
    if (request.op == OP_CONFIG) begin
      if (request.mask[0]) begin
        slot_base[request.slot] = request.data[15:0];
      end
      if (request.mask[1]) begin
        slot_limit[request.slot] = request.data[32 +: 17];
      end
      if (request.mask[2]) begin
        config_pending = 1;
        config_slot = int'(request.slot);
        config_waves = request.data[64 +: WAVE_BITS];
      end
      return;
    end

    // comparand load
    if (request.op == OP_COMPARAND) begin
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        if (request.mask[i]) begin
          comparand[i] = request.data[32*i +: 32];
          comparand_known[i] = 1;
        end
      end
      last_comparand_edge = cycle;
      return;
    end

    access = access_class(request.op);
    size = access_size(request.op);
    expected.tag = request.tag;
    expected.op = request.op;
    expected.access = access;
    expected.accept_edge = cycle;
    expected.active = '0;
    expected.dropped = '0;
    expected.known = '1;
    expected.data = '0;
    expected.dword = '0;
    expected.transfers = 0;
    expected.first_edge = 0;
    expected.last_edge = 0;
    expected.expect_passes = request.expect_passes;
    expected.consecutive = request.consecutive;
    expected.back_to_back = request.back_to_back;
    expected.stream = request.stream;
    expected.latency_probe = 0;
    pattern = request.addr[15:0];

    // lanes in lane order, so writes to one dword chain correctly
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      if (!request.mask[i] || is_reserved(request.op)) begin
        continue;
      end
      offset = request.addr[ADDR_BITS*i +: ADDR_BITS];
      operand = request.data[32*i +: 32];

      // permute and swizzle touch no memory and drop no lane
      if (request.op == OP_PERMUTE || request.op == OP_SWIZZLE) begin
        if (request.op == OP_PERMUTE) begin
          source = offset[6:2];
        end else begin
          source = ((LANE_BITS'(i) & pattern[4:0]) | pattern[9:5]) ^ pattern[14:10];
        end
        expected.active[i] = 1;
        if (request.mask[source]) begin
          expected.data[32*i +: 32] = request.data[32*int'(source) +: 32];
        end
        continue;
      end

      // limit check on the offset, then base plus offset
      if (17'(offset) + 17'(size) > slot_limit[request.slot]) begin
        expected.dropped[i] = 1;
        continue;
      end
      address = slot_base[request.slot] + offset;
      dword = int'(address[15:2]);
      expected.active[i] = 1;
      expected.dword[DWORD_BITS*i +: DWORD_BITS] = address[15:2];

      case (request.op)
        OP_LOAD_U8, OP_LOAD_I8: begin
          value = {24'b0, memory_image[address]};
          if (request.op == OP_LOAD_I8) begin
            value = {{24{value[7]}}, value[7:0]};
          end
          expected.data[32*i +: 32] = value;
          expected.known[i] = memory_known[address];
        end
        OP_LOAD_U16, OP_LOAD_I16: begin
          value = {16'b0, memory_image[{address[15:1], 1'b1}], memory_image[{address[15:1], 1'b0}]};
          if (request.op == OP_LOAD_I16) begin
            value = {{16{value[15]}}, value[15:0]};
          end
          expected.data[32*i +: 32] = value;
          expected.known[i] = memory_known[{address[15:1], 1'b1}] && memory_known[{address[15:1], 1'b0}];
        end
        OP_LOAD_B32: begin
          expected.data[32*i +: 32] = image_dword(dword);
          expected.known[i] = image_dword_known(dword);
        end
        OP_STORE_B8: begin
          memory_image[address] = operand[7:0];
          memory_known[address] = 1;
        end
        OP_STORE_B16: begin
          memory_image[{address[15:1], 1'b0}] = operand[7:0];
          memory_image[{address[15:1], 1'b1}] = operand[15:8];
          memory_known[{address[15:1], 1'b0}] = 1;
          memory_known[{address[15:1], 1'b1}] = 1;
        end
        OP_STORE_B32: begin
          image_write_dword(dword, operand, 1);
        end
        default: begin
          prior = image_dword(dword);
          known = image_dword_known(dword);
          value = integer_atomic(request.op, prior, operand, comparand[i]);
          if ((request.op & ~OP_RETURN_BIT) == OP_ATOMIC_SWAP) begin
            image_write_dword(dword, value, 1);
          end else if ((request.op & ~OP_RETURN_BIT) == OP_ATOMIC_CMPSWAP) begin
            image_write_dword(dword, value, known && comparand_known[i]);
          end else begin
            image_write_dword(dword, value, known);
          end
          if (request.op[5]) begin
            expected.data[32*i +: 32] = prior;
            expected.known[i] = known;
          end
        end
      endcase
    end

    expected.remaining = expected.active | expected.dropped;

    // conflict-free read at an idle scan, for the latency rule
    single_pass = (access == ACCESS_LOAD) && expected.active != 0 && expected.dropped == 0;
    /* verilator unroll_disable */
    for (int i = 0; i < LANES && single_pass; i++) begin
      /* verilator unroll_disable */
      for (int j = i + 1; j < LANES; j++) begin
        if (expected.active[i] && expected.active[j] &&
            expected.dword[DWORD_BITS*i +: 5] == expected.dword[DWORD_BITS*j +: 5] &&
            expected.dword[DWORD_BITS*i +: DWORD_BITS] != expected.dword[DWORD_BITS*j +: DWORD_BITS]) begin
          single_pass = 0;
        end
      end
    end
    expected.latency_probe = single_pass && scan_idle();

    expected_queue.push_back(expected);
  endfunction

  // Take the request shown at the last falling edge, even if the queue was dropped since
  function automatic void accept_request();
    if (request_queue.size() != 0 && request_queue[0].tag == presented.tag) begin
      void'(request_queue.pop_front());
    end
    accept_edge_of_tag[int'(presented.tag)] = cycle;
    requests_accepted = requests_accepted + 1;
    idle_cycles = 0;
    model_accept(presented);
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard: return transfers
  // ---------------------------------------------------------------------------

  function automatic void receive_transfer();
    expected_t expected;
    logic [LANES-1:0] pending;
    logic [LANES-1:0] served;
    logic [LANES-1:0] dropped_now;
    logic [31:0] seen;
    logic [31:0] wanted;
    logic [DWORD_BITS-1:0] lane_dword;
    int current_access [BANKS];
    logic [DWORD_BITS-1:0] current_dword [BANKS];
    int lanes_in_bank [BANKS];
    int lowest_pending [BANKS];
    int previous;
    int distance;
    int bank;
    bit first;
    bit last_expected;
    bit hazard_state;

    transfers_received = transfers_received + 1;
    idle_cycles = 0;
    if (discard_tag >= 0 && int'(ret_tag) == discard_tag) begin
      fail($sformatf("transfer for tag %02h, which was offered only at the first reset edge", ret_tag));
    end

    // receiver buffer
    if (receiver_arrivals.size() >= RECEIVER_DEPTH) begin
      fail($sformatf("transfer tag %02h sent with no credit: the receiver already holds %0d",
                     ret_tag, receiver_arrivals.size()));
    end
    receiver_arrivals.push_back(cycle);

    if (expected_queue.size() == 0) begin
      fail($sformatf("transfer tag %02h mask %08h with no request outstanding", ret_tag, ret_mask));
      return;
    end
    expected = expected_queue[0];
    first = expected.transfers == 0;

    // order and tag
    if (ret_tag !== expected.tag) begin
      fail($sformatf("transfer tag %02h, expected tag %02h (op %02h accepted at %0d)",
                     ret_tag, expected.tag, expected.op, expected.accept_edge));
    end

    // each lane exactly once, dropped lanes in the first transfer
    if ((ret_mask & ~expected.remaining) != 0) begin
      fail($sformatf("tag %02h: ret_mask %08h holds lanes %08h that are inactive or already returned",
                     expected.tag, ret_mask, ret_mask & ~expected.remaining));
    end
    dropped_now = first ? expected.dropped : '0;
    if (first && (ret_mask & expected.dropped) != expected.dropped) begin
      fail($sformatf("tag %02h: first transfer mask %08h lacks dropped lanes %08h",
                     expected.tag, ret_mask, expected.dropped));
    end
    pending = expected.remaining & expected.active;
    served = ret_mask & expected.active & expected.remaining;
    expected.remaining = expected.remaining & ~ret_mask;
    last_expected = expected.remaining == 0;
    if (ret_last !== last_expected) begin
      fail($sformatf("tag %02h: ret_last %0b, expected %0b (lanes left %08h)",
                     expected.tag, ret_last, last_expected, expected.remaining));
    end
    if (served == 0 && expected.active != 0) begin
      fail($sformatf("tag %02h: transfer serves no lane while lanes %08h are pending", expected.tag, pending));
    end

    // lane data
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      seen = ret_data[32*i +: 32];
      if (served[i]) begin
        wanted = expected.data[32*i +: 32];
        if (expected.known[i] && seen !== wanted) begin
          fail($sformatf("tag %02h op %02h lane %0d: ret_data %08h, expected %08h",
                         expected.tag, expected.op, i, seen, wanted));
        end
      end else if (seen !== 32'b0) begin
        fail($sformatf("tag %02h op %02h lane %0d: ret_data %08h on a lane that returns nothing",
                       expected.tag, expected.op, i, seen));
      end
    end

    // bank use of this pass
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      current_access[b] = ACCESS_NONE;
      current_dword[b] = '0;
      lanes_in_bank[b] = 0;
      lowest_pending[b] = -1;
    end
    if (expected.access != ACCESS_NONE) begin
      /* verilator unroll_disable */
      for (int i = LANES - 1; i >= 0; i--) begin
        lane_dword = expected.dword[DWORD_BITS*i +: DWORD_BITS];
        bank = int'(lane_dword[4:0]);
        if (pending[i]) begin
          lowest_pending[bank] = i;
        end
      end
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        if (!served[i]) begin
          continue;
        end
        lane_dword = expected.dword[DWORD_BITS*i +: DWORD_BITS];
        bank = int'(lane_dword[4:0]);
        if (lanes_in_bank[bank] != 0 && expected.access != ACCESS_LOAD) begin
          fail($sformatf("tag %02h: bank %0d serves two write lanes in one pass", expected.tag, bank));
        end
        if (lanes_in_bank[bank] != 0 && current_dword[bank] != lane_dword) begin
          fail($sformatf("tag %02h: bank %0d serves dwords %04h and %04h in one pass",
                         expected.tag, bank, current_dword[bank], lane_dword));
        end
        lanes_in_bank[bank] = lanes_in_bank[bank] + 1;
        current_access[bank] = expected.access;
        current_dword[bank] = lane_dword;
      end

      // broadcast and lane order
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        if (!pending[i]) begin
          continue;
        end
        lane_dword = expected.dword[DWORD_BITS*i +: DWORD_BITS];
        bank = int'(lane_dword[4:0]);
        if (expected.access == ACCESS_LOAD && !served[i] && lanes_in_bank[bank] != 0 &&
            current_dword[bank] == lane_dword) begin
          fail($sformatf("tag %02h: lane %0d loads dword %04h of this pass but is not served with it",
                         expected.tag, i, lane_dword));
        end
        if (expected.access != ACCESS_LOAD && served[i]) begin
          /* verilator unroll_disable */
          for (int j = 0; j < i; j++) begin
            if (pending[j] && expected.dword[DWORD_BITS*j +: DWORD_BITS] == lane_dword) begin
              fail($sformatf("tag %02h: lane %0d writes dword %04h before lane %0d",
                             expected.tag, i, lane_dword, j));
            end
          end
        end
      end

      // hazard rules against the two passes before, and the lowest pending lane
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++) begin
        hazard_state = 0;
        /* verilator unroll_disable */
        for (int h = 0; h < 2; h++) begin
          previous = history_access[h][b];
          distance = cycle - history_edge[h];
          if (distance == 1 && previous == ACCESS_RMW) begin
            hazard_state = 1;
            if (current_access[b] != ACCESS_NONE &&
                current_dword[b][5] == history_dword[h][b][5] &&
                !(current_dword[b] == history_dword[h][b] &&
                  (current_access[b] == ACCESS_LOAD || current_access[b] == ACCESS_RMW))) begin
              fail($sformatf("hazard: bank %0d dword %04h (class %0d) in the cycle after a read-modify-write of dword %04h",
                             b, current_dword[b], current_access[b], history_dword[h][b]));
            end
          end
          if (distance == 1 && previous == ACCESS_FADD) begin
            hazard_state = 1;
            if (current_access[b] != ACCESS_NONE && current_dword[b] == history_dword[h][b]) begin
              fail($sformatf("hazard: bank %0d dword %04h accessed in the cycle after its FP32 add",
                             b, current_dword[b]));
            end
            if ((current_access[b] == ACCESS_RMW || current_access[b] == ACCESS_FADD) &&
                current_dword[b][5] == history_dword[h][b][5]) begin
              fail($sformatf("hazard: bank %0d read-modify-write of dword %04h in the cycle after an FP32 add to dword %04h of the same macro",
                             b, current_dword[b], history_dword[h][b]));
            end
          end
          if (distance == 2 && previous == ACCESS_FADD) begin
            hazard_state = 1;
            if (current_access[b] != ACCESS_NONE && current_dword[b][5] == history_dword[h][b][5]) begin
              fail($sformatf("hazard: bank %0d dword %04h accessed two cycles after an FP32 add to dword %04h of the same macro",
                             b, current_dword[b], history_dword[h][b]));
            end
          end
        end
        if (!hazard_state && lowest_pending[b] >= 0 && !served[lowest_pending[b]]) begin
          fail($sformatf("tag %02h: bank %0d has no hazard but does not serve its lowest pending lane %0d (ret_mask %08h)",
                         expected.tag, b, lowest_pending[b], ret_mask));
        end
      end
    end else if (expected.active != 0 && served != expected.active) begin
      fail($sformatf("tag %02h op %02h: served %08h in its pass, expected every active lane %08h",
                     expected.tag, expected.op, served, expected.active));
    end

    // record this pass
    history_edge[1] = history_edge[0];
    history_edge[0] = cycle;
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      history_access[1][b] = history_access[0][b];
      history_dword[1][b] = history_dword[0][b];
      history_access[0][b] = current_access[b];
      history_dword[0][b] = current_dword[b];
    end

    // timing of the request's transfers
    if (first) begin
      expected.first_edge = cycle;
      if (expected.back_to_back && cycle != previous_last_edge + 1) begin
        fail($sformatf("tag %02h: first transfer at %0d, expected right after the previous request's last at %0d",
                       expected.tag, cycle, previous_last_edge));
      end
      if (expected.latency_probe) begin
        latency_samples = latency_samples + 1;
        if (cycle - expected.accept_edge > latency_max) begin
          latency_max = cycle - expected.accept_edge;
        end
        if (cycle - expected.accept_edge != READ_LATENCY) begin
          fail($sformatf("tag %02h: conflict-free read at an idle scan took %0d cycles, expected %0d",
                         expected.tag, cycle - expected.accept_edge, READ_LATENCY));
        end
      end
    end else if (expected.consecutive && cycle != expected.last_edge + 1) begin
      fail($sformatf("tag %02h: transfer %0d at %0d, expected on consecutive cycles after %0d",
                     expected.tag, expected.transfers + 1, cycle, expected.last_edge));
    end
    expected.last_edge = cycle;
    expected.transfers = expected.transfers + 1;

    // sustained stream
    if (expected.stream) begin
      if (stream_transfers == 0) begin
        stream_first_edge = cycle;
      end
      stream_last_edge = cycle;
      stream_transfers = stream_transfers + 1;
      stream_bytes = stream_bytes + 4 * count_ones(served);
    end

    if (last_expected) begin
      if (expected.expect_passes >= 0 && expected.transfers != expected.expect_passes) begin
        fail($sformatf("tag %02h op %02h: %0d transfers, expected %0d passes",
                       expected.tag, expected.op, expected.transfers, expected.expect_passes));
      end
      previous_last_edge = cycle;
      void'(expected_queue.pop_front());
    end else begin
      expected_queue[0] = expected;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Barrier model
  // ---------------------------------------------------------------------------

  // Apply a configuration before an arrival counted at the same edge
  function automatic void barrier_step();
    logic [SLOTS-1:0] wanted;
    if (config_pending) begin
      slot_waves[config_slot] = config_waves;
      slot_arrivals[config_slot] = 0;
      config_pending = 0;
    end
    if (arrival_pending) begin
      if (slot_waves[arrival_slot] != 0) begin
        slot_arrivals[arrival_slot] = slot_arrivals[arrival_slot] + 1;
        if (slot_arrivals[arrival_slot] >= int'(slot_waves[arrival_slot])) begin
          slot_arrivals[arrival_slot] = 0;
          wanted = release_expected.exists(cycle + 2) ? release_expected[cycle + 2] : '0;
          wanted[arrival_slot] = 1'b1;
          release_expected[cycle + 2] = wanted;
        end
      end
      arrival_pending = 0;
    end
    wanted = '0;
    if (release_expected.exists(cycle)) begin
      wanted = release_expected[cycle];
      release_expected.delete(cycle);
    end
    if (bar_release !== wanted) begin
      fail($sformatf("bar_release %04h, expected %04h", bar_release, wanted));
    end
    releases_seen = releases_seen + count_ones(32'(bar_release));
  endfunction

  // ---------------------------------------------------------------------------
  // Reset of the model and the receiver
  // ---------------------------------------------------------------------------

  // Requests in flight may or may not have written, so forget their dwords
  function automatic void flush_model();
    expected_t expected;
    logic [DWORD_BITS-1:0] lane_dword;
    while (expected_queue.size() != 0) begin
      expected = expected_queue.pop_front();
      if (expected.access == ACCESS_LOAD || expected.access == ACCESS_NONE) begin
        continue;
      end
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        if (expected.active[i]) begin
          lane_dword = expected.dword[DWORD_BITS*i +: DWORD_BITS];
          image_write_dword(int'(lane_dword), image_dword(int'(lane_dword)), 0);
        end
      end
    end
    /* verilator unroll_disable */
    for (int s = 0; s < SLOTS; s++) begin
      slot_base[s] = '0;
      slot_limit[s] = '0;
      slot_waves[s] = '0;
      slot_arrivals[s] = 0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      comparand_known[i] = 0;
    end
    release_expected.delete();
    config_pending = 0;
    arrival_pending = 0;
    history_edge[0] = -100;
    history_edge[1] = -100;
  endfunction

  // A handshake at an edge with rst_n low is no acceptance, and the request stays queued
  function automatic void reset_edge();
    reset_edges = reset_edges + 1;
    if (reset_edges == 1 && req_valid && req_ready) begin
      discarded_offers = discarded_offers + 1;
      if (discard_tag >= 0 && int'(req_tag) == discard_tag) begin
        discard_seen = 1;
      end
    end
    if (reset_edges >= 2 && req_ready) begin
      fail($sformatf("req_ready high at reset edge %0d, after the first", reset_edges));
    end
    if (reset_edges == 1) begin
      flush_model();
    end
    if (reset_edges >= RESET_SETTLE) begin
      checks_enabled = 1;
      if (ret_valid) begin
        fail($sformatf("ret_valid high at reset edge %0d", reset_edges));
      end
      if (bar_release != 0) begin
        fail($sformatf("bar_release %04h at reset edge %0d", bar_release, reset_edges));
      end
    end
    receiver_arrivals.delete();
    credit_burst_left = 0;
    // Drop ret_credit before the last reset edge, so that it is never sampled at the first edge with rst_n high
    credit_next = credit_in_reset && reset_edges < RESET_LENGTH - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Receiver credit return
  // ---------------------------------------------------------------------------

  function automatic void schedule_credit();
    int eligible;
    bit release_one;
    credit_next = 0;
    if (credit_hold || receiver_arrivals.size() == 0) begin
      credit_burst_left = 0;
      return;
    end
    eligible = 0;
    /* verilator unroll_disable */
    foreach (receiver_arrivals[k]) begin
      if (receiver_arrivals[k] <= cycle - credit_delay) begin
        eligible = eligible + 1;
      end
    end
    release_one = 0;
    if (credit_burst_left > 0) begin
      release_one = 1;
    end else if (eligible >= credit_burst || (eligible > 0 && cycle - receiver_arrivals[0] > credit_delay + 40)) begin
      if (random_below(100) >= credit_skip_percent) begin
        credit_burst_left = credit_burst;
        release_one = 1;
      end
    end
    if (release_one) begin
      void'(receiver_arrivals.pop_front());
      credit_next = 1;
      credits_returned = credits_returned + 1;
      last_credit_edge = cycle;
      credit_burst_left = credit_burst_left - 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Edge monitor: samples every output at the rising edge
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    if (!rst_n) begin
      reset_edge();
    end else begin
      if (reset_edges != 0) begin
        reset_edges = 0;
        reset_end_edge = cycle;
        ready_seen = 0;
      end

      // ready after reset
      if (cycle - reset_end_edge <= 2 && req_ready) begin
        ready_seen = 1;
      end
      if (cycle - reset_end_edge == 2 && !ready_seen) begin
        fail("req_ready still low in the cycle after the second edge with rst_n high");
      end

      barrier_step();
      if (ret_valid) begin
        receive_transfer();
      end
      if (req_valid && req_ready) begin
        accept_request();
      end
      if (bar_arrive_valid) begin
        arrival_pending = 1;
        arrival_slot = int'(bar_arrive_slot);
      end
      schedule_credit();

      // hang detection while work is outstanding and credits flow
      if ((request_queue.size() != 0 || expected_queue.size() != 0) && !credit_hold) begin
        idle_cycles = idle_cycles + 1;
        if (idle_cycles > HANG_CYCLES) begin
          fail($sformatf("hang: no acceptance or transfer for %0d cycles with %0d requests queued and %0d outstanding",
                         HANG_CYCLES, request_queue.size(), expected_queue.size()));
          $display("BENCH FAIL: hang");
          $finish;
        end
      end else begin
        idle_cycles = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input driver: changes every input at the falling edge
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (request_queue.size() != 0 && cycle + 1 >= request_queue[0].not_before) begin
      presented = request_queue[0];
      req_valid = 1;
      req_op = request_queue[0].op;
      req_slot = request_queue[0].slot;
      req_tag = request_queue[0].tag;
      req_mask = request_queue[0].mask;
      req_addr = request_queue[0].addr;
      req_data = request_queue[0].data;
    end else begin
      // idle fields carry noise, which the design must ignore
      req_valid = 0;
      req_op = OP_BITS'(random32());
      req_slot = SLOT_BITS'(random32());
      req_tag = TAG_BITS'(random32());
      req_mask = random32();
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        req_addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(random32());
        req_data[32*i +: 32] = random32();
      end
    end

    if (arrival_at.exists(cycle + 1)) begin
      bar_arrive_valid = 1;
      bar_arrive_slot = SLOT_BITS'(arrival_at[cycle + 1]);
      arrival_at.delete(cycle + 1);
    end else begin
      bar_arrive_valid = 0;
      bar_arrive_slot = SLOT_BITS'(random32());
    end

    ret_credit = credit_next;
  end

  // ---------------------------------------------------------------------------
  // Test building blocks
  // ---------------------------------------------------------------------------

  function automatic request_t make_request(logic [OP_BITS-1:0] op, int slot, logic [LANES-1:0] mask);
    request_t request;
    request.op = op;
    request.slot = SLOT_BITS'(slot);
    request.tag = '0;
    request.mask = mask;
    request.addr = '0;
    request.data = '0;
    request.not_before = 0;
    request.expect_passes = -1;
    request.consecutive = 0;
    request.back_to_back = 0;
    request.stream = 0;
    return request;
  endfunction

  // Lane i at offset start + 4 i, one dword per bank
  function automatic request_t unit_stride(logic [OP_BITS-1:0] op, int slot, int start, logic [LANES-1:0] mask);
    request_t request;
    request = make_request(op, slot, mask);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(start + 4 * i);
      request.data[32*i +: 32] = random32();
    end
    return request;
  endfunction

  function automatic request_t single_lane(logic [OP_BITS-1:0] op, int slot, int offset, logic [31:0] data);
    request_t request;
    request = make_request(op, slot, 32'h1);
    request.addr[ADDR_BITS-1:0] = ADDR_BITS'(offset);
    request.data[31:0] = data;
    return request;
  endfunction

  task automatic send(request_t request);
    request.tag = TAG_BITS'(next_tag);
    next_tag = next_tag + 1;
    request_queue.push_back(request);
  endtask

  function automatic int last_tag();
    return (next_tag - 1) % (1 << TAG_BITS);
  endfunction

  function automatic request_t config_request(int slot, int base, int limit, int waves, logic [2:0] fields);
    request_t request;
    request = make_request(OP_CONFIG, slot, {29'b0, fields});
    request.data[31:0] = 32'(base);
    request.data[63:32] = 32'(limit);
    request.data[95:64] = 32'(waves);
    return request;
  endfunction

  task automatic configure(int slot, int base, int limit, int waves, logic [2:0] fields = 3'b111);
    send(config_request(slot, base, limit, waves, fields));
  endtask

  task automatic load_comparand(logic [LANES-1:0] mask, logic [LANES*32-1:0] values);
    request_t request;
    request = make_request(OP_COMPARAND, 0, mask);
    request.data = values;
    send(request);
  endtask

  // Store a known pattern over a range, one unit-stride row at a time
  task automatic fill(int start, int bytes);
    /* verilator unroll_disable */
    for (int row = start; row < start + bytes; row += 128) begin
      send(unit_stride(OP_STORE_B32, 0, row, '1));
    end
  endtask

  task automatic read_back(int start, int bytes);
    /* verilator unroll_disable */
    for (int row = start; row < start + bytes; row += 128) begin
      send(unit_stride(OP_LOAD_B32, 0, row, '1));
    end
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() != 0 || expected_queue.size() != 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("timed out with %0d requests queued and %0d outstanding",
                       request_queue.size(), expected_queue.size()));
        return;
      end
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_receiver(int delay, int burst, int skip_percent);
    credit_delay = delay;
    credit_burst = burst;
    credit_skip_percent = skip_percent;
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  endtask

  // Edge at which an arrival is sampled, first free one from the given edge on
  task automatic schedule_arrival(int at_edge, int slot);
    int edge_number;
    edge_number = at_edge;
    while (arrival_at.exists(edge_number)) begin
      edge_number = edge_number + 1;
    end
    arrival_at[edge_number] = slot;
  endtask

  // Starve the LDS of credits: exactly 16 transfers may come, no more
  task automatic credit_audit(string label);
    int start;
    int waited;
    waited = 0;
    while (receiver_arrivals.size() != 0 && waited < 2000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    wait_cycles(12);
    credit_hold = 1;
    start = transfers_received;
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++) begin
      send(unit_stride(OP_LOAD_B32, 0, 128 * k, '1));
    end
    wait_cycles(80);
    if (transfers_received - start != CREDITS) begin
      fail($sformatf("%s: %0d transfers without a credit returned, expected %0d",
                     label, transfers_received - start, CREDITS));
    end else begin
      progress($sformatf("%s: exactly %0d transfers against the reset credits", label, CREDITS));
    end
    credit_hold = 0;
    wait_idle();
  endtask

  // Streams requests and checks that every cycle carried a transfer
  task automatic stream_begin();
    stream_bytes = 0;
    stream_transfers = 0;
    stream_first_edge = 0;
    stream_last_edge = 0;
  endtask

  task automatic stream_end(string label);
    int span;
    span = stream_last_edge - stream_first_edge + 1;
    if (stream_transfers == 0) begin
      fail($sformatf("%s: no transfer measured", label));
      return;
    end
    if (span != stream_transfers) begin
      fail($sformatf("%s: %0d transfers over %0d cycles, expected one every cycle", label, stream_transfers, span));
    end
    total_stream_bytes = total_stream_bytes + real'(stream_bytes);
    total_stream_cycles = total_stream_cycles + real'(span);
    progress($sformatf("%s: %0d bytes in %0d cycles", label, stream_bytes, span));
  endtask

  // Random conflict-free lane placement: every lane in its own bank
  function automatic request_t scattered(logic [OP_BITS-1:0] op, int slot, int rows, logic [LANES-1:0] mask);
    request_t request;
    int order [LANES];
    int pick;
    int keep;
    request = make_request(op, slot, mask);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      order[i] = i;
    end
    /* verilator unroll_disable */
    for (int i = LANES - 1; i > 0; i--) begin
      pick = random_below(i + 1);
      keep = order[i];
      order[i] = order[pick];
      order[pick] = keep;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(128 * random_below(rows) + 4 * order[i]);
      request.data[32*i +: 32] = random32();
    end
    return request;
  endfunction

  // Lanes drawn from a small pool of dwords, so that banks conflict
  function automatic request_t clustered(logic [OP_BITS-1:0] op, int slot, int window, int pool_size);
    request_t request;
    int pool [8];
    int offset;
    request = make_request(op, slot, random32() | random32());
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      pool[k] = 4 * random_below(window / 4);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      offset = pool[random_below(pool_size)] + random_below(4);
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(offset);
      request.data[32*i +: 32] = random32();
    end
    return request;
  endfunction

  // Lane i on bank (i + 4 turn) mod 32 of one row, so that in eight turns every lane meets every partition
  function automatic request_t rotated(logic [OP_BITS-1:0] op, int slot, int start, int turn, logic [LANES-1:0] mask);
    request_t request;
    request = make_request(op, slot, mask);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(start + 4 * ((i + BANKS_PER_GROUP * turn) % BANKS));
      request.data[32*i +: 32] = random32();
    end
    return request;
  endfunction

  // Lanes in sixteen pairs, each pair alone in one bank and macro, on one dword or on two rows.
  // Round r pairs lane 31 with lane r and lane (r + k) mod 31 with lane (r - k) mod 31, so that
  // the 31 rounds meet every pair of lanes exactly once.
  function automatic request_t paired(logic [OP_BITS-1:0] op, int slot, int start, int round, bit same_dword);
    request_t request;
    int lower;
    int upper;
    int bank;
    request = make_request(op, slot, '1);
    /* verilator unroll_disable */
    for (int k = 0; k < LANES / 2; k++) begin
      lower = (k == 0) ? round : (round + k) % (LANES - 1);
      upper = (k == 0) ? LANES - 1 : (round - k + LANES - 1) % (LANES - 1);
      bank = (k + BANKS / 2 * (round % 2)) % BANKS;
      request.addr[ADDR_BITS*lower +: ADDR_BITS] = ADDR_BITS'(start + 4 * bank);
      request.addr[ADDR_BITS*upper +: ADDR_BITS] = ADDR_BITS'(start + 4 * bank + (same_dword ? 0 : 256 * (1 + k % 4)));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.data[32*i +: 32] = random32();
    end
    return request;
  endfunction

  // FP32 operand pairs by class: cancellation, alignment, subnormals, overflow, specials and rounding carries
  function automatic logic [63:0] fp32_pair();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] special [6];
    logic        sign;
    logic [31:0] low_bits;
    int          exponent;
    int          distance;
    sign = 1'(random32());
    exponent = 1 + random_below(254);
    a = {sign, 8'(exponent), 23'(random32())};
    b = random32();
    case (random_below(9))
      0: b = {~sign, 8'(exponent), 23'(random32())};
      1: begin
        exponent = 2 + random_below(252);
        a[30:23] = 8'(exponent);
        b = {~sign, 8'(exponent - 1), 23'(random32())};
      end
      2: begin
        distance = 2 + random_below(26);
        exponent = distance + 1 + random_below(254 - distance);
        a[30:23] = 8'(exponent);
        b = {1'(random32()), 8'(exponent - distance), 23'(random32())};
      end
      3: begin
        a[30:23] = 8'(40 + random_below(215));
        b = {1'(random32()), 8'(random_below(int'(a[30:23]) - 27)), 23'(random32())};
      end
      4: begin
        a[30:23] = 8'(random_below(3));
        b = {1'(random32()), 8'(random_below(3)), 23'(random32() >> random_below(23))};
      end
      5: begin
        a[30:23] = 8'(250 + random_below(5));
        b = {sign, 8'(250 + random_below(5)), 23'(random32())};
      end
      6: begin
        special[0] = 32'h7f80_0000;
        special[1] = 32'hff80_0000;
        special[2] = 32'h7fc0_0000 | (random32() & 32'h803f_ffff);
        special[3] = 32'h7f80_0001 | (random32() & 32'h803f_ffff);
        special[4] = 32'h0000_0000;
        special[5] = 32'h8000_0000;
        a = special[random_below(6)];
        if (random_below(2) != 0) begin
          b = special[random_below(6)];
        end
      end
      7: begin
        // cancellation of a chosen number of leading bits, also down to subnormal results
        exponent = (random_below(4) == 0) ? 2 + random_below(3) : 2 + random_below(253);
        distance = random_below(24);
        low_bits = (32'h1 << distance) - 1;
        if (random_below(2) != 0) begin
          a = {sign, 8'(exponent), 23'(random32())};
          b = {~sign, 8'(exponent), a[22:0] ^ 23'(random32() & low_bits)};
        end else begin
          a = {sign, 8'(exponent), 23'(random32() & low_bits)};
          b = {~sign, 8'(exponent - 1), ~23'(random32() & low_bits)};
        end
      end
      default: begin
        // all ones below the hidden bit, plus or minus half a unit or less
        exponent = 26 + random_below(228);
        a = {sign, 8'(exponent), 23'h7f_ffff};
        if (random_below(2) != 0) begin
          a[22:0] = 23'h0;
        end
        b = {random_below(2) != 0 ? sign : ~sign, 8'(exponent - 24 - random_below(2)), 23'(random_below(2) != 0 ? 0 : random32())};
      end
    endcase
    if (random_below(2) != 0) begin
      return {b, a};
    end
    return {a, b};
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    request_t request;

    // set up one slot over the whole memory
    configure(0, 0, 32'h10000, 0);
    wait_idle();

    // store and load 64 KB
    progress("store 64 KB and load it back without a gap");
    stream_begin();
    /* verilator unroll_disable */
    for (int row = 0; row < 65536; row += 128) begin
      request = unit_stride(OP_STORE_B32, 0, row, '1);
      request.stream = 1;
      send(request);
    end
    /* verilator unroll_disable */
    for (int row = 0; row < 65536; row += 128) begin
      request = unit_stride(OP_LOAD_B32, 0, row, '1);
      request.stream = 1;
      request.expect_passes = 1;
      send(request);
    end
    wait_idle();
    stream_end("sequential stream");

    // mixed random conflict-free traffic
    progress("mixed conflict-free loads and stores");
    stream_begin();
    /* verilator unroll_disable */
    for (int k = 0; k < 384; k++) begin
      request = scattered(random_below(2) != 0 ? OP_LOAD_B32 : OP_STORE_B32, 0, 512, '1);
      request.stream = 1;
      request.expect_passes = 1;
      send(request);
    end
    wait_idle();
    stream_end("scattered stream");

    // latency of reads that find the scan idle
    progress("read latency at an idle scan");
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      send(scattered(OP_LOAD_B32, 0, 512, random32() | 32'h1));
      wait_idle();
      wait_cycles(10);
    end
    if (latency_samples == 0) begin
      fail("no read found the scan idle, so the latency was not measured");
    end

    $display("FIGURE bytes_per_cycle %0.2f", total_stream_bytes / total_stream_cycles);
    $display("FIGURE banks %0d", BANKS);
    $display("FIGURE read_latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_conflicts();
    request_t request;
    request_t upper;
    int stride;

    configure(0, 0, 32'h10000, 0);
    fill(0, 8192);
    wait_idle();

    // strided loads and stores: stride s puts s lanes in each bank used
    progress("strided loads and stores");
    /* verilator unroll_disable */
    for (int power = 0; power <= 5; power++) begin
      stride = 1 << power;
      request = make_request(OP_LOAD_B32, 0, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'((4 * stride * i) % 8192);
      end
      request.expect_passes = stride;
      request.consecutive = 1;
      send(request);
      request.op = OP_STORE_B32;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.data[32*i +: 32] = random32();
      end
      send(request);
    end
    wait_idle();

    // broadcast of one dword
    progress("broadcast reads");
    request = make_request(OP_LOAD_B32, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = 16'h0344;
    end
    request.expect_passes = 1;
    send(request);

    // byte loads of one dword are one broadcast too
    request = make_request(OP_LOAD_U8, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h0a10 + i % 4);
    end
    request.expect_passes = 1;
    send(request);

    // two dwords of one bank, alternating lanes
    request = make_request(OP_LOAD_B32, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = (i % 2 == 0) ? 16'h0108 : 16'h0188;
    end
    request.expect_passes = 2;
    send(request);

    // broadcast beside a 16-way conflict
    request = make_request(OP_LOAD_B32, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = (i < 16) ? 16'h0040 : ADDR_BITS'(128 * i + 12);
    end
    request.expect_passes = 16;
    send(request);
    wait_idle();

    // writes to one dword go in lane order, the highest lane's value stays
    progress("writes to one dword in lane order");
    request = make_request(OP_STORE_B32, 0, 32'h7fff_fff5);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = 16'h0210;
      request.data[32*i +: 32] = random32();
    end
    request.expect_passes = 29;
    send(request);
    send(single_lane(OP_LOAD_B32, 0, 16'h0210, 0));
    wait_idle();

    // case: every pair of lanes alone in one bank, on one dword or on two rows of one macro
    // Loads of one dword share a pass, and loads or stores of two rows take two passes on
    // consecutive cycles, since no hazard holds a load or a dword store back.
    progress("every pair of lanes in one bank");
    /* verilator unroll_disable */
    for (int round = 0; round < LANES - 1; round++) begin
      request = paired(OP_LOAD_B32, 0, 16'h0400, round, 1);
      request.expect_passes = 1;
      send(request);
      request = paired(round % 2 == 0 ? OP_LOAD_B32 : OP_STORE_B32, 0, 16'h0400, round, 0);
      request.expect_passes = 2;
      request.consecutive = 1;
      send(request);
    end
    wait_idle();

    // 64-lane wavefronts as two requests, two cycles when conflict-free
    progress("64-lane wavefronts");
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      request = scattered(OP_LOAD_B32, 0, 64, '1);
      request.expect_passes = 1;
      upper = scattered(OP_LOAD_B32, 0, 64, '1);
      upper.expect_passes = 1;
      upper.back_to_back = 1;
      if (k >= 3) begin
        request.op = OP_STORE_B32;
        upper.op = OP_STORE_B32;
      end
      send(request);
      send(upper);
    end

    // one extra lane in a shared bank costs one more pass
    request = unit_stride(OP_LOAD_B32, 0, 0, '1);
    request.expect_passes = 1;
    upper = unit_stride(OP_LOAD_B32, 0, 256, '1);
    upper.addr[ADDR_BITS*7 +: ADDR_BITS] = 16'h0c20;
    upper.expect_passes = 2;
    upper.back_to_back = 1;
    send(request);
    send(upper);

    // case: wavefront whose upper half is inactive still returns one transfer
    request = unit_stride(OP_LOAD_B32, 0, 512, '1);
    send(request);
    upper = unit_stride(OP_LOAD_B32, 0, 640, '0);
    upper.expect_passes = 1;
    send(upper);
    wait_idle();

    // random conflict patterns, checked pass by pass
    progress("random conflict patterns");
    /* verilator unroll_disable */
    for (int k = 0; k < 60; k++) begin
      request = clustered(random_below(3) != 0 ? OP_LOAD_B32 : OP_STORE_B32, 0, 8192, 1 + random_below(8));
      send(request);
    end
    wait_idle();
    read_back(0, 8192);
    wait_idle();
  endtask

  task automatic run_atomics();
    request_t request;
    request_t other;
    logic [OP_BITS-1:0] op;
    logic [LANES*32-1:0] values;
    logic [LANES*32-1:0] stored;
    logic [LANES*32-1:0] operands;
    logic [LANES-1:0] set_lanes [GROUPS];
    logic [31:0] run;
    int low;
    int high;

    configure(0, 0, 32'h10000, 0);
    fill(0, 8192);
    wait_idle();

    // every integer atomic, with and without the pre-op value
    progress("integer atomics on shared dwords");
    values = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      values[32*i +: 32] = (i % 3 == 0) ? 32'h0 : random32();
    end
    load_comparand('1, values);
    /* verilator unroll_disable */
    for (int code = int'(OP_ATOMIC_ADD); code <= int'(OP_ATOMIC_CMPSWAP); code++) begin
      /* verilator unroll_disable */
      for (int with_return = 0; with_return < 2; with_return++) begin
        op = OP_BITS'(code) | (with_return != 0 ? OP_RETURN_BIT : '0);
        request = make_request(op, 0, '1);
        /* verilator unroll_disable */
        for (int i = 0; i < LANES; i++) begin
          // four lanes on each of eight dwords, eight banks
          request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h1000 + 4 * (i % 8) + 128 * (code % 4));
          request.data[32*i +: 32] = (i % 5 == 0) ? 32'h8000_0000 | random32() : random32() >> random_below(32);
        end
        request.expect_passes = 4;
        request.consecutive = 1;
        send(request);
      end
    end
    read_back(16'h1000, 512);
    wait_idle();

    // case: 32 lanes add to one dword, one per cycle with forwarding
    progress("32 atomics to one dword on consecutive cycles");
    request = make_request(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = 16'h1404;
      request.data[32*i +: 32] = 32'(i + 1);
    end
    request.expect_passes = 32;
    request.consecutive = 1;
    send(request);

    // single-lane atomics back to back across requests
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      request = single_lane(k % 2 == 0 ? OP_ATOMIC_ADD | OP_RETURN_BIT : OP_ATOMIC_XOR | OP_RETURN_BIT,
                            0, 16'h1404, random32());
      request.back_to_back = k != 0;
      send(request);
    end
    send(single_lane(OP_LOAD_B32, 0, 16'h1404, 0));
    wait_idle();

    // case: 32 lanes compare-swap one lock dword at full rate
    progress("compare-swap lock on one dword");
    send(single_lane(OP_STORE_B32, 0, 16'h1800, 0));
    load_comparand('1, '0);
    request = make_request(OP_ATOMIC_CMPSWAP | OP_RETURN_BIT, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = 16'h1800;
      request.data[32*i +: 32] = 32'(i + 1);
    end
    request.expect_passes = 32;
    request.consecutive = 1;
    send(request);

    // compare-swap chain: lane i expects i and leaves i + 1
    send(single_lane(OP_STORE_B32, 0, 16'h1880, 0));
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      values[32*i +: 32] = 32'(i);
    end
    load_comparand('1, values);
    request.addr = {LANES{16'h1880}};
    request.expect_passes = 32;
    send(request);
    send(single_lane(OP_LOAD_B32, 0, 16'h1880, 0));
    wait_idle();

    // case: comparand and compare-swap transfers back to back never wait on each other
    progress("comparand and compare-swap back to back");
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        values[32*i +: 32] = random_below(2) != 0 ? 32'(k) : random32();
      end
      load_comparand(random32(), values);
      request = scattered(OP_ATOMIC_CMPSWAP | OP_RETURN_BIT, 0, 4, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h1900 + 4 * (i % 4));
        request.data[32*i +: 32] = 32'(k + 1);
      end
      send(request);
    end
    read_back(16'h1900, 128);
    wait_idle();

    // integer atomic at t, then each kind of access at t + 1
    progress("hazard rows of the integer atomic");
    /* verilator unroll_disable */
    for (int follow = 0; follow < 8; follow++) begin
      send(single_lane(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 16'h1c08, random32()));
      case (follow)
        0: request = single_lane(OP_LOAD_B32, 0, 16'h1c08, 0);
        1: begin
          request = single_lane(OP_ATOMIC_SUB | OP_RETURN_BIT, 0, 16'h1c08, random32());
          request.back_to_back = 1;
        end
        2: request = single_lane(OP_STORE_B32, 0, 16'h1c08, random32());
        3: request = single_lane(OP_LOAD_B32, 0, 16'h1d08, 0);
        4: request = single_lane(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 16'h1c88, random32());
        5: request = single_lane(OP_ATOMIC_FADD | OP_RETURN_BIT, 0, 16'h1c08, 32'h3f80_0000);
        6: request = single_lane(OP_STORE_B8, 0, 16'h1c0b, random32());
        default: request = single_lane(OP_ATOMIC_SWAP | OP_RETURN_BIT, 0, 16'h1d08, random32());
      endcase
      send(request);
      send(single_lane(OP_LOAD_B32, 0, 16'h1c08, 0));
    end

    // case: an integer atomic in the request ahead meets every lane of the next request in every bank
    progress("integer atomic ahead of every lane in every bank");
    /* verilator unroll_disable */
    for (int turn = 0; turn < BANKS; turn++) begin
      send(unit_stride(OP_ATOMIC_ADD, 0, 16'h1600, '1));
      request = make_request((turn % 4 == 0) ? OP_LOAD_B32 : (turn % 4 == 1) ? OP_STORE_B32 :
                             (turn % 4 == 2) ? OP_ATOMIC_XOR | OP_RETURN_BIT : OP_ATOMIC_FADD | OP_RETURN_BIT, 0, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h1600 + 4 * ((i + turn) % BANKS));
        request.data[32*i +: 32] = random32();
      end
      send(request);
    end
    read_back(16'h1600, 128);
    wait_idle();

    // case: every pair of lanes alone in one bank, on one dword or on two rows of one macro
    progress("integer atomics on every pair of lanes in one bank");
    /* verilator unroll_disable */
    for (int round = 0; round < LANES - 1; round++) begin
      request = paired(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 16'h1e00, round, round % 2 == 0);
      request.expect_passes = 2;
      send(request);
    end
    read_back(16'h1e00, 128);
    wait_idle();

    // case: every lane's comparand in every partition, with a store between the load and its use
    // Each lane meets each partition twice, once with its comparand set and once with it left wrong,
    // and the transfers that must not load a comparand carry the matching value.
    progress("compare-swap of every lane in every partition");
    /* verilator unroll_disable */
    for (int turn = 0; turn < 2 * GROUPS; turn++) begin
      request = rotated(OP_STORE_B32, 0, 16'h2000 + 128 * turn, turn % GROUPS, '1);
      send(request);
      stored = request.data;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        values[32*i +: 32] = stored[32*i +: 32] ^ (32'h1 << random_below(32));
      end
      load_comparand('1, values);
      other = unit_stride(OP_STORE_B32, 0, 16'h2800 + 128 * turn, '1);
      other.data = stored;
      send(other);
      if (turn < GROUPS) begin
        set_lanes[turn] = random32();
      end
      load_comparand(turn < GROUPS ? set_lanes[turn] : ~set_lanes[turn - GROUPS], stored);
      request.op = OP_ATOMIC_CMPSWAP | OP_RETURN_BIT;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.data[32*i +: 32] = random32();
      end
      request.expect_passes = 1;
      send(request);
      request.op = OP_LOAD_B32;
      send(request);
    end
    wait_idle();

    // carries through long runs and compares decided by one bit, in every bank
    progress("carry chains and one-bit compares in every bank");
    /* verilator unroll_disable */
    for (int turn = 0; turn < 3 * GROUPS; turn++) begin
      op = (turn % 6 == 0) ? OP_ATOMIC_ADD : (turn % 6 == 1) ? OP_ATOMIC_SUB : (turn % 6 == 2) ? OP_ATOMIC_SMIN :
           (turn % 6 == 3) ? OP_ATOMIC_SMAX : (turn % 6 == 4) ? OP_ATOMIC_UMIN : OP_ATOMIC_UMAX;
      request = rotated(OP_STORE_B32, 0, 16'h3000 + 128 * turn, turn % GROUPS, '1);
      operands = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        low = random_below(32);
        high = low + random_below(32 - low);
        run = ((high == 31) ? 32'hffff_ffff : ((32'h1 << (high + 1)) - 1)) & ~((32'h1 << low) - 1);
        if (op == OP_ATOMIC_ADD) begin
          request.data[32*i +: 32] = request.data[32*i +: 32] | run;
          operands[32*i +: 32] = 32'h1 << low;
        end else if (op == OP_ATOMIC_SUB) begin
          request.data[32*i +: 32] = request.data[32*i +: 32] & ~run;
          operands[32*i +: 32] = 32'h1 << low;
        end else begin
          operands[32*i +: 32] = request.data[32*i +: 32] ^ (32'h1 << random_below(32));
        end
      end
      send(request);
      request.op = op | OP_RETURN_BIT;
      request.data = operands;
      request.expect_passes = 1;
      send(request);
      request.op = OP_LOAD_B32;
      send(request);
    end
    wait_idle();

    // random atomic traffic on a small window
    progress("random atomics");
    /* verilator unroll_disable */
    for (int k = 0; k < 40; k++) begin
      op = OP_BITS'(int'(OP_ATOMIC_ADD) + random_below(11)) | (random_below(2) != 0 ? OP_RETURN_BIT : '0);
      send(clustered(op, 0, 1024, 1 + random_below(8)));
    end
    read_back(0, 1024);
    wait_idle();
  endtask

  task automatic run_fp_add();
    request_t request;
    logic [31:0] special [16];
    logic [31:0] first [LANES];
    logic [31:0] second [LANES];
    logic [31:0] table_memory [12];
    logic [31:0] table_data [12];
    logic [31:0] table_sum [12];
    logic [63:0] pair;
    int exponent;

    configure(0, 0, 32'h10000, 0);
    fill(0, 8192);
    wait_idle();

    // rounding and special values
    progress("FP32 rounding and special values");
    special[0] = 32'h3f80_0000;
    special[1] = 32'h3380_0000;
    special[2] = 32'h3f80_0001;
    special[3] = 32'h7f80_0000;
    special[4] = 32'hff80_0000;
    special[5] = 32'h7fc0_0001;
    special[6] = 32'h7f80_0001;
    special[7] = 32'h8000_0000;
    special[8] = 32'h0000_0000;
    special[9] = 32'h0000_0001;
    special[10] = 32'h807f_ffff;
    special[11] = 32'h0080_0000;
    special[12] = 32'h7f7f_ffff;
    special[13] = 32'h7300_0000;
    special[14] = 32'h4b80_0000;
    special[15] = 32'hbf80_0000;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        first[i] = special[(i + 3 * k) % 16];
        second[i] = special[(5 * i + k) % 16];
        if (k >= 4) begin
          // nearby exponents exercise the rounding of the near path
          exponent = 100 + random_below(40);
          first[i] = {random32() & 32'h8000_0000 | (32'(exponent) << 23) | (random32() & 32'h007f_ffff)};
          second[i] = {random32() & 32'h8000_0000 | (32'(exponent + random_below(5) - 2) << 23) | (random32() & 32'h007f_ffff)};
          if (k == 7) begin
            first[i] = first[i] & 32'h807f_ffff;
          end
        end
      end
      // opposite operands give +0
      first[31] = 32'h4049_0fdb;
      second[31] = 32'hc049_0fdb;
      request = make_request(OP_STORE_B32, 0, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h1000 + 128 * k + 4 * i);
        request.data[32*i +: 32] = first[i];
      end
      send(request);
      request.op = OP_ATOMIC_FADD | OP_RETURN_BIT;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.data[32*i +: 32] = second[i];
      end
      request.expect_passes = 1;
      send(request);
      request.op = OP_LOAD_B32;
      send(request);
    end
    wait_idle();

    // 32 FP32 adds to one dword, at most one every three cycles
    progress("FP32 add stream to one dword");
    send(single_lane(OP_STORE_B32, 0, 16'h0a04, 32'h3f80_0000));
    request = make_request(OP_ATOMIC_FADD | OP_RETURN_BIT, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = 16'h0a04;
      request.data[32*i +: 32] = 32'h3c00_0000 | (random32() & 32'h807f_ffff);
    end
    request.expect_passes = 32;
    send(request);
    request.op = OP_ATOMIC_FADD;
    request.mask = 32'h0000_ffff;
    request.expect_passes = 16;
    send(request);
    send(single_lane(OP_LOAD_B32, 0, 16'h0a04, 0));
    wait_idle();

    // case: FP32 add at t, then a read-modify-write of the same macro at t + 1
    progress("FP32 add against read-modify-writes of its macro");
    send(single_lane(OP_STORE_B32, 0, 16'h0000, 32'h4000_0000));
    send(single_lane(OP_ATOMIC_FADD, 0, 16'h0000, 32'h3f80_0000));
    send(single_lane(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 16'h0100, 32'h1));
    send(single_lane(OP_ATOMIC_FADD, 0, 16'h0000, 32'h3f80_0000));
    send(single_lane(OP_STORE_B8, 0, 16'h0101, 32'hff));
    send(single_lane(OP_ATOMIC_FADD, 0, 16'h0000, 32'h3f80_0000));
    send(single_lane(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 16'h0080, 32'h1));
    send(single_lane(OP_LOAD_B32, 0, 16'h0000, 0));
    send(single_lane(OP_LOAD_B32, 0, 16'h0100, 0));
    send(single_lane(OP_LOAD_B32, 0, 16'h0080, 0));
    wait_idle();

    // FP32 add at t, then each kind of access at t + 1 and t + 2
    progress("hazard rows of the FP32 add");
    /* verilator unroll_disable */
    for (int follow = 0; follow < 9; follow++) begin
      send(single_lane(OP_ATOMIC_FADD | OP_RETURN_BIT, 0, 16'h0c10, 32'h3e00_0000));
      case (follow)
        0: request = single_lane(OP_LOAD_B32, 0, 16'h0c10, 0);
        1: request = single_lane(OP_LOAD_B32, 0, 16'h0d10, 0);
        2: request = single_lane(OP_LOAD_B32, 0, 16'h0c90, 0);
        3: request = single_lane(OP_ATOMIC_FADD | OP_RETURN_BIT, 0, 16'h0c10, 32'h3e00_0000);
        4: request = single_lane(OP_STORE_B32, 0, 16'h0c10, 32'h4000_0000);
        5: request = single_lane(OP_STORE_B32, 0, 16'h0d10, 32'h4000_0000);
        6: request = single_lane(OP_ATOMIC_FADD | OP_RETURN_BIT, 0, 16'h0d10, 32'h3e00_0000);
        7: request = single_lane(OP_ATOMIC_FADD | OP_RETURN_BIT, 0, 16'h0c90, 32'h3e00_0000);
        default: request = single_lane(OP_LOAD_B32, 0, 16'h0c14, 0);
      endcase
      send(request);
      send(single_lane(OP_LOAD_B32, 0, 16'h0d10, 0));
      send(single_lane(OP_LOAD_B32, 0, 16'h0c10, 0));
    end
    wait_idle();

    // case: an FP32 add in the request ahead holds every lane of the next request in every bank
    progress("FP32 add ahead of every lane in every bank");
    /* verilator unroll_disable */
    for (int turn = 0; turn < BANKS; turn++) begin
      request = unit_stride(OP_ATOMIC_FADD, 0, 16'h1400, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.data[32*i +: 32] = 32'h3f80_0000 | (random32() & 32'h807f_ffff);
      end
      send(request);
      request.op = (turn % 4 == 0) ? OP_LOAD_B32 : (turn % 4 == 1) ? OP_STORE_B32 :
                   (turn % 4 == 2) ? OP_ATOMIC_ADD | OP_RETURN_BIT : OP_ATOMIC_FADD | OP_RETURN_BIT;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h1400 + 4 * ((i + turn) % BANKS));
        request.data[32*i +: 32] = (turn % 4 == 3) ? 32'h3e00_0000 | (random32() & 32'h807f_ffff) : random32();
      end
      send(request);
    end
    read_back(16'h1400, 128);
    wait_idle();

    // the specification's FP32 table in every bank
    progress("FP32 table cases in every bank");
    table_memory[0] = 32'h3f80_0000;
    table_data[0] = 32'hbf80_0000;
    table_memory[1] = 32'h8000_0000;
    table_data[1] = 32'h8000_0000;
    table_memory[2] = 32'h0000_0000;
    table_data[2] = 32'h8000_0000;
    table_memory[3] = 32'h7f80_0000;
    table_data[3] = 32'hff80_0000;
    table_memory[4] = 32'h7f80_0000;
    table_data[4] = 32'h3f80_0000;
    table_memory[5] = 32'hffc0_0001;
    table_data[5] = 32'h3f80_0000;
    table_memory[6] = 32'h7f80_0001;
    table_data[6] = 32'h0000_0000;
    table_memory[7] = 32'h7f7f_ffff;
    table_data[7] = 32'h7f7f_ffff;
    table_memory[8] = 32'h0000_0001;
    table_data[8] = 32'h0000_0001;
    table_memory[9] = 32'h0080_0000;
    table_data[9] = 32'h8000_0001;
    table_memory[10] = 32'h3f80_0000;
    table_data[10] = 32'h3380_0000;
    table_memory[11] = 32'h3f80_0001;
    table_data[11] = 32'h3380_0000;
    table_sum[0] = 32'h0000_0000;
    table_sum[1] = 32'h8000_0000;
    table_sum[2] = 32'h0000_0000;
    table_sum[3] = 32'h7fc0_0000;
    table_sum[4] = 32'h7f80_0000;
    table_sum[5] = 32'h7fc0_0000;
    table_sum[6] = 32'h7fc0_0000;
    table_sum[7] = 32'h7f80_0000;
    table_sum[8] = 32'h0000_0002;
    table_sum[9] = 32'h007f_ffff;
    table_sum[10] = 32'h3f80_0000;
    table_sum[11] = 32'h3f80_0002;

    // hold the reference to the table first, since every FP32 result below is judged by it
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      if (fp32_add(table_memory[k], table_data[k]) !== table_sum[k]) begin
        fail($sformatf("FP32 reference gives %08h + %08h = %08h, the table %08h",
                       table_memory[k], table_data[k], fp32_add(table_memory[k], table_data[k]), table_sum[k]));
      end
    end

    /* verilator unroll_disable */
    for (int turn = 0; turn < 12; turn++) begin
      request = make_request(OP_STORE_B32, 0, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h2000 + 128 * turn + 4 * i);
        request.data[32*i +: 32] = table_memory[(i + turn) % 12];
      end
      send(request);
      request.op = OP_ATOMIC_FADD | OP_RETURN_BIT;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.data[32*i +: 32] = table_data[(i + turn) % 12];
      end
      request.expect_passes = 1;
      send(request);
      request.op = OP_LOAD_B32;
      send(request);
    end
    wait_idle();

    // operand classes lane by lane, moved across the banks
    progress("FP32 operand classes in every bank");
    /* verilator unroll_disable */
    for (int turn = 0; turn < 48; turn++) begin
      request = rotated(OP_STORE_B32, 0, 16'h2800 + 128 * (turn % 16), turn % GROUPS, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        pair = fp32_pair();
        request.data[32*i +: 32] = pair[63:32];
        first[i] = pair[31:0];
      end
      send(request);
      request.op = (turn % 2 == 0) ? OP_ATOMIC_FADD | OP_RETURN_BIT : OP_ATOMIC_FADD;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.data[32*i +: 32] = first[i];
      end
      request.expect_passes = 1;
      send(request);
      request.op = OP_LOAD_B32;
      send(request);
    end
    wait_idle();

    // random FP32 adds mixed with integer traffic on a small window
    progress("random FP32 and integer mix");
    /* verilator unroll_disable */
    for (int k = 0; k < 40; k++) begin
      case (random_below(4))
        0: request = clustered(OP_ATOMIC_FADD | OP_RETURN_BIT, 0, 1024, 1 + random_below(6));
        1: request = clustered(OP_ATOMIC_FADD, 0, 1024, 1 + random_below(6));
        2: request = clustered(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 1024, 1 + random_below(6));
        default: request = clustered(OP_LOAD_B32, 0, 1024, 1 + random_below(6));
      endcase
      send(request);
    end
    read_back(0, 1024);
    wait_idle();
  endtask

  task automatic run_subdword();
    request_t request;
    logic [OP_BITS-1:0] op;

    configure(0, 0, 32'h10000, 0);
    configure(1, 16'h3000, 16'h0100, 0);
    fill(0, 4096);
    fill(16'h3000, 256);
    wait_idle();

    // byte and halfword stores merge in lane order
    progress("byte and halfword stores");
    request = make_request(OP_STORE_B8, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h0100 + i);
      request.data[32*i +: 32] = random32();
    end
    request.expect_passes = 4;
    send(request);

    // let the byte stores' hazard on macro 0 expire before the halfword pass count
    wait_idle();
    request = make_request(OP_STORE_B16, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h0200 + 2 * i + (i % 2));
      request.data[32*i +: 32] = random32();
    end
    request.expect_passes = 2;
    send(request);

    // several lanes on the same byte: the highest lane's byte stays
    request = make_request(OP_STORE_B8, 0, 32'hf0f0_f0f0);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h0300 + (i % 4));
      request.data[32*i +: 32] = random32();
    end
    send(request);
    read_back(16'h0100, 768);
    wait_idle();

    // sign and zero extension
    progress("byte and halfword loads");
    request = make_request(OP_STORE_B32, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h0400 + 4 * i);
      request.data[32*i +: 32] = (i % 2 == 0) ? 32'h80ff_7f01 : 32'h7f80_01fe;
    end
    send(request);
    /* verilator unroll_disable */
    for (int code = 0; code < 4; code++) begin
      op = (code == 0) ? OP_LOAD_U8 : (code == 1) ? OP_LOAD_I8 : (code == 2) ? OP_LOAD_U16 : OP_LOAD_I16;
      request = make_request(op, 0, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h0400 + 4 * i + (i / 8));
      end
      request.expect_passes = 1;
      send(request);
    end
    wait_idle();

    // every lane's extraction in every partition, at each byte offset and with either sign
    progress("byte and halfword loads of every lane in every partition");
    /* verilator unroll_disable */
    for (int turn = 0; turn < 4 * GROUPS; turn++) begin
      request = rotated(OP_STORE_B32, 0, 16'h0800 + 128 * (turn % 16), turn % GROUPS, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        if ((i + turn / GROUPS) % 2 == 0) begin
          request.data[32*i +: 32] = request.data[32*i +: 32] | 32'h8080_8080;
        end else begin
          request.data[32*i +: 32] = request.data[32*i +: 32] & 32'h7f7f_7f7f;
        end
      end
      send(request);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = request.addr[ADDR_BITS*i +: ADDR_BITS] | ADDR_BITS'((i + turn / GROUPS) % 4);
      end
      /* verilator unroll_disable */
      for (int code = 0; code < 4; code++) begin
        request.op = (code == 0) ? OP_LOAD_U8 : (code == 1) ? OP_LOAD_I8 : (code == 2) ? OP_LOAD_U16 : OP_LOAD_I16;
        request.expect_passes = 1;
        send(request);
      end
    end
    wait_idle();

    // limit check with the access size
    progress("limit check by access size");
    /* verilator unroll_disable */
    for (int code = 0; code < 3; code++) begin
      op = (code == 0) ? OP_LOAD_U8 : (code == 1) ? OP_LOAD_U16 : OP_LOAD_B32;
      request = make_request(op, 1, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h00e0 + i);
      end
      send(request);
      request.op = (code == 0) ? OP_STORE_B8 : (code == 1) ? OP_STORE_B16 : OP_STORE_B32;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.data[32*i +: 32] = random32();
      end
      send(request);
    end
    read_back(16'h3000, 256);
    wait_idle();

    // case: sub-dword store at t, then each kind of access at t + 1
    progress("hazard rows of the sub-dword store");
    /* verilator unroll_disable */
    for (int follow = 0; follow < 7; follow++) begin
      send(single_lane(OP_STORE_B8, 0, 16'h0502, random32()));
      case (follow)
        0: request = single_lane(OP_STORE_B8, 0, 16'h0501, random32());
        1: request = single_lane(OP_LOAD_U8, 0, 16'h0502, 0);
        2: request = single_lane(OP_STORE_B32, 0, 16'h0500, random32());
        3: request = single_lane(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 16'h0500, 32'h0101_0101);
        4: request = single_lane(OP_STORE_B16, 0, 16'h0602, random32());
        5: request = single_lane(OP_ATOMIC_FADD | OP_RETURN_BIT, 0, 16'h0500, 32'h3f80_0000);
        default: request = single_lane(OP_LOAD_I16, 0, 16'h0582, 0);
      endcase
      send(request);
      send(single_lane(OP_LOAD_B32, 0, 16'h0500, 0));
    end
    send(single_lane(OP_ATOMIC_FADD, 0, 16'h0700, 32'h3f80_0000));
    send(single_lane(OP_STORE_B8, 0, 16'h0703, 32'h5a));
    send(single_lane(OP_STORE_B16, 0, 16'h0702, 32'h1234));
    send(single_lane(OP_LOAD_B32, 0, 16'h0700, 0));
    wait_idle();

    // random sub-dword traffic
    progress("random sub-dword mix");
    /* verilator unroll_disable */
    for (int k = 0; k < 60; k++) begin
      case (random_below(6))
        0: op = OP_STORE_B8;
        1: op = OP_STORE_B16;
        2: op = OP_LOAD_I8;
        3: op = OP_LOAD_U16;
        4: op = OP_LOAD_I16;
        default: op = OP_LOAD_U8;
      endcase
      send(clustered(op, 0, 512, 1 + random_below(8)));
    end
    read_back(0, 512);
    wait_idle();
  endtask

  task automatic run_permute();
    request_t request;
    logic [15:0] pattern;

    configure(0, 0, 32'h10000, 0);
    configure(5, 16'h1234, 0, 0);
    fill(0, 2048);
    wait_idle();

    // case: lane reversal, each lane takes source 31 - i
    progress("lane reversal permute");
    request = make_request(OP_PERMUTE, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'((31 - i) << 2) | (16'(random32()) & 16'hff83);
      request.data[32*i +: 32] = random32();
    end
    request.expect_passes = 1;
    send(request);

    // random sources and masks, inactive sources give zero
    progress("random permutes and swizzles");
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      request = make_request(OP_PERMUTE, 0, (k < 4) ? '1 : random32());
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(random32());
        request.data[32*i +: 32] = random32();
      end
      request.expect_passes = 1;
      send(request);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      pattern = 16'(random32());
      if (k == 0) pattern = 16'h7c1f;
      if (k == 1) pattern = 16'h0060;
      if (k == 2) pattern = 16'h001e;
      request = make_request(OP_SWIZZLE, 0, (k < 6) ? '1 : (random32() | 32'h1));
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(random32());
        request.data[32*i +: 32] = random32();
      end
      request.addr[ADDR_BITS-1:0] = pattern;
      request.expect_passes = 1;
      send(request);
    end
    wait_idle();

    // case: permute and swizzle on a slot whose limit is 0
    progress("permute and swizzle with a slot limit of 0");
    request = make_request(OP_PERMUTE, 5, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(random32());
      request.data[32*i +: 32] = random32();
    end
    request.expect_passes = 1;
    send(request);
    request.op = OP_SWIZZLE;
    request.addr[ADDR_BITS-1:0] = 16'h2b4e;
    send(request);
    wait_idle();

    // permutes skip the hazard rules and follow atomics at once
    progress("permutes between atomics");
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      send(single_lane(k % 2 == 0 ? OP_ATOMIC_ADD : OP_ATOMIC_FADD, 0, 16'h0008, 32'h1));
      request = make_request(k % 3 == 0 ? OP_SWIZZLE : OP_PERMUTE, 0, random32() | 32'h1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(random32());
        request.data[32*i +: 32] = random32();
      end
      request.back_to_back = 1;
      request.expect_passes = 1;
      send(request);
      send(single_lane(OP_LOAD_B32, 0, 16'h0008, 0));
    end

    // an empty permute still returns one transfer
    request = make_request(OP_PERMUTE, 0, '0);
    request.expect_passes = 1;
    send(request);

    // memory is unchanged
    read_back(0, 2048);
    wait_idle();
  endtask

  task automatic run_config();
    request_t request;
    logic [LANES*32-1:0] values;
    logic [OP_BITS-1:0] reserved [12];
    int config_tag;

    configure(0, 0, 32'h10000, 0);
    fill(0, 4096);
    fill(16'hff00, 256);
    wait_idle();

    // base plus offset wraps at 64 KB
    progress("base plus offset wrap");
    configure(2, 16'hff00, 16'h0300, 0);
    request = make_request(OP_LOAD_B32, 2, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h00c0 + 8 * i);
    end
    send(request);
    request.op = OP_STORE_B32;
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.data[32*i +: 32] = random32();
    end
    send(request);
    read_back(0, 256);
    read_back(16'hff00, 256);
    wait_idle();

    // limit boundaries for each size
    progress("limit boundaries");
    configure(3, 16'h0800, 16'h0040, 0);
    /* verilator unroll_disable */
    for (int code = 0; code < 4; code++) begin
      request = make_request(code == 0 ? OP_LOAD_U8 : code == 1 ? OP_LOAD_I16 : code == 2 ? OP_LOAD_B32 : OP_ATOMIC_ADD | OP_RETURN_BIT,
                             3, '1);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(16'h0030 + i);
        request.data[32*i +: 32] = 32'h1;
      end
      send(request);
    end

    // case: dropped lanes ride in the first transfer of a multi-pass request
    configure(3, 16'h0800, 16'h0200, 0, 3'b010);
    request = make_request(OP_LOAD_B32, 3, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = (i < 16) ? ADDR_BITS'(128 * (i % 4) + 4 * (i / 4)) : ADDR_BITS'(16'h0200 + 4 * i);
    end
    request.expect_passes = 4;
    send(request);
    request.op = OP_STORE_B32;
    send(request);

    // case: every lane dropped on a slot that was never configured
    request = unit_stride(OP_LOAD_B32, 9, 0, '1);
    request.expect_passes = 1;
    send(request);
    request = unit_stride(OP_STORE_B32, 9, 0, 32'h00ff_ff00);
    request.expect_passes = 1;
    send(request);

    // empty requests
    request = unit_stride(OP_LOAD_B32, 0, 0, '0);
    request.expect_passes = 1;
    send(request);
    request = unit_stride(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 0, '0);
    request.expect_passes = 1;
    send(request);
    wait_idle();

    // reserved codes touch nothing
    progress("reserved operation codes");
    reserved[0] = 6'h00;
    reserved[1] = 6'h06;
    reserved[2] = 6'h07;
    reserved[3] = 6'h0b;
    reserved[4] = 6'h1c;
    reserved[5] = 6'h1f;
    reserved[6] = 6'h20;
    reserved[7] = 6'h25;
    reserved[8] = 6'h2a;
    reserved[9] = 6'h2e;
    reserved[10] = 6'h3c;
    reserved[11] = 6'h3f;
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      request = unit_stride(reserved[k], 0, 128 * k, '1);
      request.expect_passes = 1;
      send(request);
    end
    read_back(0, 2048);
    wait_idle();

    // one field at a time
    progress("configuration fields one at a time");
    configure(4, 16'h0400, 0, 0, 3'b001);
    send(unit_stride(OP_LOAD_B32, 4, 0, '1));
    configure(4, 0, 16'h0080, 0, 3'b010);
    send(unit_stride(OP_LOAD_B32, 4, 0, '1));
    configure(4, 16'h0000, 16'hffff, 7, 3'b100);
    send(unit_stride(OP_LOAD_B32, 4, 64, '1));
    configure(4, 16'h0100, 32'h10000, 0, 3'b011);
    send(unit_stride(OP_LOAD_B32, 4, 0, '1));
    wait_idle();

    // case: configuration reaches only requests accepted after it, while the scan waits for credits
    progress("configuration against a busy scan");
    configure(6, 16'h0000, 32'h10000, 0);
    wait_idle();
    credit_hold = 1;
    /* verilator unroll_disable */
    for (int k = 0; k < CREDITS + 2; k++) begin
      send(unit_stride(OP_LOAD_B32, 6, 128 * k, '1));
    end
    configure(6, 16'h0200, 32'h10000, 0);
    config_tag = last_tag();
    accept_edge_of_tag.delete(config_tag);
    send(unit_stride(OP_LOAD_B32, 6, 0, '1));
    wait_cycles(60);
    if (accept_edge_of_tag.exists(config_tag)) begin
      progress("the configuration was accepted while the scan waited");
    end else begin
      progress("note: the configuration waited behind the starved request");
    end
    credit_hold = 0;
    wait_idle();

    // comparand transfers with partial masks
    progress("comparand transfers");
    send(single_lane(OP_STORE_B32, 0, 16'h0e00, 32'h0000_0005));
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      values[32*i +: 32] = 32'h5;
    end
    load_comparand('1, values);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      values[32*i +: 32] = 32'h9;
    end
    load_comparand(32'haaaa_aaaa, values);
    request = make_request(OP_ATOMIC_CMPSWAP | OP_RETURN_BIT, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = 16'h0e00;
      request.data[32*i +: 32] = (i % 2 == 0) ? 32'h9 : 32'h5;
    end
    request.expect_passes = 32;
    send(request);
    send(single_lane(OP_LOAD_B32, 0, 16'h0e00, 0));
    wait_idle();
  endtask

  task automatic run_barrier();
    request_t request;
    int slot_count [SLOTS];
    int start;
    int planned;
    int edge_number;
    int config_tag;

    configure(0, 0, 32'h10000, 0);
    fill(0, 2048);
    configure(1, 0, 0, 3);
    configure(2, 0, 0, 0);
    configure(3, 0, 0, 1);
    configure(4, 0, 0, 31);
    wait_idle();

    // release after the stated number of arrivals
    progress("arrivals up to the wave count");
    start = cycle + 4;
    /* verilator unroll_disable */
    for (int k = 0; k < 9; k++) begin
      schedule_arrival(start + 3 * k, 1);
    end
    wait_cycles(40);

    // case: wave count 0 ignores arrivals
    progress("wave count 0");
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      schedule_arrival(cycle + 2 + k, 2);
    end
    wait_cycles(30);

    // wave count 1 releases on consecutive cycles
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      schedule_arrival(cycle + 2 + k, 3);
    end
    wait_cycles(20);

    // wave count 31
    /* verilator unroll_disable */
    for (int k = 0; k < 62; k++) begin
      schedule_arrival(cycle + 2 + k, 4);
    end
    wait_cycles(80);

    // case: configuration against arrivals at the same and neighbouring edges
    progress("configuration against arrivals at nearby edges");
    /* verilator unroll_disable */
    for (int offset = -2; offset <= 2; offset++) begin
      configure(5, 0, 0, 2);
      wait_idle();
      schedule_arrival(cycle + 2, 5);
      wait_cycles(6);
      planned = cycle + 4;
      request = config_request(5, 0, 0, 1, 3'b100);
      request.not_before = planned;
      send(request);
      schedule_arrival(planned + offset, 5);
      wait_idle();
      wait_cycles(6);
      edge_number = accept_edge_of_tag[last_tag()];
      if (edge_number != planned) begin
        fail($sformatf("case setup: configuration accepted at %0d, planned at %0d", edge_number, planned));
      end
    end

    // a new wave count clears arrivals already counted
    progress("wave count lowered below counted arrivals");
    configure(6, 0, 0, 5);
    wait_idle();
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      schedule_arrival(cycle + 2 + k, 6);
    end
    wait_cycles(8);
    configure(6, 0, 0, 2);
    wait_idle();
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      schedule_arrival(cycle + 2 + 2 * k, 6);
    end
    wait_cycles(12);

    // case: new wave count against arrivals while a load waits in the scan for credits
    progress("wave count written while a load waits for credits");
    configure(7, 0, 0, 4);
    wait_idle();
    schedule_arrival(cycle + 2, 7);
    credit_hold = 1;
    /* verilator unroll_disable */
    for (int k = 0; k < CREDITS + 1; k++) begin
      send(unit_stride(OP_LOAD_B32, 0, 128 * k, '1));
    end
    wait_cycles(30);
    configure(7, 0, 0, 2);
    config_tag = last_tag();
    accept_edge_of_tag.delete(config_tag);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      schedule_arrival(cycle + 4 + 3 * k, 7);
    end
    wait_cycles(30);
    if (!accept_edge_of_tag.exists(config_tag)) begin
      progress("note: the wave count waited behind the starved load");
    end
    credit_hold = 0;
    wait_idle();

    // every slot with a wave count and its complement: a clear by a new wave count, then two releases
    progress("wave counts, clears and releases on every slot");
    /* verilator unroll_disable */
    for (int pattern = 0; pattern < 2; pattern++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++) begin
        slot_count[s] = ((s + pattern) % 2 == 0) ? 21 : 10;
        configure(s, 0, 0, slot_count[s], 3'b100);
      end
      wait_idle();
      /* verilator unroll_disable */
      for (int round = 0; round < 3; round++) begin
        start = cycle + 4;
        /* verilator unroll_disable */
        for (int k = 0; k < 21; k++) begin
          /* verilator unroll_disable */
          for (int s = 0; s < SLOTS; s++) begin
            if (k < slot_count[s] - (round == 0 ? 1 : 0)) begin
              schedule_arrival(start, s);
            end
          end
        end
        while (arrival_at.size() != 0) begin
          wait_cycles(1);
        end
        wait_cycles(4);

        // stop the first round one short, and clear it with the same wave count
        if (round == 0) begin
          /* verilator unroll_disable */
          for (int s = 0; s < SLOTS; s++) begin
            configure(s, 0, 0, slot_count[s], 3'b100);
          end
          wait_idle();
        end
      end
    end
    progress($sformatf("%0d releases seen", releases_seen));

    // random arrivals and wave counts over all slots
    progress("random arrivals and wave counts");
    /* verilator unroll_disable */
    for (int k = 0; k < 120; k++) begin
      if (random_below(12) == 0) begin
        configure(random_below(SLOTS), 0, 32'h10000, random_below(6));
      end
      if (random_below(3) != 0) begin
        schedule_arrival(cycle + 2, random_below(SLOTS));
      end
      if (random_below(6) == 0) begin
        send(scattered(OP_LOAD_B32, 0, 16, '1));
      end
      wait_cycles(1);
    end
    wait_idle();
    wait_cycles(10);
    progress($sformatf("%0d releases seen", releases_seen));
  endtask

  task automatic run_credits();
    request_t request;
    logic [LANES*32-1:0] values;

    configure(0, 0, 32'h10000, 0);
    fill(0, 4096);
    wait_idle();

    // starvation: 16 transfers, then nothing until a credit comes back
    progress("credit starvation");
    credit_audit("after reset");

    // credits in bursts after a delay
    progress("credits returned in bursts");
    set_receiver(6, 8, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 60; k++) begin
      send(clustered(random_below(2) != 0 ? OP_LOAD_B32 : OP_STORE_B32, 0, 4096, 1 + random_below(4)));
    end
    wait_idle();
    set_receiver(25, 16, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 30; k++) begin
      send(scattered(OP_LOAD_B32, 0, 32, '1));
    end
    wait_idle();
    set_receiver(0, 1, 70);
    /* verilator unroll_disable */
    for (int k = 0; k < 40; k++) begin
      send(clustered(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 4096, 1 + random_below(4)));
    end
    wait_idle();
    set_receiver(0, 1, 0);
    credit_audit("after bursts");

    // case: comparand passes spend no credit
    progress("24 comparand and compare-swap sequences");
    set_receiver(3, 2, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 24; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        values[32*i +: 32] = random32();
      end
      load_comparand('1, values);
      request = single_lane(OP_ATOMIC_CMPSWAP | OP_RETURN_BIT, 0, 16'h0044, 32'(k));
      send(request);
    end
    wait_idle();
    set_receiver(0, 1, 0);
    credit_audit("after comparand transfers");

    // ret_credit held high through a reset is ignored
    progress("ret_credit high during reset");
    credit_in_reset = 1;
    apply_reset(RESET_LENGTH);
    credit_in_reset = 0;
    configure(0, 0, 32'h10000, 0);
    wait_idle();
    credit_audit("after a reset with ret_credit high");
    read_back(0, 4096);
    wait_idle();
  endtask

  task automatic run_reset();
    request_t request;
    int accepted_before;
    int first_tag;

    configure(0, 0, 32'h10000, 0);
    configure(2, 0, 0, 4);
    fill(0, 4096);
    wait_idle();

    // reset alone, at the minimum length, while idle
    progress("reset while idle");
    schedule_arrival(cycle + 3, 2);
    schedule_arrival(cycle + 4, 2);
    wait_cycles(6);
    apply_reset(RESET_LENGTH);
    send(unit_stride(OP_LOAD_B32, 0, 0, '1));
    wait_idle();
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      schedule_arrival(cycle + 2 + k, 2);
    end
    wait_cycles(10);
    configure(0, 0, 32'h10000, 0);
    read_back(0, 4096);
    wait_idle();
    credit_audit("after an idle reset");

    // case: a request offered at the first reset edge, while req_ready is still high
    progress("request at the first reset edge");
    configure(0, 0, 32'h10000, 0);
    wait_idle();
    @(negedge clk);
    request = unit_stride(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 0, '1);
    request.not_before = cycle + 2;
    send(request);
    discard_tag = last_tag();
    discard_seen = 0;
    @(negedge clk);
    rst_n = 0;

    // Withdraw the request after that edge, so that it is not offered again once the reset ends
    @(negedge clk);
    request_queue.delete();
    repeat (RESET_LENGTH - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    if (!discard_seen) begin
      fail($sformatf("request tag %02h was not met by req_ready high at the first reset edge", discard_tag));
    end else begin
      progress($sformatf("tag %02h offered with req_ready high at the first reset edge", discard_tag));
    end
    configure(0, 0, 32'h10000, 0);
    read_back(0, 4096);
    wait_idle();
    credit_audit("after a request at the first reset edge");
    discard_tag = -1;

    // reset in mid-traffic, with credits held and arrivals counted
    progress("reset in mid-traffic");
    configure(2, 0, 0, 3);
    wait_idle();
    schedule_arrival(cycle + 2, 2);
    schedule_arrival(cycle + 3, 2);
    set_receiver(5, 4, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 40; k++) begin
      case (k % 4)
        0: send(clustered(OP_STORE_B32, 0, 4096, 4));
        1: send(clustered(OP_ATOMIC_ADD | OP_RETURN_BIT, 0, 4096, 3));
        2: send(clustered(OP_ATOMIC_FADD, 0, 4096, 2));
        default: send(clustered(OP_LOAD_B32, 0, 4096, 4));
      endcase
    end
    wait_cycles(30);
    accepted_before = expected_queue.size();
    request_queue.delete();

    // case: the receiver is reset with the LDS and returns no credit for old transfers
    apply_reset(RESET_LENGTH);
    progress($sformatf("reset with %0d requests outstanding", accepted_before));
    set_receiver(0, 1, 0);
    schedule_arrival(cycle + 2, 2);
    schedule_arrival(cycle + 3, 2);
    configure(0, 0, 32'h10000, 0);
    read_back(0, 4096);
    wait_idle();
    credit_audit("after a reset in mid-traffic");

    // access in the first cycle after reset: queued while rst_n is low
    progress("access in the first cycle after reset");
    fork
      apply_reset(RESET_LENGTH);
    join_none
    wait_cycles(4);
    request = make_request(OP_PERMUTE, 0, '1);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      request.addr[ADDR_BITS*i +: ADDR_BITS] = ADDR_BITS'(random32());
      request.data[32*i +: 32] = random32();
    end
    request.expect_passes = 1;
    send(request);
    first_tag = last_tag();
    send(unit_stride(OP_LOAD_B32, 0, 0, '1));
    configure(0, 0, 32'h10000, 0);
    send(unit_stride(OP_LOAD_B32, 0, 0, '1));
    wait_cycles(20);
    wait_idle();
    if (!accept_edge_of_tag.exists(first_tag) || accept_edge_of_tag[first_tag] > reset_end_edge + 2) begin
      fail($sformatf("first request after reset accepted at %0d, expected by %0d",
                     accept_edge_of_tag.exists(first_tag) ? accept_edge_of_tag[first_tag] : -1, reset_end_edge + 2));
    end

    // a configuration as the very first access, then arrivals against it
    fork
      apply_reset(RESET_LENGTH);
    join_none
    wait_cycles(4);
    configure(0, 0, 32'h10000, 1);
    send(unit_stride(OP_LOAD_B32, 0, 384, '1));
    wait_idle();
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      schedule_arrival(cycle + 2 + k, 0);
    end
    wait_cycles(8);
    if (releases_seen == 0) begin
      fail("no release seen after the first-access configuration");
    end
    configure(0, 0, 32'h10000, 0);
    wait_idle();

    // reset while the receiver holds every credit
    progress("reset with every credit held");
    credit_hold = 1;
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++) begin
      send(unit_stride(OP_STORE_B32, 0, 128 * k, '1));
    end
    wait_cycles(50);
    request_queue.delete();
    apply_reset(RESET_LENGTH);
    credit_hold = 0;
    configure(0, 0, 32'h10000, 0);
    wait_idle();
    credit_audit("after a reset with credits held");

    // longer reset and a reset right after another
    progress("longer and repeated resets");
    apply_reset(3 * RESET_LENGTH);
    apply_reset(RESET_LENGTH);
    configure(0, 0, 32'h10000, 0);
    fill(0, 1024);
    read_back(0, 4096);
    wait_idle();

    // case: every slot as reset leaves it, with one field written at a time
    progress("slot table after reset, one field at a time");
    /* verilator unroll_disable */
    for (int s = 0; s < SLOTS; s++) begin
      schedule_arrival(cycle + 2 + s, s);
    end
    wait_cycles(SLOTS + 6);
    /* verilator unroll_disable */
    for (int s = 0; s < SLOTS; s++) begin
      configure(s, 16'hffff, 32'h10000, 0, 3'b010);
      send(unit_stride(OP_LOAD_B32, s, 128 * s, '1));
    end
    wait_idle();
    apply_reset(RESET_LENGTH);
    /* verilator unroll_disable */
    for (int s = 0; s < SLOTS; s++) begin
      configure(s, 128 * s, 32'h10000, 31, 3'b001);
      send(unit_stride(OP_LOAD_B32, s, 0, '1));
    end
    wait_idle();
  endtask

  // Random mixed traffic against the scoreboard
  task automatic random_traffic(int count);
    request_t request;
    logic [OP_BITS-1:0] op;
    logic [LANES*32-1:0] values;
    int choice;

    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      if (k % 25 == 0) begin
        set_receiver(random_below(3) == 0 ? random_below(20) : 0, 1 + random_below(4), random_below(3) == 0 ? 50 : 0);
      end
      choice = random_below(100);
      if (choice < 20) begin
        op = OP_LOAD_B32;
      end else if (choice < 28) begin
        op = OP_LOAD_U8 + OP_BITS'(random_below(4));
      end else if (choice < 40) begin
        op = OP_STORE_B32;
      end else if (choice < 46) begin
        op = random_below(2) != 0 ? OP_STORE_B8 : OP_STORE_B16;
      end else if (choice < 66) begin
        op = OP_BITS'(int'(OP_ATOMIC_ADD) + random_below(11)) | (random_below(2) != 0 ? OP_RETURN_BIT : '0);
      end else if (choice < 76) begin
        op = OP_ATOMIC_FADD | (random_below(2) != 0 ? OP_RETURN_BIT : '0);
      end else if (choice < 82) begin
        op = random_below(2) != 0 ? OP_PERMUTE : OP_SWIZZLE;
      end else if (choice < 86) begin
        op = OP_COMPARAND;
      end else if (choice < 89) begin
        op = OP_CONFIG;
      end else if (choice < 91) begin
        op = 6'h2c;
      end else begin
        op = OP_LOAD_B32;
      end

      if (op == OP_CONFIG) begin
        configure(1 + random_below(3), random_below(4096), random_below(3) == 0 ? random_below(4096) : 32'h10000,
                  random_below(5), 3'(1 + random_below(7)));
      end else if (op == OP_COMPARAND) begin
        /* verilator unroll_disable */
        for (int i = 0; i < LANES; i++) begin
          values[32*i +: 32] = random_below(2) != 0 ? 32'(random_below(4)) : random32();
        end
        load_comparand(random32(), values);
      end else begin
        if (random_below(3) == 0) begin
          request = scattered(op, random_below(4), 32, random_below(4) == 0 ? random32() : '1);
        end else begin
          request = clustered(op, random_below(4), 4096, 1 + random_below(8));
        end
        if ((op & ~OP_RETURN_BIT) == OP_ATOMIC_FADD) begin
          /* verilator unroll_disable */
          for (int i = 0; i < LANES; i++) begin
            request.data[32*i +: 32] = (random32() & 32'h83ff_ffff) | 32'h3c00_0000;
          end
        end
        send(request);
      end
      if (random_below(4) == 0) begin
        schedule_arrival(cycle + 2 + random_below(4), random_below(4));
      end
      if (random_below(8) == 0) begin
        wait_cycles(random_below(12));
      end
      if (request_queue.size() > 8) begin
        wait_cycles(request_queue.size());
      end
    end
    wait_idle();
  endtask

  task automatic random_setup();
    configure(0, 0, 32'h10000, 0);
    /* verilator unroll_disable */
    for (int s = 1; s < 4; s++) begin
      configure(s, random_below(4096), random_below(2) != 0 ? 32'h10000 : 1024 + random_below(4096), 2 + random_below(3));
    end
    fill(0, 8192);
    wait_idle();
  endtask

  task automatic run_random();
    random_setup();
    progress("random mixed traffic");
    random_traffic(400);
    read_back(0, 8192);
    wait_idle();
  endtask

  task automatic run_reset_random();
    random_setup();
    progress("random traffic from a random start state");
    random_traffic(120);
    progress("reset in the middle of random traffic");
    set_receiver(4, 3, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++) begin
      send(clustered(k % 2 == 0 ? OP_ATOMIC_ADD | OP_RETURN_BIT : OP_STORE_B16, random_below(4), 4096, 3));
    end
    wait_cycles(25);
    request_queue.delete();
    apply_reset(RESET_LENGTH);
    set_receiver(0, 1, 0);
    random_setup();
    random_traffic(100);
    read_back(0, 8192);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  // Give every bench variable a value, since gate runs start them random
  task automatic initialize();
    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    req_valid = 0;
    req_op = '0;
    req_slot = '0;
    req_tag = '0;
    req_mask = '0;
    req_addr = '0;
    req_data = '0;
    ret_credit = 0;
    bar_arrive_valid = 0;
    bar_arrive_slot = '0;
    cycle = 0;
    errors = 0;
    max_cycles = 40000;
    idle_cycles = 0;
    next_tag = 0;
    requests_accepted = 0;
    request_queue.delete();
    accept_edge_of_tag.delete();
    arrival_at.delete();
    receiver_arrivals.delete();
    credit_next = 0;
    credit_hold = 0;
    credit_delay = 0;
    credit_burst = 1;
    credit_burst_left = 0;
    credit_skip_percent = 0;
    credit_in_reset = 0;
    transfers_received = 0;
    credits_returned = 0;
    last_credit_edge = -100;
    reset_edges = 0;
    reset_end_edge = -100;
    ready_seen = 1;
    checks_enabled = 0;
    discarded_offers = 0;
    discard_tag = -1;
    discard_seen = 0;
    /* verilator unroll_disable */
    for (int a = 0; a < 65536; a++) begin
      memory_image[a] = '0;
      memory_known[a] = 0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      comparand[i] = '0;
      comparand_known[i] = 0;
    end
    expected_queue.delete();
    last_comparand_edge = -100;
    previous_last_edge = -100;
    config_pending = 0;
    config_slot = 0;
    config_waves = '0;
    arrival_pending = 0;
    arrival_slot = 0;
    release_expected.delete();
    releases_seen = 0;
    /* verilator unroll_disable */
    for (int h = 0; h < 2; h++) begin
      history_edge[h] = -100;
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++) begin
        history_access[h][b] = ACCESS_NONE;
        history_dword[h][b] = '0;
      end
    end
    flush_model();
    stream_begin();
    total_stream_bytes = 0.0;
    total_stream_cycles = 0.0;
    latency_max = 0;
    latency_samples = 0;
  endtask

  initial begin
    initialize();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.990;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    half_period = period_ns / 2.0;
    fork
      forever #(half_period) clk = ~clk;
    join_none

    progress($sformatf("clock period %0.3f ns, seed %0d", period_ns, seed));
    apply_reset(RESET_LENGTH);

    case (test_name)
      "workload": run_workload();
      "conflicts": run_conflicts();
      "atomics": run_atomics();
      "fp_add": run_fp_add();
      "subdword": run_subdword();
      "permute": run_permute();
      "config": run_config();
      "barrier": run_barrier();
      "credits": run_credits();
      "reset": run_reset();
      "random": run_random();
      "reset_random": run_reset_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain and report
    wait_idle();
    wait_cycles(20);
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d requests never returned", expected_queue.size()));
    end
    progress($sformatf("%0d requests, %0d discarded at a first reset edge, %0d transfers, %0d cycles", requests_accepted,
                       discarded_offers, transfers_received, cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
