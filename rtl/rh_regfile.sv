// Register file of two macro copies, written together and read one operand each.
module rh_regfile (
  input  logic        clk,
  // write port, both copies
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  // read ports, rs1 from copy A and rs2 from copy B
  input  logic        read_a_enable,
  input  logic [7:0]  read_a_addr,
  output logic [31:0] read_a_data,
  input  logic        read_b_enable,
  input  logic [7:0]  read_b_addr,
  output logic [31:0] read_b_data
);

  // Port 0 read data is never used.
  logic [31:0] unused_a_dout0;
  logic [31:0] unused_b_dout0;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_copy_a (
    .clk0  (clk),
    .csb0  (~write_enable),
    .web0  (~write_enable),
    .wmask0(4'b1111),
    .addr0 (write_addr),
    .din0  (write_data),
    .dout0 (unused_a_dout0),
    .clk1  (clk),
    .csb1  (~read_a_enable),
    .addr1 (read_a_addr),
    .dout1 (read_a_data)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_copy_b (
    .clk0  (clk),
    .csb0  (~write_enable),
    .web0  (~write_enable),
    .wmask0(4'b1111),
    .addr0 (write_addr),
    .din0  (write_data),
    .dout0 (unused_b_dout0),
    .clk1  (clk),
    .csb1  (~read_b_enable),
    .addr1 (read_b_addr),
    .dout1 (read_b_data)
  );

endmodule
