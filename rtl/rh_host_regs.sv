// Host requests into instruction memory, data memory and registers, and the pipeline's host registers.
module rh_host_regs #(
  parameter int THREADS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // request from the host slave
  input  logic                  host_valid,
  input  logic                  host_valid_copy,    // host_valid from a flop without reset
  input  logic [15:0]           host_addr,
  input  logic                  host_write,
  input  logic [1:0]            host_size,
  input  logic [31:0]           host_wdata,
  output logic                  host_done,
  output logic [31:0]           host_rdata,
  output logic                  host_error,
  // memories
  output logic                  host_live,          // request still wanted by the slave
  output logic [3:0]            host_mask,
  output logic                  imem_valid,
  output logic                  imem_select,        // imem_valid from flops without reset
  input  logic [31:0]           imem_rdata,
  output logic                  dmem_announce,
  input  logic [31:0]           dmem_rdata,
  // scheduler registers
  output logic                  reg_valid,
  output logic [8:0]            reg_addr,
  output logic                  reg_write,
  output logic [31:0]           reg_wdata,
  input  logic                  reg_hit,
  input  logic [31:0]           reg_rdata,
  input  logic                  reg_error,
  // pipeline registers
  output logic                  start_pc_access,    // START_PC of thread host_addr[7:5], kept in fetch
  output logic                  start_pc_write,
  input  logic                  trap_valid,
  input  logic [2:0]            trap_thread,
  input  logic [3:0]            trap_cause,
  input  logic [12:2]           trap_pc,
  input  logic [THREADS-1:0]    start_apply,
  input  logic [THREADS-1:0]    hrt_flags,
  input  logic [31:0]           cycle_count,
  input  logic [31:0]           instret_count
);

  // register offsets
  localparam logic [5:0] WORD_HRT     = 6'h07;
  localparam logic [5:0] WORD_CYCLE   = 6'h0C;
  localparam logic [5:0] WORD_INSTRET = 6'h0D;
  localparam logic [2:0] FIELD_START_PC = 3'd0;
  localparam logic [2:0] FIELD_CAUSE    = 3'd6;
  localparam logic [2:0] FIELD_TRAP_PC  = 3'd7;

  // Cycles from the start of a request to its done: instruction memory F1
  // and F2, data memory through S, D, O, E, M and W of the announced slot.
  localparam logic [2:0] LAST_IMEM  = 3'd2;
  localparam logic [2:0] LAST_DMEM  = 3'd5;
  localparam logic [2:0] LAST_REG   = 3'd1;
  localparam logic [2:0] LAST_ERROR = 3'd0;

  logic                      busy_q;
  logic                      guard_q;
  logic                      aborted_q;
  logic [2:0]                step_q;
  logic                      kind_imem_q;
  logic                      kind_dmem_q;
  logic                      kind_reg_q;
  logic                      kind_error_q;
  logic                      imem_first_q;
  logic [31:0]               reg_data_q;
  logic                      reg_error_q;
  logic                      begin_request;
  logic                      in_imem;
  logic                      in_dmem;
  logic                      in_reg;
  logic                      last;
  logic                      reg_step;
  logic                      word_size;
  logic                      per_thread;
  logic [2:0]                field_thread;
  logic [2:0]                field;
  logic [5:0]                word;
  logic                      thread_absent;
  logic                      own_start_pc;
  logic                      own_cause;
  logic                      own_trap_pc;
  logic                      own_hrt;
  logic                      own_cycle;
  logic                      own_instret;
  logic                      own;
  logic                      own_error;
  logic [31:0]               own_rdata;
  logic                      start_pc_access_q;
  logic [3:0]                cause_q [THREADS];
  logic [12:2]               trap_pc_q [THREADS];

  // ADDRESS DECODE
  assign in_imem = host_addr[15:13] == 3'b000;
  assign in_dmem = host_addr[15:12] == 4'h2;
  assign in_reg = host_addr[15:9] == 7'b0011000;

  always_comb begin
    case (host_size)
      2'd0:    host_mask = 4'b0001 << host_addr[1:0];
      2'd1:    host_mask = host_addr[1] ? 4'b1100 : 4'b0011;
      default: host_mask = 4'b1111;
    endcase
  end

  // SEQUENCER
  // A request that the slave drops without done (fabric reset) is aborted,
  // so nothing after the drop touches a memory or register.
  assign begin_request = ~busy_q & ~guard_q & host_valid;
  assign host_live = host_valid & ~aborted_q;

  always_comb begin
    last = 1'b0;
    if (kind_imem_q) begin
      last = step_q == LAST_IMEM;
    end else if (kind_dmem_q) begin
      last = step_q == LAST_DMEM;
    end else if (kind_reg_q) begin
      last = step_q == LAST_REG;
    end else begin
      last = step_q == LAST_ERROR;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      guard_q <= 1'b0;
      aborted_q <= 1'b0;
      step_q <= '0;
      kind_imem_q <= 1'b0;
      kind_dmem_q <= 1'b0;
      kind_reg_q <= 1'b0;
      kind_error_q <= 1'b0;
    end else begin
      guard_q <= busy_q & last;
      if (begin_request) begin
        busy_q <= 1'b1;
        aborted_q <= 1'b0;
        step_q <= '0;
        kind_imem_q <= in_imem;
        kind_dmem_q <= in_dmem;
        kind_reg_q <= in_reg;
        kind_error_q <= ~(in_imem | in_dmem | in_reg);
      end else if (busy_q) begin
        step_q <= step_q + 3'd1;
        if (!host_valid) begin
          aborted_q <= 1'b1;
        end
        if (last) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign imem_valid = busy_q & kind_imem_q & (step_q == 3'd0) & host_live;

  // The select of the bank row and data comes from flops without reset, so
  // that a core reset during a host write clears only the enables. Step 0
  // follows the start of a request, and no drop has been seen yet there.
  always_ff @(posedge clk) begin
    imem_first_q <= begin_request & in_imem;
  end

  assign imem_select = imem_first_q & host_valid_copy;
  assign dmem_announce = busy_q & kind_dmem_q & (step_q == 3'd0);
  assign reg_step = busy_q & kind_reg_q & (step_q == 3'd0);

  // REGISTER DECODE
  assign word_size = host_size == 2'd2;
  assign per_thread = host_addr[8];
  assign field_thread = host_addr[7:5];
  assign field = host_addr[4:2];
  assign word = host_addr[7:2];
  assign thread_absent = 32'(field_thread) >= THREADS;

  assign own_start_pc = per_thread & (field == FIELD_START_PC);
  assign own_cause = per_thread & (field == FIELD_CAUSE);
  assign own_trap_pc = per_thread & (field == FIELD_TRAP_PC);
  assign own_hrt = ~per_thread & (word == WORD_HRT);
  assign own_cycle = ~per_thread & (word == WORD_CYCLE);
  assign own_instret = ~per_thread & (word == WORD_INSTRET);
  assign own = own_start_pc | own_cause | own_trap_pc | own_hrt | own_cycle | own_instret;
  assign own_error = (per_thread & thread_absent) | (host_write & ~own_start_pc);

  always_comb begin
    own_rdata = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (field_thread == 3'(thread)) begin
        if (own_cause) begin
          own_rdata = {28'd0, cause_q[thread]};
        end else if (own_trap_pc) begin
          own_rdata = {19'd0, trap_pc_q[thread], 2'b00};
        end
      end
    end
    if (own_hrt) begin
      own_rdata = 32'(hrt_flags);
    end else if (own_cycle) begin
      own_rdata = cycle_count;
    end else if (own_instret) begin
      own_rdata = instret_count;
    end
  end

  // Non-word transfers never reach the scheduler, and an address that no
  // unit claims gets ERROR.
  assign reg_valid = reg_step & host_live & word_size & ~own;
  assign reg_addr = host_addr[8:0];
  assign reg_write = host_write;
  assign reg_wdata = host_wdata;

  always_ff @(posedge clk) begin
    if (reg_step) begin
      reg_data_q <= own ? own_rdata : reg_rdata;
      reg_error_q <= ~word_size | (own ? own_error : ~reg_hit | reg_error);
      start_pc_access_q <= own_start_pc & ~thread_absent;
    end
  end

  // START_PC
  // The registers sit in fetch, which takes the write from host_wdata and
  // returns the read-back on imem_rdata in the same cycle as reg_data_q.
  assign start_pc_access = reg_step & own_start_pc & ~thread_absent;
  assign start_pc_write = start_pc_access & host_live & word_size & host_write;

  // ANSWER
  assign host_done = busy_q & last & host_live;

  always_comb begin
    host_rdata = '0;
    if (kind_imem_q) begin
      host_rdata = imem_rdata;
    end else if (kind_dmem_q) begin
      host_rdata = dmem_rdata;
    end else if (kind_reg_q) begin
      host_rdata = start_pc_access_q ? imem_rdata : reg_data_q;
    end
  end

  assign host_error = kind_error_q | (kind_reg_q & reg_error_q);

  // TRAP RECORD
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic trap_pc_clk;
    logic trapped;
    logic [12:2] trap_q;

    assign trapped = trap_valid & (trap_thread == 3'(thread));

    // The gate is held open during reset, so that the register is also
    // cleared by a clock edge. A simulator that starts with the reset already low sees no edge on it.
    rh_clock_gate u_trap_pc_gate (
      .clk        (clk),
      .enable     (trapped | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (trap_pc_clk)
    );

    always_ff @(posedge trap_pc_clk or negedge rst_n) begin
      if (!rst_n) begin
        trap_q <= '0;
      end else begin
        trap_q <= trap_pc;
      end
    end

    assign trap_pc_q[thread] = trap_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cause_q[thread] <= '0;
      end else if (trapped) begin
        cause_q[thread] <= trap_cause;
      end else if (start_apply[thread]) begin
        cause_q[thread] <= '0;
      end
    end
  end

endmodule
