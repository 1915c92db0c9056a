// FP32 adder unit test

module tb_lds_fp32_add;

  localparam int MAX_VECTORS = 20000;
  localparam int SETS = 6;

  string set_names [SETS] = '{"special", "subnormal", "tie", "cancel", "overflow", "random"};

  logic        clk;
  logic        scan_en;
  logic        enable;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  lds_fp32_add dut (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .a       (a),
    .b       (b),
    .sum     (sum)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [31:0] vectors [3*MAX_VECTORS];
  int          checks;
  int          errors;

  function automatic int read_vectors(input string path);
    int    file;
    int    count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    count = 0;
    while (!$feof(file) && count < MAX_VECTORS) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 26 && line.substr(0, 1) != "//") begin
        if ($sscanf(line, "%h %h %h", vectors[3*count], vectors[3*count+1], vectors[3*count+2]) == 3) begin
          count++;
        end
      end
    end
    $fclose(file);
    return count;
  endfunction

  task automatic compare(input logic [31:0] a_value, input logic [31:0] b_value, input logic [31:0] expected,
                         input string set_name);
    checks++;
    if (sum !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %s: %08h + %08h gave %08h, expected %08h", set_name, a_value, b_value, sum, expected);
      end
    end
  endtask

  initial begin
    string cases_dir;
    string path;
    int    count;
    int    unused_seed;
    logic [31:0] held;

    unused_seed = $urandom(32'h1d5a_0002);
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    checks = 0;
    errors = 0;
    scan_en = 1'b0;
    enable = 1'b0;
    a = '0;
    b = '0;
    @(negedge clk);

    foreach (set_names[set_index]) begin
      path = {cases_dir, "/fp32_add_", set_names[set_index], ".hex"};
      count = read_vectors(path);
      if (count == 0) begin
        $display("ERROR: no vectors read from %s", path);
        errors++;
        continue;
      end

      // issue one add per cycle and check it in the next
      for (int index = 0; index <= count; index++) begin
        if (index < count) begin
          a = vectors[3*index];
          b = vectors[3*index+1];
          enable = 1'b1;
        end else begin
          enable = 1'b0;
        end
        @(negedge clk);
        if (index < count) begin
          compare(vectors[3*index], vectors[3*index+1], vectors[3*index+2], set_names[set_index]);
        end

        // hold the stage for a cycle now and then, with new operands on the inputs
        if (index % 17 == 5 && index < count) begin
          held = sum;
          enable = 1'b0;
          a = $urandom();
          b = $urandom();
          @(negedge clk);
          checks++;
          if (sum !== held) begin
            errors++;
            $display("MISMATCH %s: sum changed while enable was low", set_names[set_index]);
          end
        end
      end
      $display("%s: %0d vectors, %0d checks so far, %0d errors", set_names[set_index], count, checks, errors);
    end

    // load the stage through scan_en alone
    a = 32'h3F80_0000;
    b = 32'h4000_0000;
    enable = 1'b0;
    scan_en = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    checks++;
    if (sum !== 32'h4040_0000) begin
      errors++;
      $display("MISMATCH: scan_en did not load the stage register, sum %08h", sum);
    end
    $display("scan enable: %0d checks so far, %0d errors", checks, errors);

    // Wait a step before reading the counts, because the simulator can show them stale right after
    // the last check resumes.
    #1;
    if (errors == 0) begin
      $display("FP32 adder: PASS (%0d checks)", checks);
    end else begin
      $display("FP32 adder: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
