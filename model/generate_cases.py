#!/usr/bin/env python3
# =============================================================================
# generate_cases.py : Writes the testbench case files
# =============================================================================

import os
import random
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vdp_model import (  # noqa: E402
    Bundle, Machine, Op, opcode, reads_of, op_class, MASK32, NUM_REGS,
    ALU_OPS, FMT_B8, FMT_H16, FMT_W32, FMT_RSV, OKAY, SLVERR,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Index 31 reads as 0. With 32 entries it is a real register, so no program
# writes it and it keeps its reset value.
ZERO = 31
TOP = min(NUM_REGS, ZERO)
OUTSIDE = list(range(NUM_REGS, 32))
LATENCY_BOUND = 8
DMA_WAIT_BOUND = 34  # request accepted to response valid: 24 at the head, 10 to cross

# -----------------------------------------------------------------------------
# Record layouts (see tests/cases/README)
# -----------------------------------------------------------------------------

B_END, B_BUNDLE, B_BARRIER, B_EPOCH, B_WAIT = 0, 1, 2, 3, 4
D_END, D_REQ, D_BARRIER, D_EPOCH, D_WAIT, D_DRAIN, D_HOLD = 0, 1, 2, 3, 4, 5, 6
A_END, A_WRITE, A_READ, A_POLL, A_BARRIER, A_WAIT, A_PAIR, A_POST, A_WAIT_B, A_LOOP = range(10)
S_END, S_WAIT, S_CORE_RESET, S_CTRL_RESET, S_BARRIER, S_RESET_AFTER_WRITE, S_SCAN_RESET \
    = range(7)

# Bundle record flags
BF_READY = 1          # bundle_ready must be high when presented

# AXI record flags
AF_CORE_RESET = 1     # may meet a core reset
AF_DATA = 2           # compare read data under the mask
AF_ABORT = 4          # may be cut by a control reset
AF_HALTED = 8         # a successful poll opens the halted window
AF_RUN = 16           # issuing it closes the halted window
AF_AT_LEAST = 32      # read data must be at least the expected value
AF_CTRL = 64          # a loop waits for a control reset, not a core reset

# Header options
OPT_RSP_RANDOM = 1
OPT_GAPS_RANDOM = 2
OPT_FIGURE = 4
OPT_RSP_AFTER_VALID = 8

STATUS, CONTROL, BANK_MAP, STALL_COUNT = 0x004, 0x008, 0x00C, 0x010


def reg_address(index):
    return 0x100 + 4 * index


EDGES = [0x00000000, 0x00000001, 0x0000007F, 0x00000080, 0x000000FF, 0x00007FFF,
         0x00008000, 0x0000FFFF, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x7F7F7F7F,
         0x80808080, 0x01010101, 0x7FFF8000, 0x80007FFF, 0x00FF00FF, 0xFF00FF00,
         0x7F80FF01, 0x8001FFFF, 0xFFFF0001, 0x40004000]


def edge_value(rng):
    if rng.random() < 0.4:
        return rng.choice(EDGES)
    if rng.random() < 0.5:
        return rng.getrandbits(32)
    out = 0
    for k in range(4):
        out |= rng.choice([0x00, 0x01, 0x7F, 0x80, 0x81, 0xFE, 0xFF,
                           rng.getrandbits(8)]) << (8 * k)
    return out


def spare(k=0):
    """An index outside the file whose writes are discarded, else r0."""
    choices = [r for r in OUTSIDE if r != ZERO]
    return choices[k % len(choices)] if choices else 0


def op(name, dst=0, a=ZERO, b=ZERO, fmt=FMT_W32, imm=0, immsel=0):
    return Op(opcode(name, fmt, immsel), dst, a, b, imm)


def empty():
    return [None, None, None, None]


# -----------------------------------------------------------------------------
# Program with a schedule that never reads inside a latency
# -----------------------------------------------------------------------------

class Program:
    def __init__(self, allow_shadow=False):
        self.bundles = []
        self.gaps = []
        self.ready = defaultdict(int)
        self.allow_shadow = allow_shadow

    def __len__(self):
        return len(self.bundles)

    def readable(self, regs):
        now = len(self.bundles)
        return all(self.ready[r] <= now for r in regs if r < NUM_REGS)

    def wait(self, regs):
        while not self.readable(regs):
            self.add(empty())

    def add(self, ops, gap=0):
        ops = list(ops)
        now = len(self.bundles)
        for slot, item in enumerate(ops):
            if item is None:
                continue
            if not self.allow_shadow:
                for _, index in reads_of(slot, item):
                    if index < NUM_REGS and self.ready[index] > now:
                        raise AssertionError(f"shadow read r{index} at bundle {now}")
        for slot, item in enumerate(ops):
            if item is None:
                continue
            latency, writes, _ = op_class(slot, item)
            if writes and TOP <= item.dst < NUM_REGS:
                raise AssertionError(f"bundle {now} writes r{item.dst}, kept at 0")
            if writes:
                self.ready[item.dst] = max(self.ready[item.dst], now + latency)
        self.bundles.append(Bundle(ops))
        self.gaps.append(gap)

    def set_values(self, values):
        """values: dict reg -> 32-bit value, four registers per bundle pair."""
        items = list(values.items())
        for start in range(0, len(items), 4):
            group = items[start:start + 4]
            self.wait([r for r, _ in group])
            self.add([op("MOV", r, imm=v & 0xFFFF, immsel=1) for r, v in group]
                     + [None] * (4 - len(group)))
            self.add([op("MOVHI", r, a=r, imm=v >> 16) for r, v in group]
                     + [None] * (4 - len(group)))


# -----------------------------------------------------------------------------
# One case: four command streams and the expected results
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.m = Machine()
        self.bundle_rec = []
        self.dma_rec = []
        self.axi_rec = []
        self.sys_rec = []
        self.flag_rec = []
        self.rsp_rec = []
        self.barrier = 0
        self.epoch = 0
        self.options = 0
        self.watchdog = 0
        self.figure = 0
        self.figure_skip = 0
        self.rsp_low_pct = 0
        self.gap_pct = 0
        self.max_latency = 0
        self.dma_forced = 0

    # Barriers and epochs
    def sync(self):
        self.barrier += 1
        self.bundle_rec.append(B_BARRIER << 184 | self.barrier << 160)
        self.dma_rec.append(D_BARRIER << 120 | self.barrier << 96)
        self.axi_rec.append(A_BARRIER << 184 | self.barrier << 160)
        self.sys_rec.append(S_BARRIER << 24 | self.barrier)

    def new_epoch(self):
        self.epoch += 1
        self.bundle_rec.append(B_EPOCH << 184 | self.epoch << 160)
        self.dma_rec.append(D_EPOCH << 120 | self.epoch << 96)

    def idle_epoch(self, cycles):
        """Bundle and DMA streams idle through a reset that comes within
        the given number of cycles."""
        self.bundle_rec.append(B_WAIT << 184 | cycles << 160)
        self.dma_rec.append(D_WAIT << 120 | cycles << 96)
        self.m.core_reset()
        self.new_epoch()

    # Bundle stream
    def stream(self, program, timed=True, check_latency=False, ready_check=False,
               figure_every=None):
        if not program.allow_shadow:
            before = len(self.m.core.shadow_reads)
        unknown = len(self.m.memory.unknown_loads)
        records = self.m.run(program.bundles, program.gaps)
        if not program.allow_shadow and len(self.m.core.shadow_reads) != before:
            raise AssertionError(f"{self.name}: shadow read {self.m.core.shadow_reads[before]}")
        if len(self.m.memory.unknown_loads) != unknown:
            raise AssertionError(f"{self.name}: load at {self.m.memory.unknown_loads[unknown]:#06x}"
                                 " takes a word that nothing has written")
        conflicts = any(entry.conflict for entry, _, _ in records)
        if timed and conflicts and any(program.gaps):
            raise AssertionError(f"{self.name}: timed stream with gaps and freezes")
        previous = None
        window = []
        for i, (bundle, gap) in enumerate(zip(program.bundles, program.gaps)):
            entry, e1, latency = records[i]
            self.max_latency = max(self.max_latency, latency)
            if latency > LATENCY_BOUND:
                raise AssertionError(f"{self.name}: model latency {latency}")
            flags = 0
            if ready_check and not conflicts and i > 0:
                flags |= BF_READY
            self.bundle_rec.append(B_BUNDLE << 184 | flags << 176 | gap << 160
                                   | encode_slots(bundle))
            window.append(entry.compare)
            if entry.compare:
                record = entry.flags | (self.epoch & 15) << 24
                if entry.conflict:
                    record |= 1 << 30
                if timed and previous is not None and e1 - previous < 256:
                    record |= 1 << 31 | (e1 - previous) << 16
                if check_latency and i >= 4 and all(window[-5:]) \
                        and i + 1 < len(records) and records[i + 1][0].compare:
                    record |= 1 << 29
                if figure_every is not None and figure_every(i):
                    record |= 1 << 28
                previous = e1
                self.flag_rec.append(record)
        self.m.settle()
        self.m.registers.stall_count = self.m.core.freezes
        return records

    # DMA stream
    def dma_write(self, beat, data, strobe=0xFF, gap=0):
        self.dma_rec.append(D_REQ << 120 | 1 << 112 | gap << 96 | strobe << 88
                            | (beat & 0x3FF) << 64 | data)
        self.m.memory.dma_write(beat, data, strobe)

    def dma_read(self, beat, gap=0, bound=0, swap=False):
        """swap: the read may meet a BANK_MAP write, so the response under
        the other mapping is given too, and it is dropped once the write
        address has been accepted."""
        flags = (2 if bound else 0) | (4 if swap else 0)
        self.dma_rec.append(D_REQ << 120 | flags << 112 | gap << 96 | bound << 80
                            | (beat & 0x3FF) << 64)
        record = (self.epoch & 0xFF) << 136 | self.m.memory.dma_read(beat)
        if swap:
            memory = self.m.memory
            memory.bank_map ^= 1
            record |= 1 << 128 | memory.dma_read(beat) << 64
            memory.bank_map ^= 1
        self.rsp_rec.append(record)

    def dma_drain(self):
        self.dma_rec.append(D_DRAIN << 120)

    def dma_wait(self, cycles):
        self.dma_rec.append(D_WAIT << 120 | cycles << 96)

    # AXI stream
    def axi(self, command, address=0, wdata=0, strobe=0xF, resp=OKAY, rdata=0,
            mask=0, flags=0, arg=0, alternative=0):
        self.axi_rec.append(command << 184 | flags << 176 | (arg & 0xFFFF) << 160
                            | (address & 0xFFF) << 148 | strobe << 144 | resp << 142
                            | (alternative & MASK32) << 96 | (wdata & MASK32) << 64
                            | (rdata & MASK32) << 32 | (mask & MASK32))

    def axi_write(self, address, data, strobe=0xF, flags=0, gap=0):
        resp = self.m.registers.write(address, data, strobe)
        self.axi(A_WRITE, address, data, strobe, resp, flags=flags, arg=gap)
        return resp

    def axi_read(self, address, mask=MASK32, flags=AF_DATA, gap=0, expect=None):
        resp, data = self.m.registers.read(address)
        if expect is not None:
            data = expect
        if resp != OKAY or data is None:
            data, mask = 0, 0
            flags &= ~AF_DATA
        self.axi(A_READ, address, resp=resp, rdata=data, mask=mask, flags=flags, arg=gap)

    def axi_poll(self, address, mask, value, limit=4000, flags=0):
        self.axi(A_POLL, address, rdata=value, mask=mask, flags=flags | AF_DATA, arg=limit)

    def axi_wait(self, cycles):
        self.axi(A_WAIT, arg=cycles)

    # Host sequences
    def halt(self):
        self.axi_write(CONTROL, 1)
        self.axi_poll(STATUS, 1, 1, flags=AF_HALTED)

    def resume(self):
        self.axi_write(CONTROL, 0, flags=AF_RUN)

    def wait_dma_idle(self):
        self.axi_poll(STATUS, 4, 0)

    def check_registers(self, indices=range(32)):
        for index in indices:
            self.axi_read(reg_address(index))

    # Memory set-up through the DMA port
    def fill_window(self, values=None):
        for beat in range(512):
            data = values(beat) if values else self.rng.getrandbits(64)
            self.dma_write(beat, data)

    def fill_buffers(self):
        """Fills the DMA-side buffer, swaps, and fills the other one."""
        for beat in range(128):
            self.dma_write(0x200 | beat, self.rng.getrandbits(64))
        self.sync()
        self.wait_dma_idle()
        self.halt()
        self.axi_write(BANK_MAP, self.m.memory.bank_map ^ 1)
        self.resume()
        self.sync()
        for beat in range(128):
            self.dma_write(0x200 | beat, self.rng.getrandbits(64))

    def prologue(self, window=True, buffers=False):
        if window:
            self.fill_window()
        if buffers:
            self.sync()
            self.fill_buffers()
        self.sync()
        self.wait_dma_idle()
        self.sync()

    def epilogue(self, stall_exact=True, stall_at_least=None):
        self.sync()
        self.dma_drain()
        self.sync()
        self.halt()
        self.check_registers()
        if stall_exact:
            self.axi_read(STALL_COUNT)
        elif stall_at_least is not None:
            self.axi_read(STALL_COUNT, flags=AF_DATA | AF_AT_LEAST, expect=stall_at_least)
        self.axi_read(CONTROL)
        self.axi_read(BANK_MAP)
        self.wait_dma_idle()
        self.sync()

        # Every SRAM through the DMA port, with one buffer swap. Beats with a
        # bit that nothing has written are skipped, since the SRAMs power up
        # with unknown contents.
        memory = self.m.memory
        for beat in range(512):
            if memory.beat_written(beat):
                self.dma_read(beat)
        for beat in range(128):
            if memory.beat_written(0x200 | beat):
                self.dma_read(0x200 | beat)
        self.dma_drain()
        self.sync()
        self.axi_write(BANK_MAP, self.m.memory.bank_map ^ 1)
        self.axi_read(BANK_MAP)
        self.sync()
        for beat in range(128):
            if memory.beat_written(0x200 | beat):
                self.dma_read(0x200 | beat)
        self.dma_drain()
        self.sync()

    # Output
    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        self.bundle_rec.append(B_END << 184)
        self.dma_rec.append(D_END << 120)
        self.axi_rec.append(A_END << 184)
        self.sys_rec.append(S_END << 24)

        # Watchdog: twice a generous estimate of the run
        estimate = len(self.bundle_rec) + len(self.dma_rec) + 30 * len(self.axi_rec)
        self.watchdog = 2 * estimate + 5000
        header = [self.options, self.watchdog, self.figure, len(self.flag_rec),
                  len(self.rsp_rec), self.rsp_low_pct, self.gap_pct, self.figure_skip,
                  LATENCY_BOUND, len(self.bundle_rec), len(self.dma_rec),
                  len(self.axi_rec), len(self.sys_rec), 0, 0, 0]
        files = {
            "header.hex": (header, 8),
            "bundle.hex": (self.bundle_rec, 48),
            "dma.hex": (self.dma_rec, 32),
            "axi.hex": (self.axi_rec, 48),
            "sys.hex": (self.sys_rec, 8),
            "flags.hex": (self.flag_rec or [0], 8),
            "response.hex": (self.rsp_rec or [0], 36),
        }
        for file_name, (rows, digits) in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(f"// generated by model/generate_cases.py, case {self.name}\n")
                for row in rows:
                    handle.write(f"{row:0{digits}x}\n")


def encode_slots(bundle):
    word = 0
    for slot, item in enumerate(bundle.ops):
        if item is None:
            continue
        opc, dst, a, b, imm = item.fields()
        field = 1 << 39 | opc << 31 | dst << 26 | a << 21 | b << 16 | imm
        word |= field << (40 * slot)
    return word


# -----------------------------------------------------------------------------
# Result drain: stores results to unique window words
# -----------------------------------------------------------------------------

class Drain:
    """Slot 2 stores to banks 0 and 1, slot 3 to banks 2 and 3, so two
    drain stores in one bundle never conflict."""

    def __init__(self, first_word=0, last_word=1024):
        self.words = {2: [w for w in range(first_word, last_word) if w & 3 in (0, 1)],
                      3: [w for w in range(first_word, last_word) if w & 3 in (2, 3)]}
        self.pending = []

    def push(self, reg):
        self.pending.append(reg)

    def store(self, program, slot):
        """Returns a store op for slot, or None."""
        for k, reg in enumerate(self.pending):
            if program.readable([reg]) and self.words[slot]:
                self.pending.pop(k)
                word = self.words[slot].pop(0)
                return op("ST", a=ZERO, b=reg, imm=4 * word)
        return None

    def busy(self, reg):
        return reg in self.pending

    def left(self):
        return min(len(self.words[2]), len(self.words[3]))


def flush_drain(program, drain, extra=None):
    while drain.pending:
        ops = empty()
        ops[2] = drain.store(program, 2)
        ops[3] = drain.store(program, 3)
        if extra:
            ops[0], ops[1] = extra()
        program.add(ops)


# -----------------------------------------------------------------------------
# alu: every packed ALU operation, format and slot
# -----------------------------------------------------------------------------

def random_alu(rng, dst, sources, code=None):
    name = code or rng.choice(list(ALU_OPS))
    fmt = rng.randrange(4)
    immsel = rng.random() < 0.25
    return op(name, dst, a=rng.choice(sources), b=rng.choice(sources), fmt=fmt,
              imm=rng.choice([rng.getrandbits(16), 0x8000, 0x7FFF, 0xFFFF, 0x0080, 0x007F, 1]),
              immsel=immsel)


def case_alu():
    case = Case("alu", 11)
    rng = case.rng
    case.prologue()
    program = Program()
    sources = list(range(1, 7))
    program.set_values({r: edge_value(rng) for r in sources})
    results = list(range(7, TOP))
    drain = Drain()
    names = list(ALU_OPS)
    count = 0
    while drain.left() > 8 and count < 700:
        ops = empty()
        for slot in (2, 3):
            ops[slot] = drain.store(program, slot)
        free = [r for r in results if not drain.busy(r) and program.readable([r])]
        rng.shuffle(free)
        chosen = []
        readable = [r for r in sources + results if program.readable([r]) and r not in chosen] \
            + [ZERO] + OUTSIDE[:2]
        for slot in range(4):
            if ops[slot] is not None:
                continue
            if not free:
                break
            dst = free.pop()
            code = names[count % len(names)]
            count += 1
            readable = [r for r in readable if r != dst]
            ops[slot] = random_alu(rng, dst, readable or [ZERO], code)
            chosen.append(dst)
            if OUTSIDE and rng.random() < 0.05:
                ops[slot].dst = rng.choice(OUTSIDE[:1] + OUTSIDE[-2:])
            else:
                drain.push(dst)
        program.add(ops)
        if rng.random() < 0.04:
            program.set_values({r: edge_value(rng) for r in rng.sample(sources, 4)})
    flush_drain(program, drain)

    # Every operation and format in every slot, folded into one sum per slot.
    # Additions and XORs alternate, so that two equal errors rarely cancel.
    hashes = list(range(TOP - 4, TOP))
    scratch = results[:4]
    program.set_values({r: 0 for r in hashes})
    jobs = [(name, fmt, immsel) for name in names for fmt in range(4) for immsel in (0, 1, 0, 0)]
    for round_index in range(2 * len(jobs)):
        if round_index % 12 == 0:
            program.set_values({r: edge_value(rng) for r in rng.sample(sources, 4)})
        ops = empty()
        for slot in range(4):
            name, fmt, immsel = jobs[(round_index + 17 * slot) % len(jobs)]
            ops[slot] = op(name, scratch[slot], a=rng.choice(sources), b=rng.choice(sources),
                           fmt=fmt, imm=rng.choice([rng.getrandbits(16), 0x8000, 0x7FFF, 0xFFFF]),
                           immsel=immsel)
        program.add(ops)
        fold = "ADD" if round_index % 3 else "XOR"
        program.add([op(fold, hashes[s], a=hashes[s], b=scratch[s]) for s in range(4)])
    case.stream(program, timed=True, ready_check=True)
    case.epilogue()
    return case


# -----------------------------------------------------------------------------
# mac: multiplier, SAD and accumulators
# -----------------------------------------------------------------------------

MAC_EDGES = [0x80008000, 0x7FFF7FFF, 0x80808080, 0x7F7F7F7F, 0xFFFFFFFF, 0x00000000,
             0x80017FFF, 0x01FF80FF, 0x00010001, 0xFFFF0001]


def case_mac():
    case = Case("mac", 12)
    rng = case.rng
    case.prologue()
    program = Program()
    sources = list(range(1, 10))
    values = {r: (MAC_EDGES[r - 1] if r - 1 < len(MAC_EDGES) else edge_value(rng))
              for r in sources}
    program.set_values(values)
    drain = Drain()
    results = list(range(10, TOP))

    def free_result():
        for r in results:
            if not drain.busy(r) and program.readable([r]):
                results.remove(r)
                results.append(r)
                return r
        return None

    def mac_op(slot, name, fmt, dst=0, imm=None, immsel=False):
        return op(name, dst, a=rng.choice(sources), b=rng.choice(sources), fmt=fmt,
                  imm=rng.getrandbits(16) if imm is None else imm, immsel=immsel)

    def emit(ops_for):
        ops = empty()
        for slot in (2, 3):
            ops[slot] = drain.store(program, slot)
        for slot in (0, 1):
            ops[slot] = ops_for(slot)
        program.add(ops)

    # Products and SAD in every format
    for repeat in range(12):
        for name in ("MULLO", "MULHS", "MULHU", "SAD"):
            for fmt in range(4):
                def make(slot, name=name, fmt=fmt):
                    dst = free_result()
                    if dst is None:
                        return None
                    drain.push(dst)
                    return mac_op(slot, name, fmt, dst, immsel=rng.random() < 0.2)
                emit(make)

    # Accumulate, read back at every shift, wrap and saturate
    for fmt in range(4):
        for name in ("MACS", "MACU", "SADA"):
            emit(lambda slot: op("ACCZ"))
            for k in range(rng.randrange(1, 6)):
                emit(lambda slot, name=name, fmt=fmt: mac_op(slot, name, fmt,
                                                            immsel=rng.random() < 0.2))
            for shift in rng.sample(range(64), 6) + [0, 31, 32, 63]:
                def make(slot, shift=shift, fmt=fmt):
                    dst = free_result()
                    if dst is None:
                        return None
                    drain.push(dst)
                    return op("RDACC", dst, fmt=rng.choice([fmt, FMT_RSV, FMT_W32]),
                              imm=shift, immsel=rng.random() < 0.3)
                emit(make)

    # Large sums: 40-bit wrap of MACU and the signed limits of MACS
    program.set_values({1: 0xFFFFFFFF, 2: 0x80008000, 3: 0x7FFF7FFF})
    for a_reg, b_reg, name, fmt, count in ((1, 1, "MACU", FMT_H16, 300),
                                          (2, 2, "MACS", FMT_H16, 40),
                                          (2, 3, "MACS", FMT_RSV, 40),
                                          (1, 1, "MACU", FMT_B8, 40)):
        emit(lambda slot: op("ACCZ"))
        for k in range(count):
            emit(lambda slot: op(name, a=a_reg, b=b_reg, fmt=fmt))
            if k % 37 == 36 or k == count - 1:
                for shift in (0, 7, 16, 33):
                    def make(slot, shift=shift):
                        dst = free_result()
                        if dst is None:
                            return None
                        drain.push(dst)
                        return op("RDACC", dst, fmt=rng.choice([FMT_W32, FMT_H16, FMT_B8]),
                                  imm=shift | rng.choice([0, 0x20]))
                    emit(make)

    # One set bit at each position from bit 15 to bit 38, so that the range
    # check of that bit alone decides whether RDACC saturates
    def read_accumulators(bit):
        # Shifts just beside the one at which the value stops fitting
        reads = [(FMT_H16, max(bit - 16, 0)), (FMT_H16, bit - 14)]
        if bit >= 31:
            reads += [(FMT_W32, shift | high) for shift in (max(bit - 32, 0), bit - 30)
                      for high in (0, 0x20)]
        for fmt, imm in reads:
            def make(slot, fmt=fmt, imm=imm):
                dst = free_result()
                if dst is None:
                    return None
                drain.push(dst)
                return op("RDACC", dst, fmt=fmt, imm=imm)
            emit(make)

    for bit in range(15, 31):
        low = min(bit, 15)
        program.set_values({4: 0x10001 << low, 5: 0x10001 << (bit - low)})
        emit(lambda slot: op("ACCZ"))
        emit(lambda slot: op("MACU", a=4, b=5, fmt=FMT_H16))
        read_accumulators(bit)
    program.set_values({4: 0x80008000, 5: 0x80008000})
    emit(lambda slot: op("ACCZ"))
    total = 0
    for bit in range(31, 39):
        while total < 1 << (bit - 30):
            emit(lambda slot: op("MACU", a=4, b=5, fmt=FMT_H16))
            total += 1
        read_accumulators(bit)

    # Reserved operation leaves its destination alone
    flush_drain(program, drain)
    kept = results[:2]
    program.set_values({kept[0]: 0x5A5AA5A5, kept[1]: 0xC3C33C3C})
    program.wait(kept)
    program.add([op("MACRSV", kept[0], a=1, b=2), op("MACRSV", kept[1], a=1, b=2), None, None])
    program.add(empty())
    case.stream(program, timed=True, ready_check=True)
    case.epilogue()
    return case


# -----------------------------------------------------------------------------
# shift: shifter, pack and shuffle in slots 2 and 3
# -----------------------------------------------------------------------------

def case_shift():
    case = Case("shift", 13)
    rng = case.rng
    case.prologue()
    program = Program()
    sources = list(range(1, 8))
    program.set_values({r: edge_value(rng) for r in sources})
    drain = Drain()
    names = ["SHL", "SHLSS", "SHRL", "SHRA", "SHRAR", "PACKSS", "PACKUS", "SHUF"]
    pool = list(range(8, TOP))
    count = 0
    while drain.left() > 4 and count < 640:
        # Shift bundle, then a store bundle two slots later
        ops = empty()
        for slot in (2, 3):
            dst = pool.pop(0)
            pool.append(dst)
            name = names[(count // 4) % len(names)]
            fmt = count % 4
            count += 1
            amount_reg = rng.choice(sources)
            ops[slot] = op(name, dst, a=rng.choice(sources), b=amount_reg, fmt=fmt,
                           imm=rng.getrandbits(16), immsel=rng.random() < 0.3)
            drain.push(dst)
        ops[0] = random_alu(rng, pool[5], sources)
        drain.push(pool[5])
        program.add(ops)
        ops = empty()
        program.add(ops)
        for _ in range(2):
            ops = empty()
            ops[2] = drain.store(program, 2)
            ops[3] = drain.store(program, 3)
            program.add(ops)
        if rng.random() < 0.05:
            program.set_values({r: edge_value(rng) for r in rng.sample(sources, 4)})
    flush_drain(program, drain)
    case.stream(program, timed=True, ready_check=True)
    case.epilogue()
    return case


# -----------------------------------------------------------------------------
# forward: every distance and class, two writers, reads inside a latency
# -----------------------------------------------------------------------------

def two_writers(program, target=5, readers=(8, 9, 10, 11), hashes=(12, 13, 14, 15)):
    """Two slots of one bundle write the target, and every operand of the
    bundle at distance 1, 2 or 3 reads it. The higher slot wins once its
    latency has elapsed, the lower one before. Each read is folded into a
    hash register of its slot."""
    rng = random.Random(41)
    for distance in (1, 2, 3):
        for low in range(4):
            for high in range(low + 1, 4):
                for kind in ("alu", "long"):
                    for operand in ("a", "b"):
                        ops = empty()
                        ops[low] = op("MOV", target, imm=rng.getrandbits(16), immsel=1)
                        if kind == "alu":
                            ops[high] = op("MOV", target, imm=rng.getrandbits(16), immsel=1)
                        elif high < 2:
                            ops[high] = op("MULLO", target, a=1, b=2, fmt=FMT_H16)
                        else:
                            ops[high] = op("LD", target, a=ZERO, imm=4 * rng.randrange(1024))
                        program.add(ops)
                        for k in range(distance - 1):
                            program.add(empty())
                        if operand == "a":
                            program.add([op("OR", q, a=target, b=ZERO) for q in readers])
                        else:
                            program.add([op("MOV", q, b=target) for q in readers])
                        program.add([op("XOR", h, a=h, b=q) for h, q in zip(hashes, readers)])


def case_forward():
    case = Case("forward", 14)
    rng = case.rng
    case.prologue(buffers=True)

    # Known values first, in a program of its own
    setup = Program()
    base = {r: rng.getrandbits(32) for r in range(1, 5)}
    setup.set_values(base)
    case.stream(setup)
    case.sync()

    program = Program(allow_shadow=True)
    targets = [5, 6, 7, 8, spare(10)]
    collect = list(range(9, TOP))
    drain_words = {2: [w for w in range(1024) if w & 3 in (0, 1)],
                   3: [w for w in range(1024) if w & 3 in (2, 3)]}
    owed = []   # (reg, bundle index when readable)

    def writer(slot, dst):
        classes = ["alu"]
        classes += ["mul", "rdacc", "sad"] if slot < 2 else ["shift", "load"]
        kind = rng.choice(classes)
        if kind == "alu":
            return op("MOV", dst, imm=rng.getrandbits(16), immsel=1, fmt=rng.choice([0, 1, 2]))
        if kind == "mul":
            return op(rng.choice(["MULLO", "MULHU", "MULHS"]), dst, a=rng.randrange(1, 5),
                      b=rng.randrange(1, 5), fmt=rng.randrange(4))
        if kind == "rdacc":
            return op("RDACC", dst, fmt=FMT_H16, imm=rng.randrange(8))
        if kind == "sad":
            return op("SAD", dst, a=rng.randrange(1, 5), b=rng.randrange(1, 5), fmt=FMT_B8)
        if kind == "shift":
            return op(rng.choice(["SHL", "SHRA", "SHUF"]), dst, a=rng.randrange(1, 5),
                      b=rng.randrange(1, 5), imm=rng.getrandbits(16), fmt=rng.randrange(3))
        address = 4 * rng.randrange(1024) if slot == 2 else 0
        return op("LD", dst, a=ZERO, imm=address)

    def reader(slot, dst):
        target = rng.choice(targets)
        if rng.random() < 0.5:
            return op("OR", dst, a=target, b=ZERO)
        return op("MOV", dst, b=target)

    # MAC accumulators hold known sums for RDACC
    program.add([op("MACU", a=1, b=2, fmt=FMT_H16), op("MACS", a=3, b=4, fmt=FMT_B8),
                 None, None])
    while len(program) < 900 and drain_words[2] and drain_words[3]:
        ops = empty()
        for slot in range(4):
            roll = rng.random()
            if slot >= 2 and owed and owed[0][1] <= len(program) and roll < 0.5:
                reg, _ = owed.pop(0)
                words = drain_words[slot]
                ops[slot] = op("ST", a=ZERO, b=reg, imm=4 * words.pop(0))
                collect.append(reg)
                continue
            if roll < 0.45:
                ops[slot] = writer(slot, rng.choice(targets))
            elif roll < 0.85 and collect:
                dst = collect.pop(0)
                ops[slot] = reader(slot, dst)
                owed.append((dst, len(program) + 2))
        # Keep slots 2 and 3 on distinct banks: slot 3 never loads from the window
        if ops[3] is not None and ops[3].code == 0x1E:
            ops[3].imm = 0x1000 + 4 * rng.randrange(256)
        if ops[2] is not None and ops[3] is not None and ops[2].code == 0x1E \
                and ops[3].code == 0x1F:
            ops[2] = op("MOV", ops[2].dst, imm=rng.getrandbits(16), immsel=1)
        gap = rng.choice([0] * 6 + [1, 2, 3])
        program.add(ops, gap=gap)
    while owed:
        ops = empty()
        for slot in (2, 3):
            if owed and owed[0][1] <= len(program):
                reg, _ = owed.pop(0)
                ops[slot] = op("ST", a=ZERO, b=reg, imm=4 * drain_words[slot].pop(0))
        program.add(ops)
    two_writers(program)
    case.stream(program, timed=True, ready_check=True)
    case.epilogue()
    return case


# -----------------------------------------------------------------------------
# memory: loads and stores, conflicts across every bank pair
# -----------------------------------------------------------------------------

def case_memory():
    case = Case("memory", 15)
    rng = case.rng
    case.prologue(buffers=True)
    program = Program()
    program.set_values({1: 0x12340000, 2: 0x00001000, 3: 0xFFFFFC00, 4: rng.getrandbits(32),
                        5: 0x00010203, 6: 0x80808080, 7: rng.getrandbits(32),
                        8: 0x0000FFF0})
    load_regs = list(range(10, 16))
    result_words = {2: [w for w in range(512, 1024) if w & 3 in (0, 1)],
                    3: [w for w in range(512, 1024) if w & 3 in (2, 3)]}
    pending = []
    state = {"side": 0}

    def beside():
        """Compare in one of slots 0 and 1, MAC or SAD in the other."""
        side = state["side"]
        state["side"] ^= 1
        compare = op(rng.choice(["CMPEQ", "CMPGTS", "CMPGTU"]), rng.choice([0, spare()]),
                     a=rng.choice([4, 5, 6, 7]), b=rng.choice([4, 5, 6, 7, ZERO]),
                     fmt=rng.randrange(3))
        mac = op(rng.choice(["SADA", "MACS", "MACU", "SADA"]), a=rng.choice([4, 5, 6, 7]),
                 b=rng.choice([4, 5, 6, 7]), fmt=rng.randrange(2))
        return (compare, mac) if side == 0 else (mac, compare)

    def load_reg():
        reg = load_regs.pop(0)
        load_regs.append(reg)
        return reg

    def drain_bundle(same_bank=False):
        ops = list(beside()) + [None, None]
        for slot in (2, 3):
            if pending and program.readable([pending[0]]):
                reg = pending.pop(0)
                words = result_words[slot]
                word = words.pop(0)
                words.append(word)
                if same_bank and slot == 3 and words:
                    match = [w for w in words if w & 3 == ops[2].imm >> 2 & 3] if ops[2] else []
                    if match:
                        words.remove(match[0])
                        words.insert(0, word)
                        word = match[0]
                ops[slot] = op("ST", a=ZERO, b=reg, imm=4 * word)
        program.add(ops)

    def drain_all():
        while pending:
            if not program.readable([pending[0]]):
                program.add(list(beside()) + [None, None])
                continue
            drain_bundle(same_bank=rng.random() < 0.3)

    def loads(address2, address3, store2=None, store3=None):
        ops = list(beside()) + [None, None]
        for slot, address, store in ((2, address2, store2), (3, address3, store3)):
            if address is None:
                continue
            if store is not None:
                ops[slot] = op("ST", a=ZERO, b=store, imm=address)
            else:
                reg = load_reg()
                ops[slot] = op("LD", reg, a=ZERO, imm=address)
                pending.append(reg)
        program.add(ops)

    # Every pair of byte offsets within a row, three bundles at a time
    pairs = [(x, y) for x in range(16) for y in range(16)]
    for start in range(0, len(pairs), 3):
        for x, y in pairs[start:start + 3]:
            row2, row3 = rng.sample(range(0, 96), 2)
            loads(row2 * 16 + x, row3 * 16 + y)
        drain_all()

    # Four conflicts on bank 0 in a row, then a memory op in the next bundle
    for _ in range(6):
        for k in range(4):
            rows = rng.sample(range(96), 2)
            loads(rows[0] * 16, rows[1] * 16)
        loads(rng.randrange(96) * 16 + 4, None)
        drain_all()

    # Store and load of one word in one bundle, both orders
    program.set_values({9: 0xA5A5F00D})
    for _ in range(4):
        word = rng.randrange(512, 1024)
        ops = list(beside()) + [op("ST", a=ZERO, b=9, imm=4 * word), None]
        reg = load_reg()
        ops[3] = op("LD", reg, a=ZERO, imm=4 * word)
        pending.append(reg)
        program.add(ops)
        word = rng.randrange(512, 1024)
        reg = load_reg()
        ops = list(beside()) + [op("LD", reg, a=ZERO, imm=4 * word),
                                op("ST", a=ZERO, b=9, imm=4 * word)]
        pending.append(reg)
        program.add(ops)
        word = rng.randrange(512, 1024)
        ops = list(beside()) + [op("ST", a=ZERO, b=9, imm=4 * word),
                                op("ST", a=ZERO, b=4, imm=4 * word)]
        program.add(ops)
        drain_all()

    # Window wrap, high address bits, buffer aliases, immediate stores
    for address in (0xFFD, 0xFFE, 0xFFF, 0xFFC, 0x00E, 0x00F, 0x7FD):
        loads(address, 0x1000 + 4 * rng.randrange(256))
    drain_all()
    for base, offset in ((1, 0x0010), (1, -0x10), (3, 0x0403), (8, 0x000F), (2, 0x0007),
                         (2, 0x0C04)):
        reg = load_reg()
        ops = list(beside()) + [op("LD", reg, a=base, imm=offset & 0xFFFF), None]
        pending.append(reg)
        program.add(ops)
    drain_all()
    for k in range(8):
        ops = list(beside()) + [op("ST", a=2, imm=0x0C00 | (8 * k), immsel=1, fmt=k % 3),
                                op("ST", a=ZERO, b=5, imm=0x1000 | (8 * k + 4))]
        ops[2].b = ZERO
        program.add(ops)
    for k in range(6):
        loads(0x1000 + 4 * rng.randrange(256), 0x1000 + 4 * rng.randrange(256) + k % 4)
    drain_all()
    for k in range(16):
        loads(0x1000 + 4 * rng.randrange(256), rng.randrange(0x800))
    drain_all()

    # Address adds with every carry run: a carry generated at each bit and
    # carried over each length, two runs of ones from bit 0, then random
    # pairs, half of them ending unaligned in bank 3 so that the second word
    # comes from the next row. The loads are folded into registers 4 to 7.
    pairs = []
    for start in range(12):
        for length in range(12 - start):
            run = ((1 << (length + 1)) - 1) << start
            pairs.append(((run | 0xD) & 0xFFF, 1 << start))
    for width in range(4, 13):
        pairs.append((0x00E, (1 << width) - 1))
        pairs.append((0x00F, (1 << width) - 2))
    for k in range(256):
        base = rng.getrandbits(13)
        if k % 2:
            row = rng.choice([rng.randrange(256), 0xFF, 0x7F, 0x3F, 0x1F, 0x0F, 0x07])
            offset = ((row << 4 | rng.choice([0xD, 0xE, 0xF])) - base) & 0x1FFF
        else:
            offset = rng.getrandbits(13)
        pairs.append((base, offset))
    shuffled = pairs[:]
    rng.shuffle(shuffled)
    jobs = list(zip(pairs, shuffled))
    for first in range(0, len(jobs), 2):
        group = jobs[first:first + 2]
        loaded = []
        for half in range(0, len(group), 2):
            moves = []
            for (pair2, pair3), (r2, r3) in zip(group[half:half + 2], ((1, 2), (3, 8))):
                moves += [op("MOV", r2, imm=pair2[0], immsel=1),
                          op("MOV", r3, imm=pair3[0], immsel=1)]
            program.add(moves + [None] * (4 - len(moves)))
            for (pair2, pair3), (r2, r3) in zip(group[half:half + 2], ((1, 2), (3, 8))):
                first_reg = 10 + len(loaded)
                program.add([None, None, op("LD", first_reg, a=r2, imm=pair2[1]),
                             op("LD", first_reg + 1, a=r3, imm=pair3[1])])
                loaded += [first_reg, first_reg + 1]
        program.wait(loaded)
        for chunk in range(0, len(loaded), 4):
            folds = [op("XOR", h, a=h, b=r) for h, r in zip((4, 5, 6, 7), loaded[chunk:chunk + 4])]
            program.add(folds + [None] * (4 - len(folds)))

    # Accumulators after the freezes
    program.add([op("RDACC", 10, imm=0), op("RDACC", 11, imm=0x20), None, None])
    program.add([op("RDACC", 12, fmt=FMT_H16, imm=4), op("RDACC", 13, fmt=FMT_W32, imm=0x21),
                 None, None])
    case.stream(program, timed=True, check_latency=True)
    case.epilogue(stall_exact=True)
    return case


# -----------------------------------------------------------------------------
# Kernels shared by several cases
# -----------------------------------------------------------------------------

def hash_kernel(program, rng, addresses2, addresses3, beside=None, hash_regs=(9, 10),
                ring=range(1, 9)):
    """Loads in slots 2 and 3, folded into two XOR registers three bundles
    later, so that every loaded word reaches the register file."""
    ring = list(ring)
    history = []
    count = max(len(addresses2), len(addresses3))
    for k in range(count + 3):
        ops = empty()
        if beside is not None:
            ops[0] = beside(k)
        loaded = []
        for slot, addresses in ((2, addresses2), (3, addresses3)):
            if k < len(addresses) and addresses[k] is not None:
                reg = ring.pop(0)
                ring.append(reg)
                ops[slot] = op("LD", reg, a=ZERO, imm=addresses[k] & 0xFFFF)
                loaded.append(reg)
        history.append(loaded)
        if k >= 3:
            old = history[k - 3]
            if old:
                ops[1] = op("XOR", hash_regs[0], a=hash_regs[0], b=old[0])
            if len(old) > 1 and ops[0] is None:
                ops[0] = op("XOR", hash_regs[1], a=hash_regs[1], b=old[1])
            elif len(old) > 1:
                ops[1] = op("ADD", hash_regs[0], a=hash_regs[0], b=old[1]) \
                    if ops[1] is None else ops[1]
        program.add(ops)


def alu_program(rng, length, sources=range(1, 8), results=range(8, TOP), compare_rate=0.2):
    program = Program()
    sources = list(sources)
    results = list(results)
    program.set_values({r: edge_value(rng) for r in sources})
    names = [n for n in ALU_OPS]
    for k in range(length):
        ops = empty()
        for slot in range(4):
            if rng.random() < 0.8:
                dst = rng.choice(results)
                readable = [r for r in sources + results if program.readable([r])]
                name = rng.choice(["CMPEQ", "CMPGTS", "CMPGTU"]) \
                    if rng.random() < compare_rate else rng.choice(names)
                ops[slot] = random_alu(rng, dst, readable, name)
        try:
            program.add(ops)
        except AssertionError:
            program.add(empty())
    return program


# -----------------------------------------------------------------------------
# dma: the frame DMA port beside the core
# -----------------------------------------------------------------------------

def case_dma():
    case = Case("dma", 16)
    rng = case.rng
    case.options |= OPT_RSP_RANDOM | OPT_RSP_AFTER_VALID
    case.rsp_low_pct = 35
    case.prologue(buffers=True)
    forced = 0

    # Plain traffic while the core runs ALU code
    program = alu_program(rng, 300)
    written = []
    for k in range(400):
        if written and rng.random() < 0.4:
            case.dma_read(rng.choice(written), gap=rng.choice([0, 0, 1, 3]))
        else:
            beat = rng.choice([rng.randrange(512), 0x200 | rng.randrange(128)])
            strobe = rng.choice([0xFF, 0x0F, 0xF0, 0x81, rng.getrandbits(8), 0x00])
            case.dma_write(beat, rng.getrandbits(64), strobe, gap=rng.choice([0, 0, 2]))
            written.append(beat)
    case.stream(program, timed=True)
    case.sync()

    # Window traffic into the banks of a search kernel
    program = Program()
    program.set_values({11: rng.getrandbits(32), 12: rng.getrandbits(32)})
    lines = [rng.randrange(0x7F0) for _ in range(300)]
    buffer = [0x1000 + 4 * rng.randrange(256) for _ in range(300)]
    hash_kernel(program, rng, lines, buffer,
                beside=lambda k: op("SADA", a=11, b=12, fmt=k % 2))
    program.add([op("RDACC", 13), None, None, None])
    for k in range(120):
        beat = 256 + rng.randrange(256)
        if rng.random() < 0.5:
            case.dma_write(beat, rng.getrandbits(64), 0xFF)
        else:
            case.dma_read(beat)
    case.stream(program, timed=False)
    case.sync()

    # All four banks busy in every cycle: each beat waits for its bubble
    program = Program()
    rows = [rng.randrange(128) for _ in range(900)]
    hash_kernel(program, rng, [16 * r + 1 for r in rows], [16 * r + 9 for r in rows],
                hash_regs=(13, 14))
    case.dma_wait(40)
    for k in range(6):
        beat = 256 + rng.randrange(256)
        case.dma_write(beat, rng.getrandbits(64))
        case.dma_wait(40)
        case.dma_read(256 + rng.randrange(256), bound=DMA_WAIT_BOUND)
        case.dma_drain()
        case.dma_wait(20)
        forced += 2
    case.stream(program, timed=False)
    case.sync()

    # Slot 3 loads bank 0 in every bundle while the DMA reads beat 0
    program = Program()
    rows = [rng.randrange(128) for _ in range(500)]
    hash_kernel(program, rng, [None] * len(rows), [16 * r for r in rows], hash_regs=(15, 14))
    case.dma_wait(40)
    for beat in (0, 2, 0, 4, 6):
        case.dma_read(beat, bound=DMA_WAIT_BOUND)
        case.dma_drain()
        case.dma_wait(25)
        forced += 1
    case.stream(program, timed=False)
    case.sync()

    # Every bundle conflicts on bank 0 and a DMA beat needs bank 0
    program = Program()
    program.set_values({11: 0x01020304, 12: 0x01020304})
    pairs = [rng.sample(range(128), 2) for _ in range(400)]
    hash_kernel(program, rng, [16 * a for a, _ in pairs], [16 * b for _, b in pairs],
                beside=lambda k: op("CMPEQ", 13, a=11, b=12, fmt=k % 3), hash_regs=(9, 10))
    case.dma_wait(30)
    for k in range(8):
        beat = 256 + 2 * rng.randrange(128)
        if k % 2:
            case.dma_read(beat)
        else:
            case.dma_write(beat, rng.getrandbits(64))
        case.dma_wait(10)
    case.stream(program, timed=False, check_latency=True)
    case.sync()

    # The receiver holds dma_rsp_ready low while more reads arrive than the
    # response queue holds
    case.dma_rec.append(D_HOLD << 120 | 300 << 96)
    for k in range(20):
        case.dma_read(rng.randrange(512))
    case.dma_drain()
    case.dma_forced = forced
    case.epilogue(stall_exact=False, stall_at_least=case.m.core.freezes + forced)
    return case


# -----------------------------------------------------------------------------
# control: registers, halt, debug access and the buffer swap
# -----------------------------------------------------------------------------

def swap_tail(case, offsets=range(0, 11)):
    """Buffer swaps whose write address arrives at every phase of a stream of
    bursts B, B, W, B (B a buffer beat, W a window beat), 11 cycles apart.
    Each burst leaves its last buffer beat queued behind a window beat, with
    no buffer beat behind it. Runs while halted."""
    rng = random.Random(71)
    for offset in offsets:
        case.axi_wait(offset)
        case.axi(A_POST, BANK_MAP, case.m.memory.bank_map ^ 1, 0xF)
        for burst in range(5):
            for k, buffer in enumerate((1, 1, 0, 1)):
                beat = 0x200 | rng.randrange(128) if buffer else rng.randrange(512)
                case.dma_read(beat, gap=7 if k == 0 else 0, swap=True)
        case.axi(A_WAIT_B)
        case.m.registers.write(BANK_MAP, case.m.memory.bank_map ^ 1)
        case.dma_drain()
        case.sync()


def case_control():
    case = Case("control", 17)
    rng = case.rng
    case.prologue(buffers=True)

    # Idle register map
    case.axi_read(0x000)
    case.axi_read(STATUS, mask=7)
    case.axi_read(STATUS, mask=0xFFFFFFF8)
    case.axi_read(CONTROL)
    case.axi_read(BANK_MAP)
    case.axi_read(STALL_COUNT)
    for address in (0x014, 0x020, 0x0FC, 0x180, 0x800, 0xFFC):
        case.axi_read(address)
    case.axi_write(0x014, 0x1234)
    case.axi_write(0xFFC, 0x1)
    for address in (0x000, STATUS, STALL_COUNT):
        case.axi_write(address, 0xFFFFFFFF)
    case.axi_read(0x000)
    case.axi_read(STALL_COUNT)
    case.axi_read(0x101)
    case.axi_read(reg_address(3))
    case.axi_write(reg_address(3), 0x1234)
    case.axi_write(BANK_MAP, 0)
    case.axi_read(BANK_MAP)
    case.axi_write(CONTROL, 1, strobe=0xE)
    case.axi_read(CONTROL)
    case.sync()

    # A program, with a halt in its middle
    program = Program()
    program.set_values({1: 0x00001000, 2: rng.getrandbits(32), 3: rng.getrandbits(32)})
    drain = Drain(0, 512)
    for k in range(300):
        ops = empty()
        ops[0] = random_alu(rng, 10 + k % 6, [1, 2, 3], rng.choice(["CMPGTU", "ADD", "XOR"]))
        reg = 4 + k % 6
        ops[2] = op("LD", reg, a=1, imm=4 * rng.randrange(256))
        ops[3] = drain.store(program, 3)
        program.add(ops)
        drain.push(reg)
        while len(drain.pending) > 3:
            program.add([None, None, drain.store(program, 2), drain.store(program, 3)])
    flush_drain(program, drain)
    case.axi_poll(STATUS, 2, 2)
    case.axi_write(BANK_MAP, 0)
    case.axi_write(CONTROL, 1)
    case.axi_poll(STATUS, 3, 1, flags=AF_HALTED)
    case.axi_read(reg_address(5), mask=0, flags=0, expect=0)
    case.axi_wait(20)
    case.axi_write(CONTROL, 0, flags=AF_RUN)
    case.stream(program, timed=False)
    case.m.registers.halt = 0
    case.sync()

    # Debug access while halted
    case.halt()
    case.axi_read(STATUS, mask=7)
    case.check_registers()
    values = {r: rng.getrandbits(32) for r in (1, 2, 3, 6, TOP - 1)}
    for r, v in values.items():
        case.axi_write(reg_address(r), v)
    case.axi_write(reg_address(7), 0xDEADBEEF, strobe=0x7)
    for index in OUTSIDE[:1] + OUTSIDE[-1:]:
        case.axi_write(reg_address(index), 0xDEADBEEF)
    case.check_registers(range(0, 8))
    old = case.m.core.regs[5]
    new = rng.getrandbits(32)
    case.m.registers.write(reg_address(5), new)
    case.axi(A_PAIR, reg_address(5), new, 0xF, OKAY, old, MASK32, AF_DATA, 0, new)
    case.axi_read(reg_address(5))
    case.sync()

    # Buffer swap with DMA traffic, while halted
    for beat in range(64):
        case.dma_write(0x200 | beat, rng.getrandbits(64))
        if beat % 8 == 0:
            case.dma_read(rng.randrange(512))
    case.sync()

    # Buffer reads until the write address arrives, so the write must wait
    # for the last of them
    case.axi_wait(12)
    case.axi(A_POST, BANK_MAP, case.m.memory.bank_map ^ 1, 0xF)
    for k in range(64):
        case.dma_read(0x200 | rng.randrange(128), swap=True)
    for k in range(8):
        case.dma_read(rng.randrange(256))
    case.axi(A_WAIT_B)
    case.m.registers.write(BANK_MAP, case.m.memory.bank_map ^ 1)
    case.sync()
    case.axi_read(BANK_MAP)
    for beat in range(0, 64, 5):
        case.dma_read(0x200 | beat)
    case.dma_drain()
    case.sync()
    swap_tail(case)
    case.resume()
    case.sync()

    # The swapped buffer from the core, with registers from the debug port
    program = Program()
    words = rng.sample(range(128), 96)
    hash_kernel(program, rng, [4 * rng.randrange(1024) for _ in words],
                [0x1000 + 4 * w for w in words],
                beside=lambda k: op("CMPGTS", 0, a=2, b=3, fmt=k % 3), hash_regs=(4, 5),
                ring=range(8, 16))
    program.add([op("ADD", 7, a=7, b=6), op("SUB", 6, a=1, b=2), None, None])
    case.stream(program, timed=True)
    case.epilogue(stall_exact=True)
    return case


# -----------------------------------------------------------------------------
# reset_core: core reset alone, in mid-traffic
# -----------------------------------------------------------------------------

def reset_traffic_program(case, rng, length):
    """ALU, MAC, loads and stores that write back what they loaded."""
    program = Program()
    program.set_values({r: edge_value(rng) for r in range(1, 9)})
    ring = list(range(9, 15))
    owed = []
    for k in range(length):
        ops = empty()
        ops[0] = random_alu(rng, (15, 0, spare())[k % 3], list(range(1, 9)),
                            rng.choice(["CMPEQ", "CMPGTU", "ADD", "AVGU"]))
        ops[1] = op(rng.choice(["MACS", "MACU", "SADA"]), a=rng.randrange(1, 9),
                    b=rng.randrange(1, 9), fmt=rng.randrange(2))
        if owed and owed[0][2] <= len(program):
            reg, address, _ = owed.pop(0)
            ops[3] = op("ST", a=ZERO, b=reg, imm=address)
        else:
            word = rng.randrange(512)
            reg = ring.pop(0)
            ring.append(reg)
            ops[2] = op("LD", reg, a=ZERO, imm=4 * word)
            owed.append((reg, 4 * word, len(program) + 3))
        program.add(ops)
    return program


def case_reset_core():
    case = Case("reset_core", 18)
    rng = case.rng
    case.options |= OPT_RSP_RANDOM
    case.rsp_low_pct = 20
    case.prologue(buffers=True)

    # Traffic on every port when the reset arrives
    program = reset_traffic_program(case, rng, 900)
    for k in range(500):
        beat = rng.randrange(512)
        if k % 3 == 2:
            case.dma_write(beat, case.m.memory.dma_read(beat))
        else:
            case.dma_read(beat)
    case.axi_read(0x000, flags=AF_DATA | AF_CORE_RESET)
    case.axi_read(STATUS, mask=0, flags=AF_CORE_RESET)
    case.axi(A_WRITE, CONTROL, 0, 0xF, OKAY, flags=AF_CORE_RESET)
    case.axi(A_LOOP, wdata=3, arg=1)
    case.sys_rec.append(S_WAIT << 24 | 300)
    case.sys_rec.append(S_CORE_RESET << 24 | 10)
    # A reset at any bundle must leave the SRAMs as they are
    import copy
    for cut in (50, 333, 700, len(program.bundles)):
        trial = copy.deepcopy(case.m)
        trial.run(program.bundles[:cut], program.gaps[:cut])
        trial.settle()
        assert trial.memory.sram == case.m.memory.sram, "epoch 0 is not idempotent"
    case.stream(program, timed=False)
    case.m.core_reset()
    case.new_epoch()

    # Accesses in the first cycle after the reset
    case.axi_read(0x000, flags=AF_DATA | AF_CORE_RESET)
    case.axi_read(CONTROL)
    case.axi_read(BANK_MAP)
    program = Program()
    program.add([op("RDACC", 1, fmt=FMT_H16), op("RDACC", 2, fmt=FMT_W32, imm=0x20), None, None])
    program.add([op("MOV", 3, b=9), op("OR", 4, a=12, b=15), None, None])
    program.add([op("CMPEQ", 5, a=3, b=4), None, None, None])
    body = reset_traffic_program(case, rng, 60)
    for bundle, gap in zip(body.bundles, body.gaps):
        program.add(bundle.ops, gap)
    for k in range(20):
        case.dma_read(rng.randrange(512))
    case.stream(program, timed=False)
    case.sync()

    # A one-cycle reset at every distance from a halt request. The write must
    # leave no trace after the reset, even when the slave is still waiting
    # for it when the core comes out of reset.
    for delay in range(12):
        case.axi(A_WRITE, CONTROL, 1, 0xF, OKAY, flags=AF_CORE_RESET)
        case.sys_rec.append(S_RESET_AFTER_WRITE << 24 | delay << 12 | 1)
        case.idle_epoch(60)
        case.sync()
        case.axi_read(CONTROL)
        case.axi_read(STATUS, mask=3)
        case.sync()

    # Both resets in scan mode, where the synchronizers are bypassed
    case.sys_rec.append(S_SCAN_RESET << 24 | 3)
    case.idle_epoch(40)
    case.sync()
    case.axi_read(0x000)
    case.axi_read(CONTROL)
    case.sync()
    case.epilogue(stall_exact=True)
    return case


# -----------------------------------------------------------------------------
# reset_ctrl: control reset alone, in mid-traffic
# -----------------------------------------------------------------------------

def case_reset_ctrl():
    case = Case("reset_ctrl", 19)
    rng = case.rng
    case.options |= OPT_RSP_RANDOM
    case.rsp_low_pct = 20
    case.prologue(buffers=True)

    # The core runs on, unaware of the control reset
    program = alu_program(rng, 700)
    for k in range(300):
        beat = 0x200 | rng.randrange(128)
        if k % 2:
            case.dma_write(beat, rng.getrandbits(64))
        else:
            case.dma_read(beat)
    case.axi_read(0x000, flags=AF_DATA | AF_ABORT)
    case.axi_read(BANK_MAP, flags=AF_DATA | AF_ABORT)
    case.axi(A_WRITE, CONTROL, 0, 0xF, OKAY, flags=AF_ABORT)
    case.axi(A_WRITE, reg_address(4), 0x55, 0xF, SLVERR, flags=AF_ABORT)
    case.axi(A_LOOP, wdata=4, arg=1, flags=AF_CTRL)
    case.sys_rec.append(S_WAIT << 24 | 200)
    case.sys_rec.append(S_CTRL_RESET << 24 | 12)
    case.axi_read(0x000)
    case.axi_read(BANK_MAP)
    case.axi_read(CONTROL)
    case.axi_read(STATUS, mask=1)
    case.stream(program, timed=True, ready_check=True)

    # Control resets after read data, DECERR and SLVERR, so that each
    # response output has something to clear
    for address, write in ((0x000, False), (0x800, False), (0x000, True)):
        case.sync()
        if write:
            case.axi_write(address, 1)
        else:
            case.axi_read(address)
        case.sync()
        case.sys_rec.append(S_CTRL_RESET << 24 | 12)
        case.sync()
    case.epilogue(stall_exact=True)
    return case


# -----------------------------------------------------------------------------
# workload: 16x16 SAD search with the DMA filling the other buffer
# -----------------------------------------------------------------------------

WORKLOAD_CANDIDATES = 24


def workload_program(rng, candidates):
    """64 bundles per candidate. Slot 2 loads the reference window (64-byte
    rows), slot 3 the current block from the core-side buffer, and the slot of
    the candidate's parity accumulates; the other slot reads back the
    previous candidate's sum and keeps the best."""
    program = Program()
    best, total = 13, 14
    base = (11, 12)
    sads = (9, 10)
    program.set_values({best: 0xFFFFFFFF, total: 0,
                        base[0]: candidates[0], base[1]: candidates[1]})
    program.add([op("ACCZ"), op("ACCZ"), None, None])
    ref_ring = [1, 2, 3, 4]
    cur_ring = [5, 6, 7, 8]
    tail = []
    for c, origin in enumerate(candidates + [None]):
        side = c % 2
        other = 1 - side
        for j in range(64):
            ops = empty()
            if origin is not None:
                row, word = divmod(j, 4)
                ops[2] = op("LD", ref_ring[j % 4], a=base[side], imm=row * 64 + word * 4)
                ops[3] = op("LD", cur_ring[j % 4], a=ZERO, imm=0x1000 + 4 * j)
                if j >= 3:
                    ops[side] = op("SADA", a=ref_ring[(j - 3) % 4], b=cur_ring[(j - 3) % 4],
                                   fmt=FMT_B8)
            if c > 0:
                previous = other
                if j < 3:
                    ops[previous] = op("SADA", a=ref_ring[(61 + j) % 4],
                                       b=cur_ring[(61 + j) % 4], fmt=FMT_B8)
                elif j == 3:
                    ops[previous] = op("RDACC", sads[previous], fmt=FMT_W32)
                elif j == 4:
                    ops[previous] = op("ACCZ")
                elif j == 6:
                    ops[previous] = op("CMPGTU", 15, a=best, b=sads[previous])
                elif j == 7:
                    ops[previous] = op("MINU", best, a=best, b=sads[previous])
                elif j == 8:
                    ops[previous] = op("ADD", total, a=total, b=sads[previous])
                elif j == 9 and c + 1 < len(candidates):
                    ops[previous] = op("MOV", base[previous], imm=candidates[c + 1], immsel=1)
            if origin is None and j > 10:
                break
            program.add(ops)
    return program


def workload_candidates(rng, count):
    out = []
    for k in range(count):
        x = rng.randrange(0, 48)
        if k % 2 == 0:
            x &= ~3
        else:
            x |= 1 + k % 3
        y = rng.randrange(0, 48)
        out.append(y * 64 + x)
    return out


def build_workload():
    case = Case("workload", 20)
    rng = case.rng
    case.options |= OPT_FIGURE | OPT_RSP_RANDOM
    case.rsp_low_pct = 10
    case.figure_skip = 2
    case.prologue(buffers=True)
    candidates = workload_candidates(rng, WORKLOAD_CANDIDATES)
    program = workload_program(rng, candidates)

    # The DMA fills the other buffer during the search
    for k in range(900):
        beat = 0x200 | (k % 128)
        if k % 5 == 4:
            case.dma_read(beat)
        else:
            case.dma_write(beat, rng.getrandbits(64))
    is_candidate = [False] * len(program.bundles)
    for index, bundle in enumerate(program.bundles):
        if any(item is not None and item.code == 0x0F for item in bundle.ops):
            is_candidate[index] = True
    records = case.stream(program, timed=True, ready_check=True,
                          figure_every=lambda i: is_candidate[i])
    cycles = [records[i][1] for i in range(len(records)) if is_candidate[i]]
    steps = [b - a for a, b in zip(cycles, cycles[1:])][case.figure_skip:]
    case.figure = max(steps)
    case.epilogue(stall_exact=True)
    return case


def case_workload():
    return build_workload()


def workload_cycles():
    case = build_workload()
    return case.figure, WORKLOAD_CANDIDATES


# -----------------------------------------------------------------------------
# random: everything at once, timing from the testbench seed
# -----------------------------------------------------------------------------

def random_case(seed):
    case = Case(f"random_{seed}", 100 + seed)
    rng = case.rng
    case.options |= OPT_RSP_RANDOM | OPT_GAPS_RANDOM
    case.rsp_low_pct = 30
    case.gap_pct = 10
    case.prologue(buffers=True)
    program = Program()
    sources = list(range(1, 8))
    program.set_values({r: edge_value(rng) for r in sources})
    results = list(range(8, TOP))
    drain = Drain(0, 768)
    names_alu = list(ALU_OPS)
    names_mac = ["MULLO", "MULHS", "MULHU", "SAD", "RDACC"]
    names_shift = ["SHL", "SHLSS", "SHRL", "SHRA", "SHRAR", "PACKSS", "PACKUS", "SHUF"]
    for k in range(1100):
        if drain.left() < 8:
            break
        ops = empty()
        for slot in range(4):
            roll = rng.random()
            if slot >= 2 and roll < 0.3:
                ops[slot] = drain.store(program, slot)
                if ops[slot] is not None:
                    continue
            free = [r for r in results if not drain.busy(r) and program.readable([r])
                    and all(o is None or o.dst != r for o in ops)]
            readable = [r for r in sources + results if program.readable([r])] + [ZERO]
            if not free:
                continue
            dst = rng.choice(free)
            if slot < 2 and roll < 0.35:
                name = rng.choice(names_mac + ["MACS", "MACU", "SADA", "ACCZ"])
                item = op(name, dst, a=rng.choice(readable), b=rng.choice(readable),
                          fmt=rng.randrange(4), imm=rng.getrandbits(16),
                          immsel=rng.random() < 0.2)
            elif slot >= 2 and roll < 0.55:
                address = rng.choice([rng.randrange(0xBF0), 0x1000 + 4 * rng.randrange(256)])
                item = op("LD", dst, a=ZERO, imm=address)
            elif slot >= 2 and roll < 0.75:
                item = op(rng.choice(names_shift), dst, a=rng.choice(readable),
                          b=rng.choice(readable), fmt=rng.randrange(4),
                          imm=rng.getrandbits(16), immsel=rng.random() < 0.2)
            else:
                item = random_alu(rng, dst, readable, rng.choice(names_alu))
            latency, writes, _ = op_class(slot, item)
            if writes:
                drain.push(dst)
            ops[slot] = item
        program.add(ops, gap=rng.choice([0] * 8 + [1, 2]))
    flush_drain(program, drain)

    # DMA on words the core never touches
    for k in range(500):
        beat = rng.choice([0x200 | rng.randrange(128), 384 + rng.randrange(128)])
        if rng.random() < 0.5:
            case.dma_write(beat, rng.getrandbits(64), rng.getrandbits(8) | 1)
        else:
            case.dma_read(beat, gap=rng.choice([0, 0, 5]))

    # Halts in the middle
    for k in range(3):
        case.axi_wait(150 + rng.randrange(100))
        case.axi_write(CONTROL, 1)
        case.axi_poll(STATUS, 1, 1, flags=AF_HALTED)
        case.axi_wait(rng.randrange(20))
        case.axi_write(CONTROL, 0, flags=AF_RUN)
    case.stream(program, timed=False)
    case.epilogue(stall_exact=False)
    return case


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

BUILDERS = {}


def register(function):
    BUILDERS[function.__name__[5:]] = function
    return function


for _function in (case_alu, case_mac, case_shift, case_forward, case_memory, case_dma,
                  case_control, case_reset_core, case_reset_ctrl, case_workload):
    register(_function)
BUILDERS["random_1"] = lambda: random_case(1)
BUILDERS["random_2"] = lambda: random_case(2)


def main(argv):
    names = argv[1:] or list(BUILDERS)
    for name in names:
        case = BUILDERS[name]()
        case.write()
        print(f"{case.name:12s} bundles {len(case.bundle_rec):6d}  dma {len(case.dma_rec):5d}"
              f"  axi {len(case.axi_rec):4d}  flags {len(case.flag_rec):5d}"
              f"  responses {len(case.rsp_rec):5d}  freezes {case.m.core.freezes:4d}"
              f"  shadow {len(case.m.core.shadow_reads):4d}  latency {case.max_latency}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
