#!/usr/bin/env python3
# =============================================================================
# vdp_model.py : Rangeley-VDP bit-exact and bundle-level reference model
# =============================================================================

import os
import re
import sys

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                       "rtl", "vdp_pkg.sv")


def package_parameter(name, path=PACKAGE):
    pattern = re.compile(r"^\s*parameter\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", re.M)
    found = pattern.findall(open(path).read())
    if len(found) != 1:
        raise SystemExit(f"{path}: expected one parameter {name}, found {len(found)}")
    return int(found[0])


# Register file size follows the RTL package
NUM_REGS = package_parameter("NUM_REGS")
if not 16 <= NUM_REGS <= 32:
    raise SystemExit(f"NUM_REGS = {NUM_REGS} is outside 16 to 32")
ACC_BITS = 40
MASK32 = 0xFFFFFFFF
ACC_MASK = (1 << ACC_BITS) - 1

# -----------------------------------------------------------------------------
# Encoding
# -----------------------------------------------------------------------------

FMT_B8, FMT_H16, FMT_W32, FMT_RSV = 0, 1, 2, 3

ALU_OPS = {
    "ADD": 0x00, "ADDSS": 0x01, "ADDUS": 0x02, "SUB": 0x03, "SUBSS": 0x04,
    "SUBUS": 0x05, "AVGU": 0x06, "AVGS": 0x07, "MINS": 0x08, "MINU": 0x09,
    "MAXS": 0x0A, "MAXU": 0x0B, "ABSDU": 0x0C, "CMPEQ": 0x0D, "CMPGTS": 0x0E,
    "CMPGTU": 0x0F, "AND": 0x10, "OR": 0x11, "XOR": 0x12, "ANDN": 0x13,
    "MOV": 0x14, "MOVHI": 0x15,
}
MAC_OPS = {
    "MULLO": 0x16, "MULHS": 0x17, "MULHU": 0x18, "MACS": 0x19, "MACU": 0x1A,
    "ACCZ": 0x1B, "RDACC": 0x1C, "SAD": 0x1D, "SADA": 0x1E, "MACRSV": 0x1F,
}
SHIFT_OPS = {
    "SHL": 0x16, "SHLSS": 0x17, "SHRL": 0x18, "SHRA": 0x19, "SHRAR": 0x1A,
    "PACKSS": 0x1B, "PACKUS": 0x1C, "SHUF": 0x1D, "LD": 0x1E, "ST": 0x1F,
}
COMPARES = (0x0D, 0x0E, 0x0F)

LAT_ALU, LAT_SHIFT, LAT_LONG = 1, 2, 3

# Immediate is consumed by the operation itself
IMM_OWN_MAC = (0x1C,)
IMM_OWN_SHIFT = (0x1B, 0x1C, 0x1D, 0x1E)


def opcode(name, fmt=FMT_W32, immsel=0):
    for table in (ALU_OPS, MAC_OPS, SHIFT_OPS):
        if name in table:
            return ((fmt & 3) << 6) | ((immsel & 1) << 5) | table[name]
    raise KeyError(name)


class Op:
    """One slot of a bundle."""

    __slots__ = ("opc", "dst", "a", "b", "imm")

    def __init__(self, opc, dst=0, a=0, b=0, imm=0):
        self.opc = opc & 0xFF
        self.dst = dst & 31
        self.a = a & 31
        self.b = b & 31
        self.imm = imm & 0xFFFF

    @property
    def fmt(self):
        return self.opc >> 6

    @property
    def immsel(self):
        return (self.opc >> 5) & 1

    @property
    def code(self):
        return self.opc & 0x1F

    def fields(self):
        return (self.opc, self.dst, self.a, self.b, self.imm)


# -----------------------------------------------------------------------------
# Lane helpers
# -----------------------------------------------------------------------------

