// Thread states, real-time rank keys and the one-cycle thread select.
module rh_sched #(
  parameter int THREADS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // selection
  input  logic [THREADS-1:0]         issue_ready,
  input  logic [THREADS-1:0]         latency_wait,
  input  logic [THREADS-1:0]         withhold,
  output logic                       select_valid,
  output logic [THREADS-1:0]         select_onehot,
  output logic [2:0]                 select_thread,
  output logic [THREADS*THREADS-1:0] rank_beats,       // bit i*THREADS+j: i ranks ahead of j
  // thread control
  output logic [THREADS-1:0]         running,
  output logic [THREADS-1:0]         start_apply,
  output logic [THREADS-1:0]         stop_apply,
  input  logic [THREADS-1:0]         quiet,
  input  logic                       trap_valid,
  input  logic [2:0]                 trap_thread,
  input  logic                       wfi_valid,
  input  logic [2:0]                 wfi_thread,
  output logic [THREADS-1:0]         wake,
  output logic [THREADS-1:0]         wake_first,
  input  logic                       accept_valid,
  input  logic [2:0]                 accept_thread,
  output logic [THREADS-1:0]         hrt_load,
  output logic [THREADS-1:0]         hrt_param,
  output logic [7:0]                 deadline_miss,
  input  logic [31:0]                event_in,
  // host registers
  input  logic                       reg_valid,
  input  logic [8:0]                 reg_addr,
  input  logic                       reg_write,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_hit,
  output logic [31:0]                reg_rdata,
  output logic                       reg_error
);

  localparam int KEY_WIDTH = 17;

  localparam logic [1:0] STOPPED  = 2'd0;
  localparam logic [1:0] RUNNING  = 2'd1;
  localparam logic [1:0] SLEEPING = 2'd2;
  localparam logic [1:0] HALTED   = 2'd3;

  localparam logic [1:0] SCHEME_FPP = 2'd0;
  localparam logic [1:0] SCHEME_EDF = 2'd1;
  localparam logic [1:0] SCHEME_LLF = 2'd2;
  localparam logic [1:0] SCHEME_GP  = 2'd3;

  // global register word offsets (reg_addr[7:2])
  localparam logic [5:0] WORD_CTRL    = 6'h00;
  localparam logic [5:0] WORD_STATE   = 6'h01;
  localparam logic [5:0] WORD_INFO    = 6'h02;
  localparam logic [5:0] WORD_START   = 6'h03;
  localparam logic [5:0] WORD_STOP    = 6'h04;
  localparam logic [5:0] WORD_MISS    = 6'h05;
  localparam logic [5:0] WORD_PENDING = 6'h06;

  // per-thread register fields (reg_addr[4:2])
  localparam logic [2:0] FIELD_PRIORITY = 3'd1;
  localparam logic [2:0] FIELD_DEADLINE = 3'd2;
  localparam logic [2:0] FIELD_RUNTIME  = 3'd3;
  localparam logic [2:0] FIELD_SHARE    = 3'd4;
  localparam logic [2:0] FIELD_HRTFLAG  = 3'd5;

  // a - 1, for counters that are known to be non-zero
  function automatic logic [15:0] count_down(input logic [15:0] value);
    logic [15:0] zero_below;
    zero_below[0] = 1'b1;
    for (int index = 1; index < 16; index++) begin
      zero_below[index] = zero_below[index-1] & ~value[index-1];
    end
    return value ^ zero_below;
  endfunction

  // a < b, as a log-depth tree of less and equal pairs
  function automatic logic key_less(input logic [KEY_WIDTH-1:0] a, input logic [KEY_WIDTH-1:0] b);
    logic [KEY_WIDTH-1:0] less;
    logic [KEY_WIDTH-1:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < KEY_WIDTH; span = span * 2) begin
      for (int low = 0; low + span < KEY_WIDTH; low = low + 2 * span) begin
        less[low] = less[low+span] | (equal[low+span] & less[low]);
        equal[low] = equal[low+span] & equal[low];
      end
    end
    return less[0];
  endfunction

  // thread state and counters
  logic [THREADS-1:0][1:0]           state_q;
  logic [THREADS-1:0]                start_pending_q;
  logic [THREADS-1:0]                deadline_valid_q;
  logic [THREADS-1:0][15:0]          deadline_count_q;
  logic [THREADS-1:0][15:0]          laxity_count_q;
  logic [THREADS-1:0][6:0]           budget_q;
  logic [THREADS-1:0]                wake_first_q;
  logic [THREADS-1:0]                miss_q;
  logic [7:0]                        deadline_miss_q;
  logic [6:0]                        interval_q;           // 0..99
  logic [1:0]                        scheme_q;
  logic [1:0]                        scheme_next;
  logic                              scheme_write;
  logic [THREADS-1:0][2:0]           priority_next;
  logic [THREADS-1:0][KEY_WIDTH-1:0] key_next;

  // per-thread parameters
  logic [THREADS-1:0][2:0]           priority_q;
  logic [THREADS-1:0][15:0]          deadline_q;
  logic [THREADS-1:0][15:0]          runtime_q;
  logic [THREADS-1:0][6:0]           share_q;
  logic [THREADS-1:0]                hrtflag_q;

  logic [THREADS-1:0][KEY_WIDTH-1:0] key;
  logic [THREADS-1:0][THREADS-1:0]   beats;
  logic [THREADS-1:0]                eligible;

  logic [THREADS-1:0]                stop_now;
  logic [THREADS-1:0]                start_set;
  logic [THREADS-1:0]                start_cancel;
  logic [THREADS-1:0]                trap_now;
  logic [THREADS-1:0]                wfi_now;
  logic [THREADS-1:0]                take_allowed;
  logic [THREADS-1:0]                take;
  logic [THREADS-1:0]                overrun;
  logic [THREADS-1:0]                sleep_now;
  logic [THREADS-1:0]                deadline_clear;
  logic [THREADS-1:0]                miss_set;
  logic [THREADS-1:0]                miss_clear;
  logic [THREADS-1:0]                budget_spend;
  logic [THREADS-1:0][15:0]          laxity_load;
  logic [THREADS-1:0][6:0]           share_capped;
  logic                              interval_last;

  logic [THREADS-1:0][1:0]           state_next;
  logic [THREADS-1:0]                deadline_valid_next;
  logic [THREADS-1:0][15:0]          deadline_count_next;
  logic [THREADS-1:0][15:0]          laxity_count_next;
  logic [THREADS-1:0][6:0]           budget_next;
  logic [THREADS-1:0][15:0]          deadline_minus_one;
  (* keep *) logic [THREADS-1:0][15:0] laxity_minus_one;  // kept so the select cannot be folded into the borrow chain
  (* keep *) logic [THREADS-1:0][15:0] budget_minus_one;

  // host register decode
  logic                              global_space;
  logic [5:0]                        global_word;
  logic [2:0]                        field_thread;
  logic [2:0]                        field;
  logic                              global_hit;
  logic                              field_hit;
  logic                              read_only_hit;
  logic                              map_hit;
  logic                              thread_absent;
  logic                              map_refused;
  logic                              host_write;
  logic [3:0]                        map_write;
  logic [127:0]                      event_map;
  logic [31:0]                       pending;
  logic                              laxity_refresh;
  logic                              laxity_refresh_q;
  logic [2:0]                        laxity_thread_q;
  logic [15:0]                       refresh_deadline;
  logic [15:0]                       refresh_runtime;
  logic [15:0]                       refresh_difference;
  logic                              refresh_no_borrow;
  logic [15:0]                       refresh_laxity;
  logic [31:0]                       global_rdata;
  logic [31:0]                       field_rdata;
  logic [31:0]                       state_word;

  // HOST REGISTER DECODE
  assign global_space = ~reg_addr[8];
  assign global_word = reg_addr[7:2];
  assign field_thread = reg_addr[7:5];
  assign field = reg_addr[4:2];

  assign map_hit = global_space & (global_word[5:2] == 4'h2);
  assign global_hit = global_space & ((global_word <= WORD_PENDING) | map_hit);
  assign field_hit = ~global_space & (field >= FIELD_PRIORITY) & (field <= FIELD_HRTFLAG);
  assign read_only_hit = global_space & ((global_word == WORD_STATE) | (global_word == WORD_INFO) | (global_word == WORD_PENDING));
  assign thread_absent = 32'(field_thread) >= THREADS;

  // An EVMAP write is refused whole when any entry it enables names an absent thread.
  always_comb begin
    map_refused = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (reg_wdata[4*index+3] && (32'(reg_wdata[4*index +: 3]) >= THREADS)) begin
        map_refused = 1'b1;
      end
    end
  end

  assign reg_hit = reg_valid & (reg_addr[1:0] == 2'd0) & (global_hit | field_hit);
  assign reg_error = reg_hit
                   & ((field_hit & thread_absent)
                    | (reg_write & read_only_hit)
                    | (reg_write & map_hit & map_refused));
  assign host_write = reg_hit & reg_write & ~reg_error;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      map_write[word] = host_write & map_hit & (global_word[1:0] == 2'(word));
    end
  end

  // THREAD CONTROL REQUESTS
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      stop_now[thread] = host_write & global_space & (global_word == WORD_STOP) & reg_wdata[thread]
                       & ((state_q[thread] == RUNNING) | (state_q[thread] == SLEEPING));
      start_cancel[thread] = host_write & global_space & (global_word == WORD_STOP) & reg_wdata[thread];
      start_set[thread] = host_write & global_space & (global_word == WORD_START) & reg_wdata[thread]
                        & ((state_q[thread] == STOPPED) | (state_q[thread] == HALTED));
      start_apply[thread] = start_pending_q[thread] & quiet[thread]
                          & ((state_q[thread] == STOPPED) | (state_q[thread] == HALTED));
      trap_now[thread] = trap_valid & (trap_thread == 3'(thread)) & (state_q[thread] == RUNNING);
      wfi_now[thread] = wfi_valid & (wfi_thread == 3'(thread)) & (state_q[thread] == RUNNING);
      take_allowed[thread] = ~stop_now[thread] & ((state_q[thread] == SLEEPING) | wfi_now[thread]);
    end
  end

  // EVENTS
  rh_event #(
    .THREADS(THREADS)
  ) u_event (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_in    (event_in),
    .map_write   (map_write),
    .map_wdata   (reg_wdata),
    .event_map   (event_map),
    .pending     (pending),
    .take_allowed(take_allowed),
    .take        (take),
    .overrun     (overrun)
  );

  // THREAD STATE
  assign sleep_now = wfi_now & ~take & ~stop_now;
  assign deadline_clear = start_apply | stop_now | sleep_now;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      state_next[thread] = state_q[thread];
      if (stop_now[thread]) begin
        state_next[thread] = STOPPED;
      end else if (start_apply[thread]) begin
        state_next[thread] = RUNNING;
      end else if (trap_now[thread]) begin
        state_next[thread] = HALTED;
      end else if (take[thread]) begin
        state_next[thread] = RUNNING;
      end else if (sleep_now[thread]) begin
        state_next[thread] = SLEEPING;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= '0;
      start_pending_q <= '0;
      wake_first_q <= '0;
    end else begin
      state_q <= state_next;
      start_pending_q <= (start_pending_q | start_set) & ~start_apply & ~start_cancel;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (take[thread]) begin
          wake_first_q[thread] <= 1'b1;
        end else if (stop_now[thread] || start_apply[thread] || (accept_valid && (accept_thread == 3'(thread)))) begin
          wake_first_q[thread] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      running[thread] = state_q[thread] == RUNNING;
    end
  end

  assign stop_apply = stop_now;
  assign wake = take;
  assign wake_first = wake_first_q;
  assign hrt_load = start_apply | take;
  assign hrt_param = hrtflag_q;

  // PARAMETER REGISTERS
  // The laxity at load, max(DEADLINE - RUNTIME, 0), is kept per thread. One shared subtractor refreshes it
  // in the cycle after the host writes DEADLINE or RUNTIME, which keeps the subtractor off the host path.
  assign laxity_refresh = host_write & field_hit & ((field == FIELD_DEADLINE) | (field == FIELD_RUNTIME));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      laxity_refresh_q <= 1'b0;
      laxity_thread_q <= '0;
    end else begin
      laxity_refresh_q <= laxity_refresh;
      if (laxity_refresh) begin
        laxity_thread_q <= field_thread;
      end
    end
  end

  always_comb begin
    refresh_deadline = '0;
    refresh_runtime = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (laxity_thread_q == 3'(thread)) begin
        refresh_deadline = deadline_q[thread];
        refresh_runtime = runtime_q[thread];
      end
    end
  end

  rh_adder #(
    .WIDTH(16)
  ) u_laxity_subtract (
    .operand_a(refresh_deadline),
    .operand_b(~refresh_runtime),
    .carry_in (1'b1),
    .sum      (refresh_difference),
    .carry_out(refresh_no_borrow)
  );

  assign refresh_laxity = refresh_no_borrow ? refresh_difference : 16'd0;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_parameters
    logic        thread_write;
    logic        deadline_clk;
    logic        runtime_clk;
    logic        laxity_clk;
    logic        control_clk;
    logic [2:0]  priority_field;
    logic [15:0] deadline_field;
    logic [15:0] runtime_field;
    logic [15:0] laxity_field;
    logic [6:0]  share_field;
    logic        hrtflag_field;

    assign thread_write = host_write & field_hit & (field_thread == 3'(thread));

    // Every gate is held open during reset, so that the fields are also cleared
    // by a clock edge. A simulator that starts with the reset already low sees no edge on it.
    rh_clock_gate u_deadline_gate (
      .clk        (clk),
      .enable     ((thread_write & (field == FIELD_DEADLINE)) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (deadline_clk)
    );

    rh_clock_gate u_runtime_gate (
      .clk        (clk),
      .enable     ((thread_write & (field == FIELD_RUNTIME)) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (runtime_clk)
    );

    rh_clock_gate u_laxity_gate (
      .clk        (clk),
      .enable     ((laxity_refresh_q & (laxity_thread_q == 3'(thread))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (laxity_clk)
    );

    rh_clock_gate u_control_gate (
      .clk        (clk),
      .enable     ((thread_write & ((field == FIELD_PRIORITY) | (field == FIELD_SHARE) | (field == FIELD_HRTFLAG))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (control_clk)
    );

    always_ff @(posedge deadline_clk or negedge rst_n) begin
      if (!rst_n) begin
        deadline_field <= '0;
      end else begin
        deadline_field <= reg_wdata[15:0];
      end
    end

    always_ff @(posedge runtime_clk or negedge rst_n) begin
      if (!rst_n) begin
        runtime_field <= '0;
      end else begin
        runtime_field <= reg_wdata[15:0];
      end
    end

    always_ff @(posedge laxity_clk or negedge rst_n) begin
      if (!rst_n) begin
        laxity_field <= '0;
      end else begin
        laxity_field <= refresh_laxity;
      end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_field <= '0;
        share_field <= '0;
        hrtflag_field <= 1'b0;
      end else begin
        if (field == FIELD_PRIORITY) begin
          priority_field <= reg_wdata[2:0];
        end
        if (field == FIELD_SHARE) begin
          share_field <= reg_wdata[6:0];
        end
        if (field == FIELD_HRTFLAG) begin
          hrtflag_field <= reg_wdata[0];
        end
      end
    end

    assign priority_q[thread] = priority_field;
    assign deadline_q[thread] = deadline_field;
    assign runtime_q[thread] = runtime_field;
    assign laxity_load[thread] = laxity_field;
    assign share_q[thread] = share_field;
    assign hrtflag_q[thread] = hrtflag_field;
    assign share_capped[thread] = (share_field > 7'd100) ? 7'd100 : share_field;
  end

  // RANK KEYS
  // The key of every thread is registered, built from the next values of the counters, the scheme and
  // the priority, so that the scheme multiplexer sits at the end of the select loop rather than at its start.
  assign scheme_write = host_write & global_space & (global_word == WORD_CTRL);
  assign scheme_next = scheme_write ? reg_wdata[1:0] : scheme_q;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      priority_next[thread] = priority_q[thread];
      if (host_write && field_hit && (field_thread == 3'(thread)) && (field == FIELD_PRIORITY)) begin
        priority_next[thread] = reg_wdata[2:0];
      end
      case (scheme_next)
        SCHEME_FPP: key_next[thread] = {14'd0, priority_next[thread]};
        SCHEME_EDF: key_next[thread] = {~deadline_valid_next[thread], deadline_count_next[thread]};
        SCHEME_LLF: key_next[thread] = {~deadline_valid_next[thread], laxity_count_next[thread]};
        SCHEME_GP:  key_next[thread] = {budget_next[thread] == 7'd0, 9'd0, budget_next[thread]};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key <= '0;
      scheme_q <= SCHEME_FPP;
    end else begin
      key <= key_next;
      scheme_q <= scheme_next;
    end
  end

  // PAIRWISE RANK
  // Only the 28 pairs with i < j are compared, and equal keys go to the lower thread.
  always_comb begin
    beats = '0;
    for (int i = 0; i < THREADS; i++) begin
      for (int j = i + 1; j < THREADS; j++) begin
        beats[j][i] = key_less(key[j], key[i]);
        beats[i][j] = ~beats[j][i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < THREADS; i++) begin
      for (int j = 0; j < THREADS; j++) begin
        rank_beats[i*THREADS+j] = beats[i][j];
      end
    end
  end

  // SELECT
  assign eligible = issue_ready & running & ~withhold;

  always_comb begin
    for (int i = 0; i < THREADS; i++) begin
      select_onehot[i] = eligible[i];
      for (int j = 0; j < THREADS; j++) begin
        if (j != i) begin
          select_onehot[i] = select_onehot[i] & (beats[i][j] | ~eligible[j]);
        end
      end
    end
  end

  assign select_valid = |eligible;

  always_comb begin
    select_thread = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (select_onehot[thread]) begin
        select_thread = select_thread | 3'(thread);
      end
    end
  end

  // COUNTERS
  assign interval_last = interval_q == 7'd99;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      deadline_minus_one[thread] = count_down(deadline_count_q[thread]);
      laxity_minus_one[thread] = count_down(laxity_count_q[thread]);
      budget_minus_one[thread] = count_down(16'(budget_q[thread]));
    end
  end

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      budget_spend[thread] = select_onehot[thread] | (running[thread] & latency_wait[thread]);

      deadline_valid_next[thread] = deadline_valid_q[thread];
      deadline_count_next[thread] = deadline_count_q[thread];
      laxity_count_next[thread] = laxity_count_q[thread];
      if (take[thread]) begin
        deadline_valid_next[thread] = 1'b1;
        deadline_count_next[thread] = deadline_q[thread];
        laxity_count_next[thread] = laxity_load[thread];
      end else if (deadline_clear[thread]) begin
        deadline_valid_next[thread] = 1'b0;
        deadline_count_next[thread] = '0;
        laxity_count_next[thread] = '0;
      end else if (deadline_valid_q[thread]) begin
        if (deadline_count_q[thread] != 16'd0) begin
          deadline_count_next[thread] = deadline_minus_one[thread];
        end
        if (!select_onehot[thread] && (laxity_count_q[thread] != 16'd0)) begin
          laxity_count_next[thread] = laxity_minus_one[thread];
        end
      end

      budget_next[thread] = budget_q[thread];
      if (interval_last) begin
        budget_next[thread] = share_capped[thread];
      end else if (budget_spend[thread] && (budget_q[thread] != 7'd0)) begin
        budget_next[thread] = budget_minus_one[thread][6:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_valid_q <= '0;
      deadline_count_q <= '0;
      laxity_count_q <= '0;
      budget_q <= '0;
      interval_q <= '0;
    end else begin
      deadline_valid_q <= deadline_valid_next;
      deadline_count_q <= deadline_count_next;
      laxity_count_q <= laxity_count_next;
      budget_q <= budget_next;
      interval_q <= interval_last ? 7'd0 : interval_q + 7'd1;
    end
  end

  // DEADLINE MISS
  // A job loaded with DEADLINE 0 is late at once. A job still valid at the count of 1 misses at the next edge.
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      miss_set[thread] = overrun[thread]
                       | (take[thread] & (deadline_q[thread] == 16'd0))
                       | (deadline_valid_q[thread] & ~take[thread] & ~deadline_clear[thread] & (deadline_count_q[thread] == 16'd1));
      miss_clear[thread] = host_write & global_space & (global_word == WORD_MISS) & reg_wdata[thread];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_q <= '0;
      deadline_miss_q <= '0;
    end else begin
      miss_q <= (miss_q & ~miss_clear) | miss_set;
      deadline_miss_q <= 8'(miss_q);
    end
  end

  assign deadline_miss = deadline_miss_q;

  // HOST READ DATA
  always_comb begin
    state_word = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      state_word[2*thread +: 2] = state_q[thread];
    end
  end

  always_comb begin
    global_rdata = '0;
    if (map_hit) begin
      global_rdata = event_map[32*global_word[1:0] +: 32];
    end else begin
      case (global_word)
        WORD_CTRL:    global_rdata = {30'd0, scheme_q};
        WORD_STATE:   global_rdata = state_word;
        WORD_INFO:    global_rdata = 32'(THREADS);
        WORD_MISS:    global_rdata = 32'(miss_q);
        WORD_PENDING: global_rdata = pending;
        default:      global_rdata = '0;
      endcase
    end
  end

  always_comb begin
    field_rdata = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (field_thread == 3'(thread)) begin
        case (field)
          FIELD_PRIORITY: field_rdata = 32'(priority_q[thread]);
          FIELD_DEADLINE: field_rdata = 32'(deadline_q[thread]);
          FIELD_RUNTIME:  field_rdata = 32'(runtime_q[thread]);
          FIELD_SHARE:    field_rdata = 32'(share_q[thread]);
          FIELD_HRTFLAG:  field_rdata = 32'(hrtflag_q[thread]);
          default:        field_rdata = '0;
        endcase
      end
    end
  end

  assign reg_rdata = global_space ? global_rdata : field_rdata;

endmodule
