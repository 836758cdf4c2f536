import ast
import os
import re
import sys

REGISTER_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14,
    "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20, "s5": 21,
    "s6": 22, "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27, "t3": 28,
    "t4": 29, "t5": 30, "t6": 31,
}
for _number in range(32):
    REGISTER_NAMES["x%d" % _number] = _number

# OPCODE TABLES
R_TYPE = {
    "add": (0x33, 0, 0x00), "sub": (0x33, 0, 0x20), "sll": (0x33, 1, 0x00),
    "slt": (0x33, 2, 0x00), "sltu": (0x33, 3, 0x00), "xor": (0x33, 4, 0x00),
    "srl": (0x33, 5, 0x00), "sra": (0x33, 5, 0x20), "or": (0x33, 6, 0x00),
    "and": (0x33, 7, 0x00),
    "mul": (0x33, 0, 0x01), "mulh": (0x33, 1, 0x01), "mulhsu": (0x33, 2, 0x01),
    "mulhu": (0x33, 3, 0x01), "div": (0x33, 4, 0x01), "divu": (0x33, 5, 0x01),
    "rem": (0x33, 6, 0x01), "remu": (0x33, 7, 0x01),
}
I_TYPE = {
    "addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7,
}
SHIFT_IMM = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
FIXED = {
    "ecall": 0x00000073, "ebreak": 0x00100073, "wfi": 0x10500073,
    "fence": 0x0FF0000F, "fence.i": 0x0000100F, "nop": 0x00000013,
}


class AsmError(Exception):
    pass


HERE = re.compile(r"(?<![\w.$])\.(?![\w.$])")


def evaluate(text, symbols, strict, here=None):
    """Integer value of an expression, or None for an unknown symbol when not strict."""
    text = text.strip()
    if here is not None and HERE.search(text):
        symbols = dict(symbols, __here__=here)
        text = HERE.sub("__here__", text)
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        raise AsmError("bad expression %r" % text)

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id in symbols:
                return symbols[node.id]
            if strict:
                raise AsmError("undefined symbol %r" % node.id)
            return None
        if isinstance(node, ast.UnaryOp):
            value = walk(node.operand)
            if value is None:
                return None
            if isinstance(node.op, ast.USub):
                return -value
            if isinstance(node.op, ast.UAdd):
                return value
            if isinstance(node.op, ast.Invert):
                return ~value
        if isinstance(node, ast.BinOp):
            left = walk(node.left)
            right = walk(node.right)
            if left is None or right is None:
                return None
            operations = {
                ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b,
                ast.Mult: lambda a, b: a * b, ast.FloorDiv: lambda a, b: a // b,
                ast.Div: lambda a, b: a // b, ast.Mod: lambda a, b: a % b,
                ast.LShift: lambda a, b: a << b, ast.RShift: lambda a, b: a >> b,
                ast.BitOr: lambda a, b: a | b, ast.BitAnd: lambda a, b: a & b,
                ast.BitXor: lambda a, b: a ^ b,
            }
            for kind, function in operations.items():
                if isinstance(node.op, kind):
                    return function(left, right)
        raise AsmError("unsupported expression %r" % text)

    return walk(tree)


