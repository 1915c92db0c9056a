// Request input stage

module lds_input_stage
  import lds_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pin_rst_n,
  input  logic                         scan_en,

  // request port
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [OP_BITS-1:0]           req_op,
  input  logic [SLOT_BITS-1:0]         req_slot,
  input  logic [TAG_BITS-1:0]          req_tag,
  input  logic [LANES-1:0]             req_mask,
  input  logic [LANES*ADDR_BITS-1:0]   req_addr,
  input  logic [LANES*32-1:0]          req_data,

  // credit and barrier pins
  input  logic                         ret_credit,
  input  logic                         bar_arrive_valid,
  input  logic [SLOT_BITS-1:0]         bar_arrive_slot,
  output logic                         credit_return,
  output logic                         arrive_valid,
  output logic [SLOT_BITS-1:0]         arrive_slot,

  // wave count of a configuration, one edge after acceptance
  output logic                         config_valid,
  output logic [SLOT_BITS-1:0]         config_slot,
  output logic [WAVE_BITS-1:0]         config_waves,

  // base and limit of a configuration at the head
  output logic                         table_write_valid,
  output logic [SLOT_BITS-1:0]         table_write_slot,
  output logic                         table_write_base,
  output logic                         table_write_limit,
  output logic [ADDR_BITS-1:0]         table_base,
  output logic [LIMIT_BITS-1:0]        table_limit,

  // slot table entry of the pin register's slot
  output logic [SLOT_READ_COPIES-1:0][SLOT_BITS-1:0] read_slot,
  input  logic [ADDR_BITS-1:0]         pin_base,
  input  logic [LIMIT_BITS-1:0]        pin_limit,

  // head of the buffer towards decode
  output logic                         in_valid,
  input  logic                         in_ready,
  output logic [OP_BITS-1:0]           in_op,
  output logic [TAG_BITS-1:0]          in_tag,
  output logic [ADDR_BITS-1:0]         in_base,
  output logic [LIMIT_BITS-1:0]        in_limit,
  output logic [LANES-1:0]             in_mask,
  output logic [LANES*ADDR_BITS-1:0]   in_addr,
  output logic [LANES*32-1:0]          in_data
);

  localparam int LANES_PER_SELECT = 2;
  localparam int SELECT_COPIES = LANES / LANES_PER_SELECT;

  logic                       ready;
  logic                       control_from_hold;
  logic [SELECT_COPIES-1:0]   lanes_from_hold;
  logic                       accept;
  logic                       pin_fresh;
  logic                       pin_valid;
  logic                       hold_valid;
  logic                       pin_valid_next;
  logic                       hold_valid_next;
  logic                       head_config;
  logic                       consume;
  logic                       pin_clock;
  logic                       hold_clock;
  logic [SLOT_BITS-1:0]       head_slot;

  logic [OP_BITS-1:0]         pin_op;
  logic [SLOT_BITS-1:0]       pin_slot;
  logic [TAG_BITS-1:0]        pin_tag;
  logic [LANES-1:0]           pin_mask;
  logic [LANES*ADDR_BITS-1:0] pin_addr;
  logic [LANES*32-1:0]        pin_data;

  logic [OP_BITS-1:0]         hold_op;
  logic [SLOT_BITS-1:0]       hold_slot;
  logic [TAG_BITS-1:0]        hold_tag;
  logic [LANES-1:0]           hold_mask;
  logic [LANES*ADDR_BITS-1:0] hold_addr;
  logic [LANES*32-1:0]        hold_data;
  logic [ADDR_BITS-1:0]       hold_base;
  logic [LIMIT_BITS-1:0]      hold_limit;

  // Take no transfer at an edge where the reset pin is low. req_ready stays a
  // plain register output, because a path from rst_n to req_ready could not
  // meet both setup and hold within the port budgets at 5% OCV, and it may
  // still be high at the first such edge.
  assign req_ready = ready;
  assign accept = req_valid & ready & pin_rst_n;

  // capture an accepted transfer at the pins
  lds_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (pin_clock)
  );

  // Capture the slot once more for each group of table fields, so that no
  // copy drives more than about 130 of the read's mux inputs. The byte
  // position of the base starts the decode's critical path.
  always_ff @(posedge pin_clock) begin
    pin_op <= req_op;
    pin_slot <= req_slot;
    read_slot <= {SLOT_READ_COPIES{req_slot}};
    pin_tag <= req_tag;
    pin_mask <= req_mask;
    pin_addr <= req_addr;
    pin_data <= req_data;
  end

  // Move a stalled head aside when the next transfer arrives, with its slot
  // table entry. Only a configuration at the head writes the table, and it
  // retires at once and never moves aside, so the entry read here stays
  // valid while the transfer waits.
  lds_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (accept & pin_valid & ~hold_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_op <= pin_op;
    hold_slot <= pin_slot;
    hold_tag <= pin_tag;
    hold_mask <= pin_mask;
    hold_addr <= pin_addr;
    hold_data <= pin_data;
    hold_base <= pin_base;
    hold_limit <= pin_limit;
  end

  // Copy the head select once per lane pair and once for the control fields.
  // A single register would need a deep buffer tree to reach about 1,600 mux
  // inputs in the decode cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_from_hold <= 1'b0;
      lanes_from_hold <= '0;
    end else begin
      control_from_hold <= hold_valid_next;
      lanes_from_hold <= {SELECT_COPIES{hold_valid_next}};
    end
  end

  // select the head, older entry first
  assign in_op = control_from_hold ? hold_op : pin_op;
  assign head_slot = control_from_hold ? hold_slot : pin_slot;
  assign in_tag = control_from_hold ? hold_tag : pin_tag;
  assign in_mask = control_from_hold ? hold_mask : pin_mask;
  assign in_base = control_from_hold ? hold_base : pin_base;
  assign in_limit = control_from_hold ? hold_limit : pin_limit;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_select
    logic from_hold;
    assign from_hold = lanes_from_hold[lane / LANES_PER_SELECT];
    assign in_addr[ADDR_BITS*lane +: ADDR_BITS] = from_hold ? hold_addr[ADDR_BITS*lane +: ADDR_BITS]
                                                            : pin_addr[ADDR_BITS*lane +: ADDR_BITS];
    assign in_data[32*lane +: 32] = from_hold ? hold_data[32*lane +: 32] : pin_data[32*lane +: 32];
  end

  // retire a configuration at the head without decode
  assign head_config = (in_op == OP_CONFIG);
  assign in_valid = pin_valid & ~head_config;
  assign consume = pin_valid & (head_config | in_ready);

  assign table_write_valid = pin_valid & head_config;
  assign table_write_slot = head_slot;
  assign table_write_base = in_mask[0];
  assign table_write_limit = in_mask[1];
  assign table_base = in_data[ADDR_BITS-1:0];
  assign table_limit = in_data[32 +: LIMIT_BITS];

  // Hold is valid only while pin is valid too, so pin_valid is the head's
  // valid bit and ready falls once both entries are in use.
  always_comb begin
    if (hold_valid) begin
      hold_valid_next = ~consume;
      pin_valid_next = 1'b1;
    end else begin
      hold_valid_next = accept & pin_valid & ~consume;
      pin_valid_next = accept | (pin_valid & ~consume);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pin_fresh <= 1'b0;
      pin_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      ready <= pin_rst_n & ~hold_valid_next;
      pin_fresh <= accept;
      pin_valid <= pin_valid_next;
      hold_valid <= hold_valid_next;
    end
  end

  // pass the wave count on at edge 1, whatever the buffer holds
  assign config_valid = pin_fresh & (pin_op == OP_CONFIG) & pin_mask[2];
  assign config_slot = pin_slot;
  assign config_waves = pin_data[64 +: WAVE_BITS];

  // capture the credit and barrier pins
  always_ff @(posedge clk) begin
    credit_return <= ret_credit;
    arrive_valid <= bar_arrive_valid;
    arrive_slot <= bar_arrive_slot;
  end

endmodule
