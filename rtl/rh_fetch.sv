// Per-thread program counters and prefetch buffers, instruction-bank arbitration and the D-stage instruction select.
module rh_fetch
  import rh_pkg::*;
#(
  parameter int THREADS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // scheduler
  input  logic [THREADS-1:0]    running,
  input  logic                  select_valid,
  input  logic [THREADS-1:0]    select_onehot,
  input  logic [2:0]            select_thread,
  input  logic [THREADS-1:0]    start_apply,
  output logic [THREADS-1:0]    issue_ready,
  output logic [THREADS-1:0]    latency_wait,
  output logic [THREADS-1:0]    withhold,
  input  logic                  host_slot,          // E of this issue cycle belongs to the host
  // decode
  output logic                  d_valid,
  output logic [2:0]            d_thread,
  output logic [12:2]           d_pc,
  output logic                  d_held,
  output logic [31:0]           d_word,
  // decisions from E
  input  logic                  decide_valid,       // a held instruction leaves E without redirect
  input  logic [2:0]            decide_thread,
  input  logic                  decide_pop,         // it completed
  input  logic                  decide_unit,        // it waits for the divider or a peripheral
  input  logic                  decide_divider,     // the divider refused it
  input  logic                  redirect_valid,
  input  logic [2:0]            redirect_thread,
  input  logic [12:2]           redirect_pc,
  input  logic [THREADS-1:0]    unit_release,
  input  logic                  trap_valid,         // from M, the thread halts at the end of this cycle
  input  logic [2:0]            trap_thread,
  input  logic                  divider_busy,
  // host
  input  logic                  host_imem_valid,
  input  logic                  host_imem_select,   // host_imem_valid from flops without reset
  input  logic                  host_write,
  input  logic [12:2]           host_addr,
  input  logic [3:0]            host_mask,
  input  logic [31:0]           host_wdata,
  input  logic                  start_pc_access,    // START_PC of thread host_addr[7:5]
  input  logic                  start_pc_write,
  output logic [31:0]           host_imem_rdata
);

  // thread context
  logic [31:0]                   buffer_q [2*THREADS];   // thread t, entry e at 2t+e
  logic [1:0]                    valid_q [THREADS];
  logic [12:2]                   issue_pc_q [THREADS];
  logic [12:2]                   fetch_pc_q [THREADS];
  logic [12:2]                   start_pc_q [THREADS];
  logic [THREADS-1:0]            priority_q;        // fetch claims a bank ahead of prefetches
  logic [THREADS-1:0]            wait_decide_q;
  logic [THREADS-1:0]            wait_mul_q;
  logic [THREADS-1:0]            wait_unit_q;
  logic [THREADS-1:0]            wait_divider_q;

  // second fetch stage, one word per thread at most
  logic [THREADS-1:0]            fetched_q;
  logic [1:0]                    fetched_bank_q [THREADS];
  logic                          host_f2_q;
  logic [3:0]                    host_bank_q;
  logic [THREADS-1:0]            rotate_mask_q;     // prefetch search starts at the lowest set bit

  logic [3:0]                    bank_enable;
  logic [3:0]                    bank_write;
  logic [8:0]                    bank_row [4];
  logic [3:0][31:0]              bank_rdata;

  logic [THREADS-1:0]            head;
  logic [THREADS-1:0]            head_valid;
  logic [THREADS-1:0]            next_valid;
  predecode_t                    entry_class [THREADS][2];
  logic [THREADS-1:0]            head_held;
  logic [THREADS-1:0]            head_mul;
  logic [THREADS-1:0]            head_memory;
  logic [THREADS-1:0]            head_system;
  logic [THREADS-1:0]            selected;
  logic [THREADS-1:0]            pop;
  logic [THREADS-1:0]            decided;
  logic [THREADS-1:0]            redirected;
  logic [THREADS-1:0]            trapped;
  logic [THREADS-1:0]            kill;
  logic [1:0]                    inflight [THREADS];
  logic [THREADS-1:0]            high_bank;         // the word in flight comes from bank 2 or 3
  logic [1:0]                    buffer_write [THREADS];
  logic [THREADS-1:0]            want;
  logic [3:0]                    host_hit;
  logic [3:0]                    host_row;          // host_hit from flops without reset
  logic [3:0]                    redirect_hit;
  logic                          redirect_fetched;
  logic [THREADS-1:0]            priority_request [4];
  logic [THREADS-1:0]            normal_request [4];
  logic [THREADS-1:0]            grant [4];
  logic [THREADS-1:0]            granted;
  logic [12:2]                   start_pc_readback;

  function automatic logic [THREADS-1:0] lowest_pick(input logic [THREADS-1:0] request);
    logic [THREADS-1:0] pick;
    logic               found;
    pick = '0;
    found = 1'b0;
    for (int index = 0; index < THREADS; index++) begin
      if (request[index] && !found) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  // BUFFER HEAD AND PREDECODE
  // Entry e of a buffer holds the words whose pc[2] is e, so a thread's two
  // words always sit in different entries and each entry is written from two
  // banks only. Entry 0 is written from the west banks and entry 1 from the
  // east banks. Each entry is predecoded on its own and only the class bits
  // are muxed, so the two halves of the band exchange four bits per thread
  // and not the words.
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int entry = 0; entry < 2; entry++) begin
        entry_class[thread][entry] = predecode(buffer_q[2*thread+entry][6:0],
                                               buffer_q[2*thread+entry][14:12],
                                               buffer_q[2*thread+entry][31:25]);
      end
      head[thread] = issue_pc_q[thread][2];
      head_valid[thread] = head[thread] ? valid_q[thread][1] : valid_q[thread][0];
      next_valid[thread] = head[thread] ? valid_q[thread][0] : valid_q[thread][1];
      head_held[thread] = head[thread] ? entry_class[thread][1].held : entry_class[thread][0].held;
      head_mul[thread] = head[thread] ? entry_class[thread][1].mul : entry_class[thread][0].mul;
      head_memory[thread] = head[thread] ? entry_class[thread][1].memory : entry_class[thread][0].memory;
      head_system[thread] = head[thread] ? entry_class[thread][1].system : entry_class[thread][0].system;
    end
  end

  // ISSUE READINESS
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      trapped[thread] = trap_valid & (trap_thread == 3'(thread));
      issue_ready[thread] = head_valid[thread]
                          & ~trapped[thread]
                          & ~wait_decide_q[thread]
                          & ~wait_mul_q[thread]
                          & ~wait_unit_q[thread]
                          & ~wait_divider_q[thread]
                          & (~head_system[thread] | next_valid[thread]);
      latency_wait[thread] = (wait_decide_q[thread] | wait_mul_q[thread] | ~head_valid[thread])
                           & ~wait_unit_q[thread]
                           & ~wait_divider_q[thread];
      withhold[thread] = host_slot & head_valid[thread] & head_memory[thread];
    end
  end

  // SELECT, DECIDE AND REDIRECT PER THREAD
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      selected[thread] = select_valid & select_onehot[thread];
      decided[thread] = decide_valid & (decide_thread == 3'(thread));
      redirected[thread] = redirect_valid & (redirect_thread == 3'(thread));
      pop[thread] = (selected[thread] & ~head_held[thread]) | (decided[thread] & decide_pop);
      kill[thread] = redirected[thread] | start_apply[thread];
    end
  end

  // WORDS IN FLIGHT
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      high_bank[thread] = fetched_bank_q[thread][1];
      for (int entry = 0; entry < 2; entry++) begin
        inflight[thread][entry] = fetched_q[thread] & (fetched_bank_q[thread][0] == 1'(entry));
        buffer_write[thread][entry] = inflight[thread][entry] & ~kill[thread];
      end
      want[thread] = running[thread]
                   & ~redirected[thread]
                   & ~valid_q[thread][fetch_pc_q[thread][2]]
                   & ~inflight[thread][fetch_pc_q[thread][2]];
    end
  end

  // F1 BANK ARBITRATION
  // The host wins its bank, then the redirect from E, then threads that lost
  // a redirect or were started, then prefetches in rotating order.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      host_hit[bank] = host_imem_valid & (host_addr[3:2] == 2'(bank));
      host_row[bank] = host_imem_select & (host_addr[3:2] == 2'(bank));
      redirect_hit[bank] = redirect_valid & (redirect_pc[3:2] == 2'(bank));
      for (int thread = 0; thread < THREADS; thread++) begin
        priority_request[bank][thread] = want[thread] & priority_q[thread]
                                       & (fetch_pc_q[thread][3:2] == 2'(bank));
        normal_request[bank][thread] = want[thread] & ~priority_q[thread]
                                     & (fetch_pc_q[thread][3:2] == 2'(bank));
      end
      if (host_hit[bank] || redirect_hit[bank]) begin
        grant[bank] = '0;
      end else if (|priority_request[bank]) begin
        grant[bank] = lowest_pick(priority_request[bank]);
      end else if (|(normal_request[bank] & rotate_mask_q)) begin
        grant[bank] = lowest_pick(normal_request[bank] & rotate_mask_q);
      end else begin
        grant[bank] = lowest_pick(normal_request[bank]);
      end
    end
  end

  assign redirect_fetched = redirect_valid & ~host_hit[redirect_pc[3:2]];

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < 4; bank++) begin
      granted = granted | grant[bank];
      bank_row[bank] = '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (grant[bank][thread]) begin
          bank_row[bank] = bank_row[bank] | fetch_pc_q[thread][12:4];
        end
      end
      if (host_row[bank]) begin
        bank_row[bank] = host_addr[12:4];
      end else if (redirect_hit[bank]) begin
        bank_row[bank] = redirect_pc[12:4];
      end
      bank_enable[bank] = host_hit[bank] | redirect_hit[bank] | (|grant[bank]);
      bank_write[bank] = host_hit[bank] & host_write;
    end
  end

  rh_imem u_imem (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (bank_write),
    .row       ({bank_row[3], bank_row[2], bank_row[1], bank_row[0]}),
    .write_mask(host_mask),
    .write_data(host_wdata),
    .read_data (bank_rdata)
  );

  // F2 STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_q <= '0;
      host_f2_q <= 1'b0;
      rotate_mask_q <= '1;
    end else begin
      fetched_q <= granted | (redirected & {THREADS{redirect_fetched}});
      host_f2_q <= host_imem_valid & ~host_write;
      rotate_mask_q <= (rotate_mask_q == {1'b1, {(THREADS-1){1'b0}}}) ? '1 : (rotate_mask_q << 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      fetched_bank_q[thread] <= redirected[thread] ? redirect_pc[3:2] : fetch_pc_q[thread][3:2];
    end
    host_bank_q <= host_hit;
  end

  // HOST READ CAPTURE
  // A START_PC access is captured here as well, so its read-back returns to
  // the host registers on the instruction-memory read bus.
  always_comb begin
    start_pc_readback = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (host_addr[7:5] == 3'(thread)) begin
        start_pc_readback = start_pc_q[thread];
      end
    end
  end

  logic host_capture_clk;

  rh_clock_gate u_host_capture_gate (
    .clk        (clk),
    .enable     (host_f2_q | start_pc_access),
    .test_enable(scan_en),
    .gated_clk  (host_capture_clk)
  );

  always_ff @(posedge host_capture_clk) begin
    if (host_f2_q) begin
      host_imem_rdata <= ({32{host_bank_q[0]}} & bank_rdata[0])
                       | ({32{host_bank_q[1]}} & bank_rdata[1])
                       | ({32{host_bank_q[2]}} & bank_rdata[2])
                       | ({32{host_bank_q[3]}} & bank_rdata[3]);
    end else begin
      host_imem_rdata <= {19'd0, start_pc_readback, 2'b00};
    end
  end

  // PER-THREAD CONTEXT
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic [1:0] entry_clk;
    logic       issue_clk;
    logic       fetch_clk;
    logic       start_pc_clk;

    // START_PC, written by the host
    // The gate is held open during reset, so that the register is also
    // cleared by a clock edge. A simulator that starts with the reset already low sees no edge on it.
    rh_clock_gate u_start_pc_gate (
      .clk        (clk),
      .enable     ((start_pc_write & (host_addr[7:5] == 3'(thread))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (start_pc_clk)
    );

    logic [12:2] start_q;

    always_ff @(posedge start_pc_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q <= '0;
      end else begin
        start_q <= host_wdata[12:2];
      end
    end

    assign start_pc_q[thread] = start_q;

    // buffer entries, written straight from the banks
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      rh_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (buffer_write[thread][entry]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[entry])
      );

      logic [31:0] word_q;

      always_ff @(posedge entry_clk[entry]) begin
        word_q <= high_bank[thread] ? bank_rdata[entry+2] : bank_rdata[entry];
      end

      assign buffer_q[2*thread+entry] = word_q;
    end

    // program counters
    rh_clock_gate u_issue_gate (
      .clk        (clk),
      .enable     (kill[thread] | pop[thread]),
      .test_enable(scan_en),
      .gated_clk  (issue_clk)
    );

    logic [12:2] issue_q;
    logic [12:2] fetch_q;

    always_ff @(posedge issue_clk) begin
      if (start_apply[thread]) begin
        issue_q <= start_pc_q[thread];
      end else if (redirected[thread]) begin
        issue_q <= redirect_pc;
      end else begin
        issue_q <= issue_q + 11'd1;
      end
    end

    assign issue_pc_q[thread] = issue_q;

    rh_clock_gate u_fetch_gate (
      .clk        (clk),
      .enable     (kill[thread] | granted[thread]),
      .test_enable(scan_en),
      .gated_clk  (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      if (start_apply[thread]) begin
        fetch_q <= start_pc_q[thread];
      end else if (redirected[thread]) begin
        fetch_q <= redirect_pc + 11'(redirect_fetched);
      end else begin
        fetch_q <= fetch_q + 11'd1;
      end
    end

    assign fetch_pc_q[thread] = fetch_q;

    // buffer state and waits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[thread] <= '0;
        priority_q[thread] <= 1'b0;
        wait_decide_q[thread] <= 1'b0;
        wait_mul_q[thread] <= 1'b0;
        wait_unit_q[thread] <= 1'b0;
        wait_divider_q[thread] <= 1'b0;
      end else begin
        for (int entry = 0; entry < 2; entry++) begin
          if (kill[thread] || (pop[thread] && (head[thread] == 1'(entry)))) begin
            valid_q[thread][entry] <= 1'b0;
          end else if (buffer_write[thread][entry]) begin
            valid_q[thread][entry] <= 1'b1;
          end
        end

        if (start_apply[thread]) begin
          priority_q[thread] <= 1'b1;
        end else if (redirected[thread]) begin
          priority_q[thread] <= ~redirect_fetched;
        end else if (granted[thread]) begin
          priority_q[thread] <= 1'b0;
        end

        if (kill[thread] || decided[thread]) begin
          wait_decide_q[thread] <= 1'b0;
        end else if (selected[thread] && head_held[thread]) begin
          wait_decide_q[thread] <= 1'b1;
        end

        wait_mul_q[thread] <= selected[thread] & head_mul[thread];

        if (start_apply[thread] || unit_release[thread]) begin
          wait_unit_q[thread] <= 1'b0;
        end else if (decided[thread] && decide_unit) begin
          wait_unit_q[thread] <= 1'b1;
        end

        if (start_apply[thread]) begin
          wait_divider_q[thread] <= 1'b0;
        end else if (decided[thread] && decide_divider) begin
          wait_divider_q[thread] <= 1'b1;
        end else if (!divider_busy) begin
          wait_divider_q[thread] <= 1'b0;
        end
      end
    end
  end

  // S TO D
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= select_valid;
    end
  end

  logic [12:2] select_pc;
  logic        select_held;

  always_comb begin
    select_pc = '0;
    select_held = 1'b0;
    for (int thread = 0; thread < THREADS; thread++) begin
      select_pc = select_pc | ({11{select_onehot[thread]}} & issue_pc_q[thread]);
      select_held = select_held | (select_onehot[thread] & head_held[thread]);
    end
  end

  always_ff @(posedge clk) begin
    d_thread <= select_thread;
    d_pc <= select_pc;
    d_held <= select_held;
  end

  // D-STAGE INSTRUCTION SELECT
  // The select is placed here beside the buffers, so that one word rather
  // than every buffer crosses the band mouth to decode. Each entry is
  // selected in its own half of the band, and the two words are kept apart
  // until the last mux so that synthesis cannot mix the halves.
  (* keep *) logic [31:0] even_word;
  (* keep *) logic [31:0] odd_word;

  always_comb begin
    even_word = '0;
    odd_word = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (d_thread == 3'(thread)) begin
        even_word = even_word | buffer_q[2*thread];
        odd_word = odd_word | buffer_q[2*thread+1];
      end
    end
  end

  assign d_word = d_pc[2] ? odd_word : even_word;

endmodule
