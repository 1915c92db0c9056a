// Workgroup slot table

module lds_slot_table
  import lds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // write port
  input  logic                  write_valid,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic                  write_base,
  input  logic                  write_limit,
  input  logic [ADDR_BITS-1:0]  base_value,
  input  logic [LIMIT_BITS-1:0] limit_value,

  // read port for the pin register's slot, one copy for each field group
  input  logic [SLOT_READ_COPIES-1:0][SLOT_BITS-1:0] read_slot,
  output logic [ADDR_BITS-1:0]  pin_base,
  output logic [LIMIT_BITS-1:0] pin_limit
);

  logic [SLOTS-1:0][ADDR_BITS-1:0]  base_table;
  logic [SLOTS-1:0][LIMIT_BITS-1:0] limit_table;

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic                  select;
    logic                  base_clock;
    logic                  limit_clock;
    logic [ADDR_BITS-1:0]  base;
    logic [LIMIT_BITS-1:0] limit;

    assign select = write_valid & (write_slot == SLOT_BITS'(s));

    // gate each field, opened by reset as well as by a write
    lds_clock_gate u_base_gate (
      .clk       (clk),
      .enable    (~rst_n | (select & write_base)),
      .scan_en   (scan_en),
      .gated_clk (base_clock)
    );

    lds_clock_gate u_limit_gate (
      .clk       (clk),
      .enable    (~rst_n | (select & write_limit)),
      .scan_en   (scan_en),
      .gated_clk (limit_clock)
    );

    always_ff @(posedge base_clock) begin
      if (!rst_n) begin
        base <= '0;
      end else begin
        base <= base_value;
      end
    end

    always_ff @(posedge limit_clock) begin
      if (!rst_n) begin
        limit <= '0;
      end else begin
        limit <= limit_value;
      end
    end

    assign base_table[s] = base;
    assign limit_table[s] = limit;
  end

  // look up the entry
  assign pin_base[1:0] = base_table[read_slot[0]][1:0];
  assign pin_base[7:2] = base_table[read_slot[1]][7:2];
  assign pin_base[ADDR_BITS-1:8] = base_table[read_slot[2]][ADDR_BITS-1:8];
  assign pin_limit[8:0] = limit_table[read_slot[3]][8:0];
  assign pin_limit[LIMIT_BITS-1:9] = limit_table[read_slot[4]][LIMIT_BITS-1:9];

endmodule
