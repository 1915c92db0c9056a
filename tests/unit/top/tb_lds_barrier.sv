// Barrier unit test

module tb_lds_barrier;
  import lds_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 config_valid = 1'b0;
  logic [SLOT_BITS-1:0] config_slot = '0;
  logic [WAVE_BITS-1:0] config_waves = '0;
  logic                 arrive_valid = 1'b0;
  logic [SLOT_BITS-1:0] arrive_slot = '0;
  logic [SLOTS-1:0]     bar_release;

  lds_barrier dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .config_valid (config_valid),
    .config_slot  (config_slot),
    .config_waves (config_waves),
    .arrive_valid (arrive_valid),
    .arrive_slot  (arrive_slot),
    .bar_release  (bar_release)
  );

  always #5 clk = ~clk;

  int               model_waves [SLOTS];
  int               model_arrivals [SLOTS];
  logic [SLOTS-1:0] model_stage;
  logic [SLOTS-1:0] model_release;
  logic             checking = 1'b0;
  int               checks;
  int               errors;
  int               releases;

  // compare before each edge, then step the model
  always @(posedge clk) begin
    logic [SLOTS-1:0] complete;
    if (checking) begin
      checks++;
      if (bar_release !== model_release) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH t=%0t bar_release=%04h expected=%04h", $time, bar_release, model_release);
        end
      end
    end
    complete = '0;
    if (!rst_n) begin
      foreach (model_waves[s]) begin
        model_waves[s] = 0;
        model_arrivals[s] = 0;
      end
    end else begin
      if (config_valid) begin
        model_waves[config_slot] = int'(config_waves);
        model_arrivals[config_slot] = 0;
      end
      if (arrive_valid && model_waves[arrive_slot] != 0) begin
        model_arrivals[arrive_slot]++;
        if (model_arrivals[arrive_slot] == model_waves[arrive_slot]) begin
          model_arrivals[arrive_slot] = 0;
          complete[arrive_slot] = 1'b1;
          releases++;
        end
      end
    end
    model_release = rst_n ? model_stage : '0;
    model_stage = complete;
  end

  task automatic configure(input int slot, input int waves);
    config_valid = 1'b1;
    config_slot = SLOT_BITS'(slot);
    config_waves = WAVE_BITS'(waves);
    @(negedge clk);
    config_valid = 1'b0;
  endtask

  task automatic arrive(input int slot, input int count);
    repeat (count) begin
      arrive_valid = 1'b1;
      arrive_slot = SLOT_BITS'(slot);
      @(negedge clk);
    end
    arrive_valid = 1'b0;
  endtask

  task automatic expect_released(input int slot, input int previous, input string name);
    repeat (3) @(negedge clk);
    if (releases != previous + 1) begin
      errors++;
      $display("MISMATCH %s: %0d releases of slot %0d, expected one", name, releases - previous, slot);
    end
  endtask

  initial begin
    int previous;
    int unused_seed;
    unused_seed = $urandom(32'hba55_0003);
    checks = 0;
    errors = 0;
    releases = 0;
    model_stage = '0;
    model_release = '0;

    // reset
    $display("reset");
    @(negedge clk);
    arrive_valid = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    arrive_valid = 1'b0;
    @(negedge clk);
    checking = 1'b1;

    // a wave count of zero ignores arrivals
    $display("arrivals at wave count zero");
    previous = releases;
    arrive(5, 40);
    repeat (3) @(negedge clk);
    if (releases != previous) begin
      errors++;
      $display("MISMATCH slot at wave count zero released");
    end

    // four waves release on the fourth arrival
    $display("four waves");
    configure(2, 4);
    previous = releases;
    arrive(2, 4);
    expect_released(2, previous, "four waves");

    // one wave releases on every arrival
    $display("one wave");
    configure(9, 1);
    previous = releases;
    arrive(9, 5);
    repeat (3) @(negedge clk);
    if (releases != previous + 5) begin
      errors++;
      $display("MISMATCH one wave gave %0d releases of five arrivals", releases - previous);
    end

    // a configuration at the arrival's edge is applied first
    $display("configuration with an arrival at one edge");
    configure(3, 3);
    arrive(3, 2);
    previous = releases;
    config_valid = 1'b1;
    config_slot = 4'd3;
    config_waves = 5'd1;
    arrive_valid = 1'b1;
    arrive_slot = 4'd3;
    @(negedge clk);
    config_valid = 1'b0;
    arrive_valid = 1'b0;
    expect_released(3, previous, "configuration and arrival");

    // rewriting the count clears arrivals
    $display("rewrite clears arrivals");
    configure(4, 3);
    arrive(4, 2);
    configure(4, 3);
    previous = releases;
    arrive(4, 2);
    repeat (3) @(negedge clk);
    if (releases != previous) begin
      errors++;
      $display("MISMATCH arrivals survived a rewrite of the count");
    end
    arrive(4, 1);
    expect_released(4, previous, "rewrite");

    // largest count
    $display("thirty-one waves");
    configure(15, 31);
    previous = releases;
    arrive(15, 31);
    expect_released(15, previous, "thirty-one waves");

    // random configurations and arrivals
    $display("random traffic");
    repeat (20000) begin
      config_valid = ($urandom_range(0, 15) == 0);
      config_slot = SLOT_BITS'($urandom_range(0, SLOTS - 1));
      config_waves = WAVE_BITS'($urandom_range(0, 4));
      arrive_valid = ($urandom_range(0, 1) == 0);
      arrive_slot = config_valid && ($urandom_range(0, 1) == 0) ? config_slot : SLOT_BITS'($urandom_range(0, 3));
      @(negedge clk);
    end
    config_valid = 1'b0;
    arrive_valid = 1'b0;

    // reset in mid-traffic clears counts and releases
    $display("reset in mid-traffic");
    configure(6, 2);
    arrive(6, 1);
    arrive_valid = 1'b1;
    arrive_slot = 4'd6;
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    arrive_valid = 1'b0;
    previous = releases;
    arrive(6, 3);
    repeat (3) @(negedge clk);
    if (releases != previous) begin
      errors++;
      $display("MISMATCH wave count survived reset");
    end

    $display("barrier: %0d checks, %0d releases, %0d errors", checks, releases, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
