`timescale 1ns / 1ps

module sram_pin_monitor #(
  parameter string NAME       = "",
  parameter int    ADDR_WIDTH = 9,
  parameter int    DATA_WIDTH = 32,
  parameter int    MASK_WIDTH = 4
) (
  input logic                  watch,
  input logic                  clk0,
  input logic                  csb0,
  input logic                  web0,
  input logic [ADDR_WIDTH-1:0] addr0,
  input logic [DATA_WIDTH-1:0] din0,
  input logic [MASK_WIDTH-1:0] wmask0
);

  // Every clock and stimulus edge of the bench lies on the 0.1 ns grid, so
  // samples taken half a step off it never share a time step with a rising
  // clk0 edge, and the order of events inside a step cannot matter.
  localparam real STEP   = 0.1;
  localparam real OFFSET = 0.05;
  localparam int  REPORT_LIMIT = 5;

  int   violations = 0;
  logic edge_seen = 1'b0;

  always @(posedge clk0)
    edge_seen = 1'b1;

  initial begin
    logic                  sampled;
    logic                  was_writing;
    logic [ADDR_WIDTH-1:0] last_addr;
    logic [DATA_WIDTH-1:0] last_din;
    logic [MASK_WIDTH-1:0] last_wmask;
    string                 changed;

    sampled = 1'b0;
    was_writing = 1'b0;
    #(OFFSET);
    forever begin
      if (watch && sampled && was_writing && !edge_seen) begin
        changed = "";
        if (addr0 !== last_addr)
          changed = {changed, $sformatf(" addr0 0x%0h to 0x%0h", last_addr, addr0)};
        if (din0 !== last_din)
          changed = {changed, $sformatf(" din0 0x%0h to 0x%0h", last_din, din0)};
        if (wmask0 !== last_wmask)
          changed = {changed, $sformatf(" wmask0 0x%0h to 0x%0h", last_wmask, wmask0)};
        if (changed != "") begin
          violations++;
          if (violations <= REPORT_LIMIT)
            $display("ERROR %0.2f ns: %s pins changed between clk0 edges while selected for a write (csb0=%b web0=%b now):%s",
                     $realtime, NAME, csb0, web0, changed);
        end
      end
      sampled = watch;
      was_writing = csb0 === 1'b0 && web0 === 1'b0;
      last_addr = addr0;
      last_din = din0;
      last_wmask = wmask0;
      edge_seen = 1'b0;
      #(STEP);
    end
  end

endmodule


module sram_pins_tb;

  // CLOCKS AND TIMING
  localparam real CORE_PERIOD   = 12.5;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real CORE_PHASE    = 3.1;     // first rising edges, chosen so that no two edges meet
  localparam real FABRIC_PHASE  = 7.3;
  localparam real STROBE_LEAD   = 0.3;
  localparam real RESET_DELAY   = 2.0;
  localparam real TRIGGER_DELAY = 1.0;     // after the edge that selects the macro
  localparam real RESET_LEAD    = 1.0;     // rst_core_n falls this long before the next edge
  localparam int  RESET_FABRIC_CYCLES = 5;
  localparam real WATCHDOG_NS   = 200000.0;

  localparam logic [15:0] INFO_ADDR = 16'h3008;
  localparam logic [15:0] DMEM_ADDR = 16'h2040;
  localparam logic [31:0] DMEM_DATA = 32'hA5C3_9E17;
  localparam logic [15:0] IMEM_ADDR = 16'h1234;
  localparam logic [31:0] IMEM_DATA = 32'h5B71_D2E8;

  localparam int EXPECT_ANY  = 2;
  localparam int RESULT_OKAY = 0;

  localparam int MACRO_LANE0 = 0;
  localparam int MACRO_BANK1 = 1;

  // DESIGN PORTS
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic [7:0]  scan_out;

  logic        hs_hsel;
  logic [15:0] hs_haddr;
  logic [1:0]  hs_htrans;
  logic        hs_hwrite;
  logic [2:0]  hs_hsize;
  logic [2:0]  hs_hburst;
  logic [3:0]  hs_hprot;
  logic [31:0] hs_hwdata;
  logic        hs_hready;
  logic        hs_hreadyout;
  logic        hs_hresp;
  logic [31:0] hs_hrdata;

  logic [31:0] pm_haddr;
  logic [1:0]  pm_htrans;
  logic        pm_hwrite;
  logic [2:0]  pm_hsize;
  logic [2:0]  pm_hburst;
  logic [3:0]  pm_hprot;
  logic        pm_hmastlock;
  logic [31:0] pm_hwdata;
  logic [7:0]  deadline_miss;

  logic        fabric_strobe = 1'b0;
  logic        watch = 1'b0;

  // DESIGN AND HOST MODEL
  // No thread runs, so the peripheral master stays idle and gets a quiet bus.
  railhead dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .hs_hsel      (hs_hsel),
    .hs_haddr     (hs_haddr),
    .hs_htrans    (hs_htrans),
    .hs_hwrite    (hs_hwrite),
    .hs_hsize     (hs_hsize),
    .hs_hburst    (hs_hburst),
    .hs_hprot     (hs_hprot),
    .hs_hwdata    (hs_hwdata),
    .hs_hready    (hs_hready),
    .hs_hreadyout (hs_hreadyout),
    .hs_hresp     (hs_hresp),
    .hs_hrdata    (hs_hrdata),
    .pm_haddr     (pm_haddr),
    .pm_htrans    (pm_htrans),
    .pm_hwrite    (pm_hwrite),
    .pm_hsize     (pm_hsize),
    .pm_hburst    (pm_hburst),
    .pm_hprot     (pm_hprot),
    .pm_hmastlock (pm_hmastlock),
    .pm_hwdata    (pm_hwdata),
    .pm_hrdata    (32'h0),
    .pm_hready    (1'b1),
    .pm_hresp     (1'b0),
    .event_in     (32'h0),
    .deadline_miss(deadline_miss)
  );

  host_master_bfm u_host (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .strobe   (fabric_strobe),
    .hsel     (hs_hsel),
    .haddr    (hs_haddr),
    .htrans   (hs_htrans),
    .hwrite   (hs_hwrite),
    .hsize    (hs_hsize),
    .hburst   (hs_hburst),
    .hprot    (hs_hprot),
    .hwdata   (hs_hwdata),
    .hready   (hs_hready),
    .hreadyout(hs_hreadyout),
    .hresp    (hs_hresp),
    .hrdata   (hs_hrdata)
  );

  // PIN MONITORS
  sram_pin_monitor #(.NAME("u_fetch.u_imem.u_bank0"), .ADDR_WIDTH(9), .DATA_WIDTH(32), .MASK_WIDTH(4)) u_watch_bank0 (
    .watch (watch),
    .clk0  (dut.u_fetch.u_imem.u_bank0.clk0),
    .csb0  (dut.u_fetch.u_imem.u_bank0.csb0),
    .web0  (dut.u_fetch.u_imem.u_bank0.web0),
    .addr0 (dut.u_fetch.u_imem.u_bank0.addr0),
    .din0  (dut.u_fetch.u_imem.u_bank0.din0),
    .wmask0(dut.u_fetch.u_imem.u_bank0.wmask0)
  );

  sram_pin_monitor #(.NAME("u_fetch.u_imem.u_bank1"), .ADDR_WIDTH(9), .DATA_WIDTH(32), .MASK_WIDTH(4)) u_watch_bank1 (
    .watch (watch),
    .clk0  (dut.u_fetch.u_imem.u_bank1.clk0),
    .csb0  (dut.u_fetch.u_imem.u_bank1.csb0),
    .web0  (dut.u_fetch.u_imem.u_bank1.web0),
    .addr0 (dut.u_fetch.u_imem.u_bank1.addr0),
    .din0  (dut.u_fetch.u_imem.u_bank1.din0),
    .wmask0(dut.u_fetch.u_imem.u_bank1.wmask0)
  );

  sram_pin_monitor #(.NAME("u_fetch.u_imem.u_bank2"), .ADDR_WIDTH(9), .DATA_WIDTH(32), .MASK_WIDTH(4)) u_watch_bank2 (
    .watch (watch),
    .clk0  (dut.u_fetch.u_imem.u_bank2.clk0),
    .csb0  (dut.u_fetch.u_imem.u_bank2.csb0),
    .web0  (dut.u_fetch.u_imem.u_bank2.web0),
    .addr0 (dut.u_fetch.u_imem.u_bank2.addr0),
    .din0  (dut.u_fetch.u_imem.u_bank2.din0),
    .wmask0(dut.u_fetch.u_imem.u_bank2.wmask0)
  );

  sram_pin_monitor #(.NAME("u_fetch.u_imem.u_bank3"), .ADDR_WIDTH(9), .DATA_WIDTH(32), .MASK_WIDTH(4)) u_watch_bank3 (
    .watch (watch),
    .clk0  (dut.u_fetch.u_imem.u_bank3.clk0),
    .csb0  (dut.u_fetch.u_imem.u_bank3.csb0),
    .web0  (dut.u_fetch.u_imem.u_bank3.web0),
    .addr0 (dut.u_fetch.u_imem.u_bank3.addr0),
    .din0  (dut.u_fetch.u_imem.u_bank3.din0),
    .wmask0(dut.u_fetch.u_imem.u_bank3.wmask0)
  );

  sram_pin_monitor #(.NAME("u_operand.u_regfile.u_copy_a"), .ADDR_WIDTH(8), .DATA_WIDTH(32), .MASK_WIDTH(4)) u_watch_copy_a (
    .watch (watch),
    .clk0  (dut.u_operand.u_regfile.u_copy_a.clk0),
    .csb0  (dut.u_operand.u_regfile.u_copy_a.csb0),
    .web0  (dut.u_operand.u_regfile.u_copy_a.web0),
    .addr0 (dut.u_operand.u_regfile.u_copy_a.addr0),
    .din0  (dut.u_operand.u_regfile.u_copy_a.din0),
    .wmask0(dut.u_operand.u_regfile.u_copy_a.wmask0)
  );

  sram_pin_monitor #(.NAME("u_operand.u_regfile.u_copy_b"), .ADDR_WIDTH(8), .DATA_WIDTH(32), .MASK_WIDTH(4)) u_watch_copy_b (
    .watch (watch),
    .clk0  (dut.u_operand.u_regfile.u_copy_b.clk0),
    .csb0  (dut.u_operand.u_regfile.u_copy_b.csb0),
    .web0  (dut.u_operand.u_regfile.u_copy_b.web0),
    .addr0 (dut.u_operand.u_regfile.u_copy_b.addr0),
    .din0  (dut.u_operand.u_regfile.u_copy_b.din0),
    .wmask0(dut.u_operand.u_regfile.u_copy_b.wmask0)
  );

  sram_pin_monitor #(.NAME("u_lsu.u_dmem.u_lane0"), .ADDR_WIDTH(10), .DATA_WIDTH(8), .MASK_WIDTH(1)) u_watch_lane0 (
    .watch (watch),
    .clk0  (dut.u_lsu.u_dmem.u_lane0.clk0),
    .csb0  (dut.u_lsu.u_dmem.u_lane0.csb0),
    .web0  (dut.u_lsu.u_dmem.u_lane0.web0),
    .addr0 (dut.u_lsu.u_dmem.u_lane0.addr0),
    .din0  (dut.u_lsu.u_dmem.u_lane0.din0),
    .wmask0(dut.u_lsu.u_dmem.u_lane0.wmask0)
  );

  sram_pin_monitor #(.NAME("u_lsu.u_dmem.u_lane1"), .ADDR_WIDTH(10), .DATA_WIDTH(8), .MASK_WIDTH(1)) u_watch_lane1 (
    .watch (watch),
    .clk0  (dut.u_lsu.u_dmem.u_lane1.clk0),
    .csb0  (dut.u_lsu.u_dmem.u_lane1.csb0),
    .web0  (dut.u_lsu.u_dmem.u_lane1.web0),
    .addr0 (dut.u_lsu.u_dmem.u_lane1.addr0),
    .din0  (dut.u_lsu.u_dmem.u_lane1.din0),
    .wmask0(dut.u_lsu.u_dmem.u_lane1.wmask0)
  );

  sram_pin_monitor #(.NAME("u_lsu.u_dmem.u_lane2"), .ADDR_WIDTH(10), .DATA_WIDTH(8), .MASK_WIDTH(1)) u_watch_lane2 (
    .watch (watch),
    .clk0  (dut.u_lsu.u_dmem.u_lane2.clk0),
    .csb0  (dut.u_lsu.u_dmem.u_lane2.csb0),
    .web0  (dut.u_lsu.u_dmem.u_lane2.web0),
    .addr0 (dut.u_lsu.u_dmem.u_lane2.addr0),
    .din0  (dut.u_lsu.u_dmem.u_lane2.din0),
    .wmask0(dut.u_lsu.u_dmem.u_lane2.wmask0)
  );

  sram_pin_monitor #(.NAME("u_lsu.u_dmem.u_lane3"), .ADDR_WIDTH(10), .DATA_WIDTH(8), .MASK_WIDTH(1)) u_watch_lane3 (
    .watch (watch),
    .clk0  (dut.u_lsu.u_dmem.u_lane3.clk0),
    .csb0  (dut.u_lsu.u_dmem.u_lane3.csb0),
    .web0  (dut.u_lsu.u_dmem.u_lane3.web0),
    .addr0 (dut.u_lsu.u_dmem.u_lane3.addr0),
    .din0  (dut.u_lsu.u_dmem.u_lane3.din0),
    .wmask0(dut.u_lsu.u_dmem.u_lane3.wmask0)
  );

  function automatic int pin_violations();
    return u_watch_bank0.violations + u_watch_bank1.violations + u_watch_bank2.violations + u_watch_bank3.violations
         + u_watch_copy_a.violations + u_watch_copy_b.violations
         + u_watch_lane0.violations + u_watch_lane1.violations + u_watch_lane2.violations + u_watch_lane3.violations;
  endfunction

  // CLOCK GENERATION
  initial begin
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(FABRIC_PHASE - STROBE_LEAD);
    forever begin
      fabric_strobe = 1'b1;
      #(STROBE_LEAD);
      clk_fabric = 1'b1;
      fabric_strobe = 1'b0;
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = 1'b0;
      #(FABRIC_PERIOD / 2.0 - STROBE_LEAD);
    end
  end

  // ERROR ACCOUNTING
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  function automatic int total_errors();
    return errors + u_host.errors + pin_violations();
  endfunction

  // MEMORY ARRAYS
  // The kit's models keep their words in mem. Each bank and lane gets its own
  // pattern, so that a word written into the wrong row or macro shows.
  logic [31:0] imem_expect [4][512];
  logic [7:0]  dmem_expect [4][1024];

  function automatic logic [31:0] pattern(int macro, int row);
    logic [31:0] value;
    value = 32'(macro * 1024 + row + 1) * 32'h9E37_79B1;
    value = value ^ (value >> 15);
    return value ^ 32'h3C6E_F372;
  endfunction

  function automatic logic [31:0] imem_word(int bank, int row);
    case (bank)
      0:       return dut.u_fetch.u_imem.u_bank0.mem[row];
      1:       return dut.u_fetch.u_imem.u_bank1.mem[row];
      2:       return dut.u_fetch.u_imem.u_bank2.mem[row];
      default: return dut.u_fetch.u_imem.u_bank3.mem[row];
    endcase
  endfunction

  function automatic logic [7:0] dmem_byte(int lane, int row);
    case (lane)
      0:       return dut.u_lsu.u_dmem.u_lane0.mem[row];
      1:       return dut.u_lsu.u_dmem.u_lane1.mem[row];
      2:       return dut.u_lsu.u_dmem.u_lane2.mem[row];
      default: return dut.u_lsu.u_dmem.u_lane3.mem[row];
    endcase
  endfunction

  task automatic fill_memories();
    for (int row = 0; row < 512; row++) begin
      for (int bank = 0; bank < 4; bank++)
        imem_expect[bank][row] = pattern(bank, row);
      dut.u_fetch.u_imem.u_bank0.mem[row] = imem_expect[0][row];
      dut.u_fetch.u_imem.u_bank1.mem[row] = imem_expect[1][row];
      dut.u_fetch.u_imem.u_bank2.mem[row] = imem_expect[2][row];
      dut.u_fetch.u_imem.u_bank3.mem[row] = imem_expect[3][row];
    end
    for (int row = 0; row < 1024; row++) begin
      for (int lane = 0; lane < 4; lane++)
        dmem_expect[lane][row] = 8'(pattern(4 + lane, row) >> 8);
      dut.u_lsu.u_dmem.u_lane0.mem[row] = dmem_expect[0][row];
      dut.u_lsu.u_dmem.u_lane1.mem[row] = dmem_expect[1][row];
      dut.u_lsu.u_dmem.u_lane2.mem[row] = dmem_expect[2][row];
      dut.u_lsu.u_dmem.u_lane3.mem[row] = dmem_expect[3][row];
    end
  endtask

  // Every word must hold its old value, except that each byte of the word
  // under the cut write may hold its old or its new value. The expected
  // arrays then take what was found.
  task automatic check_memories(string run, logic [15:0] addr, logic [31:0] data);
    int          wrong;
    logic [31:0] found;
    logic [7:0]  old_byte;
    logic [7:0]  new_byte;
    logic        target;

    wrong = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 512; row++) begin
        found = imem_word(bank, row);
        target = addr[15:13] == 3'b000 && int'(addr[3:2]) == bank && int'(addr[12:4]) == row;
        for (int lane = 0; lane < 4; lane++) begin
          old_byte = imem_expect[bank][row][8*lane +: 8];
          new_byte = data[8*lane +: 8];
          if (found[8*lane +: 8] !== old_byte && !(target && found[8*lane +: 8] === new_byte)) begin
            wrong++;
            if (wrong <= 8)
              fail($sformatf("%s: u_bank%0d row 0x%03h byte %0d holds 0x%02h, expected 0x%02h%s", run, bank, row, lane,
                             found[8*lane +: 8], old_byte, target ? $sformatf(" or 0x%02h", new_byte) : ""));
          end
        end
        imem_expect[bank][row] = found;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int row = 0; row < 1024; row++) begin
        old_byte = dmem_expect[lane][row];
        new_byte = data[8*lane +: 8];
        target = addr[15:12] == 4'h2 && int'(addr[11:2]) == row;
        if (dmem_byte(lane, row) !== old_byte && !(target && dmem_byte(lane, row) === new_byte)) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("%s: u_lane%0d row 0x%03h holds 0x%02h, expected 0x%02h%s", run, lane, row,
                           dmem_byte(lane, row), old_byte, target ? $sformatf(" or 0x%02h", new_byte) : ""));
        end
        dmem_expect[lane][row] = dmem_byte(lane, row);
      end
    end
    if (wrong > 8)
      fail($sformatf("%s: %0d bytes wrong in all", run, wrong));
    $display("%0.1f ns: %s: every word of instruction and data memory checked, %0d bytes wrong", $realtime, run, wrong);
  endtask

  // HOST ACCESS
  task automatic await_host(int tag, output logic [31:0] data, output int code);
    while (!u_host.is_done(tag)) begin
      @(posedge clk_fabric);
      #(1.0);
    end
    data = u_host.result_data[tag];
    code = u_host.result_code[tag];
  endtask

  // INFO answers OKAY once the core is out of reset and the slave has seen it.
  task automatic await_core(string run);
    logic [31:0] data;
    int          code;
    int          tag;
    int          tries;

    tries = 0;
    do begin
      u_host.issue(INFO_ADDR, 1'b0, 2'd2, 32'h0, EXPECT_ANY, tag);
      await_host(tag, data, code);
      tries++;
    end while (code != RESULT_OKAY && tries < 64);
    if (code != RESULT_OKAY)
      fail($sformatf("%s: INFO answered ERROR 64 times after the core reset", run));
    else if (data[3:0] < 6 || data[3:0] > 8)
      fail($sformatf("%s: INFO reads 0x%08h, THREADS must be 6 to 8", run, data));
  endtask

  // CUT WRITE
  function automatic logic selected_for_write(int macro);
    if (macro == MACRO_LANE0)
      return dut.u_lsu.u_dmem.u_lane0.csb0 === 1'b0 && dut.u_lsu.u_dmem.u_lane0.web0 === 1'b0;
    return dut.u_fetch.u_imem.u_bank1.csb0 === 1'b0 && dut.u_fetch.u_imem.u_bank1.web0 === 1'b0;
  endfunction

  // One host word write with rst_core_n asserted 1 ns before the edge that
  // ends its port cycle. The trigger looks 1 ns after each rising edge.
  task automatic cut_write(string run, int macro, logic [15:0] addr, logic [31:0] data);
    int          tag;
    int          code;
    int          cycles;
    logic [31:0] unused_data;
    logic        cut;

    u_host.issue(addr, 1'b1, 2'd2, data, EXPECT_ANY, tag);
    cut = 1'b0;
    cycles = 0;
    while (!cut && cycles < 400 && !u_host.is_done(tag)) begin
      @(posedge clk_core);
      #(TRIGGER_DELAY);
      cycles++;
      if (selected_for_write(macro)) begin
        #(CORE_PERIOD - TRIGGER_DELAY - RESET_LEAD);
        if (!selected_for_write(macro))
          fail($sformatf("%s: the port cycle ended before rst_core_n fell", run));
        rst_core_n = 1'b0;
        cut = 1'b1;
        $display("%0.1f ns: %s: rst_core_n low in the port cycle of the host write to 0x%04h", $realtime, run, addr);
      end
    end
    if (!cut) begin
      fail($sformatf("%s: the host write to 0x%04h never selected the macro for a write", run, addr));
      return;
    end

    repeat (RESET_FABRIC_CYCLES) @(posedge clk_fabric);
    #(RESET_DELAY);
    rst_core_n = 1'b1;
    await_host(tag, unused_data, code);
    $display("%0.1f ns: %s: host write answered %s", $realtime, run, code == RESULT_OKAY ? "OKAY" : "ERROR");
    await_core(run);
    repeat (20) @(posedge clk_core);
    #(1.0);
    check_memories(run, addr, data);
  endtask

  // MAIN SEQUENCE
  initial begin
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: the bench did not end within %0.0f ns", WATCHDOG_NS));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Both resets fall just after time 0, and the core leaves reset first
    #(0.5);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #(RESET_DELAY);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_fabric);
    #(RESET_DELAY);
    rst_fabric_n = 1'b1;
    await_core("start");

    fill_memories();
    repeat (4) @(posedge clk_core);
    #(1.0);
    watch = 1'b1;

    cut_write("data memory", MACRO_LANE0, DMEM_ADDR, DMEM_DATA);
    cut_write("instruction memory", MACRO_BANK1, IMEM_ADDR, IMEM_DATA);

    repeat (20) @(posedge clk_core);
    #(1.0);
    watch = 1'b0;
    $display("pin changes between clk0 edges while selected for a write: %0d", pin_violations());
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d of them pin changes", total_errors(), pin_violations());
    $finish;
  end

endmodule
