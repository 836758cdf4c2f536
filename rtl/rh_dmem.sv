// Data memory of four byte-lane macros.
module rh_dmem (
  input  logic        clk,
  input  logic [3:0]  lane_enable,
  input  logic        write,
  input  logic [9:0]  row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Port 1 is tied off and its read data left open.
  logic [3:0][7:0] unused_dout1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_lane0 (
    .clk0  (clk),
    .csb0  (~lane_enable[0]),
    .web0  (~write),
    .wmask0(1'b1),
    .addr0 (row),
    .din0  (write_data[7:0]),
    .dout0 (read_data[7:0]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (10'd0),
    .dout1 (unused_dout1[0])
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_lane1 (
    .clk0  (clk),
    .csb0  (~lane_enable[1]),
    .web0  (~write),
    .wmask0(1'b1),
    .addr0 (row),
    .din0  (write_data[15:8]),
    .dout0 (read_data[15:8]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (10'd0),
    .dout1 (unused_dout1[1])
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_lane2 (
    .clk0  (clk),
    .csb0  (~lane_enable[2]),
    .web0  (~write),
    .wmask0(1'b1),
    .addr0 (row),
    .din0  (write_data[23:16]),
    .dout0 (read_data[23:16]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (10'd0),
    .dout1 (unused_dout1[2])
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_lane3 (
    .clk0  (clk),
    .csb0  (~lane_enable[3]),
    .web0  (~write),
    .wmask0(1'b1),
    .addr0 (row),
    .din0  (write_data[31:24]),
    .dout0 (read_data[31:24]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (10'd0),
    .dout1 (unused_dout1[3])
  );

endmodule
