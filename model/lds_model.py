# LDS reference model

from collections import deque
from dataclasses import dataclass, field

import numpy

LANES = 32
BANKS = 32
SLOTS = 16
CREDITS = 16
MEMORY_BYTES = 65536
DWORDS = MEMORY_BYTES // 4

OP_LOAD_U8 = 0x01
OP_LOAD_I8 = 0x02
OP_LOAD_U16 = 0x03
OP_LOAD_I16 = 0x04
OP_LOAD_B32 = 0x05
OP_STORE_B8 = 0x08
OP_STORE_B16 = 0x09
OP_STORE_B32 = 0x0A
OP_PERMUTE = 0x0C
OP_SWIZZLE = 0x0D
OP_CONFIG = 0x0E
OP_COMPARAND = 0x0F
OP_ATOMIC_ADD = 0x10
OP_ATOMIC_SUB = 0x11
OP_ATOMIC_SMIN = 0x12
OP_ATOMIC_UMIN = 0x13
OP_ATOMIC_SMAX = 0x14
OP_ATOMIC_UMAX = 0x15
OP_ATOMIC_AND = 0x16
OP_ATOMIC_OR = 0x17
OP_ATOMIC_XOR = 0x18
OP_ATOMIC_SWAP = 0x19
OP_ATOMIC_CMPSWAP = 0x1A
OP_ATOMIC_FADD = 0x1B
OP_RETURN_BIT = 0x20

CANONICAL_NAN = 0x7FC00000
MASK32 = 0xFFFFFFFF

# map each load to its size and sign extension
LOADS = {
    OP_LOAD_U8: (1, False),
    OP_LOAD_I8: (1, True),
    OP_LOAD_U16: (2, False),
    OP_LOAD_I16: (2, True),
    OP_LOAD_B32: (4, False),
}
STORES = {OP_STORE_B8: 1, OP_STORE_B16: 2, OP_STORE_B32: 4}
ATOMICS = set(range(OP_ATOMIC_ADD, OP_ATOMIC_FADD + 1))
ATOMICS_WITH_RETURN = {op | OP_RETURN_BIT for op in ATOMICS}
MEMORY_OPS = set(LOADS) | set(STORES) | ATOMICS | ATOMICS_WITH_RETURN
VALID_OPS = MEMORY_OPS | {OP_PERMUTE, OP_SWIZZLE, OP_CONFIG, OP_COMPARAND}


@dataclass
class Transfer:
    tag: int
    mask: int
    served: int
    last: bool
    data: list = field(default_factory=lambda: [0] * LANES)


@dataclass
class Slot:
    base: int = 0
    limit: int = 0
    wave_count: int = 0
    arrivals: int = 0


def to_signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fp32_add(a, b):
    # Add in hardware binary32, which rounds to nearest even and keeps
    # subnormals, then replace every NaN by the one quiet NaN the bank returns.
    operands = numpy.array([a & MASK32, b & MASK32], dtype=numpy.uint32)
    values = operands.view(numpy.float32)
    with numpy.errstate(all="ignore"):
        total = numpy.add(values[0:1], values[1:2], dtype=numpy.float32)
    if numpy.isnan(total[0]):
        return CANONICAL_NAN
    return int(total.view(numpy.uint32)[0])


def atomic_result(op, memory, operand, comparand):
    kind = op & ~OP_RETURN_BIT
    if kind == OP_ATOMIC_ADD:
        return (memory + operand) & MASK32
    if kind == OP_ATOMIC_SUB:
        return (memory - operand) & MASK32
    if kind == OP_ATOMIC_SMIN:
        return memory if to_signed(memory) <= to_signed(operand) else operand
    if kind == OP_ATOMIC_UMIN:
        return min(memory, operand)
    if kind == OP_ATOMIC_SMAX:
        return memory if to_signed(memory) >= to_signed(operand) else operand
    if kind == OP_ATOMIC_UMAX:
        return max(memory, operand)
    if kind == OP_ATOMIC_AND:
        return memory & operand
    if kind == OP_ATOMIC_OR:
        return memory | operand
    if kind == OP_ATOMIC_XOR:
        return memory ^ operand
    if kind == OP_ATOMIC_SWAP:
        return operand
    if kind == OP_ATOMIC_CMPSWAP:
        if comparand is None:
            raise ValueError("compare-swap reads a comparand that was never loaded")
        return operand if memory == comparand else memory
    if kind == OP_ATOMIC_FADD:
        return fp32_add(memory, operand)
    raise ValueError(f"op {op:#04x} is not an atomic")


def access_size(op):
    if op in LOADS:
        return LOADS[op][0]
    if op in STORES:
        return STORES[op]
    return 4


def extract(op, dword, address):
    size, signed = LOADS[op]
    if size == 4:
        return dword
    shift = 8 * (address & 3) if size == 1 else 16 * ((address >> 1) & 1)
    bits = 8 * size
    value = (dword >> shift) & ((1 << bits) - 1)
    return to_signed(value, bits) & MASK32 if signed else value


def merge(op, dword, address, data):
    size = STORES[op]
    if size == 4:
        return data & MASK32
    shift = 8 * (address & 3) if size == 1 else 16 * ((address >> 1) & 1)
    field_mask = ((1 << (8 * size)) - 1) << shift
    return (dword & ~field_mask) | ((data << shift) & field_mask)