def split_operands(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        if character == "(":
            depth += 1
        if character == ")":
            depth -= 1
        current += character
    if current.strip():
        parts.append(current.strip())
    return parts


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def hi_lo(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


# ENCODERS
def encode_r(opcode, funct3, funct7, rd, rs1, rs2):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(opcode, funct3, rd, rs1, imm):
    if not fits_signed(imm, 12):
        raise AsmError("immediate %d out of range" % imm)
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(opcode, funct3, rs1, rs2, imm):
    if not fits_signed(imm, 12):
        raise AsmError("offset %d out of range" % imm)
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def encode_b(funct3, rs1, rs2, offset):
    if offset & 1 or not fits_signed(offset, 13):
        raise AsmError("branch offset %d out of range" % offset)
    offset &= 0x1FFF
    return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((offset >> 1) & 0xF) << 8) | (((offset >> 11) & 1) << 7) | 0x63


def encode_u(opcode, rd, value):
    return ((value & 0xFFFFF) << 12) | (rd << 7) | opcode


def encode_j(rd, offset):
    if offset & 1 or not fits_signed(offset, 21):
        raise AsmError("jump offset %d out of range" % offset)
    offset &= 0x1FFFFF
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) | (((offset >> 11) & 1) << 20) \
        | (((offset >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F


class Assembler:
    def __init__(self, symbols=None):
        self.predefined = dict(symbols or {})

    # SOURCE READING
    def read_lines(self, path, seen=()):
        lines = []
        directory = os.path.dirname(path)
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                text = re.split(r"#|//|;", raw, maxsplit=1)[0].strip()
                match = re.match(r'\.include\s+"([^"]+)"', text)
                if match:
                    included = os.path.join(directory, match.group(1))
                    if included in seen:
                        raise AsmError("recursive include of %s" % included)
                    lines.extend(self.read_lines(included, seen + (path,)))
                    continue
                lines.append((path, number, text))
        return lines

    def assemble_file(self, path):
        return self.assemble_lines(self.read_lines(path))

    def assemble_text(self, text, name="<text>"):
        lines = []
        for number, raw in enumerate(text.splitlines(), 1):
            lines.append((name, number, re.split(r"#|//|;", raw, maxsplit=1)[0].strip()))
        return self.assemble_lines(lines)

    def assemble_lines(self, lines):
        sizes = {}
        symbols = dict(self.predefined)
        self.run_pass(lines, symbols, sizes, final=False)
        image = self.run_pass(lines, symbols, sizes, final=True)
        return image, symbols

    # PASSES
    def run_pass(self, lines, symbols, sizes, final):
        address = 0
        image = {}
        for index, (path, number, text) in enumerate(lines):
            try:
                while True:
                    match = re.match(r"([A-Za-z_.$][\w.$]*)\s*:(.*)$", text)
                    if not match:
                        break
                    label = match.group(1)
                    if not final and label in symbols and label not in self.predefined:
                        raise AsmError("label %s defined twice" % label)
                    symbols[label] = address
                    text = match.group(2).strip()
                if not text:
                    continue
                mnemonic, _, rest = text.partition(" ")
                mnemonic = mnemonic.lower()
                operands = split_operands(rest)
                if mnemonic.startswith("."):
                    address = self.directive(mnemonic, operands, symbols, address, image, final)
                    continue
                words = self.instruction(mnemonic, operands, symbols, address, final, sizes.get(index))
                if not final:
                    sizes[index] = len(words)
                for word in words:
                    if final and address in image:
                        raise AsmError("address 0x%x written twice" % address)
                    image[address] = word & 0xFFFFFFFF
                    address += 4
            except AsmError as error:
                raise AsmError("%s:%d: %s" % (path, number, error))
        return image

    def directive(self, name, operands, symbols, address, image, final):
        if name == ".org":
            return evaluate(operands[0], symbols, True)
        if name == ".align":
            step = 1 << evaluate(operands[0], symbols, True)
            return (address + step - 1) // step * step
        if name in (".equ", ".set"):
            symbols[operands[0]] = evaluate(operands[1], symbols, True)
            return address
        if name == ".word":
            for operand in operands:
                value = evaluate(operand, symbols, final)
                image[address] = (value or 0) & 0xFFFFFFFF
                address += 4
            return address
        if name in (".text", ".globl", ".global", ".section"):
            return address
        raise AsmError("unknown directive %s" % name)

    # OPERANDS
    def register(self, text):
        name = text.strip().lower()
        if name not in REGISTER_NAMES:
            raise AsmError("bad register %r" % text)
        return REGISTER_NAMES[name]

    def value(self, text, symbols, final, here=None):
        text = text.strip()
        match = re.match(r"%(hi|lo)\((.*)\)$", text)
        if match:
            inner = evaluate(match.group(2), symbols, final, here)
            if inner is None:
                return 0
            high, low = hi_lo(inner)
            return high if match.group(1) == "hi" else low
        result = evaluate(text, symbols, final, here)
        return 0 if result is None else result

    def memory(self, text, symbols, final):
        match = re.match(r"(.*)\((\s*\w+\s*)\)$", text.strip())
        if not match:
            raise AsmError("bad memory operand %r" % text)
        offset = match.group(1).strip()
        return (self.value(offset, symbols, final) if offset else 0), self.register(match.group(2))

    def target(self, text, symbols, final, address):
        value = evaluate(text, symbols, final, address)
        return 0 if value is None else value - address

    # INSTRUCTIONS
    def instruction(self, mnemonic, operands, symbols, address, final, size):
        reg = self.register
        val = lambda text: self.value(text, symbols, final, address)
        off = lambda text: self.target(text, symbols, final, address)
        ops = operands

        if mnemonic in FIXED and not ops:
            return [FIXED[mnemonic]]
        if mnemonic in R_TYPE:
            opcode, funct3, funct7 = R_TYPE[mnemonic]
            return [encode_r(opcode, funct3, funct7, reg(ops[0]), reg(ops[1]), reg(ops[2]))]
        if mnemonic in I_TYPE:
            return [encode_i(0x13, I_TYPE[mnemonic], reg(ops[0]), reg(ops[1]), val(ops[2]))]
        if mnemonic in SHIFT_IMM:
            funct3, funct7 = SHIFT_IMM[mnemonic]
            shamt = val(ops[2])
            if not 0 <= shamt < 32:
                raise AsmError("shift amount %d" % shamt)
            return [encode_r(0x13, funct3, funct7, reg(ops[0]), reg(ops[1]), shamt)]
        if mnemonic in LOADS:
            offset, base = self.memory(ops[1], symbols, final)
            return [encode_i(0x03, LOADS[mnemonic], reg(ops[0]), base, offset)]
        if mnemonic in STORES:
            offset, base = self.memory(ops[1], symbols, final)
            return [encode_s(0x23, STORES[mnemonic], base, reg(ops[0]), offset)]
        if mnemonic in BRANCHES:
            return [encode_b(BRANCHES[mnemonic], reg(ops[0]), reg(ops[1]), off(ops[2]))]
        if mnemonic == "lui":
            return [encode_u(0x37, reg(ops[0]), val(ops[1]))]
        if mnemonic == "auipc":
            return [encode_u(0x17, reg(ops[0]), val(ops[1]))]
        if mnemonic == "jal":
            if len(ops) == 1:
                return [encode_j(1, off(ops[0]))]
            return [encode_j(reg(ops[0]), off(ops[1]))]
        if mnemonic == "jalr":
            if len(ops) == 1:
                return [encode_i(0x67, 0, 1, reg(ops[0]), 0)]
            if len(ops) == 2:
                offset, base = self.memory(ops[1], symbols, final)
                return [encode_i(0x67, 0, reg(ops[0]), base, offset)]
            return [encode_i(0x67, 0, reg(ops[0]), reg(ops[1]), val(ops[2]))]

        # PSEUDO-INSTRUCTIONS
        if mnemonic == "li":
            return self.load_immediate(reg(ops[0]), ops[1], symbols, final, size, fixed_pair=False)
        if mnemonic == "la":
            return self.load_immediate(reg(ops[0]), ops[1], symbols, final, size, fixed_pair=True)
        if mnemonic == "mv":
            return [encode_i(0x13, 0, reg(ops[0]), reg(ops[1]), 0)]
        if mnemonic == "not":
            return [encode_i(0x13, 4, reg(ops[0]), reg(ops[1]), -1)]
        if mnemonic == "neg":
            return [encode_r(0x33, 0, 0x20, reg(ops[0]), 0, reg(ops[1]))]
        if mnemonic == "seqz":
            return [encode_i(0x13, 3, reg(ops[0]), reg(ops[1]), 1)]
        if mnemonic == "snez":
            return [encode_r(0x33, 3, 0, reg(ops[0]), 0, reg(ops[1]))]
        if mnemonic == "j":
            return [encode_j(0, off(ops[0]))]
        if mnemonic == "call":
            return [encode_j(1, off(ops[0]))]
        if mnemonic == "jr":
            return [encode_i(0x67, 0, 0, reg(ops[0]), 0)]
        if mnemonic == "ret":
            return [encode_i(0x67, 0, 0, 1, 0)]
        if mnemonic in ("beqz", "bnez", "bltz", "bgez"):
            funct3 = {"beqz": 0, "bnez": 1, "bltz": 4, "bgez": 5}[mnemonic]
            return [encode_b(funct3, reg(ops[0]), 0, off(ops[1]))]
        if mnemonic in ("blez", "bgtz"):
            funct3 = {"blez": 5, "bgtz": 4}[mnemonic]
            return [encode_b(funct3, 0, reg(ops[0]), off(ops[1]))]
        if mnemonic in ("bgt", "ble", "bgtu", "bleu"):
            funct3 = {"bgt": 4, "ble": 5, "bgtu": 6, "bleu": 7}[mnemonic]
            return [encode_b(funct3, reg(ops[1]), reg(ops[0]), off(ops[2]))]
        raise AsmError("unknown instruction %s" % mnemonic)

    def load_immediate(self, rd, text, symbols, final, size, fixed_pair):
        value = evaluate(text, symbols, final)
        if value is not None and 0x80000000 <= value <= 0xFFFFFFFF:
            value -= 1 << 32
        if size is None:
            # first pass: an unresolved or wide value takes two words from then on
            if value is None or fixed_pair or not fits_signed(value, 12):
                size = 2
            else:
                size = 1
        if value is None:
            value = 0
        if size == 1:
            if not fits_signed(value, 12):
                raise AsmError("li value 0x%x changed size between passes" % value)
            return [encode_i(0x13, 0, rd, 0, value)]
        high, low = hi_lo(value)
        return [encode_u(0x37, rd, high), encode_i(0x13, 0, rd, rd, low)]


def assemble(path, symbols=None):
    """Words by byte address and the symbol table of an assembly file."""
    return Assembler(symbols).assemble_file(path)


def main(arguments):
    if len(arguments) != 1:
        print("usage: python3 -m model.asm FILE.S", file=sys.stderr)
        return 2
    image, _ = assemble(arguments[0])
    for address in sorted(image):
        print("%04x: %08x" % (address, image[address]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
