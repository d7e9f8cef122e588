import ast
import re

REGISTER_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14,
    "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20, "s5": 21,
    "s6": 22, "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27, "t3": 28,
    "t4": 29, "t5": 30, "t6": 31,
}
REGISTER_NAMES.update({f"x{n}": n for n in range(32)})

# OPCODES
OP_LUI = 0x37
OP_AUIPC = 0x17
OP_JAL = 0x6F
OP_JALR = 0x67
OP_BRANCH = 0x63
OP_LOAD = 0x03
OP_STORE = 0x23
OP_IMM = 0x13
OP_REG = 0x33
OP_MISC_MEM = 0x0F
OP_SYSTEM = 0x73

# R-type: funct7, funct3
REG_OPS = {
    "add": (0x00, 0), "sub": (0x20, 0), "sll": (0x00, 1), "slt": (0x00, 2),
    "sltu": (0x00, 3), "xor": (0x00, 4), "srl": (0x00, 5), "sra": (0x20, 5),
    "or": (0x00, 6), "and": (0x00, 7),
    "andn": (0x20, 7), "orn": (0x20, 6), "xnor": (0x20, 4),
    "min": (0x05, 4), "minu": (0x05, 5), "max": (0x05, 6), "maxu": (0x05, 7),
    "rol": (0x30, 1), "ror": (0x30, 5),
}
IMM_OPS = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMM_OPS = {"slli": (0x00, 1), "srli": (0x00, 5), "srai": (0x20, 5), "rori": (0x30, 5)}
# Zbb unary: full imm[11:0], funct3, opcode
UNARY_OPS = {
    "clz": (0x600, 1, OP_IMM), "ctz": (0x601, 1, OP_IMM), "cpop": (0x602, 1, OP_IMM),
    "sext.b": (0x604, 1, OP_IMM), "sext.h": (0x605, 1, OP_IMM),
    "orc.b": (0x287, 5, OP_IMM), "rev8": (0x698, 5, OP_IMM),
    "zext.h": (0x080, 4, OP_REG),
}
BRANCH_OPS = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOAD_OPS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORE_OPS = {"sb": 0, "sh": 1, "sw": 2}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}


class AsmError(Exception):
    pass


