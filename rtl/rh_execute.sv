// ALU, branch resolution, address generation, accept and refuse, and the M and W stages.
module rh_execute
  import rh_pkg::*;
#(
  parameter int THREADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // O stage
  input  logic               o_valid,
  input  logic [2:0]         o_thread,
  input  logic [12:2]        o_pc,
  input  logic               o_held,
  input  control_t           o_control,
  input  logic [12:0]        o_offset,         // immediate bits of a branch or jump target
  input  logic [4:0]         o_rd,
  // operands after forwarding
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic [31:0]        store_value,
  // producers for forwarding and occupancy
  output logic               e_valid,
  output logic               e_writes,
  output logic [2:0]         e_thread,
  output logic [4:0]         e_rd,
  output logic               m_valid,
  output logic               m_write,
  output logic [2:0]         m_thread,
  output logic [4:0]         m_rd,
  output logic [31:0]        m_result,
  output logic               w_valid,
  output logic               w_write,
  output logic [2:0]         w_thread,
  output logic [4:0]         w_rd,
  output logic [31:0]        w_result,
  output logic [31:0]        w_data,
  // decisions to fetch
  output logic               decide_valid,
  output logic [2:0]         decide_thread,
  output logic               decide_pop,
  output logic               decide_unit,
  output logic               decide_divider,
  output logic               redirect_valid,
  output logic [2:0]         redirect_thread,
  output logic [12:2]        redirect_pc,
  output logic [THREADS-1:0] unit_release,
  // scheduler and trap registers
  output logic               trap_valid,
  output logic [2:0]         trap_thread,
  output logic [3:0]         trap_cause,
  output logic [12:2]        trap_pc,
  output logic               wfi_valid,
  output logic [2:0]         wfi_thread,
  output logic               accept_valid,
  output logic [2:0]         accept_thread,
  input  logic [THREADS-1:0] wake_first,
  input  logic [THREADS-1:0] start_apply,
  // divider
  output logic               div_start,
  output logic [2:0]         div_thread,
  output logic [1:0]         div_operation,
  output logic [31:0]        div_dividend,
  output logic [31:0]        div_divisor,
  input  logic               div_busy,
  input  logic [2:0]         div_owner,
  input  logic               div_done,
  input  logic [2:0]         div_done_thread,
  input  logic [31:0]        div_done_result,
  // load and store unit, E stage
  output logic               dmem_request,
  output logic               periph_request,
  output logic [31:0]        access_addr,
  output logic               access_write,
  output logic [1:0]         access_size,
  output logic [31:0]        access_store_value,
  input  logic               dmem_refused,
  input  logic [31:0]        counter_value,
  // peripheral results
  input  logic               periph_done,
  input  logic [2:0]         periph_done_thread,
  input  logic [31:0]        periph_done_rdata,
  input  logic               periph_done_error,
  // load alignment in W
  output logic               w_from_lanes,
  output logic [1:0]         w_offset,
  output logic [2:0]         w_funct3,
  input  logic [31:0]        load_value,
  output logic               w_retire
);

  // E stage registers
  logic [12:2]  e_pc;
  logic         e_held;
  control_t     e_control;
  logic [12:0]  e_offset;

  // M stage registers
  logic         m_mul;
  logic         m_load;
  logic         m_from_lanes;
  logic [1:0]   m_offset;
  logic [2:0]   m_funct3;
  logic         m_retire;
  logic         w_load;

  // per-thread results of the divider and peripheral master
  logic [31:0]              result_q [THREADS];
  logic [THREADS-1:0]       result_ready_q;
  logic [THREADS-1:0]       result_error_q;
  logic [THREADS-1:0]       result_arrive;
  logic [THREADS-1:0]       div_arrive;
  logic [THREADS-1:0]       collect;
  logic [THREADS-1:0]       displaced;

  logic [31:0]  sum;
  logic [31:0]  difference;
  logic         no_borrow;
  logic         equal;
  logic         less;
  logic         less_unsigned;
  logic [31:0]  shift_input;
  logic [32:0]  shift_extended;
  logic [31:0]  shift_right;
  logic [31:0]  shift_result;
  logic [31:0]  alu_result;
  logic         taken;
  logic [12:0]  pc_byte;
  logic [12:0]  relative_target;
  logic [12:0]  jump_target;
  logic [31:0]  link;
  logic         memory;
  logic         misaligned;
  logic         in_dmem;
  logic         in_counter;
  logic         in_periph;
  logic         carry_12;
  logic         result_ready;
  logic         result_error;
  logic [31:0]  result_data;
  logic         jump;
  logic [3:0]   cause;
  logic         trap;
  logic         redirect;
  logic         div_first;
  logic         div_grant;
  logic         div_refused;
  logic         unit;
  logic         completes;
  logic [31:0]  e_result;
  logic [31:0]  mul_result;
  logic         unused_carry;
  logic         unused_fields;

  // a + b + carry == value, decided per bit from the carry each bit needs
  // and the carry the bit below makes, without waiting for the carry chain.
  function automatic logic sum_equals(input logic [19:0] a,
                                      input logic [19:0] b,
                                      input logic        carry,
                                      input logic [19:0] value);
    logic [19:0] needed;
    logic [19:0] made;
    needed = a ^ b ^ value;
    made[0] = carry;
    for (int index = 1; index < 20; index++) begin
      made[index] = (a[index-1] & b[index-1]) | ((a[index-1] ^ b[index-1]) & ~value[index-1]);
    end
    return needed == made;
  endfunction

  function automatic logic [31:0] reverse(input logic [31:0] value);
    logic [31:0] result;
    for (int index = 0; index < 32; index++) begin
      result[index] = value[31-index];
    end
    return result;
  endfunction

  // O TO E
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= o_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_thread <= o_thread;
    e_pc <= o_pc;
    e_held <= o_held;
    e_control <= o_control;
    e_offset <= o_offset;
    e_rd <= o_rd;
  end

  assign e_writes = e_valid & e_control.writes_rd;

  // Operand selection was settled in O.
  assign unused_fields = ^{e_control.operand_a_pc, e_control.operand_a_zero, e_control.operand_b_imm,
                           e_control.reads_rs1, e_control.reads_rs2, jump_target[0]};

  // ADDER AND COMPARE
  // Two adders keep the subtract select off the address path.
  rh_adder #(
    .WIDTH(32)
  ) u_sum (
    .operand_a(operand_a),
    .operand_b(operand_b),
    .carry_in (1'b0),
    .sum      (sum),
    .carry_out(unused_carry)
  );

  rh_adder #(
    .WIDTH(32)
  ) u_difference (
    .operand_a(operand_a),
    .operand_b(~operand_b),
    .carry_in (1'b1),
    .sum      (difference),
    .carry_out(no_borrow)
  );

  assign equal = operand_a == operand_b;
  assign less = (operand_a[31] != operand_b[31]) ? operand_a[31] : difference[31];
  assign less_unsigned = ~no_borrow;

  // SHIFTER
  // Left shifts run through the right shifter on the reversed operand.
  assign shift_input = (e_control.funct3 == 3'b001) ? reverse(operand_a) : operand_a;
  assign shift_extended = {e_control.alternate & operand_a[31], shift_input};
  assign shift_right = 32'($signed(shift_extended) >>> operand_b[4:0]);
  assign shift_result = (e_control.funct3 == 3'b001) ? reverse(shift_right) : shift_right;

  // ALU RESULT
  always_comb begin
    case (e_control.funct3)
      3'b000:  alu_result = e_control.alternate ? difference : sum;
      3'b010:  alu_result = {31'd0, less};
      3'b011:  alu_result = {31'd0, less_unsigned};
      3'b100:  alu_result = operand_a ^ operand_b;
      3'b110:  alu_result = operand_a | operand_b;
      3'b111:  alu_result = operand_a & operand_b;
      default: alu_result = shift_result;
    endcase
  end

  // BRANCH AND JUMP
  always_comb begin
    case (e_control.funct3)
      3'b000:  taken = equal;
      3'b001:  taken = ~equal;
      3'b100:  taken = less;
      3'b101:  taken = ~less;
      3'b110:  taken = less_unsigned;
      default: taken = ~less_unsigned;
    endcase
  end

  // Targets wrap within the 8 KB instruction memory.
  assign pc_byte = {e_pc, 2'b00};
  assign relative_target = pc_byte + e_offset;
  assign jump_target = e_control.jalr ? {sum[12:1], 1'b0} : relative_target;
  assign link = {18'd0, {1'b0, pc_byte} + 14'd4};
  assign jump = e_control.jal | e_control.jalr | (e_control.branch & taken);

  // ADDRESS DECODE
  assign memory = e_control.load | e_control.store;
  assign misaligned = ((e_control.funct3[1:0] == 2'b01) & sum[0])
                    | ((e_control.funct3[1:0] == 2'b10) & (sum[1:0] != 2'b00));
  assign carry_12 = sum[12] ^ operand_a[12] ^ operand_b[12];
  assign in_dmem = sum_equals(operand_a[31:12], operand_b[31:12], carry_12, 20'h00002);
  assign in_counter = sum_equals(operand_a[31:12], operand_b[31:12], carry_12, 20'h00003)
                    & (sum[11:4] == 8'h00) & (sum[3:2] != 2'b11)
                    & e_control.load & (e_control.funct3 == 3'b010);
  assign in_periph = sum[31];

  // RESULT OF THE FIRST ISSUE
  assign result_ready = result_ready_q[e_thread];
  assign result_error = result_error_q[e_thread];
  assign result_data = result_q[e_thread];

  // TRAPS
  always_comb begin
    cause = 4'd0;
    if (e_control.illegal) begin
      cause = CAUSE_ILLEGAL;
    end else if (e_control.ecall) begin
      cause = CAUSE_ECALL;
    end else if (e_control.ebreak) begin
      cause = CAUSE_EBREAK;
    end else if (jump && jump_target[1]) begin
      cause = CAUSE_TARGET;
    end else if (memory && misaligned) begin
      cause = e_control.load ? CAUSE_LOAD_ALIGN : CAUSE_STORE_ALIGN;
    end else if (memory && in_periph && result_ready && result_error) begin
      cause = e_control.load ? CAUSE_LOAD_BUS : CAUSE_STORE_BUS;
    end else if (memory && !in_dmem && !in_periph && !in_counter) begin
      cause = e_control.load ? CAUSE_LOAD_UNMAPPED : CAUSE_STORE_UNMAPPED;
    end
  end

  assign trap = e_valid & (cause != 4'd0);

  // ACCEPT OR REFUSE
  // A jump can only trap on an illegal encoding or its target, and a load or
  // store in its region only when illegal or misaligned, so these skip the
  // cause chain.
  assign redirect = e_valid & ~e_control.illegal & jump & ~jump_target[1];
  assign dmem_request = e_valid & memory & ~e_control.illegal & ~misaligned & in_dmem;
  assign periph_request = e_valid & memory & ~e_control.illegal & ~misaligned & in_periph & ~result_ready;

  // A divide displaces a running one only for the first instruction after a
  // wake, and never a divide that is itself such an instruction.
  assign div_first = e_valid & e_control.div & ~result_ready;
  assign div_grant = div_first & (~div_busy | (wake_first[e_thread] & ~wake_first[div_owner]));
  assign div_refused = div_first & ~div_grant;
  assign unit = periph_request | div_grant;
  assign completes = e_valid & ~trap & ~unit & ~div_refused & ~dmem_refused;

  // A trapping instruction may pop too, since its thread halts and START
  // discards the buffer. That keeps the cause chain off the fetch path.
  assign decide_valid = e_valid & e_held & ~redirect;
  assign decide_thread = e_thread;
  assign decide_pop = ~unit & ~div_refused & ~dmem_refused;
  assign decide_unit = unit;
  assign decide_divider = div_refused;

  assign wfi_valid = e_valid & e_control.wfi;
  assign wfi_thread = e_thread;
  assign accept_valid = e_valid & ~unit & ~div_refused & ~dmem_refused;
  assign accept_thread = e_thread;

  // DIVIDER AND LOAD/STORE REQUESTS
  assign div_start = div_grant;
  assign div_thread = e_thread;
  assign div_operation = e_control.funct3[1:0];
  assign div_dividend = operand_a;
  assign div_divisor = operand_b;

  assign access_addr = sum;
  assign access_write = e_control.store;
  assign access_size = e_control.funct3[1:0];
  assign access_store_value = store_value;

  // RESULT REGISTERS
  // A thread with a result waiting has nothing in flight, so the next
  // instruction of that thread in E is the collecting issue.
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      div_arrive[thread] = div_done & (div_done_thread == 3'(thread));
      result_arrive[thread] = div_arrive[thread] | (periph_done & (periph_done_thread == 3'(thread)));
      collect[thread] = e_valid & (e_thread == 3'(thread)) & result_ready;
      displaced[thread] = div_grant & div_busy & (div_owner == 3'(thread));
    end
  end

  assign unit_release = result_arrive | displaced;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_result
    logic result_clk;

    rh_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (result_arrive[thread]),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    logic [31:0] data_q;

    always_ff @(posedge result_clk) begin
      data_q <= div_arrive[thread] ? div_done_result : periph_done_rdata;
    end

    assign result_q[thread] = data_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_ready_q[thread] <= 1'b0;
        result_error_q[thread] <= 1'b0;
      end else if (result_arrive[thread]) begin
        result_ready_q[thread] <= 1'b1;
        result_error_q[thread] <= ~div_arrive[thread] & periph_done_error;
      end else if (collect[thread] || start_apply[thread]) begin
        result_ready_q[thread] <= 1'b0;
        result_error_q[thread] <= 1'b0;
      end
    end
  end

  // E RESULT
  always_comb begin
    if (e_control.jal || e_control.jalr) begin
      e_result = link;
    end else if (result_ready) begin
      e_result = result_data;
    end else if (e_control.load) begin
      e_result = counter_value;
    end else begin
      e_result = alu_result;
    end
  end

  // MULTIPLIER
  rh_mul u_mul (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (e_valid & e_control.mul),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operation(e_control.funct3[1:0]),
    .result   (mul_result)
  );

  // E TO M
  // A trap reaches the scheduler and the trap registers from M, which keeps
  // the cause chain off every path that leaves this unit. Fetch holds the
  // thread out of S for that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_write <= 1'b0;
      m_retire <= 1'b0;
      redirect_valid <= 1'b0;
      trap_valid <= 1'b0;
    end else begin
      m_valid <= e_valid;
      trap_valid <= trap;
      m_write <= completes & e_control.writes_rd;
      m_retire <= completes;
      redirect_valid <= redirect;
    end
  end

  always_ff @(posedge clk) begin
    m_thread <= e_thread;
    m_rd <= e_rd;
    m_result <= e_result;
    m_mul <= e_control.mul;
    m_load <= e_control.load;
    m_from_lanes <= dmem_request;
    m_offset <= sum[1:0];
    m_funct3 <= e_control.funct3;
    redirect_thread <= e_thread;
    redirect_pc <= jump_target[12:2];
    trap_thread <= e_thread;
    trap_cause <= cause;
    trap_pc <= e_pc;
  end

  // M TO W
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_write <= 1'b0;
      w_retire <= 1'b0;
    end else begin
      w_valid <= m_valid;
      w_write <= m_write;
      w_retire <= m_retire;
    end
  end

  always_ff @(posedge clk) begin
    w_thread <= m_thread;
    w_rd <= m_rd;
    w_result <= m_mul ? mul_result : m_result;
    w_load <= m_load;
    w_from_lanes <= m_from_lanes;
    w_offset <= m_offset;
    w_funct3 <= m_funct3;
  end

  // WRITE-BACK DATA
  assign w_data = w_load ? load_value : w_result;

endmodule
