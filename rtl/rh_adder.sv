// Sklansky parallel-prefix adder with carry in and carry out.
module rh_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] operand_a,
  input  logic [WIDTH-1:0] operand_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Position 0 holds the carry in, so bit i of the operands sits at position i+1. The prefix
  // levels are kept apart in synthesis, because area recovery otherwise folds them into a ripple chain.
  (* keep *) logic [LEVELS:0][WIDTH:0] generate_bits;
  logic [LEVELS-1:0][WIDTH:0] propagate_bits;
  logic [WIDTH-1:0]         half_sum;

  // BIT GENERATE AND PROPAGATE
  assign half_sum = operand_a ^ operand_b;
  assign generate_bits[0] = {operand_a & operand_b, carry_in};
  assign propagate_bits[0] = {half_sum, 1'b0};

  // PREFIX TREE
  // Each level merges the upper half of every block with the top position of its lower half.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position <= WIDTH; position++) begin : g_position
      localparam int SOURCE = ((position >> level) << level) - 1;
      if (((position >> level) & 1) == 1) begin : g_merge
        assign generate_bits[level+1][position] = generate_bits[level][position]
                                                | (propagate_bits[level][position] & generate_bits[level][SOURCE]);
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][SOURCE];
        end
      end else begin : g_pass
        assign generate_bits[level+1][position] = generate_bits[level][position];
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_bits[level+1][position] = propagate_bits[level][position];
        end
      end
    end
  end

  // SUM
  assign sum = half_sum ^ generate_bits[LEVELS][WIDTH-1:0];
  assign carry_out = generate_bits[LEVELS][WIDTH];

endmodule
