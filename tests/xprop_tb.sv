`timescale 1ns / 1ps

module xprop_tb;

  localparam int SETTLE_CYCLES = 8;   // core cycles after both resets before judging
  localparam int JUDGED_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  wire [7:0] scan_out;
  wire hs_hreadyout;
  wire hs_hresp;
  wire [31:0] hs_hrdata;
  wire [31:0] pm_haddr;
  wire [1:0] pm_htrans;
  wire pm_hwrite;
  wire [2:0] pm_hsize;
  wire [2:0] pm_hburst;
  wire [3:0] pm_hprot;
  wire pm_hmastlock;
  wire [31:0] pm_hwdata;
  wire [7:0] deadline_miss;

  // Every input but the clocks and resets is idle
  railhead dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .hs_hsel(1'b0),
    .hs_haddr(16'h0),
    .hs_htrans(2'b00),
    .hs_hwrite(1'b0),
    .hs_hsize(3'b000),
    .hs_hburst(3'b000),
    .hs_hprot(4'b0000),
    .hs_hwdata(32'h0),
    .hs_hready(1'b1),
    .hs_hreadyout(hs_hreadyout),
    .hs_hresp(hs_hresp),
    .hs_hrdata(hs_hrdata),
    .pm_haddr(pm_haddr),
    .pm_htrans(pm_htrans),
    .pm_hwrite(pm_hwrite),
    .pm_hsize(pm_hsize),
    .pm_hburst(pm_hburst),
    .pm_hprot(pm_hprot),
    .pm_hmastlock(pm_hmastlock),
    .pm_hwdata(pm_hwdata),
    .pm_hrdata(32'h0),
    .pm_hready(1'b1),
    .pm_hresp(1'b0),
    .event_in(32'h0),
    .deadline_miss(deadline_miss)
  );

  always #6.25ns clk_core = ~clk_core;
  always #10ns clk_fabric = ~clk_fabric;

  // OUTPUT WATCH
  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{"hs_hreadyout", "hs_hresp", "pm_htrans", "pm_hwrite", "pm_hsize", "pm_hburst",
                             "pm_hprot", "pm_hmastlock", "deadline_miss", "scan_out", "hs_hrdata", "pm_haddr",
                             "pm_hwdata"};
  logic [31:0] values [OUTPUTS];
  int unknown_samples [OUTPUTS];
  time first_unknown [OUTPUTS];
  bit judging = 1'b0;

  // Outputs are sampled at both falling clock edges, away from the rising edges
  task automatic sample();
    values[0] = 32'(hs_hreadyout);
    values[1] = 32'(hs_hresp);
    values[2] = 32'(pm_htrans);
    values[3] = 32'(pm_hwrite);
    values[4] = 32'(pm_hsize);
    values[5] = 32'(pm_hburst);
    values[6] = 32'(pm_hprot);
    values[7] = 32'(pm_hmastlock);
    values[8] = 32'(deadline_miss);
    values[9] = 32'(scan_out);
    values[10] = hs_hrdata;
    values[11] = pm_haddr;
    values[12] = pm_hwdata;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $time;
        end
        unknown_samples[index]++;
      end
    end
  endtask

  always @(negedge clk_core) if (judging) sample();
  always @(negedge clk_fabric) if (judging) sample();

  int failures = 0;

  initial begin
    // RESET
    // The fabric reset is released on a falling edge of its clock, as the system
    // releases it synchronously. The core reset goes up between clock edges.
    repeat (4) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    #3.1ns;
    rst_core_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    judging = 1'b1;
    repeat (JUDGED_CYCLES) @(posedge clk_core);
    judging = 1'b0;

    // RESULTS
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("XPROP %-14s X in %0d samples, first at %0t ns", names[index], unknown_samples[index],
                 first_unknown[index] / 1ns);
        failures++;
      end else begin
        $display("XPROP %-14s known, last %h", names[index], values[index]);
      end
    end
    $display("XPROP DONE %0d outputs unknown, %0d core cycles judged from %0d after reset", failures,
             JUDGED_CYCLES, SETTLE_CYCLES);
    $finish;
  end

endmodule
