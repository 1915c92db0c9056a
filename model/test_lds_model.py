# LDS reference model tests

import random
from fractions import Fraction

import pytest

import lds_model as lds
from lds_model import LANES, LdsModel


def make_model(base=0, limit=0x10000, slot=0):
    model = LdsModel()
    config = [0] * LANES
    config[0] = base
    config[1] = limit
    model.request(lds.OP_CONFIG, 0b011, data=config, slot=slot)
    return model


def lane_mask(lanes):
    mask = 0
    for lane in lanes:
        mask |= 1 << lane
    return mask


def lane_list(mapping):
    values = [0] * LANES
    for lane, value in mapping.items():
        values[lane] = value
    return values


# build an exact binary32 adder to check the model against
def fp32_value(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0:
        return sign * Fraction(mantissa, 1 << 149)
    return sign * Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 150)


def fp32_round(value):
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -126)
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    rounded = whole * Fraction(2) ** (exponent - 23)
    if rounded >= Fraction(2) ** 128:
        return sign | 0x7F800000
    if rounded < Fraction(2) ** -126:
        return sign | int(rounded * Fraction(2) ** 149)
    exponent = rounded.numerator.bit_length() - rounded.denominator.bit_length()
    if Fraction(2) ** exponent > rounded:
        exponent -= 1
    mantissa = int(rounded / Fraction(2) ** (exponent - 23)) - (1 << 23)
    return sign | ((exponent + 127) << 23) | mantissa


def fp32_add_exact(a, b):
    special = {(a >> 23) & 0xFF, (b >> 23) & 0xFF}
    if 0xFF in special:
        return None
    total = fp32_value(a) + fp32_value(b)
    if total == 0:
        both_negative = (a >> 31) and (b >> 31)
        return 0x80000000 if both_negative else 0
    return fp32_round(total)


