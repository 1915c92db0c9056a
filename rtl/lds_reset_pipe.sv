// Reset pipeline

module lds_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic group_rst_n
);

  logic pin_rst_n;
  logic group_stage_rst_n;

  // capture the pin at the west edge
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  assign core_rst_n = pin_rst_n;

  // carry it to the partitions over two stages
  always_ff @(posedge clk) begin
    group_stage_rst_n <= pin_rst_n;
    group_rst_n <= group_stage_rst_n;
  end

endmodule
