// Register-file read capture and operand forwarding by thread tag.
module rh_operand
  import rh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // D stage reads
  input  logic        read_a_enable,
  input  logic [7:0]  read_a_addr,
  input  logic        read_b_enable,
  input  logic [7:0]  read_b_addr,
  // O stage
  input  logic        o_valid,
  input  logic [2:0]  o_thread,
  input  logic [12:2] o_pc,
  input  control_t    o_control,
  input  logic [31:0] o_imm,
  input  logic [4:0]  o_rs1,
  input  logic [4:0]  o_rs2,
  // producers, as seen while the consumer is in O
  input  logic        e_writes,
  input  logic [2:0]  e_thread,
  input  logic [4:0]  e_rd,
  input  logic        m_write,
  input  logic [2:0]  m_thread,
  input  logic [4:0]  m_rd,
  input  logic [31:0] m_result,
  input  logic        w_write,
  input  logic [2:0]  w_thread,
  input  logic [4:0]  w_rd,
  input  logic [31:0] w_result,
  input  logic [31:0] w_data,
  // E stage operands
  output logic [31:0] operand_a,
  output logic [31:0] operand_b,
  output logic [31:0] store_value
);

  // Forwarding sources in E, one-hot: M result, W result, the value written
  // one cycle ago, the value written two cycles ago, the register file, and a
  // constant (PC or immediate).
  typedef struct packed {
    logic from_m;
    logic from_w;
    logic from_w1;
    logic from_w2;
    logic from_file;
    logic from_constant;
  } source_t;

  logic        w1_write_q;
  logic [2:0]  w1_thread_q;
  logic [4:0]  w1_rd_q;
  logic [31:0] w1_data_q;
  logic [31:0] w2_data_q;
  logic [31:0] file_a_q;
  logic [31:0] file_b_q;
  logic [31:0] constant_a_q;
  logic [31:0] constant_b_q;
  source_t     source_a_q;
  source_t     source_b_q;
  source_t     source_store_q;
  logic [31:0] file_a_data;
  logic [31:0] file_b_data;
  logic        capture_a_q;
  logic        capture_b_q;
  logic        file_a_clk;
  logic        file_b_clk;
  logic        w1_clk;
  logic        w2_clk;
  source_t     source_rs1;
  source_t     source_rs2;
  source_t     source_a;
  source_t     source_b;
  logic [31:0] constant_a;
  logic        unused_control;

  // Sources of one register, youngest producer first. Register 0 takes none.
  function automatic source_t find_source(input logic [4:0] register,
                                          input logic       e_hit,
                                          input logic       m_hit,
                                          input logic       w_hit,
                                          input logic       w1_hit);
    source_t source;
    logic    named;
    source = '0;
    named = register != 5'd0;
    source.from_m = named & e_hit;
    source.from_w = named & ~e_hit & m_hit;
    source.from_w1 = named & ~e_hit & ~m_hit & w_hit;
    source.from_w2 = named & ~e_hit & ~m_hit & ~w_hit & w1_hit;
    source.from_file = named & ~e_hit & ~m_hit & ~w_hit & ~w1_hit;
    return source;
  endfunction

  // REGISTER FILE
  rh_regfile u_regfile (
    .clk          (clk),
    .write_enable (w_write),
    .write_addr   ({w_thread, w_rd}),
    .write_data   (w_data),
    .read_a_enable(read_a_enable),
    .read_a_addr  (read_a_addr),
    .read_a_data  (file_a_data),
    .read_b_enable(read_b_enable),
    .read_b_addr  (read_b_addr),
    .read_b_data  (file_b_data)
  );

  // O STAGE CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a_q <= 1'b0;
      capture_b_q <= 1'b0;
    end else begin
      capture_a_q <= read_a_enable;
      capture_b_q <= read_b_enable;
    end
  end

  rh_clock_gate u_file_a_gate (
    .clk        (clk),
    .enable     (capture_a_q),
    .test_enable(scan_en),
    .gated_clk  (file_a_clk)
  );

  rh_clock_gate u_file_b_gate (
    .clk        (clk),
    .enable     (capture_b_q),
    .test_enable(scan_en),
    .gated_clk  (file_b_clk)
  );

  always_ff @(posedge file_a_clk) begin
    file_a_q <= file_a_data;
  end

  always_ff @(posedge file_b_clk) begin
    file_b_q <= file_b_data;
  end

  // FORWARDING SELECT IN O
  // A producer k cycles ahead of the consumer in the same thread is in E, M,
  // W or W+1 now and is in M, W, W+1 or W+2 when the consumer reaches E. At
  // W+2 the write and the consumer's read met in one macro cycle.
  assign source_rs1 = find_source(o_rs1,
                                  e_writes & (e_thread == o_thread) & (e_rd == o_rs1),
                                  m_write & (m_thread == o_thread) & (m_rd == o_rs1),
                                  w_write & (w_thread == o_thread) & (w_rd == o_rs1),
                                  w1_write_q & (w1_thread_q == o_thread) & (w1_rd_q == o_rs1));
  assign source_rs2 = find_source(o_rs2,
                                  e_writes & (e_thread == o_thread) & (e_rd == o_rs2),
                                  m_write & (m_thread == o_thread) & (m_rd == o_rs2),
                                  w_write & (w_thread == o_thread) & (w_rd == o_rs2),
                                  w1_write_q & (w1_thread_q == o_thread) & (w1_rd_q == o_rs2));

  always_comb begin
    source_a = source_rs1;
    if (o_control.operand_a_pc || o_control.operand_a_zero) begin
      source_a = '0;
      source_a.from_constant = o_control.operand_a_pc;
    end
    source_b = source_rs2;
    if (o_control.operand_b_imm) begin
      source_b = '0;
      source_b.from_constant = 1'b1;
    end
  end

  assign constant_a = {19'd0, o_pc, 2'b00};

  // Only the operand selection is read here.
  assign unused_control = ^{o_control.funct3, o_control.alternate, o_control.reads_rs1, o_control.reads_rs2,
                            o_control.writes_rd, o_control.branch, o_control.jal, o_control.jalr, o_control.load,
                            o_control.mul, o_control.div, o_control.wfi, o_control.ecall, o_control.ebreak,
                            o_control.illegal};

  // The selects steer the data-memory address, so they have no reset.
  always_ff @(posedge clk) begin
    source_a_q <= o_valid ? source_a : '0;
    source_b_q <= o_valid ? source_b : '0;
    source_store_q <= (o_valid & o_control.store) ? source_rs2 : '0;
    constant_a_q <= constant_a;
    constant_b_q <= o_imm;
  end

  // WRITE HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_write_q <= 1'b0;
    end else begin
      w1_write_q <= w_write;
    end
  end

  always_ff @(posedge clk) begin
    w1_thread_q <= w_thread;
    w1_rd_q <= w_rd;
  end

  rh_clock_gate u_w1_gate (
    .clk        (clk),
    .enable     (w_write),
    .test_enable(scan_en),
    .gated_clk  (w1_clk)
  );

  rh_clock_gate u_w2_gate (
    .clk        (clk),
    .enable     (w1_write_q),
    .test_enable(scan_en),
    .gated_clk  (w2_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_data_q <= w_data;
  end

  always_ff @(posedge w2_clk) begin
    w2_data_q <= w1_data_q;
  end

  // FORWARDING MUX IN E
  function automatic logic [31:0] forward(input source_t     source,
                                          input logic [31:0] m_value,
                                          input logic [31:0] w_value,
                                          input logic [31:0] w1_value,
                                          input logic [31:0] w2_value,
                                          input logic [31:0] file_value,
                                          input logic [31:0] constant_value);
    return ({32{source.from_m}} & m_value)
         | ({32{source.from_w}} & w_value)
         | ({32{source.from_w1}} & w1_value)
         | ({32{source.from_w2}} & w2_value)
         | ({32{source.from_file}} & file_value)
         | ({32{source.from_constant}} & constant_value);
  endfunction

  assign operand_a = forward(source_a_q, m_result, w_result, w1_data_q, w2_data_q, file_a_q, constant_a_q);
  assign operand_b = forward(source_b_q, m_result, w_result, w1_data_q, w2_data_q, file_b_q, constant_b_q);
  assign store_value = forward(source_store_q, m_result, w_result, w1_data_q, w2_data_q, file_b_q, 32'd0);

endmodule