# check broadcast and conflict pass counts
@pytest.mark.parametrize(
    "name, op, addresses, passes",
    [
        ("same dword, 32 lanes", lds.OP_LOAD_B32, [0x40] * LANES, 1),
        ("unit stride", lds.OP_LOAD_B32, [4 * lane for lane in range(LANES)], 1),
        ("stride two", lds.OP_LOAD_B32, [8 * lane for lane in range(LANES)], 2),
        ("one bank, 32 rows", lds.OP_LOAD_B32, [128 * lane for lane in range(LANES)], 32),
        ("bytes of one dword", lds.OP_LOAD_U8, [0x100 + (lane & 3) for lane in range(LANES)], 1),
        ("two dwords per bank", lds.OP_LOAD_B32, [4 * (lane % 16) + 128 * (lane // 16) for lane in range(LANES)], 2),
        ("stores to one dword", lds.OP_STORE_B32, [0x40] * LANES, 32),
        ("atomics unit stride", lds.OP_ATOMIC_ADD, [4 * lane for lane in range(LANES)], 1),
    ],
)
def test_pass_counts(name, op, addresses, passes):
    model = make_model()
    transfers = model.request(op, lds.MASK32, addresses)
    assert len(transfers) == passes, name
    assert model.passes(op, lds.MASK32, addresses) == passes
    assert [t.last for t in transfers] == [False] * (passes - 1) + [True]
    served = 0
    for transfer in transfers:
        assert transfer.served & served == 0
        served |= transfer.served
    assert served == lds.MASK32


def test_broadcast_serves_lowest_lane_first():
    model = make_model()
    model.write_dword(0x000, 0xA)
    model.write_dword(0x080, 0xB)
    addresses = lane_list({0: 0x080, 1: 0x000, 2: 0x080, 3: 0x000})
    transfers = model.request(lds.OP_LOAD_B32, 0b1111, addresses)
    assert [t.served for t in transfers] == [0b0101, 0b1010]
    assert transfers[0].data[:4] == [0xB, 0, 0xB, 0]
    assert transfers[1].data[:4] == [0, 0xA, 0, 0xA]


def test_sub_dword_loads_extend():
    model = make_model()
    model.write_dword(0x20, 0x80FF7F01)
    addresses = lane_list({0: 0x20, 1: 0x21, 2: 0x22, 3: 0x23, 4: 0x20, 5: 0x22, 6: 0x22, 7: 0x21})
    transfers = model.request(lds.OP_LOAD_I8, 0xF, addresses)
    assert transfers[0].data[:4] == [0x01, 0x7F, 0xFFFFFFFF, 0xFFFFFF80]
    transfers = model.request(lds.OP_LOAD_U8, 0xF, addresses)
    assert transfers[0].data[:4] == [0x01, 0x7F, 0xFF, 0x80]
    transfers = model.request(lds.OP_LOAD_I16, 0x30, addresses)
    assert transfers[0].data[4:6] == [0x7F01, 0xFFFF80FF]
    transfers = model.request(lds.OP_LOAD_U16, 0xC0, addresses)
    assert transfers[0].data[6:8] == [0x80FF, 0x7F01]


def test_same_dword_stores_keep_highest_lane():
    model = make_model()
    addresses = lane_list({1: 0x44, 4: 0x44, 9: 0x44, 30: 0x44})
    data = lane_list({1: 0x11, 4: 0x44, 9: 0x99, 30: 0x30})
    mask = lane_mask([1, 4, 9, 30])
    transfers = model.request(lds.OP_STORE_B32, mask, addresses, data)
    assert [t.served for t in transfers] == [1 << 1, 1 << 4, 1 << 9, 1 << 30]
    assert all(value == 0 for t in transfers for value in t.data)
    assert model.read_dword(0x44) == 0x30


def test_sub_dword_stores_merge_in_lane_order():
    model = make_model()
    model.write_dword(0x10, 0xAABBCCDD)
    addresses = lane_list({0: 0x10, 1: 0x13, 2: 0x12, 3: 0x11})
    data = lane_list({0: 0x111, 1: 0x122, 2: 0x12345, 3: 0x144})
    model.request(lds.OP_STORE_B8, 0b0011, addresses, data)
    assert model.read_dword(0x10) == 0x22BBCC11
    model.request(lds.OP_STORE_B16, 0b1100, addresses, data)
    assert model.read_dword(0x10) == 0x23450144


def test_atomics_in_lane_order_with_pre_op_return():
    model = make_model()
    model.write_dword(0x200, 100)
    mask = lane_mask([0, 5, 7, 31])
    addresses = [0x200] * LANES
    data = lane_list({0: 1, 5: 2, 7: 3, 31: 4})
    transfers = model.request(lds.OP_ATOMIC_ADD | lds.OP_RETURN_BIT, mask, addresses, data)
    assert [t.served for t in transfers] == [1 << 0, 1 << 5, 1 << 7, 1 << 31]
    assert [t.data[lane] for t, lane in zip(transfers, [0, 5, 7, 31])] == [100, 101, 103, 106]
    assert model.read_dword(0x200) == 110

    # drop the pre-op value without the return bit
    transfers = model.request(lds.OP_ATOMIC_SUB, mask, addresses, data)
    assert all(value == 0 for t in transfers for value in t.data)
    assert model.read_dword(0x200) == 100


@pytest.mark.parametrize(
    "op, memory, operand, result",
    [
        (lds.OP_ATOMIC_SUB, 1, 2, 0xFFFFFFFF),
        (lds.OP_ATOMIC_SMIN, 0xFFFFFFFF, 1, 0xFFFFFFFF),
        (lds.OP_ATOMIC_UMIN, 0xFFFFFFFF, 1, 1),
        (lds.OP_ATOMIC_SMAX, 0x80000000, 0x7FFFFFFF, 0x7FFFFFFF),
        (lds.OP_ATOMIC_UMAX, 0x80000000, 0x7FFFFFFF, 0x80000000),
        (lds.OP_ATOMIC_AND, 0xF0F0, 0xFF00, 0xF000),
        (lds.OP_ATOMIC_OR, 0xF0F0, 0xFF00, 0xFFF0),
        (lds.OP_ATOMIC_XOR, 0xF0F0, 0xFF00, 0x0FF0),
        (lds.OP_ATOMIC_SWAP, 0x1234, 0x5678, 0x5678),
        (lds.OP_ATOMIC_ADD, 0xFFFFFFFF, 2, 1),
    ],
)
def test_integer_atomic(op, memory, operand, result):
    model = make_model()
    model.write_dword(0x8, memory)
    transfers = model.request(op | lds.OP_RETURN_BIT, 1, [0x8] * LANES, [operand] * LANES)
    assert transfers[0].data[0] == memory
    assert model.read_dword(0x8) == result


def test_compare_swap_uses_own_lane_comparand():
    model = make_model()
    model.write_dword(0x30, 5)
    comparands = lane_list({0: 7, 1: 5, 2: 6})
    assert model.request(lds.OP_COMPARAND, 0b111, data=comparands) == []
    assert model.credits == lds.CREDITS and not model.send()

    # lane 0 misses, lane 1 swaps 5 for 6, lane 2 then sees 6 and swaps
    data = lane_list({0: 100, 1: 6, 2: 9})
    transfers = model.request(lds.OP_ATOMIC_CMPSWAP | lds.OP_RETURN_BIT, 0b111, [0x30] * LANES, data)
    assert [t.data[lane] for lane, t in enumerate(transfers)] == [5, 5, 6]
    assert model.read_dword(0x30) == 9


def test_compare_swap_without_comparand_is_rejected():
    model = make_model()
    with pytest.raises(ValueError):
        model.request(lds.OP_ATOMIC_CMPSWAP, 1, [0] * LANES, [1] * LANES)


@pytest.mark.parametrize(
    "name, a, b, total",
    [
        ("one plus two", 0x3F800000, 0x40000000, 0x40400000),
        ("tie rounds down to even", 0x3F800000, 0x33800000, 0x3F800000),
        ("tie rounds up to even", 0x3F800001, 0x33800000, 0x3F800002),
        ("above tie rounds up", 0x3F800000, 0x33800001, 0x3F800001),
        ("subnormal result", 0x00800000, 0x80000001, 0x007FFFFF),
        ("subnormal sum", 0x00000001, 0x00000001, 0x00000002),
        ("subnormals carry to normal", 0x00400000, 0x00400000, 0x00800000),
        ("x plus minus x", 0x3F800000, 0xBF800000, 0x00000000),
        ("minus zero twice", 0x80000000, 0x80000000, 0x80000000),
        ("zero plus minus zero", 0x00000000, 0x80000000, 0x00000000),
        ("overflow", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
        ("tie at the top rounds to infinity", 0x7F7FFFFF, 0x73000000, 0x7F800000),
        ("below tie stays at max", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
        ("infinity plus finite", 0xFF800000, 0x3F800000, 0xFF800000),
        ("infinity minus infinity", 0x7F800000, 0xFF800000, 0x7FC00000),
        ("signaling NaN", 0x7F800001, 0x3F800000, 0x7FC00000),
        ("negative NaN with payload", 0x3F800000, 0xFFC12345, 0x7FC00000),
    ],
)
def test_fp32_add(name, a, b, total):
    assert lds.fp32_add(a, b) == total, name
    assert lds.fp32_add(b, a) == total, name


def test_fp32_add_matches_exact_rounding():
    generator = random.Random(7)
    classes = [
        lambda: generator.getrandbits(32),
        lambda: generator.getrandbits(23) | (generator.getrandbits(1) << 31),
        lambda: (generator.randrange(1, 30) << 23) | generator.getrandbits(23),
        lambda: (generator.randrange(120, 135) << 23) | generator.getrandbits(23) | (generator.getrandbits(1) << 31),
    ]
    checked = 0
    for _ in range(4000):
        a = generator.choice(classes)()
        b = generator.choice(classes)()
        if generator.random() < 0.2:
            b = (a ^ 0x80000000) + generator.randrange(-3, 4) & lds.MASK32
        expected = fp32_add_exact(a, b)
        if expected is None:
            continue
        assert lds.fp32_add(a, b) == expected, f"{a:#010x} + {b:#010x}"
        checked += 1
    assert checked > 3000


def test_fp32_atomic_in_lane_order():
    model = make_model()
    model.write_dword(0x60, 0x3F800000)
    data = lane_list({0: 0x33800000, 1: 0x33800000})
    transfers = model.request(lds.OP_ATOMIC_FADD | lds.OP_RETURN_BIT, 0b11, [0x60] * LANES, data)
    assert [t.data[lane] for lane, t in enumerate(transfers)] == [0x3F800000, 0x3F800000]
    assert model.read_dword(0x60) == 0x3F800000


def test_permute_with_inactive_sources():
    model = make_model(base=0x1000, limit=0)
    data = [0x100 + lane for lane in range(LANES)]
    addresses = [4 * (31 - lane) for lane in range(LANES)]
    addresses[3] = 0xFF80 | (4 * 28) | 3
    mask = lds.MASK32 & ~lane_mask([0, 5])
    transfers = model.request(lds.OP_PERMUTE, mask, addresses, data)
    assert len(transfers) == 1 and transfers[0].last
    assert transfers[0].mask == mask and transfers[0].served == mask
    expected = [0] * LANES
    for lane in range(LANES):
        if (mask >> lane) & 1:
            source = 31 - lane
            expected[lane] = 0 if source in (0, 5) else 0x100 + source
    assert transfers[0].data == expected
    assert model.passes(lds.OP_PERMUTE, mask, addresses) == 1


def test_swizzle_pattern_from_lane_zero():
    model = make_model()
    data = [0x200 + lane for lane in range(LANES)]

    # swap neighbouring lanes: and-mask 31, or 0, xor 1
    addresses = [0] * LANES
    addresses[0] = 31 | (0 << 5) | (1 << 10)
    mask = lds.MASK32 & ~(1 << 6)
    transfers = model.request(lds.OP_SWIZZLE, mask, addresses, data)
    expected = [0x200 + (lane ^ 1) for lane in range(LANES)]
    expected[6] = 0
    expected[7] = 0
    assert transfers[0].data == expected

    # broadcast lane 3 with and-mask 0, or 3
    addresses[0] = 3 << 5
    transfers = model.request(lds.OP_SWIZZLE, 0b1111, addresses, data)
    assert transfers[0].data[:5] == [0x203] * 4 + [0]


def test_dropped_lanes_in_first_transfer():
    model = make_model(base=0x100, limit=0x200)
    model.write_dword(0x100, 0x11)
    model.write_dword(0x180, 0x22)
    addresses = lane_list({0: 0x000, 1: 0x080, 2: 0x1FE, 3: 0x1FC})
    transfers = model.request(lds.OP_LOAD_B32, 0b1111, addresses, tag=0x5A)
    assert [t.served for t in transfers] == [0b1001, 0b0010]
    assert [t.mask for t in transfers] == [0b1101, 0b0010]
    assert [t.tag for t in transfers] == [0x5A, 0x5A]
    assert transfers[0].data[:4] == [0x11, 0, 0, model.read_dword(0x2FC)]
    assert transfers[1].data[:4] == [0, 0x22, 0, 0]

    # keep a halfword at the limit that a dword would cross
    transfers = model.request(lds.OP_LOAD_U16, 0b100, addresses)
    assert transfers[0].served == 0b100


def test_dropped_store_changes_nothing():
    model = make_model(limit=0x40)
    model.write_dword(0x40, 0x1234)
    transfers = model.request(lds.OP_STORE_B32, 0b1, [0x40] * LANES, [0xFFFF] * LANES)
    assert len(transfers) == 1 and transfers[0].mask == 1 and transfers[0].served == 0
    assert model.read_dword(0x40) == 0x1234


def test_base_wraps_address():
    model = make_model(base=0xFFF0, limit=0x10000)
    model.write_dword(0x0010, 0xCAFE)
    transfers = model.request(lds.OP_LOAD_B32, 1, [0x20] * LANES)
    assert transfers[0].data[0] == 0xCAFE


@pytest.mark.parametrize("case", ["mask zero", "all dropped"])
def test_empty_request(case):
    model = make_model(limit=0x10)
    mask = 0 if case == "mask zero" else 0b110
    transfers = model.request(lds.OP_LOAD_B32, mask, [0x100] * LANES, tag=3)
    assert len(transfers) == 1
    assert transfers[0].last and transfers[0].served == 0 and transfers[0].mask == mask
    assert transfers[0].data == [0] * LANES
    assert model.passes(lds.OP_LOAD_B32, mask, [0x100] * LANES) == 1


def test_reserved_codes():
    reserved = [op for op in range(64) if op not in lds.VALID_OPS]
    assert len(reserved) == 28
    model = make_model()
    model.write_dword(0x0, 0x77)
    for op in reserved:
        transfers = model.request(op, lds.MASK32, [0] * LANES, [1] * LANES, tag=op)
        assert len(transfers) == 1
        assert transfers[0].mask == 0 and transfers[0].last and transfers[0].tag == op
        assert model.passes(op, lds.MASK32) == 1
    assert model.read_dword(0x0) == 0x77


def test_config_sets_fields_by_lane():
    model = make_model(base=0x40, limit=0x80, slot=3)
    model.request(lds.OP_CONFIG, 0b010, data=lane_list({0: 0x9999, 1: 0x1FFFF}), slot=3)
    assert (model.slots[3].base, model.slots[3].limit) == (0x40, 0x1FFFF)
    assert model.passes(lds.OP_CONFIG, 0b111) == 0
    assert model.credits == lds.CREDITS and not model.outbox


def test_credits_limit_transfers():
    model = make_model()
    addresses = [128 * lane for lane in range(LANES)]
    transfers = model.request(lds.OP_LOAD_B32, lds.MASK32, addresses)
    assert len(transfers) == 32
    assert model.send() == transfers[:16]
    assert model.send() == []
    model.credit()
    assert model.send() == transfers[16:17]
    for _ in range(16):
        model.credit()
    with pytest.raises(ValueError):
        model.credit()
    assert model.send() == transfers[17:]


def test_reset_keeps_memory():
    model = make_model(limit=0x100)
    model.write_dword(0x4, 0xBEEF)
    model.request(lds.OP_LOAD_B32, 1, [0] * LANES)
    model.reset()
    assert model.credits == lds.CREDITS and not model.outbox
    transfers = model.request(lds.OP_LOAD_B32, 1, [0x4] * LANES)
    assert transfers[0].mask == 1 and transfers[0].served == 0
    assert model.read_dword(0x4) == 0xBEEF


def configure_barrier(model, slot, wave_count):
    model.request(lds.OP_CONFIG, 0b100, data=lane_list({2: wave_count}), slot=slot)


def test_barrier_release_clears_count():
    model = make_model()
    configure_barrier(model, 5, 3)
    assert [model.arrive(5) for _ in range(7)] == [False, False, True, False, False, True, False]
    assert model.slots[5].arrivals == 1


def test_barrier_wave_count_zero_ignores_arrivals():
    model = make_model()
    assert not any(model.arrive(2) for _ in range(40))
    assert model.slots[2].arrivals == 0


def test_barrier_count_write_clears_arrivals():
    model = make_model()
    configure_barrier(model, 1, 4)
    model.arrive(1)
    model.arrive(1)
    configure_barrier(model, 1, 4)
    assert [model.arrive(1) for _ in range(4)] == [False, False, False, True]


def test_barrier_config_at_same_edge_applies_first():
    model = make_model()
    configure_barrier(model, 9, 3)
    model.arrive(9)
    model.arrive(9)

    # write a count of one at the edge of the third arrival
    configure_barrier(model, 9, 1)
    assert model.arrive(9)
    assert model.slots[9].arrivals == 0


def test_barrier_slots_are_independent():
    model = make_model()
    configure_barrier(model, 0, 2)
    configure_barrier(model, 15, 1)
    assert model.arrive(15)
    assert not model.arrive(0)
    assert model.arrive(15)
    assert model.arrive(0)
