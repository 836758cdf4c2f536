// Reset synchronizer with asynchronous assertion and release after two flops.
module rh_reset_sync (
  input  logic clk,
  input  logic rst_n,          // reset port
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan mode takes the port directly so that the tester controls the reset.
  assign rst_sync_n = scan_mode ? rst_n : sync_q;

endmodule
