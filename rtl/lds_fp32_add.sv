// FP32 adder

module lds_fp32_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // unpack the operands
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       hidden_a;
  logic       hidden_b;
  logic [7:0] scale_a;
  logic [7:0] scale_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign hidden_a = |exponent_a;
  assign hidden_b = |exponent_b;
  assign significand_a = {hidden_a, a[22:0]};
  assign significand_b = {hidden_b, b[22:0]};

  // Subnormals take exponent 1, so that both kinds align alike.
  assign scale_a = {exponent_a[7:1], exponent_a[0] | ~hidden_a};
  assign scale_b = {exponent_b[7:1], exponent_b[0] | ~hidden_b};

  // classify special operands
  logic a_nan;
  logic b_nan;
  logic a_infinite;
  logic b_infinite;
  logic effective_subtract;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign a_nan = (&exponent_a) & (|a[22:0]);
  assign b_nan = (&exponent_b) & (|b[22:0]);
  assign a_infinite = (&exponent_a) & ~(|a[22:0]);
  assign b_infinite = (&exponent_b) & ~(|b[22:0]);
  assign effective_subtract = sign_a ^ sign_b;
  assign special_nan = a_nan | b_nan | (a_infinite & b_infinite & effective_subtract);
  assign special_infinite = a_infinite | b_infinite;
  assign special_sign = a_infinite ? sign_a : sign_b;

  // compare the exponents and the magnitudes
  logic [8:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] shift_amount;
  logic       a_larger;
  logic       operands_cancel;
  logic       near_candidate;

  assign difference_ab = {1'b0, scale_a} - {1'b0, scale_b};
  assign difference_ba = scale_b - scale_a;
  assign shift_amount = difference_ab[8] ? difference_ba : difference_ab[7:0];
  assign a_larger = (a[30:0] >= b[30:0]);
  assign operands_cancel = (a[30:0] == b[30:0]);
  assign near_candidate = effective_subtract & (shift_amount[7:1] == 7'd0);

  // order by magnitude and align the smaller operand
  // Ordering by magnitude rather than by exponent keeps the stage 2 difference positive.
  logic [23:0] significand_big;
  logic [23:0] significand_small;
  logic [7:0]  exponent_big;
  logic        result_sign;
  logic [4:0]  align_shift;
  logic [25:0] aligned;

  assign significand_big = a_larger ? significand_a : significand_b;
  assign significand_small = a_larger ? significand_b : significand_a;
  assign exponent_big = a_larger ? scale_a : scale_b;

  // An exact cancellation gives +0 in round to nearest.
  assign result_sign = (a_larger ? sign_a : sign_b) & ~(operands_cancel & effective_subtract);

  // A shift of 31 moves every bit into the sticky field, so larger distances saturate there.
  assign align_shift = (|shift_amount[7:5]) ? 5'd31 : shift_amount[4:0];
  assign aligned = {significand_small, 2'b00} >> align_shift;

  // form the sticky bit beside the shifter
  // Bit j of the smaller significand falls below the guard and round bits
  // when the shift is j + 3 or more. The test is made on both operands before
  // the magnitude order is known, to keep the shifter off this path.
  logic [23:0] sticky_mask;
  logic        sticky_a;
  logic        sticky_b;
  logic        sticky;

  for (genvar position = 0; position < 24; position++) begin : g_sticky
    assign sticky_mask[position] = (align_shift >= 5'(position + 3));
  end

  assign sticky_a = |(significand_a & sticky_mask);
  assign sticky_b = |(significand_b & sticky_mask);
  assign sticky = a_larger ? sticky_b : sticky_a;

  // load the stage register
  logic        gated_clk;
  logic [23:0] stage_big;
  logic [25:0] stage_aligned;
  logic        stage_sticky;
  logic [7:0]  stage_exponent;
  logic        stage_subtract;
  logic        stage_sign;
  logic        stage_near_candidate;
  logic        stage_nan;
  logic        stage_infinite;
  logic        stage_special_sign;

  lds_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stage_big <= significand_big;
    stage_aligned <= aligned;
    stage_sticky <= sticky;
    stage_exponent <= exponent_big;
    stage_subtract <= effective_subtract;
    stage_sign <= result_sign;
    stage_near_candidate <= near_candidate;
    stage_nan <= special_nan;
    stage_infinite <= special_infinite;
    stage_special_sign <= special_sign;
  end

  // add or subtract the aligned significands
  // Bit 0 of the small operand is the sticky bit, which keeps a subtraction correctly rounded.
  logic [27:0] far_big;
  logic [27:0] far_small;
  logic [27:0] far_sum;

  assign far_big = {1'b0, stage_big, 3'b000};
  assign far_small = {1'b0, stage_aligned, stage_sticky};
  assign far_sum = stage_subtract ? (far_big - far_small) : (far_big + far_small);

  // normalize the far sum by one bit
  logic        shift_right;
  logic        shift_left;
  logic [23:0] far_significand;
  logic        far_guard;
  logic        far_round_sticky;

  assign shift_right = far_sum[27];
  assign shift_left = ~far_sum[27] & ~far_sum[26] & stage_subtract;

  always_comb begin
    far_significand = far_sum[26:3];
    far_guard = far_sum[2];
    far_round_sticky = |far_sum[1:0];
    if (shift_right) begin
      far_significand = far_sum[27:4];
      far_guard = far_sum[3];
      far_round_sticky = |far_sum[2:0];
    end else if (shift_left) begin
      far_significand = far_sum[25:2];
      far_guard = far_sum[1];
      far_round_sticky = far_sum[0];
    end
  end

  // round to nearest even
  logic        round_up;
  logic [24:0] far_rounded;

  assign round_up = far_guard & (far_round_sticky | far_significand[0]);
  assign far_rounded = {1'b0, far_significand} + {24'd0, round_up};

  // pack the far result
  // The field is the biased exponent less two to plus two, after the
  // normalizing shift and the two top rounded bits, which also covers a
  // subnormal result and a carry out of rounding. All five fields and their
  // overflow flags are formed from the stage register, so that rounding only
  // selects one of them.
  logic [8:0] far_fields [5];
  logic [4:0] far_overflows;
  logic [2:0] far_adjust;
  logic [7:0] far_field;
  logic       far_overflow;

  // An overflowing field is replaced by 255 here already, which leaves only
  // the fraction to clear after the select.
  logic [7:0] far_exponents [5];

  for (genvar adjust = 0; adjust < 5; adjust++) begin : g_far_field
    assign far_fields[adjust] = {1'b0, stage_exponent} + 9'(adjust) - 9'd2;
    assign far_overflows[adjust] = (far_fields[adjust] >= 9'd255);
    assign far_exponents[adjust] = far_overflows[adjust] ? 8'hFF : far_fields[adjust][7:0];
  end

  always_comb begin
    case ({shift_right, shift_left, far_rounded[24:23]})
      4'b0100: far_adjust = 3'd0;
      4'b0101: far_adjust = 3'd1;
      4'b0110: far_adjust = 3'd2;
      4'b0000: far_adjust = 3'd1;
      4'b0001: far_adjust = 3'd2;
      4'b0010: far_adjust = 3'd3;
      4'b1000: far_adjust = 3'd2;
      4'b1001: far_adjust = 3'd3;
      default: far_adjust = 3'd4;
    endcase
  end

  assign far_field = far_exponents[far_adjust];
  assign far_overflow = far_overflows[far_adjust];

  // anticipate the leading one of the near difference
  // Both operands are the far path's, because for distances of 0 and 1 no bit has left the aligned
  // field. The highest marked position is the leading one of the difference or one above it.
  logic [24:0] near_big;
  logic [24:0] near_small;
  logic [24:1] bits_equal;
  logic [24:0] bits_greater;
  logic [24:0] bits_smaller;
  logic [24:0] equal_above;
  logic [24:0] smaller_below;
  logic [24:0] leading_marks;

  assign near_big = {stage_big, 1'b0};
  assign near_small = stage_aligned[25:1];
  assign bits_equal = ~(near_big[24:1] ^ near_small[24:1]);
  assign bits_greater = near_big & ~near_small;
  assign bits_smaller = ~near_big & near_small;
  assign equal_above = {1'b1, bits_equal};
  assign smaller_below = {bits_smaller[23:0], 1'b0};
  assign leading_marks = ~smaller_below & ((equal_above & bits_greater) | (~equal_above & bits_smaller));

  // limit the shift to keep the exponent at 1 or above
  logic [24:0] stop_mask;
  logic [7:0]  shift_limit;

  assign shift_limit = stage_exponent - 8'd1;

  always_comb begin
    stop_mask = 25'd0;
    if (shift_limit < 8'd25) begin
      stop_mask[24 - shift_limit[4:0]] = 1'b1;
    end
  end

  // count the anticipated leading zeros
  logic [24:0] near_search;
  logic [4:0]  leading_zeros;
  logic        below_limit;

  assign near_search = leading_marks | stop_mask;

  always_comb begin
    leading_zeros = 5'd25;
    for (int position = 0; position < 25; position++) begin
      if (near_search[position]) begin
        leading_zeros = 5'(24 - position);
      end
    end
  end

  assign below_limit = ({3'd0, leading_zeros} < shift_limit);

  // normalize, then correct a miss of one bit
  logic [24:0] near_difference;
  logic [24:0] near_shifted;
  logic        near_correct;
  // Bit 0 is zero whenever the near path is taken.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] near_normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  near_field;
  logic        use_near;

  assign near_difference = far_sum[26:2];
  assign near_shifted = near_difference << leading_zeros;
  assign near_correct = ~near_shifted[24] & below_limit;
  assign near_normalized = near_correct ? {near_shifted[23:0], 1'b0} : near_shifted;

  always_comb begin
    near_field = 8'd0;
    if (near_normalized[24]) begin
      near_field = near_correct ? (stage_exponent - {3'd0, leading_zeros} - 8'd1)
                                : (stage_exponent - {3'd0, leading_zeros});
    end
  end

  // choose the near or far result
  // Without cancellation the far path is exact for these distances as well.
  assign use_near = stage_near_candidate & ~far_sum[26];

  // select the result
  always_comb begin
    if (stage_nan) begin
      sum = QUIET_NAN;
    end else if (stage_infinite) begin
      sum = {stage_special_sign, 8'hFF, 23'd0};
    end else if (use_near) begin
      sum = {stage_sign, near_field, near_normalized[23:1]};
    end else begin
      sum = {stage_sign, far_field, far_rounded[22:0] & {23{~far_overflow}}};
    end
  end

endmodule
