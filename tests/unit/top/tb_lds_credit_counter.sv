// Credit counter unit test

module tb_lds_credit_counter;
  import lds_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic credit_take = 1'b0;
  logic credit_return = 1'b0;
  logic credit_available;

  lds_credit_counter dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .credit_take      (credit_take),
    .credit_return    (credit_return),
    .credit_available (credit_available)
  );

  always #5 clk = ~clk;

  int model_count;
  logic model_available;
  int checks;
  int errors;

  // compare before each edge, then step the model
  always @(posedge clk) begin
    checks++;
    if (credit_available !== model_available) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH t=%0t credit_available=%b expected=%b count=%0d", $time, credit_available,
                 model_available, model_count);
      end
    end
    if (!rst_n) begin
      model_count = CREDITS;
      model_available = 1'b0;
    end else begin
      if (credit_take && !model_available) begin
        errors++;
        $display("BENCH ERROR t=%0t took a credit while none was available", $time);
      end
      model_count = model_count - int'(credit_take) + int'(credit_return);
      model_available = (model_count > 0);
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // take on every cycle that shows a credit, as the scan does
  task automatic drain(input int count, output int taken);
    taken = 0;
    credit_return = 1'b0;
    repeat (count) begin
      credit_take = credit_available;
      if (credit_available) begin
        taken++;
      end
      @(negedge clk);
    end
    credit_take = 1'b0;
  endtask

  initial begin
    int taken;
    int unused_seed;
    unused_seed = $urandom(32'h7a11_0002);
    checks = 0;
    errors = 0;
    model_count = CREDITS;
    model_available = 1'bx;

    // returns during reset are dropped
    $display("reset with ret_credit held high");
    @(negedge clk);
    model_available = 1'b0;
    credit_return = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    credit_return = 1'b0;
    cycles(2);

    // exactly sixteen credits after reset
    $display("drain after reset");
    drain(40, taken);
    if (taken != CREDITS) begin
      errors++;
      $display("MISMATCH took %0d credits after reset, expected %0d", taken, CREDITS);
    end

    // one back per returned credit
    $display("return three and drain");
    credit_return = 1'b1;
    cycles(3);
    credit_return = 1'b0;
    cycles(1);
    drain(10, taken);
    if (taken != 3) begin
      errors++;
      $display("MISMATCH took %0d credits after three returns", taken);
    end

    // take and return at one edge
    $display("take and return together");
    credit_return = 1'b1;
    cycles(1);
    repeat (20) begin
      credit_take = credit_available;
      @(negedge clk);
    end
    credit_take = 1'b0;
    credit_return = 1'b0;
    cycles(2);

    // random traffic with at most sixteen credits out
    $display("random traffic");
    repeat (5000) begin
      credit_take = credit_available && ($urandom_range(0, 3) != 0);
      credit_return = (model_count - int'(credit_take) < CREDITS) && ($urandom_range(0, 2) == 0);
      @(negedge clk);
    end
    credit_take = 1'b0;
    credit_return = 1'b0;

    // reset in mid-traffic refills the count
    $display("reset in mid-traffic");
    drain(5, taken);
    rst_n = 1'b0;
    credit_return = 1'b1;
    cycles(16);
    rst_n = 1'b1;
    credit_return = 1'b0;
    cycles(2);
    drain(40, taken);
    if (taken != CREDITS) begin
      errors++;
      $display("MISMATCH took %0d credits after the second reset, expected %0d", taken, CREDITS);
    end

    $display("credit counter: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
