MASK = 0xFFFFFFFF

# INSTRUCTION CLASSES
ALU = "alu"
MUL = "mul"
DIV = "div"
LOAD = "load"
STORE = "store"
BRANCH = "branch"
JAL = "jal"
JALR = "jalr"
FENCE = "fence"
ECALL = "ecall"
EBREAK = "ebreak"
WFI = "wfi"
ILLEGAL = "illegal"

# classes that keep their thread out of S until E has decided
HELD = (DIV, LOAD, STORE, BRANCH, JAL, JALR, ECALL, EBREAK, WFI, ILLEGAL)


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x80000000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Instruction:
    __slots__ = ("word", "kind", "operation", "rd", "rs1", "rs2", "imm")

    def __init__(self, word, kind, operation="", rd=0, rs1=0, rs2=0, imm=0):
        self.word = word
        self.kind = kind
        self.operation = operation
        self.rd = rd
        self.rs1 = rs1
        self.rs2 = rs2
        self.imm = imm

    def __repr__(self):
        return "Instruction(%08x %s %s)" % (self.word, self.kind, self.operation)


OP_NAMES = {
    (0, 0x00): "add", (0, 0x20): "sub", (1, 0x00): "sll", (2, 0x00): "slt",
    (3, 0x00): "sltu", (4, 0x00): "xor", (5, 0x00): "srl", (5, 0x20): "sra",
    (6, 0x00): "or", (7, 0x00): "and",
    (0, 0x01): "mul", (1, 0x01): "mulh", (2, 0x01): "mulhsu", (3, 0x01): "mulhu",
    (4, 0x01): "div", (5, 0x01): "divu", (6, 0x01): "rem", (7, 0x01): "remu",
}
OP_IMM_NAMES = {0: "add", 2: "slt", 3: "sltu", 4: "xor", 6: "or", 7: "and"}
LOAD_NAMES = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}
STORE_NAMES = {0: "sb", 1: "sh", 2: "sw"}
BRANCH_NAMES = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}

_decoded = {}


def decode(word):
    word &= MASK
    cached = _decoded.get(word)
    if cached is None:
        cached = _decode(word)
        if len(_decoded) < 65536:
            _decoded[word] = cached
    return cached


def _decode(word):
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    imm_i = sign_extend(word >> 20, 12)
    if word & 3 != 3:
        return Instruction(word, ILLEGAL)

    if opcode == 0x37:
        return Instruction(word, ALU, "lui", rd, imm=word & 0xFFFFF000)
    if opcode == 0x17:
        return Instruction(word, ALU, "auipc", rd, imm=word & 0xFFFFF000)
    if opcode == 0x6F:
        offset = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) \
            | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1)
        return Instruction(word, JAL, "jal", rd, imm=sign_extend(offset, 21))
    if opcode == 0x67 and funct3 == 0:
        return Instruction(word, JALR, "jalr", rd, rs1, imm=imm_i)
    if opcode == 0x63 and funct3 in BRANCH_NAMES:
        offset = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) \
            | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1)
        return Instruction(word, BRANCH, BRANCH_NAMES[funct3], rs1=rs1, rs2=rs2, imm=sign_extend(offset, 13))
    if opcode == 0x03 and funct3 in LOAD_NAMES:
        return Instruction(word, LOAD, LOAD_NAMES[funct3], rd, rs1, imm=imm_i)
    if opcode == 0x23 and funct3 in STORE_NAMES:
        offset = ((word >> 25) << 5) | ((word >> 7) & 0x1F)
        return Instruction(word, STORE, STORE_NAMES[funct3], rs1=rs1, rs2=rs2, imm=sign_extend(offset, 12))
    if opcode == 0x13:
        if funct3 == 1 and funct7 == 0:
            return Instruction(word, ALU, "sll", rd, rs1, imm=rs2)
        if funct3 == 5 and funct7 in (0x00, 0x20):
            return Instruction(word, ALU, "srl" if funct7 == 0 else "sra", rd, rs1, imm=rs2)
        if funct3 in OP_IMM_NAMES:
            return Instruction(word, ALU, OP_IMM_NAMES[funct3], rd, rs1, imm=imm_i)
        return Instruction(word, ILLEGAL)
    if opcode == 0x33 and (funct3, funct7) in OP_NAMES:
        name = OP_NAMES[(funct3, funct7)]
        kind = ALU
        if funct7 == 0x01:
            kind = MUL if funct3 < 4 else DIV
        return Instruction(word, kind, name, rd, rs1, rs2)
    if opcode == 0x0F and funct3 in (0, 1):
        return Instruction(word, FENCE, "fence" if funct3 == 0 else "fence.i")
    if opcode == 0x73:
        if word == 0x00000073:
            return Instruction(word, ECALL, "ecall")
        if word == 0x00100073:
            return Instruction(word, EBREAK, "ebreak")
        if word == 0x10500073:
            return Instruction(word, WFI, "wfi")
    return Instruction(word, ILLEGAL)


def uses_immediate(instruction):
    """Register-immediate ALU forms carry rs2 = 0 in the decoded record."""
    return (instruction.word & 0x7F) == 0x13


def alu(operation, a, b):
    a &= MASK
    b &= MASK
    if operation == "add":
        return (a + b) & MASK
    if operation == "sub":
        return (a - b) & MASK
    if operation == "sll":
        return (a << (b & 31)) & MASK
    if operation == "slt":
        return int(signed(a) < signed(b))
    if operation == "sltu":
        return int(a < b)
    if operation == "xor":
        return a ^ b
    if operation == "srl":
        return a >> (b & 31)
    if operation == "sra":
        return (signed(a) >> (b & 31)) & MASK
    if operation == "or":
        return a | b
    if operation == "and":
        return a & b
    raise ValueError(operation)


def multiply(operation, a, b):
    a &= MASK
    b &= MASK
    if operation == "mul":
        return (a * b) & MASK
    if operation == "mulh":
        return ((signed(a) * signed(b)) >> 32) & MASK
    if operation == "mulhsu":
        return ((signed(a) * b) >> 32) & MASK
    if operation == "mulhu":
        return ((a * b) >> 32) & MASK
    raise ValueError(operation)


def divide(operation, a, b):
    a &= MASK
    b &= MASK
    if operation == "divu":
        return MASK if b == 0 else a // b
    if operation == "remu":
        return a if b == 0 else a % b
    sa = signed(a)
    sb = signed(b)
    if operation == "div":
        if b == 0:
            return MASK
        if sa == -(1 << 31) and sb == -1:
            return a
        quotient = abs(sa) // abs(sb)
        return (-quotient if (sa < 0) != (sb < 0) else quotient) & MASK
    if operation == "rem":
        if b == 0:
            return a
        if sa == -(1 << 31) and sb == -1:
            return 0
        remainder = abs(sa) % abs(sb)
        return (-remainder if sa < 0 else remainder) & MASK
    raise ValueError(operation)


def branch_taken(operation, a, b):
    a &= MASK
    b &= MASK
    if operation == "beq":
        return a == b
    if operation == "bne":
        return a != b
    if operation == "blt":
        return signed(a) < signed(b)
    if operation == "bge":
        return signed(a) >= signed(b)
    if operation == "bltu":
        return a < b
    if operation == "bgeu":
        return a >= b
    raise ValueError(operation)