def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lanes(word, bits):
    return [(word >> (i * bits)) & ((1 << bits) - 1) for i in range(32 // bits)]


def pack(values, bits):
    word = 0
    for i, v in enumerate(values):
        word |= (v & ((1 << bits) - 1)) << (i * bits)
    return word & MASK32


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat_s(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1) & ((1 << bits) - 1)


def sat_u(value, bits):
    return clamp(value, 0, (1 << bits) - 1)


def lane_bits(fmt):
    return (8, 16, 32, 32)[fmt]


def rnd_shift(value, shift):
    if shift:
        value += 1 << (shift - 1)
    return value >> shift


def replicate_imm(fmt, imm):
    if fmt == FMT_B8:
        return (imm & 0xFF) * 0x01010101
    if fmt == FMT_H16:
        return (imm & 0xFFFF) * 0x00010001
    return sext(imm, 16) & MASK32


# -----------------------------------------------------------------------------
# Packed ALU (every slot)
# -----------------------------------------------------------------------------

def alu(code, fmt, a, b, imm):
    """Returns (result, flag bits or None)."""
    bits = lane_bits(fmt)
    top = (1 << bits) - 1
    la, lb = lanes(a, bits), lanes(b, bits)
    sa, sb = [sext(x, bits) for x in la], [sext(x, bits) for x in lb]
    flags = None
    if code == 0x00:
        out = [x + y for x, y in zip(la, lb)]
    elif code == 0x01:
        out = [sat_s(x + y, bits) for x, y in zip(sa, sb)]
    elif code == 0x02:
        out = [sat_u(x + y, bits) for x, y in zip(la, lb)]
    elif code == 0x03:
        out = [x - y for x, y in zip(la, lb)]
    elif code == 0x04:
        out = [sat_s(x - y, bits) for x, y in zip(sa, sb)]
    elif code == 0x05:
        out = [sat_u(x - y, bits) for x, y in zip(la, lb)]
    elif code == 0x06:
        out = [(x + y + 1) >> 1 for x, y in zip(la, lb)]
    elif code == 0x07:
        out = [(x + y + 1) >> 1 for x, y in zip(sa, sb)]
    elif code == 0x08:
        out = [min(x, y) for x, y in zip(sa, sb)]
    elif code == 0x09:
        out = [min(x, y) for x, y in zip(la, lb)]
    elif code == 0x0A:
        out = [max(x, y) for x, y in zip(sa, sb)]
    elif code == 0x0B:
        out = [max(x, y) for x, y in zip(la, lb)]
    elif code == 0x0C:
        out = [abs(x - y) for x, y in zip(la, lb)]
    elif code in COMPARES:
        if code == 0x0D:
            truth = [x == y for x, y in zip(la, lb)]
        elif code == 0x0E:
            truth = [x > y for x, y in zip(sa, sb)]
        else:
            truth = [x > y for x, y in zip(la, lb)]
        out = [top if t else 0 for t in truth]
        per_lane = 4 // len(truth)
        flags = 0
        for i, t in enumerate(truth):
            if t:
                flags |= ((1 << per_lane) - 1) << (i * per_lane)
    elif code == 0x10:
        return a & b, None
    elif code == 0x11:
        return a | b, None
    elif code == 0x12:
        return a ^ b, None
    elif code == 0x13:
        return a & ~b & MASK32, None
    elif code == 0x14:
        return b, None
    elif code == 0x15:
        return ((imm & 0xFFFF) << 16) | (a & 0xFFFF), None
    else:
        raise ValueError(code)
    return pack(out, bits), flags


# -----------------------------------------------------------------------------
# Multiplier, SAD and accumulators (slots 0 and 1)
# -----------------------------------------------------------------------------

def sad_sum(fmt, a, b):
    bits = 16 if fmt == FMT_H16 else 8
    return sum(abs(x - y) for x, y in zip(lanes(a, bits), lanes(b, bits)))


def mac_unit(code, fmt, a, b, imm, acc):
    """acc is a two-element list, updated in place. Returns result or None."""
    bits = 8 if fmt == FMT_B8 else 16
    la, lb = lanes(a, bits), lanes(b, bits)
    sa, sb = [sext(x, bits) for x in la], [sext(x, bits) for x in lb]
    if code == 0x16:
        return pack([x * y for x, y in zip(la, lb)], bits)
    if code == 0x17:
        return pack([(x * y) >> bits for x, y in zip(sa, sb)], bits)
    if code == 0x18:
        return pack([(x * y) >> bits for x, y in zip(la, lb)], bits)
    if code in (0x19, 0x1A):
        xs, ys = (sa, sb) if code == 0x19 else (la, lb)
        products = [x * y for x, y in zip(xs, ys)]
        if bits == 16:
            add0, add1 = products[0], products[1]
        else:
            add0, add1 = products[0] + products[1], products[2] + products[3]
        acc[0] = (acc[0] + add0) & ACC_MASK
        acc[1] = (acc[1] + add1) & ACC_MASK
        return None
    if code == 0x1B:
        acc[0] = acc[1] = 0
        return None
    if code == 0x1C:
        shift = imm & 0x1F
        if fmt in (FMT_B8, FMT_H16):
            low = sat_s(rnd_shift(sext(acc[0], ACC_BITS), shift), 16)
            high = sat_s(rnd_shift(sext(acc[1], ACC_BITS), shift), 16)
            return (high << 16) | low
        chosen = acc[1] if imm & 0x20 else acc[0]
        return sat_s(rnd_shift(sext(chosen, ACC_BITS), shift), 32)
    if code == 0x1D:
        return sad_sum(fmt, a, b) & MASK32
    if code == 0x1E:
        acc[0] = (acc[0] + sad_sum(fmt, a, b)) & ACC_MASK
        return None
    return None


# -----------------------------------------------------------------------------
# Shifter, pack and shuffle (slots 2 and 3)
# -----------------------------------------------------------------------------

def shifter(code, fmt, a, b, imm):
    bits = lane_bits(fmt)
    if code <= 0x1A:
        amount = b & 0x1F & (bits - 1)
        out = []
        for x in lanes(a, bits):
            s = sext(x, bits)
            if code == 0x16:
                out.append(x << amount)
            elif code == 0x17:
                out.append(sat_s(s << amount, bits))
            elif code == 0x18:
                out.append(x >> amount)
            elif code == 0x19:
                out.append(s >> amount)
            else:
                out.append(rnd_shift(s, amount))
        return pack(out, bits)
    if code in (0x1B, 0x1C):
        source = 32 if fmt in (FMT_W32, FMT_RSV) else 16
        amount = imm & 0x1F & (source - 1)
        half = source // 2
        values = [rnd_shift(sext(x, source), amount)
                  for x in lanes(a, source) + lanes(b, source)]
        if code == 0x1B:
            out = [sat_s(v, half) for v in values]
        else:
            out = [sat_u(v, half) for v in values]
        return pack(out, half)
    if code == 0x1D:
        both = a | (b << 32)
        out = [(both >> (8 * ((imm >> (3 * i)) & 7))) & 0xFF for i in range(4)]
        return pack(out, 8)
    raise ValueError(code)


# -----------------------------------------------------------------------------
# Scratchpad
# -----------------------------------------------------------------------------

class Scratchpad:
    """Six 256x32 SRAMs: 0-3 window banks, 4 and 5 ping-pong buffers."""

    def __init__(self):
        self.sram = [[0] * 256 for _ in range(6)]
        # Bits that a store or a DMA write has set; the rest power up unknown
        self.written = [[0] * 256 for _ in range(6)]
        self.bank_map = 0
        # Byte addresses of loads that took an unwritten bit
        self.unknown_loads = []

    def core_buffer(self):
        return 5 if self.bank_map else 4

    def dma_buffer(self):
        return 4 if self.bank_map else 5

    # Window words, index 0..1023
    def window_word(self, index):
        index &= 0x3FF
        return self.sram[index & 3][index >> 2]

    def set_window_word(self, index, value, mask=MASK32):
        index &= 0x3FF
        old = self.sram[index & 3][index >> 2]
        self.sram[index & 3][index >> 2] = (old & ~mask | value & mask) & MASK32
        self.written[index & 3][index >> 2] |= mask & MASK32

    def srams_of(self, address, store):
        address &= 0x1FFF
        if address & 0x1000:
            return {self.core_buffer()}
        word = address >> 2
        if store or address & 3 == 0:
            return {word & 3}
        return {word & 3, (word + 1) & 3}

    def load(self, address):
        address &= 0x1FFF
        if address & 0x1000:
            row = (address >> 2) & 0xFF
            value = self.sram[self.core_buffer()][row]
            written = self.written[self.core_buffer()][row]
        else:
            value = 0
            written = 0
            for k in range(4):
                byte_address = (address + k) & 0xFFF
                index = (byte_address >> 2) & 0x3FF
                shift = 8 * (byte_address & 3)
                value |= ((self.window_word(index) >> shift) & 0xFF) << (8 * k)
                written |= ((self.written[index & 3][index >> 2] >> shift) & 0xFF) << (8 * k)
        if written != MASK32:
            self.unknown_loads.append(address)
        return value

    def store(self, address, value):
        address &= 0x1FFF
        if address & 0x1000:
            self.sram[self.core_buffer()][(address >> 2) & 0xFF] = value & MASK32
            self.written[self.core_buffer()][(address >> 2) & 0xFF] = MASK32
        else:
            self.set_window_word((address >> 2) & 0x3FF, value)

    # DMA beats
    def beat_words(self, beat):
        beat &= 0x3FF
        if beat & 0x200:
            row = (beat & 0x7F) * 2
            return [(self.dma_buffer(), row), (self.dma_buffer(), row + 1)]
        word = (beat & 0x1FF) * 2
        return [(word & 3, word >> 2), ((word + 1) & 3, (word + 1) >> 2)]

    def beat_srams(self, beat):
        return {s for s, _ in self.beat_words(beat)}

    def dma_write(self, beat, data, strobe=0xFF):
        for half, (s, row) in enumerate(self.beat_words(beat)):
            mask = 0
            for k in range(4):
                if strobe >> (4 * half + k) & 1:
                    mask |= 0xFF << (8 * k)
            word = (data >> (32 * half)) & MASK32
            self.sram[s][row] = (self.sram[s][row] & ~mask | word & mask) & MASK32
            self.written[s][row] |= mask

    def beat_written(self, beat):
        return all(self.written[s][row] == MASK32 for s, row in self.beat_words(beat))

    def dma_read(self, beat):
        (s0, r0), (s1, r1) = self.beat_words(beat)
        return self.sram[s0][r0] | (self.sram[s1][r1] << 32)


# -----------------------------------------------------------------------------
# Core pipeline at the bundle level
# -----------------------------------------------------------------------------

def op_class(slot, op):
    """Returns (latency, writes register, is memory op)."""
    code = op.code
    if code <= 0x15:
        return LAT_ALU, True, False
    if slot < 2:
        if code in (0x16, 0x17, 0x18, 0x1C, 0x1D):
            return LAT_LONG, True, False
        return 0, False, False
    if code <= 0x1D:
        return LAT_SHIFT, True, False
    if code == 0x1E:
        return LAT_LONG, True, True
    return 0, False, True


def reads_of(slot, op):
    """Register operands that the operation reads: list of (port, index)."""
    code = op.code
    if code <= 0x15:
        if code == 0x15:
            return [("a", op.a)]
        if code == 0x14:
            return [] if op.immsel else [("b", op.b)]
        return [("a", op.a)] + ([] if op.immsel else [("b", op.b)])
    if slot < 2:
        if code in (0x1B, 0x1C, 0x1F):
            return []
        return [("a", op.a)] + ([] if op.immsel else [("b", op.b)])
    if code in (0x1B, 0x1C, 0x1D):
        return [("a", op.a), ("b", op.b)]
    if code == 0x1E:
        return [("a", op.a)]
    if code == 0x1F:
        return [("a", op.a)] + ([] if op.immsel else [("b", op.b)])
    return [("a", op.a)] + ([] if op.immsel else [("b", op.b)])


class Bundle:
    __slots__ = ("ops",)

    def __init__(self, ops=None):
        self.ops = list(ops) if ops else [None] * 4
        while len(self.ops) < 4:
            self.ops.append(None)

    def has_compare(self):
        return any(op is not None and op.code in COMPARES for op in self.ops)

    def memory_ops(self):
        return [(s, self.ops[s]) for s in (2, 3)
                if self.ops[s] is not None and self.ops[s].code in (0x1E, 0x1F)]


class Executed:
    """What one bundle did, kept for forwarding and timing."""

    __slots__ = ("writes", "flags", "conflict", "compare", "index")

    def __init__(self):
        self.writes = []
        self.flags = 0
        self.conflict = False
        self.compare = False
        self.index = -1


class Core:
    def __init__(self, memory):
        self.memory = memory
        self.regs = [0] * 32
        self.acc = [[0, 0], [0, 0]]
        self.window = []            # last four slot entries (Executed or None)
        self.bundle_count = 0
        self.freezes = 0
        self.shadow_reads = []
        self.recent = []            # (bundle index, Executed) for shadow reporting
        self.cycle = 0              # E1 cycle of the next slot entry, relative
        self.freeze_cycles = set()

    def reset(self):
        self.regs = [0] * 32
        self.acc = [[0, 0], [0, 0]]
        self.window = []
        self.recent = []
        self.freezes = 0

    # Forwarding by slot distance
    def read(self, index):
        if index >= NUM_REGS:
            return 0
        for distance in (1, 2, 3):
            if distance > len(self.window):
                break
            entry = self.window[-distance]
            if entry is None:
                continue
            best = None
            for slot, reg, latency, value in entry.writes:
                if reg == index and latency <= distance:
                    best = value
            if best is not None:
                return best
        return self.regs[index]

    def _commit(self, entry):
        if entry is None:
            return
        for slot, reg, latency, value in entry.writes:
            if reg < NUM_REGS:
                self.regs[reg] = value

    def _advance_window(self, entry):
        self.window.append(entry)
        if len(self.window) > 3:
            self._commit(self.window.pop(0))

    def flush(self):
        while self.window:
            self._commit(self.window.pop(0))

    def bubble(self, count=1):
        for _ in range(count):
            self._advance_window(None)
            self.cycle += 1

    def _shadow_check(self, op_reads, slot):
        for port, index in op_reads:
            if index >= NUM_REGS:
                continue
            for back, (bundle_index, entry) in enumerate(reversed(self.recent), 1):
                for wslot, reg, latency, _ in entry.writes:
                    if reg == index and latency > back:
                        self.shadow_reads.append(
                            (self.bundle_count, slot, port, index, bundle_index, wslot))

    def execute(self, bundle):
        entry = Executed()
        entry.index = self.bundle_count
        memory = self.memory

        # Operand read
        operands = []
        for slot, op in enumerate(bundle.ops):
            if op is None:
                operands.append(None)
                continue
            self._shadow_check(reads_of(slot, op), slot)
            a = self.read(op.a)
            b_register = self.read(op.b)
            b = replicate_imm(op.fmt, op.imm) if op.immsel else b_register
            operands.append((a, b, b_register))

        # Bank conflict between slots 2 and 3
        mem = bundle.memory_ops()
        if len(mem) == 2:
            sets = []
            for slot, op in mem:
                address = (operands[slot][0] + sext(op.imm, 16)) & MASK32
                sets.append(memory.srams_of(address, op.code == 0x1F))
            entry.conflict = bool(sets[0] & sets[1])

        # Execute in slot order, so slot 2 reaches memory before slot 3
        flag_value = 0
        for slot, op in enumerate(bundle.ops):
            if op is None:
                continue
            a, b, b_register = operands[slot]
            code, fmt = op.code, op.fmt
            latency, writes, _ = op_class(slot, op)
            result = None
            if code <= 0x15:
                result, flags = alu(code, fmt, a, b, op.imm)
                if flags is not None:
                    entry.compare = True
                    flag_value |= flags << (4 * slot)
            elif slot < 2:
                operand_b = b_register if code in IMM_OWN_MAC else b
                result = mac_unit(code, fmt, a, operand_b, op.imm, self.acc[slot])
            elif code == 0x1E:
                result = memory.load((a + sext(op.imm, 16)) & MASK32)
            elif code == 0x1F:
                memory.store((a + sext(op.imm, 16)) & MASK32, b)
            else:
                operand_b = b_register if code in IMM_OWN_SHIFT else b
                result = shifter(code, fmt, a, operand_b, op.imm)
            if writes and result is not None:
                entry.writes.append((slot, op.dst, latency, result & MASK32))
        entry.flags = flag_value

        # E1 cycle of this bundle; a conflict adds one freeze cycle after it
        e1 = self.cycle
        self.cycle += 1
        if entry.conflict:
            self.freeze_cycles.add(e1 + 1)
            self.cycle += 1
            self.freezes += 1

        self._advance_window(entry)
        self.recent.append((self.bundle_count, entry))
        if len(self.recent) > 3:
            self.recent.pop(0)
        self.bundle_count += 1
        return entry, e1

    def latency(self, entry, e1):
        """Cycles from the first IN cycle to the E3 cycle."""
        cycle = e1
        for _ in range(3):
            cycle -= 1
            while cycle in self.freeze_cycles:
                cycle -= 1
        return e1 + 2 + (1 if entry.conflict else 0) - (cycle + 1)


# -----------------------------------------------------------------------------
# Control registers
# -----------------------------------------------------------------------------

OKAY, SLVERR, DECERR = 0, 2, 3
ID_VALUE = (0x5644 << 16) | (0x01 << 8) | NUM_REGS


class Registers:
    def __init__(self, core, memory):
        self.core = core
        self.memory = memory
        self.halt = 0
        self.stall_count = 0

    def reset(self):
        self.halt = 0
        self.stall_count = 0
        self.memory.bank_map = 0

    def status(self, busy=0, dma_busy=0):
        return self.halt | (busy << 1) | (dma_busy << 2)

    def read(self, address):
        address &= 0xFFC
        halted = self.halt
        if address == 0x000:
            return OKAY, ID_VALUE
        if address == 0x004:
            return OKAY, self.status()
        if address == 0x008:
            return OKAY, self.halt
        if address == 0x00C:
            return OKAY, self.memory.bank_map
        if address == 0x010:
            return OKAY, self.stall_count & MASK32
        if 0x100 <= address < 0x180:
            index = (address - 0x100) >> 2
            if halted and index < NUM_REGS:
                return OKAY, self.core.regs[index]
            return SLVERR, None
        return DECERR, None

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address in (0x000, 0x004, 0x010):
            return SLVERR
        if address == 0x008:
            if strobe & 1:
                self.halt = data & 1
            return OKAY
        if address == 0x00C:
            if not self.halt:
                return SLVERR
            if strobe & 1:
                self.memory.bank_map = data & 1
            return OKAY
        if 0x100 <= address < 0x180:
            index = (address - 0x100) >> 2
            if self.halt and index < NUM_REGS and strobe == 0xF:
                self.core.regs[index] = data & MASK32
                return OKAY
            return SLVERR
        return DECERR


# -----------------------------------------------------------------------------
# Whole machine
# -----------------------------------------------------------------------------

class Machine:
    def __init__(self):
        self.memory = Scratchpad()
        self.core = Core(self.memory)
        self.registers = Registers(self.core, self.memory)

    def core_reset(self):
        self.core.flush()
        self.core.reset()
        self.registers.reset()

    def run(self, bundles, gaps=None):
        """Runs a gap-counted bundle stream. Returns (Executed, E1 cycle,
        latency) for every bundle."""
        out = []
        for i, bundle in enumerate(bundles):
            if gaps and gaps[i]:
                self.core.bubble(gaps[i])
            entry, e1 = self.core.execute(bundle)
            out.append((entry, e1, self.core.latency(entry, e1)))
        return out

    def settle(self):
        """The stream stops: every bundle in flight writes back."""
        self.core.flush()
        self.core.bubble(4)


# -----------------------------------------------------------------------------
# Command line: expected SAD search cycles per candidate
# -----------------------------------------------------------------------------

def main(argv):
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import generate_cases
    cycles, candidates = generate_cases.workload_cycles()
    print(f"sad_cycles_per_candidate {cycles} ({candidates} candidates)")

    # Shadow reads of the named cases
    for name in argv[1:]:
        case = generate_cases.BUILDERS[name]()
        reads = case.m.core.shadow_reads
        print(f"{name}: {len(reads)} shadow reads")
        for bundle, slot, port, index, writer, writer_slot in reads:
            print(f"  bundle {bundle} slot {slot} operand {port} reads r{index}"
                  f" inside the latency of bundle {writer} slot {writer_slot}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
