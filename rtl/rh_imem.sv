// Instruction memory of four word-interleaved banks.
module rh_imem (
  input  logic             clk,
  input  logic [3:0]       enable,
  input  logic [3:0]       write,
  input  logic [3:0][8:0]  row,
  input  logic [3:0]       write_mask,     // host writes only
  input  logic [31:0]      write_data,
  output logic [3:0][31:0] read_data
);

  // Port 1 is tied off and its read data left open.
  logic [3:0][31:0] unused_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank0 (
    .clk0  (clk),
    .csb0  (~enable[0]),
    .web0  (~write[0]),
    .wmask0(write_mask),
    .addr0 (row[0]),
    .din0  (write_data),
    .dout0 (read_data[0]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 (unused_dout1[0])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank1 (
    .clk0  (clk),
    .csb0  (~enable[1]),
    .web0  (~write[1]),
    .wmask0(write_mask),
    .addr0 (row[1]),
    .din0  (write_data),
    .dout0 (read_data[1]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 (unused_dout1[1])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank2 (
    .clk0  (clk),
    .csb0  (~enable[2]),
    .web0  (~write[2]),
    .wmask0(write_mask),
    .addr0 (row[2]),
    .din0  (write_data),
    .dout0 (read_data[2]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 (unused_dout1[2])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank3 (
    .clk0  (clk),
    .csb0  (~enable[3]),
    .web0  (~write[3]),
    .wmask0(write_mask),
    .addr0 (row[3]),
    .din0  (write_data),
    .dout0 (read_data[3]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 (unused_dout1[3])
  );

endmodule
