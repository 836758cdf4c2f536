// Shared restoring divider, one quotient bit a cycle.
module rh_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  start_thread,
  input  logic [1:0]  operation,        // 0 DIV, 1 DIVU, 2 REM, 3 REMU
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic [2:0]  owner,
  output logic        done,
  output logic [2:0]  done_thread,
  output logic [31:0] done_result
);

  logic        is_signed;
  logic        dividend_negative;
  logic        divisor_negative;
  logic [31:0] dividend_magnitude;
  logic [31:0] divisor_magnitude;
  logic [31:0] dividend_negated;
  logic [31:0] divisor_negated;
  logic        unused_dividend_carry;
  logic        unused_divisor_carry;

  logic        busy_q;
  logic        done_q;
  logic [5:0]  step_q;                  // 0..31 quotient bits, 32 sign fix-up
  logic [2:0]  owner_q;
  logic        remainder_wanted_q;
  logic        negate_quotient_q;
  logic        negate_remainder_q;
  logic [31:0] divisor_q;
  logic [31:0] remainder_q;
  logic [31:0] quotient_q;              // holds the result once done

  logic [32:0] shifted;
  logic [31:0] difference;
  logic        unused_difference_top;
  logic        fits;
  logic [31:0] selected;
  logic        negate_selected;
  logic [31:0] selected_negated;
  logic        unused_fixup_carry;
  logic        fixup;
  logic        divisor_clk;
  logic        work_clk;

  // OPERAND MAGNITUDES
  assign is_signed = ~operation[0];
  assign dividend_negative = is_signed & dividend[31];
  assign divisor_negative = is_signed & divisor[31];

  rh_adder #(
    .WIDTH(32)
  ) u_dividend_negate (
    .operand_a(~dividend),
    .operand_b(32'd0),
    .carry_in (1'b1),
    .sum      (dividend_negated),
    .carry_out(unused_dividend_carry)
  );

  rh_adder #(
    .WIDTH(32)
  ) u_divisor_negate (
    .operand_a(~divisor),
    .operand_b(32'd0),
    .carry_in (1'b1),
    .sum      (divisor_negated),
    .carry_out(unused_divisor_carry)
  );

  assign dividend_magnitude = dividend_negative ? dividend_negated : dividend;
  assign divisor_magnitude = divisor_negative ? divisor_negated : divisor;

  // CONTROL
  assign fixup = busy_q & (step_q == 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      step_q <= '0;
      owner_q <= '0;
      remainder_wanted_q <= 1'b0;
      negate_quotient_q <= 1'b0;
      negate_remainder_q <= 1'b0;
    end else begin
      done_q <= fixup & ~start;
      if (start) begin
        busy_q <= 1'b1;
        step_q <= '0;
        owner_q <= start_thread;
        remainder_wanted_q <= operation[1];
        negate_quotient_q <= (dividend_negative ^ divisor_negative) & (divisor != 32'd0);
        negate_remainder_q <= dividend_negative;
      end else if (fixup) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        step_q <= step_q + 6'd1;
      end
    end
  end

  // ITERATION
  // A zero divisor always fits, so the quotient comes out all ones and the remainder is the dividend.
  assign shifted = {remainder_q, quotient_q[31]};

  rh_adder #(
    .WIDTH(33)
  ) u_trial_subtract (
    .operand_a(shifted),
    .operand_b(~{1'b0, divisor_q}),
    .carry_in (1'b1),
    .sum      ({unused_difference_top, difference}),
    .carry_out(fits)
  );

  // SIGN FIX-UP
  assign selected = remainder_wanted_q ? remainder_q : quotient_q;
  assign negate_selected = remainder_wanted_q ? negate_remainder_q : negate_quotient_q;

  rh_adder #(
    .WIDTH(32)
  ) u_result_negate (
    .operand_a(~selected),
    .operand_b(32'd0),
    .carry_in (1'b1),
    .sum      (selected_negated),
    .carry_out(unused_fixup_carry)
  );

  // OPERAND REGISTERS
  rh_clock_gate u_divisor_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (divisor_clk)
  );

  rh_clock_gate u_work_gate (
    .clk        (clk),
    .enable     (start | busy_q),
    .test_enable(scan_en),
    .gated_clk  (work_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_q <= divisor_magnitude;
  end

  always_ff @(posedge work_clk) begin
    if (start) begin
      remainder_q <= '0;
      quotient_q <= dividend_magnitude;
    end else if (fixup) begin
      quotient_q <= negate_selected ? selected_negated : selected;
    end else begin
      remainder_q <= fits ? difference : shifted[31:0];
      quotient_q <= {quotient_q[30:0], fits};
    end
  end

  // OUTPUTS
  assign busy = busy_q;
  assign owner = owner_q;
  assign done = done_q;
  assign done_thread = owner_q;
  assign done_result = quotient_q;

endmodule