def _fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def _r_type(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def _i_type(imm, rs1, funct3, rd, opcode):
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def _s_type(imm, rs2, rs1, funct3):
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | OP_STORE


def _b_type(offset, rs2, rs1, funct3):
    value = offset & 0x1FFF
    return (((value >> 12) & 1) << 31) | (((value >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((value >> 1) & 0xF) << 8) | (((value >> 11) & 1) << 7) | OP_BRANCH


def _j_type(offset, rd):
    value = offset & 0x1FFFFF
    return (((value >> 20) & 1) << 31) | (((value >> 1) & 0x3FF) << 21) | (((value >> 11) & 1) << 20) \
        | (((value >> 12) & 0xFF) << 12) | (rd << 7) | OP_JAL


def _split_constant(value):
    """lui and addi parts of a 32-bit constant."""
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


class Program:
    """An assembled image: {byte address: word}, labels and source lines."""

    def __init__(self, words, labels, lines, constants):
        self.words = words
        self.labels = labels
        self.lines = lines
        self.constants = constants

    def range_between(self, start_label, end_label):
        return [address for address in sorted(self.words)
                if self.labels[start_label] <= address < self.labels[end_label]]


class Assembler:
    def __init__(self, name, text, defines=None):
        self.name = name
        self.text = text
        self.symbols = dict(defines or {})
        self.labels = {}

    # EXPRESSIONS
    def evaluate(self, text, address, strict=True):
        text = text.strip()
        text = re.sub(r"(?<![\w.])\.(?![\w])", str(address), text)
        try:
            tree = ast.parse(text, mode="eval")
        except SyntaxError:
            raise AsmError(f"cannot read expression {text!r}")
        return self._node(tree.body, strict)

    def _node(self, node, strict):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id in self.symbols:
                return self.symbols[node.id]
            if node.id in self.labels:
                return self.labels[node.id]
            if strict:
                raise AsmError(f"unknown symbol {node.id!r}")
            return None
        if isinstance(node, ast.UnaryOp):
            value = self._node(node.operand, strict)
            if value is None:
                return None
            if isinstance(node.op, ast.USub):
                return -value
            if isinstance(node.op, ast.Invert):
                return ~value
            if isinstance(node.op, ast.UAdd):
                return value
        if isinstance(node, ast.BinOp):
            left = self._node(node.left, strict)
            right = self._node(node.right, strict)
            if left is None or right is None:
                return None
            operations = {
                ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b,
                ast.Mult: lambda a, b: a * b, ast.FloorDiv: lambda a, b: a // b,
                ast.LShift: lambda a, b: a << b, ast.RShift: lambda a, b: a >> b,
                ast.BitAnd: lambda a, b: a & b, ast.BitOr: lambda a, b: a | b,
                ast.BitXor: lambda a, b: a ^ b, ast.Mod: lambda a, b: a % b,
            }
            for kind, function in operations.items():
                if isinstance(node.op, kind):
                    return function(left, right)
        raise AsmError("unsupported expression")

    # OPERANDS
    @staticmethod
    def register(text):
        name = text.strip().lower()
        if name not in REGISTER_NAMES:
            raise AsmError(f"not a register: {text!r}")
        return REGISTER_NAMES[name]

    def memory_operand(self, text, address):
        match = re.fullmatch(r"(.*)\((\s*\w+\s*)\)", text.strip())
        if not match:
            raise AsmError(f"expected offset(register), got {text!r}")
        offset = self.evaluate(match[1] or "0", address)
        return offset, self.register(match[2])

    # SIZE OF A LINE
    def size_of(self, mnemonic, operands, address):
        if mnemonic == "li":
            value = self.evaluate(operands[1], address, strict=False)
            if value is None:
                return 2
            value &= 0xFFFFFFFF
            signed = value - (1 << 32) if value & 0x80000000 else value
            return 1 if _fits_signed(signed, 12) else 2
        if mnemonic == "la":
            return 2
        return 1

    # ENCODING
    def encode(self, mnemonic, operands, address, size):
        count = len(operands)

        def want(number):
            if count != number:
                raise AsmError(f"{mnemonic} takes {number} operands, got {count}")

        def immediate(text, bits, signed=True):
            value = self.evaluate(text, address)
            if signed and not _fits_signed(value, bits):
                raise AsmError(f"immediate {value} does not fit {bits} bits")
            if not signed and not 0 <= value < (1 << bits):
                raise AsmError(f"immediate {value} does not fit {bits} unsigned bits")
            return value

        def target(text):
            return self.evaluate(text, address) - address

        reg = self.register

        # PSEUDO-INSTRUCTIONS
        if mnemonic == "nop":
            want(0)
            return [_i_type(0, 0, 0, 0, OP_IMM)]
        if mnemonic in ("li", "la"):
            want(2)
            rd = reg(operands[0])
            value = self.evaluate(operands[1], address) & 0xFFFFFFFF
            high, low = _split_constant(value)
            if size == 1:
                return [_i_type(low, 0, 0, rd, OP_IMM)]
            return [(high << 12) | (rd << 7) | OP_LUI, _i_type(low, rd, 0, rd, OP_IMM)]
        if mnemonic == "mv":
            want(2)
            return [_i_type(0, reg(operands[1]), 0, reg(operands[0]), OP_IMM)]
        if mnemonic == "not":
            want(2)
            return [_i_type(-1, reg(operands[1]), 4, reg(operands[0]), OP_IMM)]
        if mnemonic == "neg":
            want(2)
            return [_r_type(0x20, reg(operands[1]), 0, 0, reg(operands[0]), OP_REG)]
        if mnemonic == "seqz":
            want(2)
            return [_i_type(1, reg(operands[1]), 3, reg(operands[0]), OP_IMM)]
        if mnemonic == "snez":
            want(2)
            return [_r_type(0, reg(operands[1]), 0, 3, reg(operands[0]), OP_REG)]
        if mnemonic == "j":
            want(1)
            return [_j_type(target(operands[0]), 0)]
        if mnemonic == "jr":
            want(1)
            return [_i_type(0, reg(operands[0]), 0, 0, OP_JALR)]
        if mnemonic == "ret":
            want(0)
            return [_i_type(0, 1, 0, 0, OP_JALR)]
        if mnemonic in ("beqz", "bnez", "bltz", "bgez"):
            want(2)
            funct3 = {"beqz": 0, "bnez": 1, "bltz": 4, "bgez": 5}[mnemonic]
            return [_b_type(target(operands[1]), 0, reg(operands[0]), funct3)]

        # RV32I AND ZBB
        if mnemonic in REG_OPS:
            want(3)
            funct7, funct3 = REG_OPS[mnemonic]
            return [_r_type(funct7, reg(operands[2]), reg(operands[1]), funct3, reg(operands[0]), OP_REG)]
        if mnemonic in IMM_OPS:
            want(3)
            return [_i_type(immediate(operands[2], 12), reg(operands[1]), IMM_OPS[mnemonic], reg(operands[0]), OP_IMM)]
        if mnemonic in SHIFT_IMM_OPS:
            want(3)
            funct7, funct3 = SHIFT_IMM_OPS[mnemonic]
            shamt = immediate(operands[2], 5, signed=False)
            return [_r_type(funct7, shamt, reg(operands[1]), funct3, reg(operands[0]), OP_IMM)]
        if mnemonic in UNARY_OPS:
            want(2)
            imm, funct3, opcode = UNARY_OPS[mnemonic]
            return [_i_type(imm, reg(operands[1]), funct3, reg(operands[0]), opcode)]
        if mnemonic in ("lui", "auipc"):
            want(2)
            value = immediate(operands[1], 20, signed=False)
            return [(value << 12) | (reg(operands[0]) << 7) | (OP_LUI if mnemonic == "lui" else OP_AUIPC)]
        if mnemonic == "jal":
            if count == 1:
                return [_j_type(target(operands[0]), 1)]
            want(2)
            offset = target(operands[1])
            if not _fits_signed(offset, 21):
                raise AsmError("jump out of range")
            return [_j_type(offset, reg(operands[0]))]
        if mnemonic == "jalr":
            if count == 1:
                return [_i_type(0, reg(operands[0]), 0, 1, OP_JALR)]
            if count == 2:
                offset, rs1 = self.memory_operand(operands[1], address)
                return [_i_type(offset, rs1, 0, reg(operands[0]), OP_JALR)]
            want(3)
            return [_i_type(immediate(operands[2], 12), reg(operands[1]), 0, reg(operands[0]), OP_JALR)]
        if mnemonic in BRANCH_OPS:
            want(3)
            offset = target(operands[2])
            if not _fits_signed(offset, 13) or offset & 1:
                raise AsmError(f"branch offset {offset} out of range or odd")
            return [_b_type(offset, reg(operands[1]), reg(operands[0]), BRANCH_OPS[mnemonic])]
        if mnemonic in LOAD_OPS:
            want(2)
            offset, rs1 = self.memory_operand(operands[1], address)
            if not _fits_signed(offset, 12):
                raise AsmError("load offset out of range")
            return [_i_type(offset, rs1, LOAD_OPS[mnemonic], reg(operands[0]), OP_LOAD)]
        if mnemonic in STORE_OPS:
            want(2)
            offset, rs1 = self.memory_operand(operands[1], address)
            if not _fits_signed(offset, 12):
                raise AsmError("store offset out of range")
            return [_s_type(offset, reg(operands[0]), rs1, STORE_OPS[mnemonic])]
        if mnemonic in CSR_OPS:
            want(3)
            funct3 = CSR_OPS[mnemonic]
            csr = immediate(operands[1], 12, signed=False)
            source = immediate(operands[2], 5, signed=False) if funct3 >= 5 else reg(operands[2])
            return [_i_type(csr, source, funct3, reg(operands[0]), OP_SYSTEM)]
        if mnemonic == "ecall":
            want(0)
            return [OP_SYSTEM]
        if mnemonic == "ebreak":
            want(0)
            return [(1 << 20) | OP_SYSTEM]
        if mnemonic == "fence":
            return [_i_type(0x0FF, 0, 0, 0, OP_MISC_MEM)]
        if mnemonic == "fence.i":
            want(0)
            return [_i_type(0, 0, 1, 0, OP_MISC_MEM)]
        raise AsmError(f"unknown instruction {mnemonic!r}")

    # PASSES
    def statements(self):
        for number, raw in enumerate(self.text.splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            while True:
                match = re.match(r"([A-Za-z_]\w*)\s*:\s*", line)
                if not match:
                    break
                yield number, "label", match[1], []
                line = line[match.end():]
            if not line:
                continue
            parts = line.split(None, 1)
            mnemonic = parts[0].lower()
            operands = [item.strip() for item in _split_operands(parts[1])] if len(parts) > 1 else []
            yield number, "op", mnemonic, operands

    def assemble(self):
        plan = []
        address = 0
        for number, kind, name, operands in self.statements():
            try:
                if kind == "label":
                    if name in self.labels or name in self.symbols:
                        raise AsmError(f"{name!r} defined twice")
                    self.labels[name] = address
                elif name == ".equ":
                    self.symbols[operands[0]] = self.evaluate(operands[1], address)
                elif name == ".org":
                    new = self.evaluate(operands[0], address)
                    if new < address:
                        raise AsmError(".org moves backwards")
                    address = new
                elif name == ".word":
                    plan.append((number, address, name, operands, len(operands)))
                    address += 4 * len(operands)
                else:
                    size = self.size_of(name, operands, address)
                    plan.append((number, address, name, operands, size))
                    address += 4 * size
            except AsmError as error:
                raise AsmError(f"{self.name}:{number}: {error}")
        if address > 0x1000:
            raise AsmError(f"{self.name}: program ends at {address:#x}, beyond 4 KB")

        words = {}
        lines = {}
        for number, address, name, operands, size in plan:
            try:
                if name == ".word":
                    encoded = [self.evaluate(item, address) & 0xFFFFFFFF for item in operands]
                else:
                    encoded = self.encode(name, operands, address, size)
                if len(encoded) != size:
                    raise AsmError("size changed between passes")
            except AsmError as error:
                raise AsmError(f"{self.name}:{number}: {error}")
            for index, word in enumerate(encoded):
                words[address + 4 * index] = word & 0xFFFFFFFF
                lines[address + 4 * index] = number
        return Program(words, dict(self.labels), lines, dict(self.symbols))


def _split_operands(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            items.append(current)
            current = ""
            continue
        depth += char == "("
        depth -= char == ")"
        current += char
    items.append(current)
    return items


def assemble_file(path, defines=None):
    with open(path) as source:
        return Assembler(str(path), source.read(), defines).assemble()
