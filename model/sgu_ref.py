#!/usr/bin/env python3
import argparse
import collections
import fractions
import os
import sys

import numpy

LANES = 6
FEATURE_WORDS = 256
PSUM_ENTRIES = 64
PAIRS_PER_BEAT = 4
EMPTY_KEY = 0xFFFF
EMPTY_SUM = 0x80000000
RESERVED_VERTEX = 0xFFFF

FP32_NAN = 0x7FC00000
FP32_INFINITY = 0x7F800000
SIGN32 = 0x80000000


# ARITHMETIC

def bf16_mul(a, b):
    sign = ((a ^ b) & 0x8000) << 16
    exponent_a = (a >> 7) & 0xFF
    exponent_b = (b >> 7) & 0xFF
    mantissa_a = a & 0x7F
    mantissa_b = b & 0x7F
    if (exponent_a == 0xFF and mantissa_a) or (exponent_b == 0xFF and mantissa_b):
        return FP32_NAN
    if exponent_a == 0xFF or exponent_b == 0xFF:
        if exponent_a == 0 or exponent_b == 0:
            return FP32_NAN
        return sign | FP32_INFINITY

    # subnormal inputs count as zero
    if exponent_a == 0 or exponent_b == 0:
        return sign

    product = (0x80 | mantissa_a) * (0x80 | mantissa_b)
    top = product.bit_length() - 1
    exponent = top + exponent_a + exponent_b - 141
    if exponent >= 0xFF:
        return sign | FP32_INFINITY
    if exponent <= 0:
        return sign
    fraction = (product - (1 << top)) << (23 - top)
    return sign | (exponent << 23) | fraction


def fp32_add(a, b):
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF
    mantissa_a = a & 0x7FFFFF
    mantissa_b = b & 0x7FFFFF
    if (exponent_a == 0xFF and mantissa_a) or (exponent_b == 0xFF and mantissa_b):
        return FP32_NAN
    if exponent_a == 0xFF:
        if exponent_b == 0xFF and (a ^ b) & SIGN32:
            return FP32_NAN
        return a
    if exponent_b == 0xFF:
        return b

    # zeros, and subnormals taken as zeros
    if exponent_a == 0:
        if exponent_b == 0:
            return a & b & SIGN32
        return b
    if exponent_b == 0:
        return a

    low = min(exponent_a, exponent_b)
    value_a = (0x800000 | mantissa_a) << (exponent_a - low)
    value_b = (0x800000 | mantissa_b) << (exponent_b - low)
    if a & SIGN32:
        value_a = -value_a
    if b & SIGN32:
        value_b = -value_b
    total = value_a + value_b
    if total == 0:
        return 0
    sign = SIGN32 if total < 0 else 0
    magnitude = abs(total)

    # round to nearest even at 24 bits
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    exponent = low + shift
    if exponent >= 0xFF:
        return sign | FP32_INFINITY
    if exponent <= 0:
        return sign
    return sign | (exponent << 23) | (kept & 0x7FFFFF)


def fp32_fraction(bits):
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        return None
    if exponent == 0:
        value = fractions.Fraction(mantissa, 1 << 149)
    else:
        value = fractions.Fraction(0x800000 | mantissa) * fractions.Fraction(2) ** (exponent - 150)
    return -value if bits & SIGN32 else value


