// Types, trap causes and predecode shared by the pipeline units.
package rh_pkg;

  // TRAP CAUSES
  localparam logic [3:0] CAUSE_ILLEGAL         = 4'd1;
  localparam logic [3:0] CAUSE_TARGET          = 4'd2;
  localparam logic [3:0] CAUSE_LOAD_ALIGN      = 4'd3;
  localparam logic [3:0] CAUSE_STORE_ALIGN     = 4'd4;
  localparam logic [3:0] CAUSE_LOAD_UNMAPPED   = 4'd5;
  localparam logic [3:0] CAUSE_STORE_UNMAPPED  = 4'd6;
  localparam logic [3:0] CAUSE_ECALL           = 4'd7;
  localparam logic [3:0] CAUSE_EBREAK          = 4'd8;
  localparam logic [3:0] CAUSE_LOAD_BUS        = 4'd9;
  localparam logic [3:0] CAUSE_STORE_BUS       = 4'd10;

  // OPCODES
  localparam logic [6:0] OPCODE_LUI      = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC    = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL      = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR     = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH   = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD     = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE    = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM   = 7'b0010011;
  localparam logic [6:0] OPCODE_OP       = 7'b0110011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_SYSTEM   = 7'b1110011;

  localparam logic [31:0] WORD_ECALL  = 32'h0000_0073;
  localparam logic [31:0] WORD_EBREAK = 32'h0010_0073;
  localparam logic [31:0] WORD_WFI    = 32'h1050_0073;

  // DECODED INSTRUCTION
  // funct3 selects the ALU operation, branch condition, access size or
  // multiply and divide operation. alternate marks SUB and SRA.
  typedef struct packed {
    logic [2:0] funct3;
    logic       alternate;
    logic       operand_a_pc;
    logic       operand_a_zero;
    logic       operand_b_imm;
    logic       reads_rs1;
    logic       reads_rs2;
    logic       writes_rd;
    logic       branch;
    logic       jal;
    logic       jalr;
    logic       load;
    logic       store;
    logic       mul;
    logic       div;
    logic       wfi;
    logic       ecall;
    logic       ebreak;
    logic       illegal;
  } control_t;

  // PREDECODE
  // held: the thread stays out of S until E has decided the instruction.
  typedef struct packed {
    logic held;
    logic mul;
    logic memory;
    logic system;
  } predecode_t;

  // Only encodings that can neither trap nor redirect are cleared here. The
  // decoder agrees on all of them, so a cleared word is always legal in E.
  function automatic predecode_t predecode(input logic [6:0] opcode,
                                           input logic [2:0] funct3,
                                           input logic [6:0] funct7);
    logic       alu_clear;
    logic       mul_clear;
    predecode_t result;
    alu_clear = 1'b0;
    mul_clear = 1'b0;
    case (opcode)
      OPCODE_LUI,
      OPCODE_AUIPC: begin
        alu_clear = 1'b1;
      end
      OPCODE_OP_IMM: begin
        if (funct3 == 3'b001) begin
          alu_clear = funct7 == 7'b0000000;
        end else if (funct3 == 3'b101) begin
          alu_clear = (funct7 == 7'b0000000) | (funct7 == 7'b0100000);
        end else begin
          alu_clear = 1'b1;
        end
      end
      OPCODE_OP: begin
        alu_clear = (funct7 == 7'b0000000)
                  | ((funct7 == 7'b0100000) & ((funct3 == 3'b000) | (funct3 == 3'b101)));
        mul_clear = (funct7 == 7'b0000001) & ~funct3[2];
      end
      OPCODE_MISC_MEM: begin
        alu_clear = funct3[2:1] == 2'b00;
      end
      default: begin
        alu_clear = 1'b0;
      end
    endcase
    result.held = ~(alu_clear | mul_clear);
    result.mul = mul_clear;
    result.memory = (opcode == OPCODE_LOAD) | (opcode == OPCODE_STORE);
    result.system = opcode == OPCODE_SYSTEM;
    return result;
  endfunction

endpackage
