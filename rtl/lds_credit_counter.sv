// Return credit counter

module lds_credit_counter
  import lds_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic credit_take,
  input  logic credit_return,
  output logic credit_available
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  // take one per return pass, add one per returned credit
  always_comb begin
    count_next = count;
    if (credit_take && !credit_return) begin
      count_next = count - 1'b1;
    end else if (credit_return && !credit_take) begin
      count_next = count + 1'b1;
    end
  end

  // refill during reset and drop any credit seen then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_BITS'(CREDITS);
      credit_available <= 1'b0;
    end else begin
      count <= count_next;
      credit_available <= (count_next != '0);
    end
  end

endmodule