def lanes_of(mask):
    return [lane for lane in range(LANES) if (mask >> lane) & 1]


def schedule(op, pending, addresses):
    # Grant every bank its lowest pending lane and let a granted load serve
    # every pending lane that loads the same dword. Returns the served mask
    # of each pass.
    passes = []
    while pending:
        served = 0
        granted_banks = set()
        for lane in lanes_of(pending):
            bank = (addresses[lane] >> 2) % BANKS
            if bank in granted_banks:
                continue
            granted_banks.add(bank)
            served |= 1 << lane
            if op in LOADS:
                dword = addresses[lane] >> 2
                for other in lanes_of(pending):
                    if addresses[other] >> 2 == dword:
                        served |= 1 << other
        passes.append(served)
        pending &= ~served
    return passes


def permute_source(op, lane, addr):
    if op == OP_PERMUTE:
        return (addr[lane] >> 2) & 0x1F
    pattern = addr[0]
    return ((lane & pattern & 0x1F) | ((pattern >> 5) & 0x1F)) ^ ((pattern >> 10) & 0x1F)


class LdsModel:
    def __init__(self):
        self.memory = [0] * DWORDS
        self.comparand = [None] * LANES
        self.reset()

    def reset(self):
        # Memory and comparand keep their contents through a reset.
        self.slots = [Slot() for _ in range(SLOTS)]
        self.credits = CREDITS
        self.outbox = deque()

    # access memory directly
    def read_dword(self, address):
        return self.memory[(address & 0xFFFF) >> 2]

    def write_dword(self, address, value):
        self.memory[(address & 0xFFFF) >> 2] = value & MASK32

    # form addresses and drop lanes
    def _decode(self, op, mask, addr, slot):
        entry = self.slots[slot]
        size = access_size(op)
        addresses = [(entry.base + offset) & 0xFFFF for offset in addr]
        dropped = 0
        for lane in lanes_of(mask):
            if addr[lane] + size > entry.limit:
                dropped |= 1 << lane
        return addresses, mask & ~dropped, dropped

    def passes(self, op, mask, addr=None, slot=0):
        addr = list(addr) if addr is not None else [0] * LANES
        if op == OP_CONFIG:
            return 0
        if op not in MEMORY_OPS:
            return 1
        addresses, pending, _ = self._decode(op, mask, addr, slot)
        return max(1, len(schedule(op, pending, addresses)))

    def request(self, op, mask, addr=None, data=None, slot=0, tag=0):
        addr = [a & 0xFFFF for a in (addr if addr is not None else [0] * LANES)]
        data = [d & MASK32 for d in (data if data is not None else [0] * LANES)]
        mask &= MASK32

        # take configuration and comparand
        if op == OP_CONFIG:
            self._configure(slot, mask, data)
            return []
        if op == OP_COMPARAND:
            for lane in lanes_of(mask):
                self.comparand[lane] = data[lane]
            return []

        # route permute and swizzle
        if op in (OP_PERMUTE, OP_SWIZZLE):
            transfer = Transfer(tag, mask, mask, True)
            for lane in lanes_of(mask):
                source = permute_source(op, lane, addr)
                transfer.data[lane] = data[source] if (mask >> source) & 1 else 0
            return self._queue([transfer])

        # answer reserved codes
        if op not in MEMORY_OPS:
            return self._queue([Transfer(tag, 0, 0, True)])

        # serve memory lanes pass by pass
        addresses, pending, dropped = self._decode(op, mask, addr, slot)
        transfers = []
        for served in schedule(op, pending, addresses) or [0]:
            transfer = Transfer(tag, served, served, False)
            for lane in lanes_of(served):
                transfer.data[lane] = self._access(op, lane, addresses[lane], data[lane])
            transfers.append(transfer)
        transfers[0].mask |= dropped
        transfers[-1].last = True
        return self._queue(transfers)

    def _access(self, op, lane, address, data):
        index = address >> 2
        current = self.memory[index]
        if op in LOADS:
            return extract(op, current, address)
        if op in STORES:
            self.memory[index] = merge(op, current, address, data)
            return 0
        self.memory[index] = atomic_result(op, current, data, self.comparand[lane])
        return current if op & OP_RETURN_BIT else 0

    def _configure(self, slot, mask, data):
        entry = self.slots[slot]
        if mask & 1:
            entry.base = data[0] & 0xFFFF
        if mask & 2:
            entry.limit = data[1] & 0x1FFFF
        if mask & 4:
            entry.wave_count = data[2] & 0x1F
            entry.arrivals = 0

    # send against credits
    def _queue(self, transfers):
        self.outbox.extend(transfers)
        return transfers

    def send(self):
        count = min(self.credits, len(self.outbox))
        self.credits -= count
        return [self.outbox.popleft() for _ in range(count)]

    def credit(self):
        if self.credits == CREDITS:
            raise ValueError("credit returned with every credit already held")
        self.credits += 1

    # count barrier arrivals
    def arrive(self, slot):
        # A configuration at the same edge as an arrival is applied first,
        # so call request(OP_CONFIG, ...) before arrive() for that edge.
        entry = self.slots[slot]
        if entry.wave_count == 0:
            return False
        entry.arrivals += 1
        if entry.arrivals == entry.wave_count:
            entry.arrivals = 0
            return True
        return False