def fp32_from_fraction(value):
    if value == 0:
        return 0
    sign = SIGN32 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude >= fractions.Fraction(2) ** (exponent + 1):
        exponent += 1
    if magnitude < fractions.Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / fractions.Fraction(2) ** (exponent - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > fractions.Fraction(1, 2) or (rest == fractions.Fraction(1, 2) and kept & 1):
        kept += 1
    if kept >> 24:
        kept >>= 1
        exponent += 1
    biased = exponent + 127
    if biased >= 0xFF:
        return sign | FP32_INFINITY
    if biased <= 0:
        return sign
    return sign | (biased << 23) | (kept & 0x7FFFFF)


# REGISTERS

RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4", "1.5", "2.0", "2.1", "2.2", "2.3")
RELEASE_CODES = {"1.0": 0x01, "1.1": 0x02, "1.2": 0x02, "1.3": 0x03, "1.4": 0x03, "1.5": 0x03,
                 "2.0": 0x03, "2.1": 0x03, "2.2": 0x04, "2.3": 0x05}
ID_BASE = 0x53470000
COUNTER_MASK = 0xFFFFFFFF

REGISTERS = [
    (0x000, "ID", "RO", "1.0"),
    (0x004, "CTRL", "RW", "1.0"),
    (0x008, "STATUS", "RO, W1C", "1.0"),
    (0x00C, "TILE_BASE", "RW", "1.0"),
    (0x010, "TILES", "RO", "1.0"),
    (0x014, "EDGES_ACCEPTED", "RO", "1.0"),
    (0x018, "EDGES_KEPT", "RO", "1.0"),
    (0x01C, "RANGE_DROPS", "RO", "1.0"),
    (0x020, "UPDATES", "RO", "1.0"),
    (0x024, "EVICTIONS", "RO", "1.0"),
    (0x028, "REPEAT_STALLS", "RO", "1.0"),
    (0x02C, "RUN_CYCLES", "RO", "1.0"),
    (0x030, "PSUM_STALLS", "RO", "1.1"),
]


def release_level(release):
    if release not in RELEASES:
        raise ValueError("unknown release %s" % release)
    return RELEASES.index(release)


def register_map(release="1.1"):
    level = release_level(release)
    return {offset: (name, access) for offset, name, access, first in REGISTERS
            if release_level(first) <= level}


def id_value(feature_banks, psum_banks, release="1.1"):
    release_level(release)
    if feature_banks not in (5, 6, 7) or psum_banks not in (5, 6, 7):
        raise ValueError("bank counts must be 5, 6 or 7")
    return ID_BASE + feature_banks * 0x1000 + psum_banks * 0x100 + RELEASE_CODES[release]


STATUS_FIELDS = [
    (0x07, "TILE_STATE", "1.0"),
    (0x08, "CORE_RESET", "1.0"),
    (0x10, "RANGE_ERROR", "1.0"),
    (0x20, "ORDER_ERROR", "1.0"),
    (0x40, "BUS_ERROR", "1.3"),
]

SIZE_WORD = 0b010
ADDR_STATUS = 0x008


def status_fields(release):
    level = release_level(release)
    return {name: mask for mask, name, first in STATUS_FIELDS if release_level(first) <= level}


def transfer_error(release, write, offset, size):
    entry = register_map(release).get(offset)
    if size != SIZE_WORD or entry is None:
        return True

    # Before release 1.3 a word write to a read-only register was ignored with OKAY.
    return bool(write) and entry[1] == "RO" and release_level(release) >= release_level("1.3")


def slave_cycles(release, cycles, initial=0):
    # Each cycle gives hresetn as sampled at the hclk edge that ends it, the
    # transfer offered in its address phase ((write, offset, size) or None)
    # and hwdata. Each result gives hreadyout, hresp, STATUS bit 6 as a read
    # in its data phase returns it, and BUS_ERROR after the edge. Outputs in
    # a cycle that ends in reset are not defined and come back as None. The
    # core reset has no input, because BUS_ERROR lives in the slave.
    flag_mask = status_fields(release).get("BUS_ERROR", 0)
    flag = initial if flag_mask else 0
    data = None
    phase = "idle"
    results = []
    for reset_high, transfer, wdata in cycles:
        if not reset_high:
            flag = 0
            data = None
            phase = "idle"
            results.append((None, None, None, 0))
            continue

        # outputs of the cycle
        hreadyout = 0 if phase == "error first" else 1
        hresp = 1 if phase in ("error first", "error second") else 0
        read_bit = None
        if phase == "okay" and not data[0] and data[1] == ADDR_STATUS:
            read_bit = flag

        # The set ends an ERROR's first cycle and the clear ends an OKAY data
        # phase, so they never meet on one edge.
        if phase == "error first":
            flag = 1 if flag_mask else 0
        elif phase == "okay" and data[0] and data[1] == ADDR_STATUS and wdata & 0x40:
            flag = 0

        # next address phase, taken only while hreadyout is high
        if phase == "error first":
            phase = "error second"
        elif transfer is None:
            data = None
            phase = "idle"
        else:
            data = transfer
            phase = "error first" if transfer_error(release, *transfer) else "okay"
        results.append((hreadyout, hresp, read_bit, flag))
    return results


def psum_stall_counts(valid, ready, clears=(), resets=(), initial=0):
    if len(valid) != len(ready):
        raise ValueError("psum_valid and psum_ready need one value per cycle")
    cycles = len(valid)
    clear_cycles = set(clears)
    reset_cycles = set(resets)
    if any(not 0 <= cycle < cycles for cycle in clear_cycles | reset_cycles):
        raise ValueError("clear and reset cycles must lie within the trace")

    # A clear or a reset in a stall cycle leaves 0, so that stall is lost.
    count = initial & COUNTER_MASK
    counts = []
    for cycle in range(cycles):
        if cycle in reset_cycles or cycle in clear_cycles:
            count = 0
        elif valid[cycle] and not ready[cycle]:
            count = (count + 1) & COUNTER_MASK
        counts.append(count)
    return counts


# BUS RESET IN THE CORE
# From release 2.2 hresetn reaches the core through a two-flop synchronizer
# and holds the core's ENABLE at 0. The synchronizer takes an hclk register in
# release 2.2 and the control copy's restart flag from 2.3, with the same
# steps. Each step has a latest clk_core edge, numbered from the first edge
# after H, the hclk edge at which hresetn is first sampled low. An edge at the
# time of H is not after it.
BUS_RESET_STEPS = {
    "synchronizer output low": 3,
    "ENABLE reads 0 in the core": 4,
    "last fill beat taken": 5,
    "fill_ready low": 5,
}
COPY_HCLK_CYCLES = 16
COPY_CORE_CYCLES = 16


def bus_reset_reaches_core(release):
    return release_level(release) >= release_level("2.2")


def core_edge_numbers(h_ns, edges_ns):
    later = sorted(time for time in edges_ns if time > h_ns)
    return {time: number for number, time in enumerate(later, start=1)}


def step_deadlines_ns(h_ns, first_edge_ns, core_period_ns):
    # first_edge_ns is the first clk_core edge after H.
    if first_edge_ns <= h_ns or first_edge_ns > h_ns + core_period_ns:
        raise ValueError("the first clk_core edge after H must lie within one period of H")
    return {step: first_edge_ns + (edge - 1) * core_period_ns for step, edge in BUS_RESET_STEPS.items()}


def copy_lag_cycles(hclk_period_ns, core_period_ns):
    # A register copy lands within 16 hclk plus 16 clk_core cycles of its
    # write, rounded up to whole clk_core cycles. A whole number of cycles
    # is kept as it is, so rounding error cannot add one.
    cycles = (COPY_HCLK_CYCLES * hclk_period_ns + COPY_CORE_CYCLES * core_period_ns) / core_period_ns
    if abs(cycles - round(cycles)) < 1e-9:
        return round(cycles)
    return int(cycles) + 1


def fill_reset_faults(release, edges, resets, enable_writes_ns):
    # edges: (time, fill_valid, fill_ready) as sampled at each clk_core edge.
    # resets: (H, rise) in ns, rise being the time hresetn rises again.
    # enable_writes_ns: ends of the data phases of CTRL writes with ENABLE set.
    # From the sixth edge after H fill_ready must be low, and it stays low
    # after the rise until a CTRL write with ENABLE set has been made.
    faults = []
    if not bus_reset_reaches_core(release):
        return faults
    times = [edge[0] for edge in edges]
    for h_ns, rise_ns in resets:
        numbers = core_edge_numbers(h_ns, times)
        writes = [time for time in enable_writes_ns if time > rise_ns]
        release_ns = min(writes) if writes else float("inf")
        for time, valid, ready in edges:
            number = numbers.get(time)
            if number is None or number <= BUS_RESET_STEPS["fill_ready low"] or time > release_ns:
                continue
            if valid and ready:
                faults.append((number, time, "fill beat taken"))
            elif ready:
                faults.append((number, time, "fill_ready high"))
    return faults


def core_enable(release, cycles, initial=0):
    # Each clk_core cycle gives the synchronizer output of the bus reset
    # (True while it holds the reset), the core reset, and the copy of CTRL
    # that lands at its edge: None, or its ENABLE and whether its write was
    # made after the last rise of hresetn. Each result is ENABLE in the core
    # after the edge. From release 2.2 a copy whose write came before the bus
    # reset never lands once the synchronizer has seen the reset.
    clears = bus_reset_reaches_core(release)
    enable = initial
    cut = False
    results = []
    for bus_reset, core_reset, copy in cycles:
        if clears and bus_reset:
            cut = True
        if core_reset or (clears and bus_reset):
            enable = 0
        elif copy is not None:
            value, after_rise = copy
            if after_rise or not cut:
                enable = value
                cut = cut and not after_rise
        results.append(enable)
    return results


# SELF TEST

ARITHMETIC_CASES = [
    ("mul", 0x3F80, 0x4000, 0x40000000),
    ("mul", 0x3FC0, 0x3FC0, 0x40100000),
    ("mul", 0x6000, 0x6000, 0x7F800000),
    ("mul", 0xE000, 0x6000, 0xFF800000),
    ("mul", 0x1BFF, 0x1BFF, 0x00000000),
    ("mul", 0x9BFF, 0x1BFF, 0x80000000),
    ("mul", 0x0080, 0x3F80, 0x00800000),
    ("mul", 0x0080, 0x3F00, 0x00000000),
    ("mul", 0x7F7F, 0x3F80, 0x7F7F0000),
    ("mul", 0x0001, 0x3F80, 0x00000000),
    ("mul", 0x0001, 0x7F80, 0x7FC00000),
    ("mul", 0x7F80, 0x8000, 0x7FC00000),
    ("mul", 0xFF80, 0x3F80, 0xFF800000),
    ("mul", 0x7FC1, 0x3F80, 0x7FC00000),
    ("mul", 0xFFFF, 0x0000, 0x7FC00000),
    ("add", 0x3F800000, 0x33800000, 0x3F800000),
    ("add", 0x3F800001, 0x33800000, 0x3F800002),
    ("add", 0x3F800000, 0x33800001, 0x3F800001),
    ("add", 0x4B800000, 0x3F800000, 0x4B800000),
    ("add", 0x4B800000, 0x40000000, 0x4B800001),
    ("add", 0x3F800000, 0xBF800000, 0x00000000),
    ("add", 0x3F800000, 0xBF7FFFFF, 0x33800000),
    ("add", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ("add", 0xFF7FFFFF, 0xF3000000, 0xFF800000),
    ("add", 0x00800000, 0x80800001, 0x80000000),
    ("add", 0x00800001, 0x80800000, 0x00000000),
    ("add", 0x00000000, 0x80000000, 0x00000000),
    ("add", 0x80000000, 0x80000000, 0x80000000),
    ("add", 0x3F800000, 0x80000000, 0x3F800000),
    ("add", 0x80000000, 0xBF800000, 0xBF800000),
    ("add", 0x7F800000, 0xFF800000, 0x7FC00000),
    ("add", 0x7F800000, 0x3F800000, 0x7F800000),
    ("add", 0xFFC00001, 0x00000000, 0x7FC00000),
    ("add", 0x3F800000, 0x7F800001, 0x7FC00000),
]

ID_CASES = [
    ("1.0", 5, 5, 0x53475501),
    ("1.1", 5, 5, 0x53475502),
    ("1.1", 6, 7, 0x53476702),
    ("1.2", 5, 5, 0x53475502),
    ("1.3", 5, 5, 0x53475503),
    ("1.3", 7, 6, 0x53477603),
    ("1.4", 5, 5, 0x53475503),
    ("1.5", 6, 6, 0x53476603),
    ("2.0", 5, 5, 0x53475503),
    ("2.1", 5, 5, 0x53475503),
    ("2.1", 6, 6, 0x53476603),
    ("2.2", 5, 5, 0x53475504),
    ("2.2", 6, 6, 0x53476604),
    ("2.3", 5, 5, 0x53475505),
    ("2.3", 6, 6, 0x53476605),
]

MAP_CASES = [
    ("1.0", 0x000, ("ID", "RO")),
    ("1.0", 0x008, ("STATUS", "RO, W1C")),
    ("1.0", 0x02C, ("RUN_CYCLES", "RO")),
    ("1.0", 0x030, None),
    ("1.1", 0x000, ("ID", "RO")),
    ("1.1", 0x02C, ("RUN_CYCLES", "RO")),
    ("1.1", 0x030, ("PSUM_STALLS", "RO")),
    ("1.1", 0x034, None),
    ("1.3", 0x030, ("PSUM_STALLS", "RO")),
    ("1.3", 0x034, None),
]

MAPPED_OFFSETS = {
    "1.0": list(range(0x000, 0x030, 4)),
    "1.1": list(range(0x000, 0x034, 4)),
    "1.2": list(range(0x000, 0x034, 4)),
    "1.3": list(range(0x000, 0x034, 4)),
    "2.2": list(range(0x000, 0x034, 4)),
    "2.3": list(range(0x000, 0x034, 4)),
}

STATUS_CASES = [
    ("1.2", 0x3F),
    ("1.3", 0x7F),
    ("2.2", 0x7F),
    ("2.3", 0x7F),
]


def read(offset, size=SIZE_WORD):
    return (0, offset, size)


def write(offset, size=SIZE_WORD):
    return (1, offset, size)


# release, transfer, ERROR expected
RESPONSE_CASES = [
    ("1.3", read(0x000), False),
    ("1.3", write(0x000), True),
    ("1.3", write(0x004), False),
    ("1.3", write(0x008), False),
    ("1.3", write(0x00C), False),
    ("1.3", write(0x010), True),
    ("1.3", write(0x030), True),
    ("1.3", read(0x030), False),
    ("1.3", read(0x034), True),
    ("1.3", write(0xFFC), True),
    ("1.3", read(0x004, 0b001), True),
    ("1.3", write(0x00C, 0b000), True),
    ("1.3", write(0x008, 0b011), True),
    ("1.2", write(0x000), False),
    ("1.2", write(0x030), False),
    ("1.2", read(0x008, 0b000), True),
    ("1.0", write(0x030), True),
]

# mapped offsets whose word write gets ERROR
READ_ONLY_ERRORS = {
    "1.2": [],
    "1.3": [0x000] + list(range(0x010, 0x034, 4)),
    "2.2": [0x000] + list(range(0x010, 0x034, 4)),
    "2.3": [0x000] + list(range(0x010, 0x034, 4)),
}

# hresetn, address phase, hwdata, then hreadyout, hresp, STATUS bit 6 as
# read in the data phase and BUS_ERROR after the edge
BUS_ERROR_TRACES = [
    ("1.3", "set by a read-only write, cleared by bit 6 only", [
        (1, write(0x000), 0x00, 1, 0, None, 0),
        (1, read(0x008), 0x00, 0, 1, None, 1),
        (1, read(0x008), 0x00, 1, 1, None, 1),
        (1, write(0x008), 0x00, 1, 0, 1, 1),
        (1, read(0x008), 0xBF, 1, 0, None, 1),
        (1, write(0x008), 0x00, 1, 0, 1, 1),
        (1, read(0x008), 0x40, 1, 0, None, 0),
        (1, None, 0x00, 1, 0, 0, 0),
    ]),
    ("1.3", "clear right after an ERROR", [
        (1, read(0x100), 0x00, 1, 0, None, 0),
        (1, write(0x008), 0x00, 0, 1, None, 1),
        (1, write(0x008), 0x00, 1, 1, None, 1),
        (1, read(0x008), 0x40, 1, 0, None, 0),
        (1, None, 0x00, 1, 0, 0, 0),
    ]),
    ("1.3", "clear meets the address phase of an ERROR", [
        (1, write(0x034), 0x00, 1, 0, None, 0),
        (1, write(0x008), 0x00, 0, 1, None, 1),
        (1, write(0x008), 0x00, 1, 1, None, 1),
        (1, read(0x010, 0b001), 0x40, 1, 0, None, 0),
        (1, read(0x008), 0x00, 0, 1, None, 1),
        (1, read(0x008), 0x00, 1, 1, None, 1),
        (1, None, 0x00, 1, 0, 1, 1),
    ]),
    ("1.3", "refused STATUS write with bit 6", [
        (1, write(0x008, 0b000), 0x00, 1, 0, None, 0),
        (1, None, 0x40, 0, 1, None, 1),
        (1, read(0x008), 0x40, 1, 1, None, 1),
        (1, None, 0x00, 1, 0, 1, 1),
    ]),
    ("1.3", "hresetn, alone and in an ERROR", [
        (1, write(0x030), 0x00, 1, 0, None, 0),
        (1, None, 0x00, 0, 1, None, 1),
        (1, None, 0x00, 1, 1, None, 1),
        (0, write(0x000), 0x00, None, None, None, 0),
        (1, write(0x014), 0x00, 1, 0, None, 0),
        (0, None, 0x00, None, None, None, 0),
        (1, read(0x008), 0x00, 1, 0, None, 0),
        (1, None, 0x00, 1, 0, 0, 0),
    ]),
    ("1.2", "no flag before release 1.3", [
        (1, write(0x000), 0x00, 1, 0, None, 0),
        (1, read(0x008, 0b001), 0x00, 1, 0, None, 0),
        (1, read(0x008), 0x00, 0, 1, None, 0),
        (1, read(0x008), 0x00, 1, 1, None, 0),
        (1, None, 0x00, 1, 0, 0, 0),
    ]),
]

# psum_valid, psum_ready, action in the cycle, PSUM_STALLS after the edge
STALL_TRACE = [
    (0, 1, "", 0),
    (1, 0, "", 1),
    (1, 0, "", 2),
    (1, 1, "", 2),
    (1, 0, "", 3),
    (1, 0, "clear", 0),
    (1, 0, "", 1),
    (1, 1, "", 1),
    (0, 0, "", 1),
    (1, 0, "", 2),
    (0, 1, "clear", 0),
    (1, 0, "", 1),
    (1, 0, "", 2),
    (1, 0, "", 3),
    (1, 0, "reset", 0),
    (0, 0, "reset", 0),
    (0, 0, "reset", 0),
    (0, 0, "", 0),
    (1, 0, "", 1),
    (1, 1, "", 1),
]

WRAP_START = 0xFFFFFFFE
WRAP_TRACE = [
    (1, 0, "", 0xFFFFFFFF),
    (1, 0, "", 0x00000000),
    (1, 0, "", 0x00000001),
    (1, 1, "", 0x00000001),
]


# BUS RESET TRACES
# clk_core at 1.111 ns from 0.213 ns, and H on an hclk edge. Edge n after H
# is CORE_EDGES[H_EDGE + n - 1].
CORE_PERIOD_NS = 1.111
CORE_EDGES = [round(0.213 + CORE_PERIOD_NS * n, 3) for n in range(40)]
H_EDGE = 10
H_NS = CORE_EDGES[H_EDGE] - 0.4
RISE_NS = CORE_EDGES[H_EDGE + 12] - 0.5
WRITE_NS = CORE_EDGES[H_EDGE + 20] + 0.3

# hclk and clk_core periods, lag in clk_core cycles
COPY_LAG_CASES = [
    (3.334, 1.111, 65),
    (3.334, 1.100, 65),
    (3.334, 1.120, 64),
    (3.334, 1.000, 70),
    (3.333, 1.111, 64),
]


def fill_edges(valid_from, ready_edges):
    # fill_valid from edge valid_from on; fill_ready at the edges numbered
    # after H in ready_edges, and before H at every edge
    edges = []
    for index, time in enumerate(CORE_EDGES):
        number = index - H_EDGE + 1
        ready = number < 1 or number in ready_edges
        edges.append((time, int(index >= valid_from), int(ready)))
    return edges


# release, name, edges, expected faults as (edge after H, text)
FILL_RESET_CASES = [
    ("2.2", "beat taken at the fifth edge", fill_edges(0, {1, 2, 3, 4, 5}), []),
    ("2.2", "beat taken at the sixth edge", fill_edges(0, {1, 2, 3, 4, 5, 6}), [(6, "fill beat taken")]),
    ("2.2", "fill_ready high after the rise", fill_edges(H_EDGE + 13, {14}), [(14, "fill beat taken")]),
    ("2.2", "fill_ready high with fill_valid low", fill_edges(H_EDGE + 9, {8}), [(8, "fill_ready high")]),
    ("2.2", "fill resumed after the CTRL write", fill_edges(0, set(range(1, 4)) | set(range(22, 30))), []),
    ("2.1", "fill through the bus reset", fill_edges(0, set(range(1, 30))), []),
    ("2.3", "beat taken at the sixth edge", fill_edges(0, {1, 2, 3, 4, 5, 6}), [(6, "fill beat taken")]),
]

# synchronized bus reset, core reset, copy landing; ENABLE after the edge
IN_FLIGHT = (1, False)
AFTER_RISE = (1, True)
CORE_ENABLE_CASES = [
    ("2.2", "copy cut by the bus reset", [
        (0, 0, IN_FLIGHT, 1), (1, 0, None, 0), (1, 0, None, 0), (0, 0, IN_FLIGHT, 0),
        (0, 0, None, 0), (0, 0, AFTER_RISE, 1)]),
    ("2.2", "copy landed before the synchronizer", [
        (0, 0, None, 0), (0, 0, IN_FLIGHT, 1), (1, 0, None, 0), (0, 0, None, 0), (0, 0, (0, True), 0)]),
    ("2.1", "copy kept through the bus reset", [
        (0, 0, None, 0), (1, 0, IN_FLIGHT, 1), (1, 0, None, 1), (0, 0, None, 1)]),
    ("2.2", "both resets, core reset first", [
        (0, 0, IN_FLIGHT, 1), (0, 1, None, 0), (1, 1, None, 0), (1, 0, None, 0), (0, 0, (0, True), 0),
        (0, 0, None, 0), (0, 0, AFTER_RISE, 1)]),
    ("2.2", "core reset alone", [
        (0, 0, AFTER_RISE, 1), (0, 1, None, 0), (0, 1, None, 0), (0, 0, AFTER_RISE, 1)]),
    ("2.3", "copy cut by the bus reset", [
        (0, 0, IN_FLIGHT, 1), (1, 0, None, 0), (1, 0, None, 0), (0, 0, IN_FLIGHT, 0),
        (0, 0, None, 0), (0, 0, AFTER_RISE, 1)]),
]


def bus_reset_test():
    failures = 0
    cases = 0

    numbers = core_edge_numbers(CORE_EDGES[H_EDGE], CORE_EDGES)
    cases += 1
    if numbers.get(CORE_EDGES[H_EDGE]) is None and numbers.get(CORE_EDGES[H_EDGE + 1]) == 1:
        print("bus reset: an edge at the time of H is not counted ok")
    else:
        print("bus reset: edge numbers %s FAIL" % sorted(numbers.values())[:3])
        failures += 1

    deadlines = step_deadlines_ns(H_NS, CORE_EDGES[H_EDGE], CORE_PERIOD_NS)
    expected = round(CORE_EDGES[H_EDGE + 4], 3)
    cases += 1
    if round(deadlines["last fill beat taken"], 3) == expected:
        print("bus reset: last fill beat by %.3f ns ok" % expected)
    else:
        print("bus reset: last fill beat by %.3f ns FAIL expected %.3f" % (deadlines["last fill beat taken"], expected))
        failures += 1

    for hclk_ns, core_ns, expected in COPY_LAG_CASES:
        cases += 1
        lag = copy_lag_cycles(hclk_ns, core_ns)
        text = "copy lag at %.3f and %.3f ns = %d cycles" % (hclk_ns, core_ns, lag)
        if lag == expected:
            print(text + " ok")
        else:
            print(text + " FAIL expected %d" % expected)
            failures += 1

    for release, name, edges, expected in FILL_RESET_CASES:
        cases += 1
        faults = [(number, text) for number, _, text in
                  fill_reset_faults(release, edges, [(H_NS, RISE_NS)], [H_NS - 5.0, WRITE_NS])]
        if faults == expected:
            print("fill %s %s, %d faults ok" % (release, name, len(faults)))
        else:
            print("fill %s %s = %s FAIL expected %s" % (release, name, faults, expected))
            failures += 1

    for release, name, trace in CORE_ENABLE_CASES:
        cases += 1
        results = core_enable(release, [row[:3] for row in trace])
        expected = [row[3] for row in trace]
        if results == expected:
            print("enable %s %s, %d cycles ok" % (release, name, len(trace)))
        else:
            print("enable %s %s = %s FAIL expected %s" % (release, name, results, expected))
            failures += 1
    return cases, failures


def check_case(operation, a, b, expected):
    if operation == "mul":
        result = bf16_mul(a, b)
        text = "mul %04x %04x = %08x" % (a, b, result)
    else:
        result = fp32_add(a, b)
        text = "add %08x %08x = %08x" % (a, b, result)
    if result == expected:
        print(text + " ok")
        return True
    print(text + " FAIL expected %08x" % expected)
    return False


def check_trace(name, trace, initial=0):
    valid = [row[0] for row in trace]
    ready = [row[1] for row in trace]
    clears = [cycle for cycle, row in enumerate(trace) if row[2] == "clear"]
    resets = [cycle for cycle, row in enumerate(trace) if row[2] == "reset"]
    counts = psum_stall_counts(valid, ready, clears, resets, initial)
    passed = True
    for cycle, (row, count) in enumerate(zip(trace, counts)):
        if count != row[3]:
            print("psum_stalls %s cycle %d = %08x FAIL expected %08x" % (name, cycle, count, row[3]))
            passed = False
    if passed:
        print("psum_stalls %s, %d cycles from %08x ok" % (name, len(trace), initial))
    return passed


def check_slave_trace(release, name, trace):
    cycles = [row[:3] for row in trace]
    passed = True
    for cycle, (row, result) in enumerate(zip(trace, slave_cycles(release, cycles))):
        if result != tuple(row[3:]):
            print("bus_error %s %s cycle %d = %s FAIL expected %s" % (release, name, cycle, result, tuple(row[3:])))
            passed = False
    if passed:
        print("bus_error %s %s, %d cycles ok" % (release, name, len(trace)))
    return passed


def register_text(entry):
    return "unmapped" if entry is None else "%s %s" % entry


def register_test():
    failures = 0
    for release, feature_banks, psum_banks, expected in ID_CASES:
        value = id_value(feature_banks, psum_banks, release)
        text = "id %s banks %d %d = %08x" % (release, feature_banks, psum_banks, value)
        if value == expected:
            print(text + " ok")
        else:
            print(text + " FAIL expected %08x" % expected)
            failures += 1

    for release, offset, expected in MAP_CASES:
        entry = register_map(release).get(offset)
        text = "map %s %03x %s" % (release, offset, register_text(entry))
        if entry == expected:
            print(text + " ok")
        else:
            print(text + " FAIL expected %s" % register_text(expected))
            failures += 1

    for release, expected in MAPPED_OFFSETS.items():
        offsets = sorted(register_map(release))
        text = "map %s offsets %03x to %03x, %d registers" % (release, offsets[0], offsets[-1], len(offsets))
        if offsets == expected:
            print(text + " ok")
        else:
            print(text + " FAIL expected %03x to %03x" % (expected[0], expected[-1]))
            failures += 1

    for release, expected in STATUS_CASES:
        mask = sum(status_fields(release).values())
        text = "status %s fields %02x" % (release, mask)
        if mask == expected:
            print(text + " ok")
        else:
            print(text + " FAIL expected %02x" % expected)
            failures += 1

    for release, transfer, expected in RESPONSE_CASES:
        error = transfer_error(release, *transfer)
        text = "response %s %s %03x size %d %s" % (release, "write" if transfer[0] else "read",
                                                    transfer[1], transfer[2], "ERROR" if error else "OKAY")
        if error == expected:
            print(text + " ok")
        else:
            print(text + " FAIL expected %s" % ("ERROR" if expected else "OKAY"))
            failures += 1

    for release, expected in READ_ONLY_ERRORS.items():
        offsets = [offset for offset in sorted(register_map(release))
                   if transfer_error(release, *write(offset))]
        text = "response %s word writes refused at %d mapped offsets" % (release, len(offsets))
        if offsets == expected:
            print(text + " ok")
        else:
            print(text + " FAIL expected %s" % " ".join("%03x" % offset for offset in expected))
            failures += 1

    for release, name, trace in BUS_ERROR_TRACES:
        if not check_slave_trace(release, name, trace):
            failures += 1

    if not check_trace("trace", STALL_TRACE):
        failures += 1
    if not check_trace("wrap", WRAP_TRACE, WRAP_START):
        failures += 1

    cases = (len(ID_CASES) + len(MAP_CASES) + len(MAPPED_OFFSETS) + len(STATUS_CASES)
             + len(RESPONSE_CASES) + len(READ_ONLY_ERRORS) + len(BUS_ERROR_TRACES) + 2)
    return cases, failures


def self_test():
    failures = 0
    for operation, a, b, expected in ARITHMETIC_CASES:
        if not check_case(operation, a, b, expected):
            failures += 1

    # sampled products against exact rounding
    for exponent_a in range(0, 256, 5):
        for exponent_b in range(0, 256, 7):
            for mantissa in (0x00, 0x01, 0x55, 0x7F):
                a = (exponent_a << 7) | mantissa
                b = 0x8000 | (exponent_b << 7) | (mantissa ^ 0x2A)
                if exponent_a in (0, 255) or exponent_b in (0, 255):
                    continue
                exact = fp32_fraction(a << 16) * fp32_fraction(b << 16)
                if bf16_mul(a, b) != fp32_from_fraction(exact):
                    print("mul %04x %04x FAIL against the exact product" % (a, b))
                    failures += 1

    # random sums against exact rounding
    generator = numpy.random.default_rng(7)
    for _ in range(20000):
        a, b = (int(x) for x in generator.integers(0x00800000, 0x7F800000, 2))
        a |= int(generator.integers(0, 2)) << 31
        exponent = ((a >> 23 & 0xFF) + int(generator.integers(-30, 30))) % 254 + 1
        b = (b & 0x7FFFFF) | exponent << 23 | int(generator.integers(0, 2)) << 31
        expected = fp32_from_fraction(fp32_fraction(a) + fp32_fraction(b))
        if fp32_add(a, b) != expected:
            print("add %08x %08x FAIL against the exact sum" % (a, b))
            failures += 1

    register_cases, register_failures = register_test()
    failures += register_failures
    reset_cases, reset_failures = bus_reset_test()
    failures += reset_failures

    if failures:
        print("self test: %d failed" % failures)
        return False
    print("self test: %d arithmetic cases, the exact sweeps, %d register cases and %d bus reset cases passed"
          % (len(ARITHMETIC_CASES), register_cases, reset_cases))
    return True


# HASHES

def trailing_zeros(number):
    return (number & -number).bit_length() - 1


def feature_place(index, feature_banks):
    word = index >> 1
    bank = word % feature_banks
    return bank, (word >> trailing_zeros(feature_banks)) % FEATURE_WORDS, index & 1


def psum_place(key, psum_banks):
    return key % psum_banks, (key >> trailing_zeros(psum_banks)) % PSUM_ENTRIES


def range_check(source, destination, base, feature_banks):
    index = (source - base) & 0x1FFFF
    if index >= 512 * feature_banks:
        return None
    if source == RESERVED_VERTEX or destination == RESERVED_VERTEX:
        return None
    return index


# STREAM FORMATS

def edge_beat_bits(edges, last, flush):
    bits = 0
    for slot, (source, destination, weight) in enumerate(edges):
        bits |= (source | destination << 16 | weight << 32) << (48 * slot)
        bits |= 1 << (288 + slot)
    if last:
        bits |= 1 << 294
    if flush:
        bits |= 1 << 295
    return bits


def edge_beat_fields(bits):
    edges = []
    for slot in range(LANES):
        if bits >> (288 + slot) & 1:
            field = bits >> (48 * slot)
            edges.append((slot, field & 0xFFFF, field >> 16 & 0xFFFF, field >> 32 & 0xFFFF))
    return edges, bool(bits >> 294 & 1), bool(bits >> 295 & 1)


def active_beat_bits(identifiers):
    bits = 0
    for position, identifier in enumerate(identifiers):
        bits |= identifier << (16 * position)
    return bits


def active_beat_fields(bits):
    return [bits >> (16 * position) & 0xFFFF for position in range(16)]


# FUNCTIONAL MODEL

class PassResult:
    def __init__(self):
        self.kept = []
        self.dropped = []
        self.products = collections.defaultdict(list)
        self.counters = collections.Counter()
        self.order_error = False
        self.range_error = False


def split_tiles(edge_beats, active_beats):
    edge_tiles = [[]]
    for bits in edge_beats:
        edge_tiles[-1].append(bits)
        if bits >> 294 & 1:
            edge_tiles.append([])
    if not edge_tiles[-1]:
        edge_tiles.pop()
    active_tiles = [[]]
    for bits in active_beats:
        active_tiles[-1].append(active_beat_fields(bits))
        if active_tiles[-1][-1][15] == RESERVED_VERTEX:
            active_tiles.append([])
    if not active_tiles[-1]:
        active_tiles.pop()
    return edge_tiles, active_tiles


def run_pass(fill_words, edge_beats, active_beats, tile_base, feature_banks, psum_banks):
    result = PassResult()
    edge_tiles, active_tiles = split_tiles(edge_beats, active_beats)
    words_per_tile = 256 * feature_banks
    for tile, beats in enumerate(edge_tiles):
        base = (tile_base + tile * 512 * feature_banks) & 0xFFFF

        # fill into the bank layout
        banks = [[0] * FEATURE_WORDS for _ in range(feature_banks)]
        written = set()
        for linear in range(words_per_tile):
            bank = linear % feature_banks
            word = (linear >> trailing_zeros(feature_banks)) % FEATURE_WORDS
            banks[bank][word] = fill_words[tile * words_per_tile + linear]
            written.add((bank, word))
        assert len(written) == words_per_tile

        # merge against the sorted active list
        active = active_tiles[tile]
        position = 0
        previous_source = -1
        previous_identifier = -1
        for identifiers in active:
            for identifier in identifiers:
                if identifier != RESERVED_VERTEX:
                    if identifier < previous_identifier:
                        result.order_error = True
                    previous_identifier = identifier
        for number, bits in enumerate(beats):
            edges, _, _ = edge_beat_fields(bits)
            if not edges and number != len(beats) - 1:
                result.order_error = True
            for slot, source, destination, weight in edges:
                result.counters["accepted"] += 1
                if source < previous_source:
                    result.order_error = True
                previous_source = source
                while source > active[position][15]:
                    position += 1
                    if position == len(active):
                        raise ValueError("tile %d: active list ends without a terminator" % tile)
                if source not in active[position]:
                    continue
                index = range_check(source, destination, base, feature_banks)
                if index is None:
                    result.counters["dropped"] += 1
                    result.range_error = True
                    result.dropped.append((tile, slot, source, destination, weight))
                    continue
                bank, word, half = feature_place(index, feature_banks)
                feature = banks[bank][word] >> (16 * half) & 0xFFFF
                product = bf16_mul(feature, weight)
                result.counters["kept"] += 1
                result.counters["updates"] += 1
                result.kept.append((tile, slot, source, destination, weight, feature, product))
                result.products[destination].append(product)
        result.counters["tiles"] += 1
    return result


def key_sum(products):
    # sequential single-lane sum, exact sum rounded once, and the bound that holds in any order
    sequential = EMPTY_SUM
    for product in products:
        sequential = fp32_add(sequential, product)
    special = [p for p in products if (p >> 23) & 0xFF == 0xFF]
    if special:
        signs = {p & SIGN32 for p in special if p != FP32_NAN}
        if FP32_NAN in special or len(signs) > 1:
            return sequential, FP32_NAN, True, 0
        return sequential, special[0], True, 0
    values = [fp32_fraction(p) for p in products]
    exact = sum(values, fractions.Fraction(0))
    absolute = sum((abs(v) for v in values), fractions.Fraction(0))
    rounded = fp32_from_fraction(exact)
    if not exact and all(p & SIGN32 for p in products):
        rounded = SIGN32
    nonzero = [v for v in values if v]
    exact_any_order = True
    if nonzero:
        step = min(fractions.Fraction(1, v.denominator) for v in nonzero)
        exact_any_order = (step >= fractions.Fraction(2) ** -126 and absolute < step * (1 << 24)
                           and absolute < fractions.Fraction(2) ** 128)
    terms = len(products) - 1
    unit = fractions.Fraction(1, 1 << 24)
    bound = 0
    if terms and not exact_any_order:
        bound = absolute * terms * unit / (1 - terms * unit) + terms * fractions.Fraction(2) ** -126
        bound += abs(exact - fp32_fraction(rounded))
    return sequential, rounded, exact_any_order, bound


# WORKLOAD

class Tile:
    def __init__(self, base):
        self.base = base
        self.edge_beats = []
        self.active_beats = []
        self.fill_words = []


def random_bf16(generator, count, mode):
    if mode == "exact":
        integers = generator.integers(-8, 9, count)
        return [fp32_bf16_of_integer(int(v)) for v in integers]
    exponents = generator.integers(120, 135, count)
    mantissas = generator.integers(0, 128, count)
    signs = generator.integers(0, 2, count)
    return [int(s) << 15 | int(e) << 7 | int(m) for s, e, m in zip(signs, exponents, mantissas)]


def fp32_bf16_of_integer(value):
    if value == 0:
        return 0
    bits = fp32_from_fraction(fractions.Fraction(value))
    return bits >> 16


def make_workload(feature_banks, vertices=8192, edges=131072, seed=1, values="random", tile_base=0):
    if tile_base + vertices > RESERVED_VERTEX:
        raise ValueError("vertices must stay below 0xFFFF")
    generator = numpy.random.default_rng(seed)
    sources = generator.integers(0, vertices, edges) + tile_base
    destinations = generator.integers(0, vertices, edges) + tile_base
    weights = random_bf16(generator, edges, values)
    features = random_bf16(generator, vertices, values)
    capacity = 512 * feature_banks
    tile_count = (vertices + capacity - 1) // capacity
    order = numpy.lexsort((numpy.arange(edges), sources))
    tiles = []
    for number in range(tile_count):
        tile = Tile(tile_base + number * capacity)
        low = tile.base
        high = min(tile.base + capacity, tile_base + vertices)
        chosen = [int(i) for i in order if low <= sources[i] < high]
        for start in range(0, max(len(chosen), 1), LANES):
            group = [(int(sources[i]), int(destinations[i]), weights[i]) for i in chosen[start:start + LANES]]
            tile.edge_beats.append(group)
        identifiers = list(range(low, high))
        for start in range(0, len(identifiers), 16):
            beat = identifiers[start:start + 16]
            tile.active_beats.append(beat + [RESERVED_VERTEX] * (16 - len(beat)))
        if tile.active_beats[-1][15] != RESERVED_VERTEX:
            tile.active_beats.append([RESERVED_VERTEX] * 16)
        local = features[low - tile_base:high - tile_base]
        local = local + [0] * (capacity - len(local))
        tile.fill_words = [local[2 * q] | local[2 * q + 1] << 16 for q in range(capacity // 2)]
        tiles.append(tile)
    return tiles


def workload_streams(tiles):
    edge_beats = []
    active_beats = []
    fill_words = []
    for number, tile in enumerate(tiles):
        for position, group in enumerate(tile.edge_beats):
            last = position == len(tile.edge_beats) - 1
            edge_beats.append(edge_beat_bits(group, last, last and number == len(tiles) - 1))
        active_beats.extend(active_beat_bits(beat) for beat in tile.active_beats)
        fill_words.extend(tile.fill_words)
    return edge_beats, active_beats, fill_words


# CYCLE MODEL

class Update:
    __slots__ = ("lane", "key", "bank", "index", "value", "sum", "evicted")

    def __init__(self, lane, key, bank, index, value):
        self.lane = lane
        self.key = key
        self.bank = bank
        self.index = index
        self.value = value
        self.sum = 0
        self.evicted = None


class RateModel:
    # dispatch to lane queue: request register, arbitration, RAM, three lane cycles, product register
    PRODUCT_LATENCY = 8

    def __init__(self, tiles, feature_banks, psum_banks, lane_depth, pair_depth,
                 evict_depth=8, credit_loop=11, values=False):
        self.tiles = tiles
        self.feature_banks = feature_banks
        self.psum_banks = psum_banks
        self.lane_depth = lane_depth
        self.pair_depth = pair_depth
        self.evict_depth = evict_depth
        self.credit_delay = credit_loop - self.PRODUCT_LATENCY
        self.values = values
        self.counters = collections.Counter()
        self.output = []

    def run(self, limit=10_000_000):
        feature_banks = self.feature_banks
        psum_banks = self.psum_banks
        fill_cycles = 64 * feature_banks
        horizon = 64
        arrivals = [[] for _ in range(horizon)]
        returns = [[0] * LANES for _ in range(horizon)]
        credits = [self.lane_depth] * LANES
        lane_queues = [collections.deque() for _ in range(LANES)]
        pair_queues = [[collections.deque() for _ in range(psum_banks)] for _ in range(LANES)]
        stages = [[None] * 6 for _ in range(psum_banks)]
        rf_valid = [[False] * PSUM_ENTRIES for _ in range(psum_banks)]
        rf_key = [[0] * PSUM_ENTRIES for _ in range(psum_banks)]
        rf_sum = [[0] * PSUM_ENTRIES for _ in range(psum_banks)]
        evict_queues = [collections.deque() for _ in range(psum_banks)]
        pick_pointer = [0] * psum_banks
        collect_pointer = 0
        counters = self.counters

        # front state
        # The first fill beat is accepted in cycle 0 and written in cycle 2. The merge takes a
        # tile's first edge beat in the cycle after its last fill write.
        tile_number = 0
        run_start = 1 + fill_cycles + 1
        merge_ready = 0
        edge_position = 0
        active_position = 0
        resolved = 0
        kept_mask = 0
        dispatch_beat = None
        request_beat = None
        crossbar_free = 0
        outstanding = 0
        drain = False
        flush_walk = None
        flush_pending = [collections.deque() for _ in range(psum_banks)]
        end_cycle = None

        for cycle in range(limit):
            slot = cycle % horizon

            # EVICTION COLLECTOR
            pairs = []
            last_bank = None
            for step in range(psum_banks):
                bank = (collect_pointer + step) % psum_banks
                if evict_queues[bank]:
                    pairs.append(evict_queues[bank].popleft())
                    last_bank = bank
                    if len(pairs) == PAIRS_PER_BEAT:
                        break
            if pairs:
                collect_pointer = (last_bank + 1) % psum_banks
                counters["evictions"] += len(pairs)
                counters["output_beats"] += 1
                if self.values:
                    self.output.extend(pairs)
            elif flush_walk is not None and all(w == PSUM_ENTRIES for w in flush_walk) \
                    and not any(flush_pending) and not any(evict_queues):
                end_cycle = cycle
                break

            # FLUSH WALK
            if flush_walk is not None:
                for bank in range(psum_banks):
                    while flush_pending[bank]:
                        evict_queues[bank].append(flush_pending[bank].popleft())
                    entry = flush_walk[bank]
                    if entry < PSUM_ENTRIES and len(evict_queues[bank]) < self.evict_depth - 1:
                        if rf_valid[bank][entry]:
                            flush_pending[bank].append((rf_key[bank][entry], rf_sum[bank][entry]))
                            rf_valid[bank][entry] = False
                        flush_walk[bank] = entry + 1

            # LANE QUEUES TO PAIR QUEUES
            for update in arrivals[slot]:
                lane_queues[update.lane].append(update)
                if len(lane_queues[update.lane]) > self.lane_depth:
                    raise RuntimeError("lane queue %d overflows in cycle %d" % (update.lane, cycle))
            arrivals[slot] = []
            moves = []
            for lane in range(LANES):
                queue = lane_queues[lane]
                if queue:
                    head = queue[0]
                    if len(pair_queues[lane][head.bank]) < self.pair_depth:
                        queue.popleft()
                        moves.append(head)
                        returns[(cycle + self.credit_delay) % horizon][lane] += 1

            # PARTIAL-SUM BANKS
            for bank in range(psum_banks):
                pipe = stages[bank]
                evict_queue = evict_queues[bank]
                room = self.evict_depth - len(evict_queue)
                in_flight = 6 - pipe.count(None)

                # write and eviction push
                last = pipe[5]
                if last is not None:
                    rf_valid[bank][last.index] = True
                    rf_key[bank][last.index] = last.key
                    rf_sum[bank][last.index] = last.sum
                    if last.evicted is not None:
                        evict_queue.append(last.evicted)
                    outstanding -= 1

                # in-flight check
                head = pipe[0]
                advance = False
                if head is not None:
                    match = None
                    match_stage = 0
                    for stage in range(1, 6):
                        other = pipe[stage]
                        if other is not None and other.index == head.index:
                            match = other
                            match_stage = stage
                            break
                    if match is not None and match.key == head.key and match_stage < 4:
                        counters["stalls"] += 1
                    else:
                        advance = True
                        self.resolve(head, match, bank, rf_valid, rf_key, rf_sum)

                pipe[5] = pipe[4]
                pipe[4] = pipe[3]
                pipe[3] = pipe[2]
                pipe[2] = pipe[1]
                if advance:
                    pipe[1] = head
                    pipe[0] = None
                else:
                    pipe[1] = None

                # round-robin pick
                if pipe[0] is None and room >= in_flight + 1:
                    for step in range(LANES):
                        lane = (pick_pointer[bank] + step) % LANES
                        queue = pair_queues[lane][bank]
                        if queue:
                            pipe[0] = queue.popleft()
                            pick_pointer[bank] = (lane + 1) % LANES
                            counters["updates"] += 1
                            break

            for update in moves:
                pair_queues[update.lane][update.bank].append(update)

            # CREDIT RETURN
            for lane in range(LANES):
                credits[lane] += returns[slot][lane]
                returns[slot][lane] = 0

            # DRAIN
            if drain and flush_walk is None and outstanding == 0 and all(c == self.lane_depth for c in credits) \
                    and not any(evict_queues):
                flush_walk = [0] * psum_banks

            # REQUEST REGISTER TO CROSSBAR
            if request_beat is not None and crossbar_free <= cycle + 1:
                start = cycle + 1
                tile, edges, last = request_beat
                words = [collections.OrderedDict() for _ in range(feature_banks)]
                rank = []
                for edge in edges:
                    bank, word = edge[0], edge[1]
                    words[bank].setdefault(word, len(words[bank]))
                    rank.append(words[bank][word])
                length = max([len(w) for w in words] + [1])
                for edge, order in zip(edges, rank):
                    update = edge[2]
                    arrivals[(start + order + 6) % horizon].append(update)
                crossbar_free = start + length
                counters["crossbar_conflicts"] += length - 1
                if last:
                    counters["tiles"] += 1
                    finished = start + length - 1
                    if tile + 1 < len(self.tiles):
                        run_start = max(merge_ready, finished + 1 + fill_cycles + 1)
                    else:
                        drain = True
                request_beat = None

            # DISPATCH
            if dispatch_beat is not None and request_beat is None:
                tile, beat, mask, _ = dispatch_beat
                base = self.tiles[tile].base
                need = [0] * LANES
                edges = []
                for lane, (source, destination, weight) in enumerate(beat):
                    if not mask >> lane & 1:
                        continue
                    index = range_check(source, destination, base, feature_banks)
                    if index is None:
                        counters["dropped"] += 1
                        continue
                    need[lane] = 1
                    feature_bank, word, half = feature_place(index, feature_banks)
                    psum_bank, entry = psum_place(destination, psum_banks)
                    value = None
                    if self.values:
                        fill = self.tiles[tile].fill_words[index >> 1]
                        value = bf16_mul(fill >> (16 * half) & 0xFFFF, weight)
                    edges.append((feature_bank, word, Update(lane, destination, psum_bank, entry, value)))
                if all(credits[lane] >= need[lane] for lane in range(LANES)):
                    for lane in range(LANES):
                        credits[lane] -= need[lane]
                    counters["kept"] += len(edges)
                    outstanding += len(edges)
                    request_beat = (tile, edges, dispatch_beat[3])
                    dispatch_beat = None
                else:
                    counters["credit_stalls"] += 1

            # MERGE
            if tile_number < len(self.tiles) and cycle >= run_start:
                tile = self.tiles[tile_number]
                beat = tile.edge_beats[edge_position]
                identifiers = tile.active_beats[active_position]
                last_identifier = identifiers[15]
                present = (1 << len(beat)) - 1
                for lane, edge in enumerate(beat):
                    if not resolved >> lane & 1 and edge[0] <= last_identifier:
                        resolved |= 1 << lane
                        if edge[0] in identifiers:
                            kept_mask |= 1 << lane
                if resolved == present:
                    if dispatch_beat is None:
                        last = edge_position == len(tile.edge_beats) - 1
                        dispatch_beat = (tile_number, beat, kept_mask, last)
                        counters["accepted"] += len(beat)
                        resolved = 0
                        kept_mask = 0
                        edge_position += 1
                        if last:
                            # active beats up to the terminator, then wait for the next LOAD
                            remaining = len(tile.active_beats) - active_position
                            tile_number += 1
                            edge_position = 0
                            active_position = 0
                            merge_ready = cycle + remaining + 1
                            run_start = limit
                    else:
                        counters["merge_stalls"] += 1
                else:
                    active_position += 1

        if end_cycle is None:
            raise RuntimeError("pass did not end within %d cycles" % limit)
        self.cycles = end_cycle + 1
        return counters["accepted"] / self.cycles

    def resolve(self, head, match, bank, rf_valid, rf_key, rf_sum):
        # operands are fixed when the update leaves the check, so its sum is computed here
        evicted = None
        if match is not None:
            if match.key == head.key:
                total = fp32_add(match.sum, head.value) if self.values else 0
            else:
                total = head.value
                evicted = (match.key, match.sum)
        elif rf_valid[bank][head.index]:
            if rf_key[bank][head.index] == head.key:
                total = fp32_add(rf_sum[bank][head.index], head.value) if self.values else 0
            else:
                total = head.value
                evicted = (rf_key[bank][head.index], rf_sum[bank][head.index])
        else:
            total = head.value
        head.sum = total
        head.evicted = evicted


# COMMANDS

def fp32_upward(value):
    bits = fp32_from_fraction(value)
    if fp32_fraction(bits) < value:
        bits += 1
    return bits


def write_expected(result, directory, settings):
    with open(os.path.join(directory, "sums.txt"), "w") as handle:
        handle.write("# generated by model/sgu_ref.py: key sum bound exact count\n")
        for key in sorted(result.products):
            products = result.products[key]
            _, rounded, exact, bound = key_sum(products)
            handle.write("%04x %08x %08x %d %d\n" % (key, rounded, fp32_upward(bound), int(exact), len(products)))
    with open(os.path.join(directory, "pass.txt"), "w") as handle:
        handle.write("# generated by model/sgu_ref.py\n")
        for name, value in settings:
            handle.write("%s %d\n" % (name, value))
        for name in ("tiles", "accepted", "kept", "dropped", "updates"):
            handle.write("%s %d\n" % (name, result.counters[name]))
        handle.write("keys %d\n" % len(result.products))
        handle.write("order_error %d\n" % int(result.order_error))
        handle.write("range_error %d\n" % int(result.range_error))


def write_hex(path, beats, digits):
    with open(path, "w") as handle:
        handle.write("// generated by model/sgu_ref.py\n")
        for bits in beats:
            handle.write("%0*x\n" % (digits, bits))


def read_hex(path, digits):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise SystemExit("%s:%d: expected %d hex digits" % (path, number, digits))
            beats.append(int(text, 16))
    return beats


def fill_beats(fill_words):
    return [fill_words[i] | fill_words[i + 1] << 32 | fill_words[i + 2] << 64 | fill_words[i + 3] << 96
            for i in range(0, len(fill_words), 4)]


def fill_words_of(beats):
    return [beat >> (32 * j) & 0xFFFFFFFF for beat in beats for j in range(4)]


def command_graph(options):
    tiles = make_workload(options.feature_banks, options.vertices, options.edges, options.seed,
                          options.values, options.tile_base)
    edge_beats, active_beats, fill_words = workload_streams(tiles)
    os.makedirs(options.out, exist_ok=True)
    write_hex(os.path.join(options.out, "edges.hex"), edge_beats, 80)
    write_hex(os.path.join(options.out, "active.hex"), active_beats, 64)
    write_hex(os.path.join(options.out, "fill.hex"), fill_beats(fill_words), 32)
    result = run_pass(fill_words, edge_beats, active_beats, options.tile_base,
                      options.feature_banks, options.psum_banks)
    settings = [("feature_banks", options.feature_banks), ("psum_banks", options.psum_banks),
                ("tile_base", options.tile_base), ("seed", options.seed)]
    write_expected(result, options.out, settings)
    print("wrote %d edge beats, %d active beats, %d fill beats and %d keys to %s"
          % (len(edge_beats), len(active_beats), len(fill_words) // 4, len(result.products), options.out))
    return True


def command_pass(options):
    edge_beats = read_hex(os.path.join(options.directory, "edges.hex"), 80)
    active_beats = read_hex(os.path.join(options.directory, "active.hex"), 64)
    fill_words = fill_words_of(read_hex(os.path.join(options.directory, "fill.hex"), 32))
    tiles = sum(1 for bits in edge_beats if bits >> 294 & 1)
    if len(fill_words) < tiles * 256 * options.feature_banks:
        raise SystemExit("fill.hex holds fewer than %d beats" % (tiles * 64 * options.feature_banks))
    result = run_pass(fill_words, edge_beats, active_beats, options.tile_base,
                      options.feature_banks, options.psum_banks)
    settings = [("feature_banks", options.feature_banks), ("psum_banks", options.psum_banks),
                ("tile_base", options.tile_base)]
    write_expected(result, options.directory, settings)
    print("%d keys, counters %s" % (len(result.products), dict(result.counters)))
    return True


def rate_run(arguments):
    feature_banks, psum_banks, lane_depth, pair_depth, evict_depth, credit_loop, seed = arguments
    tiles = make_workload(feature_banks, seed=seed)
    model = RateModel(tiles, feature_banks, psum_banks, lane_depth, pair_depth, evict_depth, credit_loop)
    figure = model.run()
    return arguments, figure, model.cycles, dict(model.counters)


def cross_check(options):
    # exact data, so the output pairs must add up to the functional sums in any order
    tiles = make_workload(options.feature_banks, seed=options.seed, values="exact")
    model = RateModel(tiles, options.feature_banks, options.psum_banks, options.lane_depth,
                      options.pair_depth, options.evict_depth, options.credit_loop, values=True)
    model.run()
    edge_beats, active_beats, fill_words = workload_streams(tiles)
    result = run_pass(fill_words, edge_beats, active_beats, 0, options.feature_banks, options.psum_banks)
    totals = collections.defaultdict(fractions.Fraction)
    for key, value in model.output:
        totals[key] += fp32_fraction(value)
    mismatches = 0
    for key in set(totals) | set(result.products):
        products = result.products.get(key, [])
        _, rounded, exact, _ = key_sum(products)
        if not exact or fp32_fraction(rounded) != totals.get(key, 0):
            mismatches += 1
    for name in ("accepted", "kept", "updates", "tiles"):
        if model.counters[name] != result.counters[name]:
            print("counter %s: cycle model %d, functional model %d"
                  % (name, model.counters[name], result.counters[name]))
            mismatches += 1
    print("cross check: %d keys, %d mismatches" % (len(result.products), mismatches))
    return mismatches == 0


def command_rate(options):
    arguments = (options.feature_banks, options.psum_banks, options.lane_depth, options.pair_depth,
                 options.evict_depth, options.credit_loop, options.seed)
    _, figure, cycles, counters = rate_run(arguments)
    print("feature_banks %d psum_banks %d lane_depth %d pair_depth %d evict_depth %d credit_loop %d seed %d"
          % arguments)
    for name in sorted(counters):
        print("%s %d" % (name, counters[name]))
    print("cycles %d" % cycles)
    print("FIGURE edges_per_cycle %.3f" % figure)
    passed = True
    if figure < options.target:
        print("below the target of %.2f" % options.target)
        passed = False
    if options.cross_check and not cross_check(options):
        passed = False
    return passed


def command_sweep(options):
    import multiprocessing
    jobs = []
    for banks in options.banks:
        for lane_depth in options.lane_depths:
            for pair_depth in options.pair_depths:
                jobs.append((banks, banks, lane_depth, pair_depth, options.evict_depth, options.credit_loop,
                             options.seed))
    with multiprocessing.Pool(options.jobs) as pool:
        results = pool.map(rate_run, jobs)
    figures = {arguments: figure for arguments, figure, _, _ in results}
    print("banks lane_depth " + " ".join("pair_depth=%d" % p for p in options.pair_depths))
    for banks in options.banks:
        for lane_depth in options.lane_depths:
            row = [figures[(banks, banks, lane_depth, p, options.evict_depth, options.credit_loop, options.seed)]
                   for p in options.pair_depths]
            print("%d %d %s" % (banks, lane_depth, " ".join("%.3f" % f for f in row)))
    return True


def command_check(options):
    return check_case(options.operation, int(options.a, 16), int(options.b, 16), int(options.expected, 16))


def add_bank_options(parser):
    parser.add_argument("--feature-banks", type=int, choices=(5, 6, 7), default=6)
    parser.add_argument("--psum-banks", type=int, choices=(5, 6, 7), default=6)


def add_queue_options(parser):
    parser.add_argument("--lane-depth", type=int, default=12)
    parser.add_argument("--pair-depth", type=int, default=2)
    parser.add_argument("--evict-depth", type=int, default=8)
    parser.add_argument("--credit-loop", type=int, default=11)
    parser.add_argument("--seed", type=int, default=1)


def main():
    parser = argparse.ArgumentParser(prog="sgu_ref.py")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("selftest")

    for name in ("mul", "add"):
        operation = commands.add_parser(name)
        operation.add_argument("a")
        operation.add_argument("b")

    check = commands.add_parser("check")
    check.add_argument("operation", choices=("mul", "add"))
    check.add_argument("a")
    check.add_argument("b")
    check.add_argument("expected")

    graph = commands.add_parser("graph")
    add_bank_options(graph)
    graph.add_argument("--vertices", type=int, default=8192)
    graph.add_argument("--edges", type=int, default=131072)
    graph.add_argument("--seed", type=int, default=1)
    graph.add_argument("--values", choices=("random", "exact"), default="random")
    graph.add_argument("--tile-base", type=lambda text: int(text, 0), default=0)
    graph.add_argument("--out", required=True)

    single = commands.add_parser("pass")
    add_bank_options(single)
    single.add_argument("--tile-base", type=lambda text: int(text, 0), default=0)
    single.add_argument("directory")

    rate = commands.add_parser("rate")
    add_bank_options(rate)
    add_queue_options(rate)
    rate.add_argument("--target", type=float, default=0.0)
    rate.add_argument("--cross-check", action="store_true")

    sweep = commands.add_parser("sweep")
    sweep.add_argument("--banks", type=int, nargs="+", default=[5, 6, 7])
    sweep.add_argument("--lane-depths", type=int, nargs="+", default=[8, 10, 12, 14, 16])
    sweep.add_argument("--pair-depths", type=int, nargs="+", default=[1, 2, 3])
    sweep.add_argument("--evict-depth", type=int, default=8)
    sweep.add_argument("--credit-loop", type=int, default=11)
    sweep.add_argument("--seed", type=int, default=1)
    sweep.add_argument("--jobs", type=int, default=8)

    options = parser.parse_args()
    if options.command == "selftest":
        passed = self_test()
    elif options.command == "mul":
        print("%08x" % bf16_mul(int(options.a, 16) & 0xFFFF, int(options.b, 16) & 0xFFFF))
        passed = True
    elif options.command == "add":
        print("%08x" % fp32_add(int(options.a, 16) & 0xFFFFFFFF, int(options.b, 16) & 0xFFFFFFFF))
        passed = True
    elif options.command == "check":
        passed = command_check(options)
    elif options.command == "graph":
        passed = command_graph(options)
    elif options.command == "pass":
        passed = command_pass(options)
    elif options.command == "rate":
        passed = command_rate(options)
    else:
        passed = command_sweep(options)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
