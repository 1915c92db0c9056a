// Workgroup barrier

module lds_barrier
  import lds_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // wave count write from a configuration
  input  logic                 config_valid,
  input  logic [SLOT_BITS-1:0] config_slot,
  input  logic [WAVE_BITS-1:0] config_waves,

  // arrival from the pin registers
  input  logic                 arrive_valid,
  input  logic [SLOT_BITS-1:0] arrive_slot,

  output logic [SLOTS-1:0]     bar_release
);

  logic [WAVE_BITS-1:0] waves    [SLOTS];
  logic [WAVE_BITS-1:0] arrivals [SLOTS];
  logic [SLOTS-1:0]     release_stage;

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic                 configure;
    logic                 arrive;
    logic [WAVE_BITS-1:0] waves_now;
    logic [WAVE_BITS-1:0] arrivals_now;
    logic [WAVE_BITS-1:0] arrivals_plus;
    logic                 complete;

    assign configure = config_valid & (config_slot == SLOT_BITS'(s));
    assign arrive = arrive_valid & (arrive_slot == SLOT_BITS'(s));

    // apply a configuration at this edge before the arrival
    assign waves_now = configure ? config_waves : waves[s];
    assign arrivals_now = configure ? '0 : arrivals[s];
    assign arrivals_plus = arrivals_now + 1'b1;

    // a wave count of zero ignores arrivals
    assign complete = arrive & (waves_now != '0) & (arrivals_plus == waves_now);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waves[s] <= '0;
        arrivals[s] <= '0;
        release_stage[s] <= 1'b0;
      end else begin
        waves[s] <= waves_now;
        release_stage[s] <= complete;
        if (complete) begin
          arrivals[s] <= '0;
        end else if (arrive && waves_now != '0) begin
          arrivals[s] <= arrivals_plus;
        end else begin
          arrivals[s] <= arrivals_now;
        end
      end
    end
  end

  // drive the release pins from their own register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_release <= '0;
    end else begin
      bar_release <= release_stage;
    end
  end

endmodule
