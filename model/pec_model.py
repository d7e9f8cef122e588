import collections

MASK = 0xFFFFFFFF

ENGINES = 3
THREADS = 8
SLOTS = 32
SLOT_BYTES = 128
MAX_BEATS = 16

HDR_NEXT = 0x1000
EGR_SEND = 0x1004
HDR_FREE = 0x1008
LK_KEY_LO = 0x100C
LK_SEND = 0x1010
LK_RESULT = 0x1014
THREAD_ID = 0x1018

IO_LOADS = {HDR_NEXT, LK_RESULT, THREAD_ID}
IO_STORES = {EGR_SEND, HDR_FREE, LK_KEY_LO, LK_SEND}


class ModelError(Exception):
    """The program depends on undefined state or breaks a rule of the microcode."""


class Replay(Exception):
    pass


class Halt(Exception):
    pass


def rol32(value, amount):
    amount &= 31
    value &= MASK
    return ((value << amount) | (value >> (32 - amount))) & MASK


def lookup_result(key):
    """Result function of the bench's lookup responder."""
    low = key & MASK
    high = (key >> 32) & MASK
    return rol32(low, 5) ^ rol32(high, 11) ^ high ^ 0x3C5AA5C3


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x80000000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# DECODE
def decode(word):
    """Fields of an instruction, or None for every encoding that halts the thread."""
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    imm_i = sign_extend(word >> 20, 12)
    imm_s = sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
    imm_b = sign_extend((((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11)
                        | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
    imm_u = word & 0xFFFFF000
    imm_j = sign_extend((((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12)
                        | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)
    fields = dict(rd=rd, rs1=rs1, rs2=rs2, funct3=funct3)

    if opcode == 0x37:
        return dict(fields, op="lui", imm=imm_u)
    if opcode == 0x17:
        return dict(fields, op="auipc", imm=imm_u)
    if opcode == 0x6F:
        return dict(fields, op="jal", imm=imm_j)
    if opcode == 0x67:
        return dict(fields, op="jalr", imm=imm_i) if funct3 == 0 else None
    if opcode == 0x63:
        names = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}
        return dict(fields, op=names[funct3], imm=imm_b) if funct3 in names else None
    if opcode == 0x03:
        names = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}
        return dict(fields, op=names[funct3], imm=imm_i) if funct3 in names else None
    if opcode == 0x23:
        names = {0: "sb", 1: "sh", 2: "sw"}
        return dict(fields, op=names[funct3], imm=imm_s) if funct3 in names else None
    if opcode == 0x13:
        top = (word >> 20) & 0xFFF
        if funct3 in (0, 2, 3, 4, 6, 7):
            names = {0: "addi", 2: "slti", 3: "sltiu", 4: "xori", 6: "ori", 7: "andi"}
            return dict(fields, op=names[funct3], imm=imm_i)
        if funct3 == 1:
            if funct7 == 0x00:
                return dict(fields, op="slli", imm=rs2)
            unary = {0x600: "clz", 0x601: "ctz", 0x602: "cpop", 0x604: "sext.b", 0x605: "sext.h"}
            return dict(fields, op=unary[top]) if top in unary else None
        if funct7 == 0x00:
            return dict(fields, op="srli", imm=rs2)
        if funct7 == 0x20:
            return dict(fields, op="srai", imm=rs2)
        if funct7 == 0x30:
            return dict(fields, op="rori", imm=rs2)
        unary = {0x287: "orc.b", 0x698: "rev8"}
        return dict(fields, op=unary[top]) if top in unary else None
    if opcode == 0x33:
        names = {
            (0x00, 0): "add", (0x20, 0): "sub", (0x00, 1): "sll", (0x00, 2): "slt",
            (0x00, 3): "sltu", (0x00, 4): "xor", (0x00, 5): "srl", (0x20, 5): "sra",
            (0x00, 6): "or", (0x00, 7): "and", (0x20, 7): "andn", (0x20, 6): "orn",
            (0x20, 4): "xnor", (0x05, 4): "min", (0x05, 5): "minu", (0x05, 6): "max",
            (0x05, 7): "maxu", (0x30, 1): "rol", (0x30, 5): "ror",
        }
        if (funct7, funct3) in names:
            return dict(fields, op=names[(funct7, funct3)])
        if funct7 == 0x04 and funct3 == 4 and rs2 == 0:
            return dict(fields, op="zext.h")
        return None
    if opcode == 0x0F:
        return dict(fields, op="fence") if funct3 in (0, 1) else None
    return None


def alu(op, a, b):
    a &= MASK
    b &= MASK
    if op in ("add", "addi"):
        return (a + b) & MASK
    if op == "sub":
        return (a - b) & MASK
    if op in ("sll", "slli"):
        return (a << (b & 31)) & MASK
    if op in ("slt", "slti"):
        return int(signed(a) < signed(b))
    if op in ("sltu", "sltiu"):
        return int(a < b)
    if op in ("xor", "xori"):
        return a ^ b
    if op in ("srl", "srli"):
        return a >> (b & 31)
    if op in ("sra", "srai"):
        return (signed(a) >> (b & 31)) & MASK
    if op in ("or", "ori"):
        return a | b
    if op in ("and", "andi"):
        return a & b
    if op == "andn":
        return a & ~b & MASK
    if op == "orn":
        return (a | ~b) & MASK
    if op == "xnor":
        return ~(a ^ b) & MASK
    if op == "min":
        return a if signed(a) < signed(b) else b
    if op == "max":
        return a if signed(a) > signed(b) else b
    if op == "minu":
        return min(a, b)
    if op == "maxu":
        return max(a, b)
    if op == "rol":
        return rol32(a, b)
    if op in ("ror", "rori"):
        return rol32(a, 32 - (b & 31))
    if op == "clz":
        return 32 - a.bit_length()
    if op == "ctz":
        return 32 if a == 0 else (a & -a).bit_length() - 1
    if op == "cpop":
        return bin(a).count("1")
    if op == "sext.b":
        return sign_extend(a, 8) & MASK
    if op == "sext.h":
        return sign_extend(a, 16) & MASK
    if op == "zext.h":
        return a & 0xFFFF
    if op == "orc.b":
        return sum((0xFF << (8 * n)) for n in range(4) if (a >> (8 * n)) & 0xFF)
    if op == "rev8":
        return int.from_bytes(a.to_bytes(4, "little"), "big")
    raise ValueError(op)


class Header:
    def __init__(self, index, beats):
        self.index = index
        self.beats = list(beats)
        self.stored = min(len(self.beats), MAX_BEATS)
        self.truncated = len(self.beats) > MAX_BEATS
        self.egress = None           # list of beats sent, or None while not sent
        self.freed = False
        self.keys = []
        self.instructions = None
        self.header_accesses = None


class Thread:
    def __init__(self, engine, number):
        self.engine = engine
        self.number = number
        self.tag = (engine << 3) | number
        self.pc = 0
        self.regs = [0] + [None] * 31
        self.key_low = None
        self.result = 0
        self.halted = None           # reason, once halted
        self.owned = {}              # slot: header
        self.current = None          # header popped last
        self.instructions = 0
        self.header_accesses = 0
        self.waiting = False

    def read(self, number, pc):
        value = self.regs[number]
        if value is None:
            raise ModelError(f"thread {self.tag} reads undefined x{number} at pc {pc:#05x}")
        return value


class Cluster:
    def __init__(self, image, engines=ENGINES, enabled=None, result=lookup_result):
        self.image = dict(image)
        self.result = result
        self.threads = [Thread(e, t) for e in range(engines) for t in range(THREADS)
                        if enabled is None or (enabled >> e) & 1]
        self.memory = bytearray(SLOTS * SLOT_BYTES)
        self.defined = bytearray(SLOTS * SLOT_BYTES)
        self.free = set(range(SLOTS))
        self.slot_header = {}
        self.sending = set()
        self.ready = collections.deque()
        self.pending = collections.deque()
        self.headers = []
        self.lookups = []            # (tag, key) in model order

    # INGRESS
    def add_header(self, beats):
        header = Header(len(self.headers), beats)
        self.headers.append(header)
        self.pending.append(header)
        return header

    def feed(self):
        while self.pending and self.free:
            header = self.pending.popleft()
            slot = min(self.free)
            self.free.remove(slot)
            base = slot * SLOT_BYTES
            self.defined[base:base + SLOT_BYTES] = bytes(SLOT_BYTES)
            for number, beat in enumerate(header.beats[:MAX_BEATS]):
                self.memory[base + 8 * number:base + 8 * number + 8] = beat.to_bytes(8, "little")
                self.defined[base + 8 * number:base + 8 * number + 8] = b"\x01" * 8
            self.slot_header[slot] = header
            self.ready.append((slot, header.stored - 1, int(header.truncated)))

    # HEADER MEMORY
    def header_slot(self, thread, address, size, pc):
        slot = address // SLOT_BYTES
        if slot not in thread.owned or (address + size - 1) // SLOT_BYTES != slot:
            raise ModelError(f"thread {thread.tag} touches slot {slot} that it does not own, at pc {pc:#05x}")
        return slot

    def load(self, thread, address, size, pc):
        self.header_slot(thread, address, size, pc)
        if not all(self.defined[address:address + size]):
            raise ModelError(f"thread {thread.tag} loads undefined header bytes at {address:#05x}, pc {pc:#05x}")
        return int.from_bytes(self.memory[address:address + size], "little")

    def store(self, thread, address, size, value, pc):
        self.header_slot(thread, address, size, pc)
        self.memory[address:address + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")
        self.defined[address:address + size] = b"\x01" * size

    # ENGINE I/O WINDOW
    def io_load(self, thread, address, pc):
        if address == HDR_NEXT:
            self.finish_header(thread)
            if not self.ready:
                raise Replay()
            slot, length_minus_1, truncated = self.ready.popleft()
            header = self.slot_header[slot]
            thread.owned[slot] = header
            thread.current = header
            thread.instructions = 0
            thread.header_accesses = 0
            return (slot << 7) | (length_minus_1 << 3) | truncated
        if address == LK_RESULT:
            return thread.result
        return thread.tag

    def io_store(self, thread, address, value, pc):
        slot = (value >> 7) & 0x1F
        if address in (EGR_SEND, HDR_FREE):
            if slot not in thread.owned:
                raise ModelError(f"thread {thread.tag} releases slot {slot} that it does not own, at pc {pc:#05x}")
            header = thread.owned.pop(slot)
            base = slot * SLOT_BYTES
            if address == EGR_SEND:
                beats = ((value >> 3) & 0xF) + 1
                if not all(self.defined[base:base + 8 * beats]):
                    raise ModelError(f"thread {thread.tag} sends undefined bytes of slot {slot}, pc {pc:#05x}")
                header.egress = [int.from_bytes(self.memory[base + 8 * n:base + 8 * n + 8], "little")
                                 for n in range(beats)]
            else:
                header.freed = True
            self.free.add(slot)
            del self.slot_header[slot]
        elif address == LK_KEY_LO:
            thread.key_low = value
        else:
            if thread.key_low is None:
                raise ModelError(f"thread {thread.tag} sends a key with undefined low word, pc {pc:#05x}")
            key = (value << 32) | thread.key_low
            thread.result = self.result(key)
            self.lookups.append((thread.tag, key))
            if thread.current is None or thread.current not in thread.owned.values():
                raise ModelError(f"thread {thread.tag} looks up without a header, pc {pc:#05x}")
            thread.current.keys.append(key)

    def finish_header(self, thread):
        if thread.current is not None and not thread.waiting:
            header = thread.current
            if header.instructions is None:
                header.instructions = thread.instructions
                header.header_accesses = thread.header_accesses

    # MEMORY ACCESS
    def access(self, thread, op, address, value, pc):
        size = {"lb": 1, "lbu": 1, "sb": 1, "lh": 2, "lhu": 2, "sh": 2, "lw": 4, "sw": 4}[op]
        is_load = op.startswith("l")
        if address % size:
            raise Halt("misaligned")
        if address < 0x1000:
            thread.header_accesses += 1
            if is_load:
                raw = self.load(thread, address, size, pc)
                if op in ("lb", "lh"):
                    return sign_extend(raw, 8 * size) & MASK
                return raw
            self.store(thread, address, size, value, pc)
            return None
        if address not in IO_LOADS | IO_STORES:
            raise Halt("outside the map")
        if size != 4:
            raise Halt("sub-word I/O")
        if is_load and address not in IO_LOADS:
            raise Halt("load from a write-only register")
        if not is_load and address not in IO_STORES:
            raise Halt("store to a read-only register")
        if is_load:
            return self.io_load(thread, address, pc)
        self.io_store(thread, address, value & MASK, pc)
        return None

    # EXECUTE
    def step(self, thread):
        """One instruction. Returns 'retired', 'replay' or 'halted'."""
        pc = thread.pc
        if pc not in self.image:
            raise ModelError(f"thread {thread.tag} fetches unloaded microcode at {pc:#05x}")
        fields = decode(self.image[pc])
        try:
            if fields is None:
                raise Halt("illegal, system or CSR instruction")
            next_pc, result = self.execute(thread, fields, pc)
        except Replay:
            thread.waiting = True
            return "replay"
        except Halt as reason:
            thread.halted = f"{reason} at pc {pc:#05x}"
            return "halted"
        thread.waiting = False
        if result is not None and fields["rd"]:
            thread.regs[fields["rd"]] = result & MASK
        thread.pc = next_pc & 0xFFF
        thread.instructions += 1
        return "retired"

    def execute(self, thread, f, pc):
        op = f["op"]
        read = lambda number: thread.read(number, pc)
        sequential = (pc + 4) & 0xFFF
        if op == "lui":
            return sequential, f["imm"]
        if op == "auipc":
            return sequential, (f["imm"] + pc) & MASK
        if op == "fence":
            return sequential, None
        if op in ("jal", "jalr"):
            if op == "jal":
                target = (pc + f["imm"]) & 0xFFF
            else:
                target = ((read(f["rs1"]) + f["imm"]) & ~1) & 0xFFF
            if target & 2:
                raise Halt("jump target with bit 1 set")
            return target, sequential
        if op in ("beq", "bne", "blt", "bge", "bltu", "bgeu"):
            a, b = read(f["rs1"]), read(f["rs2"])
            taken = {
                "beq": a == b, "bne": a != b, "blt": signed(a) < signed(b),
                "bge": signed(a) >= signed(b), "bltu": a < b, "bgeu": a >= b,
            }[op]
            if not taken:
                return sequential, None
            target = (pc + f["imm"]) & 0xFFF
            if target & 2:
                raise Halt("branch target with bit 1 set")
            return target, None
        if op in ("lb", "lh", "lw", "lbu", "lhu", "sb", "sh", "sw"):
            address = (read(f["rs1"]) + f["imm"]) & MASK
            value = read(f["rs2"]) if op.startswith("s") else None
            return sequential, self.access(thread, op, address, value, pc)
        if op in ("addi", "slti", "sltiu", "xori", "ori", "andi"):
            return sequential, alu(op, read(f["rs1"]), f["imm"] & MASK)
        if op in ("slli", "srli", "srai", "rori"):
            return sequential, alu(op, read(f["rs1"]), f["imm"])
        if op in ("clz", "ctz", "cpop", "sext.b", "sext.h", "zext.h", "orc.b", "rev8"):
            return sequential, alu(op, read(f["rs1"]), 0)
        return sequential, alu(op, read(f["rs1"]), read(f["rs2"]))

    # RUN
    def run(self, limit=2_000_000):
        """Runs every thread until all are halted or wait on an empty ready queue."""
        steps = 0
        while True:
            self.feed()
            progress = False
            for thread in self.threads:
                if thread.halted:
                    continue
                outcome = self.step(thread)
                self.feed()
                if outcome != "replay":
                    progress = True
                steps += 1
            if not progress and not self.pending:
                break
            if steps > limit:
                raise ModelError("no end after the step limit: a thread loops without HDR_NEXT")
        for thread in self.threads:
            if not thread.halted:
                self.finish_header(thread)
            if thread.owned:
                raise ModelError(f"thread {thread.tag} still owns slots {sorted(thread.owned)} at the end")
        return self

    def halted_bits(self):
        return sum(1 << thread.tag for thread in self.threads if thread.halted)
