`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_COMPARED = 64;   // bits that must match past the measured length
  localparam time HALF_PERIOD = 20ns; // shift at 25 MHz on both clocks

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  // Resets stay released and functional inputs idle while the chains shift
  railhead dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hs_hsel(1'b0),
    .hs_haddr(16'h0),
    .hs_htrans(2'b00),
    .hs_hwrite(1'b0),
    .hs_hsize(3'b010),
    .hs_hburst(3'b000),
    .hs_hprot(4'b0011),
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

  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_fabric = ~clk_fabric;

  bit applied [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int cycles;

  // Delay and polarity at which a chain's output repeats its input
  function automatic void measure(input int chain);
    for (int delay = 1; delay <= cycles - MIN_COMPARED; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched = 1'b1;
        for (int k = delay; k < cycles && matched; k++) begin
          if (observed[chain][k] != (applied[chain][k - delay] ^ bit'(polarity))) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          $display("CHAIN %0d LENGTH %0d INVERTED %0d", chain, delay, polarity);
          return;
        end
      end
    end
    $display("CHAIN %0d LENGTH none", chain);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4096;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles asked, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0000 + 32'(chain * 7919 + 1);
    end

    // SHIFT
    // Sample each output before the edge that would move it, then apply the next bit
    // half a period away from the rising edges.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = scan_out[chain];
        applied[chain][k] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
