// RV32IM decode of the selected instruction and register-file read addresses.
module rh_decode
  import rh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // D stage
  input  logic        d_valid,
  input  logic [2:0]  d_thread,
  input  logic [12:2] d_pc,
  input  logic        d_held,
  input  logic [31:0] d_word,
  // register-file read addresses
  output logic        read_a_enable,
  output logic [7:0]  read_a_addr,
  output logic        read_b_enable,
  output logic [7:0]  read_b_addr,
  // O stage
  output logic        o_valid,
  output logic [2:0]  o_thread,
  output logic [12:2] o_pc,
  output logic        o_held,
  output control_t    o_control,
  output logic [31:0] o_imm,
  output logic [4:0]  o_rd,
  output logic [4:0]  o_rs1,
  output logic [4:0]  o_rs2
);

  logic [31:0] word;
  logic [6:0]  opcode;
  logic [4:0]  rd;
  logic [2:0]  funct3;
  logic [4:0]  rs1;
  logic [4:0]  rs2;
  logic [6:0]  funct7;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;
  logic [31:0] imm;
  logic        writes;
  control_t    control;

  // FIELDS
  assign word = d_word;
  assign opcode = word[6:0];
  assign rd = word[11:7];
  assign funct3 = word[14:12];
  assign rs1 = word[19:15];
  assign rs2 = word[24:20];
  assign funct7 = word[31:25];

  // IMMEDIATES
  assign imm_i = {{20{word[31]}}, word[31:20]};
  assign imm_s = {{20{word[31]}}, word[31:25], word[11:7]};
  assign imm_b = {{19{word[31]}}, word[31], word[7], word[30:25], word[11:8], 1'b0};
  assign imm_u = {word[31:12], 12'd0};
  assign imm_j = {{11{word[31]}}, word[31], word[19:12], word[20], word[30:21], 1'b0};

  // DECODE
  always_comb begin
    control = '0;
    control.funct3 = funct3;
    writes = 1'b0;
    imm = imm_i;
    case (opcode)
      OPCODE_LUI: begin
        control.funct3 = 3'b000;
        control.operand_a_zero = 1'b1;
        control.operand_b_imm = 1'b1;
        writes = 1'b1;
        imm = imm_u;
      end
      OPCODE_AUIPC: begin
        control.funct3 = 3'b000;
        control.operand_a_pc = 1'b1;
        control.operand_b_imm = 1'b1;
        writes = 1'b1;
        imm = imm_u;
      end
      OPCODE_JAL: begin
        control.jal = 1'b1;
        writes = 1'b1;
        imm = imm_j;
      end
      OPCODE_JALR: begin
        control.funct3 = 3'b000;
        control.jalr = 1'b1;
        control.reads_rs1 = 1'b1;
        control.operand_b_imm = 1'b1;
        control.illegal = funct3 != 3'b000;
        writes = 1'b1;
      end
      OPCODE_BRANCH: begin
        control.branch = 1'b1;
        control.reads_rs1 = 1'b1;
        control.reads_rs2 = 1'b1;
        control.illegal = funct3[2:1] == 2'b01;
        imm = imm_b;
      end
      OPCODE_LOAD: begin
        control.load = 1'b1;
        control.reads_rs1 = 1'b1;
        control.operand_b_imm = 1'b1;
        control.illegal = (funct3[1:0] == 2'b11) | (funct3 == 3'b110);
        writes = 1'b1;
      end
      OPCODE_STORE: begin
        control.store = 1'b1;
        control.reads_rs1 = 1'b1;
        control.reads_rs2 = 1'b1;
        control.operand_b_imm = 1'b1;
        control.illegal = (funct3[1:0] == 2'b11) | funct3[2];
        imm = imm_s;
      end
      OPCODE_OP_IMM: begin
        control.reads_rs1 = 1'b1;
        control.operand_b_imm = 1'b1;
        control.alternate = (funct3 == 3'b101) & funct7[5];
        if (funct3 == 3'b001) begin
          control.illegal = funct7 != 7'b0000000;
        end else if (funct3 == 3'b101) begin
          control.illegal = (funct7 != 7'b0000000) & (funct7 != 7'b0100000);
        end
        writes = 1'b1;
      end
      OPCODE_OP: begin
        control.reads_rs1 = 1'b1;
        control.reads_rs2 = 1'b1;
        control.alternate = funct7[5];
        control.mul = (funct7 == 7'b0000001) & ~funct3[2];
        control.div = (funct7 == 7'b0000001) & funct3[2];
        control.illegal = (funct7 != 7'b0000000) & (funct7 != 7'b0000001)
                        & ~((funct7 == 7'b0100000) & ((funct3 == 3'b000) | (funct3 == 3'b101)));
        writes = 1'b1;
      end
      OPCODE_MISC_MEM: begin
        control.illegal = funct3[2:1] != 2'b00;
      end
      OPCODE_SYSTEM: begin
        control.ecall = word == WORD_ECALL;
        control.ebreak = word == WORD_EBREAK;
        control.wfi = word == WORD_WFI;
        control.illegal = (word != WORD_ECALL) & (word != WORD_EBREAK) & (word != WORD_WFI);
      end
      default: begin
        control.illegal = 1'b1;
      end
    endcase
    control.writes_rd = writes & ~control.illegal & (rd != 5'd0);
  end

  // REGISTER-FILE READ
  assign read_a_enable = d_valid & control.reads_rs1 & (rs1 != 5'd0);
  assign read_a_addr = {d_thread, rs1};
  assign read_b_enable = d_valid & control.reads_rs2 & (rs2 != 5'd0);
  assign read_b_addr = {d_thread, rs2};

  // D TO O
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    o_thread <= d_thread;
    o_pc <= d_pc;
    o_held <= d_held;
    o_control <= control;
    o_imm <= imm;
    o_rd <= rd;
    o_rs1 <= rs1;
    o_rs2 <= rs2;
  end

endmodule
