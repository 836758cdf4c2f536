// Two-stage 32x32 multiplier: radix-4 Booth rows reduced by carry-save adders.
module rh_mul (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [1:0]  operation,        // 0 MUL, 1 MULH, 2 MULHSU, 3 MULHU
  output logic [31:0] result
);

  localparam int DIGITS = 17;
  localparam int ROWS   = DIGITS + 1;

  localparam logic [1:0] OP_MUL    = 2'd0;
  localparam logic [1:0] OP_MULH   = 2'd1;
  localparam logic [1:0] OP_MULHSU = 2'd2;

  logic                  a_signed;
  logic                  b_signed;
  logic [33:0]           multiplicand;      // operand_a extended to 34 bits
  logic [34:0]           multiplier_bits;   // operand_b extended to 34 bits, with a zero below bit 0
  logic [DIGITS-1:0]     digit_negative;
  logic [DIGITS-1:0]     digit_one;
  logic [DIGITS-1:0]     digit_two;
  logic [DIGITS-1:0][33:0] product_bits;

  logic [ROWS-1:0][63:0] rows;
  logic [11:0][63:0]     level1;
  logic [7:0][63:0]      level2;
  logic [5:0][63:0]      level3;
  logic [3:0][63:0]      level4;
  logic [3:0][63:0]      level4_q;
  logic                  high_q;
  logic [2:0][63:0]      level5;
  logic [1:0][63:0]      level6;
  logic [63:0]           product;
  logic                  unused_carry;
  logic                  rows_clk;

  function automatic logic [63:0] csa_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [63:0] csa_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // STAGE 1: BOOTH ENCODING
  // MUL takes the low word, where signedness makes no difference.
  assign a_signed = (operation == OP_MULH) | (operation == OP_MULHSU);
  assign b_signed = operation == OP_MULH;
  assign multiplicand = {{2{a_signed & operand_a[31]}}, operand_a};
  assign multiplier_bits = {{2{b_signed & operand_b[31]}}, operand_b, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_negative[digit] = multiplier_bits[2*digit+2];
      digit_one[digit] = multiplier_bits[2*digit+1] ^ multiplier_bits[2*digit];
      digit_two[digit] = (multiplier_bits[2*digit+2] & ~multiplier_bits[2*digit+1] & ~multiplier_bits[2*digit])
                       | (~multiplier_bits[2*digit+2] & multiplier_bits[2*digit+1] & multiplier_bits[2*digit]);
      product_bits[digit][0] = (digit_one[digit] & multiplicand[0]) ^ digit_negative[digit];
      for (int bit_index = 1; bit_index < 34; bit_index++) begin
        product_bits[digit][bit_index] = ((digit_one[digit] & multiplicand[bit_index])
                                        | (digit_two[digit] & multiplicand[bit_index-1])) ^ digit_negative[digit];
      end
    end
  end

  // PARTIAL PRODUCT ROWS
  // Sign extension is folded into constants: row 0 carries {~s, s, s} above its 33 low bits, every later
  // row {1, ~s}. The +1 of a negative digit goes into the next row, two places below its product.
  always_comb begin
    rows = '0;
    rows[0][32:0] = product_bits[0][32:0];
    rows[0][35:33] = {~product_bits[0][33], product_bits[0][33], product_bits[0][33]};
    for (int digit = 1; digit < DIGITS; digit++) begin
      for (int bit_index = 0; bit_index < 35; bit_index++) begin
        if (2 * digit + bit_index < 64) begin
          if (bit_index < 33) begin
            rows[digit][2*digit+bit_index] = product_bits[digit][bit_index];
          end else if (bit_index == 33) begin
            rows[digit][2*digit+bit_index] = ~product_bits[digit][33];
          end else begin
            rows[digit][2*digit+bit_index] = 1'b1;
          end
        end
      end
      rows[digit][2*digit-2] = digit_negative[digit-1];
    end
    rows[DIGITS][2*DIGITS-2] = digit_negative[DIGITS-1];
  end

  // STAGE 1: FOUR CARRY-SAVE LEVELS, 18 ROWS TO 4
  always_comb begin
    for (int group = 0; group < 6; group++) begin
      level1[2*group] = csa_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
      level1[2*group+1] = csa_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    for (int group = 0; group < 4; group++) begin
      level2[2*group] = csa_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
      level2[2*group+1] = csa_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      level3[2*group] = csa_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
      level3[2*group+1] = csa_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      level4[2*group] = csa_sum(level3[3*group], level3[3*group+1], level3[3*group+2]);
      level4[2*group+1] = csa_carry(level3[3*group], level3[3*group+1], level3[3*group+2]);
    end
  end

  // E/M REGISTER
  rh_clock_gate u_rows_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    level4_q <= level4;
    high_q <= operation != OP_MUL;
  end

  // STAGE 2: TWO CARRY-SAVE LEVELS AND THE FINAL ADDER
  always_comb begin
    level5[0] = csa_sum(level4_q[0], level4_q[1], level4_q[2]);
    level5[1] = csa_carry(level4_q[0], level4_q[1], level4_q[2]);
    level5[2] = level4_q[3];
    level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    level6[1] = csa_carry(level5[0], level5[1], level5[2]);
  end

  rh_adder #(
    .WIDTH(64)
  ) u_final_adder (
    .operand_a(level6[0]),
    .operand_b(level6[1]),
    .carry_in (1'b0),
    .sum      (product),
    .carry_out(unused_carry)
  );

  assign result = high_q ? product[63:32] : product[31:0];

endmodule
