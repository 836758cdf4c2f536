module railhead_tb;

  // CLOCKS AND TIMING
  localparam real FABRIC_PERIOD = 20.0;
  localparam real CORE_PHASE    = 3.1;     // first rising edges, chosen so that no two edges meet
  localparam real FABRIC_PHASE  = 7.3;
  localparam real STROBE_LEAD   = 0.3;     // outputs are sampled this long before each edge
  localparam real EVENT_DELAY   = 4.5;     // under the 5 ns event_in budget
  localparam real RESET_DELAY   = 2.0;

  // A thread load of CYCLE whose E stage begins at core edge k returns k - CYCLE_OFFSET,
  // edge 0 being the first rising clk_core edge that samples rst_core_n high.
  localparam int CYCLE_OFFSET = 0;

  localparam int SCRIPT_WORDS  = 1 << 18;
  localparam int ERROR_LIMIT   = 10;
  localparam real ERROR_GRACE  = 20000.0;  // ns a run goes on after its first error

  localparam logic [15:0] INFO_ADDR = 16'h3008;

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_WRITE          = 8'h01;
  localparam logic [7:0] OP_READ           = 8'h02;
  localparam logic [7:0] OP_POLL           = 8'h03;
  localparam logic [7:0] OP_WAIT           = 8'h04;
  localparam logic [7:0] OP_EVENT          = 8'h05;
  localparam logic [7:0] OP_EXPECT_ERROR   = 8'h06;
  localparam logic [7:0] OP_FIGURE_IPC     = 8'h07;
  localparam logic [7:0] OP_FIGURE_LATENCY = 8'h08;
  localparam logic [7:0] OP_RESET_CORE     = 8'h09;
  localparam logic [7:0] OP_RESET_FABRIC   = 8'h0A;
  localparam logic [7:0] OP_PERIPH_EXPECT  = 8'h0B;
  localparam logic [7:0] OP_MISS_EXPECT    = 8'h0C;
  localparam logic [7:0] OP_RESET_AT       = 8'h0D;

  localparam int EXPECT_OKAY  = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY   = 2;
  localparam int RESULT_OKAY  = 0;
  localparam int RESULT_ERROR = 1;

  // DESIGN PORTS
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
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
  logic [31:0] pm_hrdata;
  logic        pm_hready;
  logic        pm_hresp;

  logic [31:0] event_in = 32'h0;
  logic [7:0]  deadline_miss;

  logic        core_strobe = 1'b0;
  logic        fabric_strobe = 1'b0;
  real         core_period = 12.5;

  // DESIGN AND BUS MODELS
  railhead dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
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
    .pm_hrdata    (pm_hrdata),
    .pm_hready    (pm_hready),
    .pm_hresp     (pm_hresp),
    .event_in     (event_in),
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

  periph_slave_model u_periph (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .strobe   (fabric_strobe),
    .haddr    (pm_haddr),
    .htrans   (pm_htrans),
    .hwrite   (pm_hwrite),
    .hsize    (pm_hsize),
    .hburst   (pm_hburst),
    .hprot    (pm_hprot),
    .hmastlock(pm_hmastlock),
    .hwdata   (pm_hwdata),
    .hrdata   (pm_hrdata),
    .hready   (pm_hready),
    .hresp    (pm_hresp)
  );

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(CORE_PHASE - STROBE_LEAD);
    forever begin
      core_strobe = 1'b1;
      #(STROBE_LEAD);
      clk_core = 1'b1;
      core_strobe = 1'b0;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0 - STROBE_LEAD);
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

  // CORE EDGE COUNT
  longint core_edge = -1;

  always @(posedge clk_core)
    core_edge = rst_core_n ? core_edge + 1 : -1;

  // ERROR ACCOUNTING
  int  errors = 0;
  real first_error_at = -1.0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  function automatic int total_errors();
    return errors + u_host.errors + u_periph.errors;
  endfunction

  always @(posedge clk_fabric) begin
    if (total_errors() != 0 && first_error_at < 0.0)
      first_error_at = $realtime;
    if (total_errors() >= ERROR_LIMIT || (first_error_at >= 0.0 && $realtime - first_error_at > ERROR_GRACE)) begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $finish;
    end
  end

  // OUTPUT CHECKS ON THE CORE CLOCK
  int         threads = 8;
  int         core_reset_edges = 0;
  logic       core_reset_acted = 1'b0;
  logic [7:0] sampled_miss;
  logic [7:0] sampled_scan;

  always @(posedge core_strobe) begin
    sampled_miss = deadline_miss;
    sampled_scan = scan_out;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges > 2) begin
        core_reset_acted = 1'b1;
        if (sampled_miss !== 8'h00)
          fail($sformatf("deadline_miss=%b while rst_core_n is low", sampled_miss));
      end
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_acted && $isunknown(sampled_miss))
      fail("deadline_miss unknown after reset");
    if (core_reset_acted && rst_fabric_n && $isunknown(sampled_scan))
      fail("scan_out unknown after reset");
    if (core_reset_acted && threads < 8 && (sampled_miss >> threads) != 0)
      fail($sformatf("deadline_miss=%b drives bits at or above THREADS=%0d", sampled_miss, threads));
  end

  // RESETS
  logic reset_busy = 1'b0;

  task automatic pulse_core_reset(int cycles);
    reset_busy = 1'b1;
    rst_core_n = 1'b0;
    $display("%0.1f ns: rst_core_n low for %0d core cycles", $realtime, cycles);
    repeat (cycles < 1 ? 1 : cycles) @(posedge clk_core);
    #(RESET_DELAY);
    rst_core_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  // Released just after a fabric edge, as the system's reset controller does.
  task automatic pulse_fabric_reset(int cycles);
    reset_busy = 1'b1;
    rst_fabric_n = 1'b0;
    $display("%0.1f ns: rst_fabric_n low for %0d fabric cycles", $realtime, cycles);
    repeat (cycles < 1 ? 1 : cycles) @(posedge clk_fabric);
    #(RESET_DELAY);
    rst_fabric_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  // HOST ACCESS
  logic [31:0] lane_noise = 32'h2545_f491;

  task automatic fabric_tick();
    @(posedge clk_fabric);
    #(1.0);
  endtask

  task automatic drain_host();
    while (!u_host.idle_bus())
      fabric_tick();
  endtask

  task automatic await_host(int tag, output logic [31:0] data, output int code);
    while (!u_host.is_done(tag))
      fabric_tick();
    data = u_host.result_data[tag];
    code = u_host.result_code[tag];
  endtask

  // Right-aligned data into its byte lanes; the other lanes carry noise.
  function automatic logic [31:0] to_lanes(logic [1:0] offset, logic [1:0] size, logic [31:0] value);
    logic [31:0] word;
    word = lane_noise;
    case (size)
      2'd0:    word[8*offset +: 8] = value[7:0];
      2'd1:    word[16*offset[1] +: 16] = value[15:0];
      default: word = value;
    endcase
    return word;
  endfunction

  function automatic logic [31:0] from_lanes(logic [1:0] offset, logic [1:0] size, logic [31:0] word);
    case (size)
      2'd0:    return {24'h0, word[8*offset +: 8]};
      2'd1:    return {16'h0, word[16*offset[1] +: 16]};
      default: return word;
    endcase
  endfunction

  // ARMED RESETS
  int armed_place = 0;                  // 1 next host transfer, 2 next waited peripheral data phase
  int armed_domain = 0;                 // 0 core, 1 fabric
  int armed_cycles = 0;
  logic fabric_reset_behind = 1'b0;     // a reset ended during the last operation
  logic core_reset_behind = 1'b0;

  task automatic pulse_reset(int domain, int cycles);
    if (domain == 0)
      pulse_core_reset(cycles);
    else
      pulse_fabric_reset(cycles);
  endtask

  task automatic reset_during_transfer(int tag, int domain, int cycles);
    reset_busy = 1'b1;
    while (u_host.waiting_tag != tag && !u_host.is_done(tag))
      fabric_tick();
    if (u_host.waiting_tag == tag)
      pulse_reset(domain, cycles);
    else begin
      fail("RESET_AT: the host transfer ended before its data phase waited, so no reset was applied");
      reset_busy = 1'b0;
    end
  endtask

  // One host transfer from the script, with any armed reset applied while it waits.
  task automatic host_access(logic [31:0] addr, logic write, logic [1:0] size, logic [31:0] value,
                             int expect_code, logic posted, output logic [31:0] data, output int code);
    int tag;
    logic armed;

    armed = armed_place == 1;
    if (armed && armed_domain == 1)
      expect_code = EXPECT_ANY;
    lane_noise = {lane_noise[30:0], lane_noise[31] ^ lane_noise[21] ^ lane_noise[1] ^ lane_noise[0]};
    u_host.issue(addr[15:0], write, size, write ? to_lanes(addr[1:0], size, value) : 32'h0, expect_code, tag);
    data = 32'h0;
    code = RESULT_OKAY;
    if (armed) begin
      armed_place = 0;
      reset_busy = 1'b1;
      fork
        begin
          automatic int armed_tag = tag;
          reset_during_transfer(armed_tag, armed_domain, armed_cycles);
        end
      join_none
    end
    if (!posted || armed)
      await_host(tag, data, code);
    if (armed) begin
      while (reset_busy)
        @(reset_busy);
      if (armed_domain == 1) begin
        code = -1;
        fabric_reset_behind = 1'b1;
      end else
        core_reset_behind = 1'b1;
    end
    data = from_lanes(addr[1:0], size, data);
  endtask

  task automatic host_read_word(logic [31:0] addr, output logic [31:0] data, output int code);
    host_access(addr, 1'b0, 2'd2, 32'h0, EXPECT_OKAY, 1'b0, data, code);
  endtask

  // Poll INFO until the core answers, and learn THREADS.
  task automatic read_info();
    logic [31:0] data;
    int code;
    int tries;

    tries = 0;
    do begin
      host_access(32'(INFO_ADDR), 1'b0, 2'd2, 32'h0, EXPECT_ANY, 1'b0, data, code);
      tries++;
    end while (code != RESULT_OKAY && tries < 64);
    if (code != RESULT_OKAY)
      fail("INFO answered ERROR 64 times after reset");
    else if (data[3:0] < 6 || data[3:0] > 8)
      fail($sformatf("INFO reads 0x%08h, THREADS must be 6 to 8", data));
    else
      threads = int'(data[3:0]);
  endtask

  // SCRIPT
  logic [31:0] script [0:SCRIPT_WORDS-1];
  string       test_name;
  string       script_file;
  int          pc = 0;
  longint      event_edge [32];
  int          latency_max = -1;
  int          branch_ipc_min = -1;
  logic        verbose = 1'b0;          // +verbose prints every value read

  // The watchdog allows twice what the script's own operations need, with
  // 40 core cycles for every host transfer, so that a hung run ends early.
  longint watchdog_cycles = 20000;

  function automatic int operation_words(logic [7:0] op);
    case (op)
      OP_WRITE, OP_FIGURE_LATENCY, OP_PERIPH_EXPECT,
      OP_EXPECT_ERROR:                               return 3;
      OP_READ, OP_POLL:                              return 4;
      OP_FIGURE_IPC:                                 return 5;
      OP_EVENT, OP_MISS_EXPECT:                      return 2;
      default:                                       return 1;
    endcase
  endfunction

  function automatic longint script_cycles();
    longint cycles;
    int     at;
    logic [7:0]  op;
    logic [23:0] arg;

    cycles = 0;
    at = 0;
    while (at < SCRIPT_WORDS) begin
      op = script[at][31:24];
      arg = script[at][23:0];
      case (op)
        OP_WRITE, OP_READ, OP_EXPECT_ERROR: cycles += 40;
        OP_POLL:           cycles += 40 * longint'(arg);
        OP_WAIT:           cycles += longint'(arg);
        OP_EVENT:          cycles += longint'(arg[7:0]) + longint'(arg[15:8]) + 2;
        OP_FIGURE_IPC:     cycles += 160;
        OP_FIGURE_LATENCY: cycles += 40;
        OP_RESET_CORE:     cycles += longint'(arg) + 100;
        OP_RESET_FABRIC:   cycles += 2 * longint'(arg) + 100;
        OP_RESET_AT:       cycles += 2 * longint'(arg[15:0]) + 4000;
        default:           ;
      endcase
      if (op == OP_END || op > OP_RESET_AT)
        break;
      at += operation_words(op);
    end
    return cycles;
  endfunction

  task automatic watchdog();
    #(watchdog_cycles * core_period);
    fail($sformatf("watchdog: the script did not end within %0d core cycles", watchdog_cycles));
    $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  function automatic logic host_operation(logic [7:0] op);
    return op inside {OP_WRITE, OP_READ, OP_POLL, OP_EXPECT_ERROR, OP_FIGURE_IPC, OP_FIGURE_LATENCY};
  endfunction

  // A reset with no script access behind it gets one from the bench, so that
  // every reset is followed by a transfer in the first cycle after it ends.
  // The core is still in reset for that transfer after a core reset, but not
  // after a fabric reset.
  task automatic first_access_after_reset();
    logic [31:0] data;
    int code;
    logic core;

    core = core_reset_behind;
    core_reset_behind = 1'b0;
    fabric_reset_behind = 1'b0;
    if (host_operation(script[pc][31:24]))
      return;
    host_access(32'(INFO_ADDR), 1'b0, 2'd2, 32'h0, core ? EXPECT_ERROR : EXPECT_OKAY, 1'b0, data, code);
    if (!core && code == RESULT_OKAY && int'(data[3:0]) != threads)
      fail($sformatf("INFO reads 0x%08h in the first cycle after the fabric reset, THREADS was %0d", data, threads));
  endtask

  task automatic run_script();
    logic [31:0] word;
    logic [7:0]  op;
    logic [23:0] arg;
    logic [31:0] data;
    logic [31:0] values [4];
    int          code;
    int          reads;
    longint      latency;
    longint      cycles;
    longint      retired;
    int          permille;

    forever begin
      word = script[pc];
      op = word[31:24];
      arg = word[23:0];
      case (op)

        OP_END: begin
          drain_host();
          return;
        end

        OP_WRITE: begin
          host_access(script[pc+1], 1'b1, arg[1:0], script[pc+2], EXPECT_OKAY, 1'b1, data, code);
          pc += 3;
        end

        OP_READ: begin
          host_access(script[pc+1], 1'b0, arg[1:0], 32'h0, EXPECT_OKAY, 1'b0, data, code);
          if (verbose)
            $display("%0.1f ns: read 0x%04h = 0x%08h", $realtime, script[pc+1][15:0], data);
          if (code == RESULT_OKAY && ((data ^ script[pc+2]) & script[pc+3]) != 0)
            fail($sformatf("READ 0x%08h (script word %0d) returned 0x%08h, expected 0x%08h under mask 0x%08h",
                           script[pc+1], pc, data, script[pc+2], script[pc+3]));
          pc += 4;
        end

        // An ERROR answer counts as one more read that did not match, so that
        // the end of a core reset can be polled for.
        OP_POLL: begin
          reads = 0;
          do begin
            host_access(script[pc+1], 1'b0, 2'd2, 32'h0, EXPECT_ANY, 1'b0, data, code);
            reads++;
          end while ((code != RESULT_OKAY || (data & script[pc+3]) != script[pc+2]) && reads < int'(arg) && total_errors() == 0);
          if (code != RESULT_OKAY || (data & script[pc+3]) != script[pc+2])
            fail($sformatf("POLL 0x%08h (script word %0d) gave up after %0d reads: last 0x%08h with response %0d, expected 0x%08h under mask 0x%08h",
                           script[pc+1], pc, reads, data, code, script[pc+2], script[pc+3]));
          pc += 4;
        end

        OP_WAIT: begin
          drain_host();
          repeat (arg) @(posedge clk_core);
          pc += 1;
        end

        // arg[7:0] cycles high, arg[15:8] cycles before the rise, and arg[23]
        // keeps host transfers going, so that one can meet the handler.
        OP_EVENT: begin
          if (!arg[23])
            drain_host();
          @(posedge clk_core);
          repeat (arg[15:8]) @(posedge clk_core);
          #(EVENT_DELAY);
          event_in = event_in | script[pc+1];
          for (int bit_index = 0; bit_index < 32; bit_index++)
            if (script[pc+1][bit_index])
              event_edge[bit_index] = core_edge + 1;
          repeat (arg[7:0] == 0 ? 1 : arg[7:0]) @(posedge clk_core);
          #(EVENT_DELAY);
          event_in = event_in & ~script[pc+1];
          pc += 2;
        end

        // arg[0] write, arg[5:4] size (3 asks for a doubleword, which the slave must refuse)
        OP_EXPECT_ERROR: begin
          host_access(script[pc+1], arg[0], arg[5:4], script[pc+2], EXPECT_ERROR, 1'b0, data, code);
          pc += 3;
        end

        // arg[12] selects the taken-branch window, whose figure is the worst
        // so far. arg[11:0] is a floor in per mille, 0 for none.
        OP_FIGURE_IPC: begin
          for (int index = 0; index < 4; index++)
            host_read_word(script[pc+1+index], values[index], code);
          cycles = longint'(values[2] - values[0]);
          retired = longint'(values[3] - values[1]);
          if (cycles == 0)
            fail("FIGURE_IPC: the two CYCLE values are equal");
          else begin
            permille = int'((1000 * retired) / cycles);
            $display("%0s window: %0d instructions in %0d cycles, %0d per mille, floor %0d",
                     arg[12] ? "branch" : "ipc", retired, cycles, permille, arg[11:0]);
            if (arg[11:0] != 0 && permille < int'(arg[11:0]))
              fail($sformatf("FIGURE_IPC: %0d per mille is under the floor of %0d", permille, arg[11:0]));
            if (arg[12]) begin
              branch_ipc_min = branch_ipc_min < 0 || permille < branch_ipc_min ? permille : branch_ipc_min;
              $display("FIGURE branch_ipc_permille %0d", branch_ipc_min);
            end else
              $display("FIGURE ipc_permille %0d", permille);
          end
          pc += 5;
        end

        // arg[8] marks a measurement that the specification lists as an
        // exception (a divide behind another thread's divide); it is printed
        // but kept out of the run's worst case.
        OP_FIGURE_LATENCY: begin
          host_read_word(script[pc+2], data, code);
          if (script[pc+1] > 31 || event_edge[script[pc+1][4:0]] < 0)
            fail($sformatf("FIGURE_LATENCY: event %0d was never driven", script[pc+1]));
          else if (code == RESULT_OKAY) begin
            latency = longint'(int'(data + CYCLE_OFFSET - 32'(event_edge[script[pc+1][4:0]]))) + 1;
            $display("event %0d latency %0d cycles", script[pc+1], latency);
            if (latency < 1)
              fail($sformatf("event %0d: the handler read CYCLE=%0d before the event was sampled at edge %0d",
                             script[pc+1], data, event_edge[script[pc+1][4:0]]));
            else if (arg[7:0] != 0 && latency > longint'(arg[7:0]))
              fail($sformatf("event %0d latency %0d cycles exceeds %0d", script[pc+1], latency, arg[7:0]));
            if (arg[8])
              $display("FIGURE event_latency_exception_cycles %0d", latency);
            else begin
              latency_max = latency > latency_max ? int'(latency) : latency_max;
              $display("FIGURE event_latency_cycles %0d", latency_max);
            end
          end
          pc += 3;
        end

        // Every script reset is applied in mid-traffic: the bench reads INFO
        // and asserts the reset while that read waits for the core.
        OP_RESET_CORE, OP_RESET_FABRIC: begin
          drain_host();
          armed_place = 1;
          armed_domain = op == OP_RESET_FABRIC ? 1 : 0;
          armed_cycles = int'(arg);
          host_access(32'(INFO_ADDR), 1'b0, 2'd2, 32'h0, EXPECT_ERROR, 1'b0, data, code);
          pc += 1;
        end

        OP_PERIPH_EXPECT: begin
          drain_host();
          if (u_periph.ram[script[pc+1][11:2]] != script[pc+2])
            fail($sformatf("peripheral RAM at 0x%08h holds 0x%08h, expected 0x%08h",
                           script[pc+1], u_periph.ram[script[pc+1][11:2]], script[pc+2]));
          pc += 3;
        end

        OP_MISS_EXPECT: begin
          drain_host();
          if (deadline_miss !== script[pc+1][7:0])
            fail($sformatf("deadline_miss=%b, expected %b (script word %0d)", deadline_miss, script[pc+1][7:0], pc));
          pc += 2;
        end

        // RESET_AT: arg[23:20] place (1 while the next host transfer waits,
        // 2 in the next peripheral data phase with wait states to go),
        // arg[19:16] domain (0 core, 1 fabric), arg[15:0] cycles of that domain.
        // A fabric reset cuts the host transfer, so its response is not checked.
        OP_RESET_AT: begin
          drain_host();
          armed_domain = int'(arg[19:16]);
          armed_cycles = int'(arg[15:0]);
          pc += 1;
          if (arg[23:20] == 4'd1) begin
            if (!(script[pc][31:24] inside {OP_WRITE, OP_READ, OP_EXPECT_ERROR}))
              fail($sformatf("RESET_AT at script word %0d must be followed by WRITE, READ or EXPECT_ERROR", pc - 1));
            armed_place = 1;
          end else if (arg[23:20] == 4'd2) begin
            reads = 0;
            while (!u_periph.waiting && reads < 100000) begin
              fabric_tick();
              reads++;
            end
            if (!u_periph.waiting)
              fail("RESET_AT: no peripheral data phase with wait states in 100000 fabric cycles");
            else begin
              pulse_reset(armed_domain, armed_cycles);
              fabric_reset_behind = armed_domain == 1;
              core_reset_behind = armed_domain == 0;
            end
          end else
            fail($sformatf("RESET_AT at script word %0d: unknown place %0d", pc - 1, arg[23:20]));
        end

        default: begin
          fail($sformatf("unknown script operation 0x%08h at word %0d of %s", word, pc, script_file));
          return;
        end
      endcase

      if (fabric_reset_behind || core_reset_behind)
        first_access_after_reset();
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    for (int index = 0; index < 32; index++)
      event_edge[index] = -1;
    for (int index = 0; index < SCRIPT_WORDS; index++)
      script[index] = 32'hFF00_0000;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("script=%s", script_file)) begin
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      script_file = {"tests/cases/", test_name, ".script.hex"};
    end
    $readmemh(script_file, script);
    watchdog_cycles += 2 * script_cycles();
    $display("script %s, watchdog at %0d core cycles", script_file, watchdog_cycles);
    fork
      watchdog();
    join_none

    // Both resets fall just after time 0, so that flops with an asynchronous
    // reset see its edge whatever state they start in. The core leaves reset
    // first, and the first transfer goes out in the first cycle after the
    // fabric reset ends.
    #(0.5);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #(RESET_DELAY);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_fabric);
    #(RESET_DELAY);
    rst_fabric_n = 1'b1;
    read_info();

    run_script();
    $display("host transfers %0d, %0d fabric cycles in data phases", u_host.completed, u_host.data_cycles);
    $display("peripheral transfers %0d, %0d with wait states, %0d ERROR responses",
             u_periph.transfers, u_periph.waited_transfers, u_periph.error_responses);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  end

endmodule
