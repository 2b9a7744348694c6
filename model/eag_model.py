import struct
from typing import NamedTuple

# FORMATS
CANONICAL_NAN = 0x7FC00000
INFINITY_32 = 0x7F800000
SIGN_32 = 0x80000000
SIGNIFICAND_BITS = 24
EXPONENT_MIN = -126
EXPONENT_MAX = 127

# BLOCK SIZE
NODES = 256
ROWS = 4
CHANNELS = 8
EGRESS_BEATS = NODES * ROWS


class Operand(NamedTuple):
    kind: str  # zero, finite, infinity or nan
    sign: int
    significand: int  # finite value is significand * 2**exponent
    exponent: int


class LaneResult(NamedTuple):
    sum: int
    overflow: bool
    invalid: bool


class EgressBeat(NamedTuple):
    node: int
    row: int
    data: int
    last: bool


# DECODE
def decode_bf16(bits):
    if not 0 <= bits <= 0xFFFF:
        raise ValueError(f"BF16 operand out of range: {bits:#x}")
    sign = bits >> 15
    exponent = bits >> 7 & 0xFF
    fraction = bits & 0x7F

    # Subnormal BF16 inputs are zero with their sign kept.
    if exponent == 0:
        return Operand("zero", sign, 0, 0)
    if exponent == 0xFF:
        return Operand("nan" if fraction else "infinity", sign, 0, 0)
    return Operand("finite", sign, 0x80 | fraction, exponent - 127 - 7)


def decode_fp32(bits):
    if not 0 <= bits <= 0xFFFFFFFF:
        raise ValueError(f"FP32 operand out of range: {bits:#x}")
    sign = bits >> 31
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF

    # An accumulator or product is never subnormal, so one here is a caller error.
    if exponent == 0:
        if fraction:
            raise ValueError(f"subnormal FP32 operand: {bits:#010x}")
        return Operand("zero", sign, 0, 0)
    if exponent == 0xFF:
        return Operand("nan" if fraction else "infinity", sign, 0, 0)
    return Operand("finite", sign, 0x800000 | fraction, exponent - 127 - 23)


# ROUND AND RANGE
def round_to_fp32(sign, magnitude, exponent):
    """Round magnitude * 2**exponent (magnitude > 0) to FP32, flushing and saturating.

    Returns the FP32 bits and whether the result overflowed to infinity.
    """
    shift = magnitude.bit_length() - SIGNIFICAND_BITS
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> SIGNIFICAND_BITS:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift

    # Range checks on the rounded exponent
    unbiased = exponent + shift + SIGNIFICAND_BITS - 1
    if unbiased < EXPONENT_MIN:
        return sign << 31, False
    if unbiased > EXPONENT_MAX:
        return sign << 31 | INFINITY_32, True
    return sign << 31 | (unbiased + 127) << 23 | kept & 0x7FFFFF, False


# MULTIPLY
def multiply(message, weight):
    """BF16 message times BF16 weight as an FP32 value.

    Returns the FP32 bits and the product overflow flag.
    """
    left = decode_bf16(message)
    right = decode_bf16(weight)
    kinds = (left.kind, right.kind)
    sign = left.sign ^ right.sign

    if "nan" in kinds:
        return CANONICAL_NAN, False
    if "infinity" in kinds:
        if "zero" in kinds:
            return CANONICAL_NAN, False
        return sign << 31 | INFINITY_32, False
    if "zero" in kinds:
        return sign << 31, False

    # The 16-bit significand product is exact in 24 bits, so only the range checks act.
    return round_to_fp32(sign, left.significand * right.significand, left.exponent + right.exponent)


# ADD
def add(accumulator, product):
    """FP32 accumulator plus FP32 product, rounded once.

    Returns the FP32 bits and the sum overflow flag (set only for finite operands).
    """
    left = decode_fp32(accumulator)
    right = decode_fp32(product)
    kinds = (left.kind, right.kind)

    if "nan" in kinds:
        return CANONICAL_NAN, False
    if kinds == ("infinity", "infinity"):
        if left.sign != right.sign:
            return CANONICAL_NAN, False
        return left.sign << 31 | INFINITY_32, False
    if left.kind == "infinity":
        return left.sign << 31 | INFINITY_32, False
    if right.kind == "infinity":
        return right.sign << 31 | INFINITY_32, False

    # Signed zeros
    if kinds == ("zero", "zero"):
        return (left.sign & right.sign) << 31, False

    # Exact sum on the smaller exponent
    base = min(operand.exponent for operand in (left, right) if operand.kind == "finite")
    total = 0
    for operand in (left, right):
        if operand.kind == "finite":
            term = operand.significand << (operand.exponent - base)
            total += -term if operand.sign else term
    if total == 0:
        return 0, False
    return round_to_fp32(int(total < 0), abs(total), base)


# LANE
def lane(message, weight, accumulator):
    product, product_overflow = multiply(message, weight)
    total, sum_overflow = add(accumulator, product)
    return LaneResult(total, product_overflow or sum_overflow, total == CANONICAL_NAN)


# PACKING
def pack_words(values, width):
    word = 0
    for channel, value in enumerate(values):
        if not 0 <= value < 1 << width:
            raise ValueError(f"channel {channel} value {value:#x} wider than {width} bits")
        word |= value << (width * channel)
    return word


def unpack_words(word, width, count=CHANNELS):
    mask = (1 << width) - 1
    return [word >> (width * channel) & mask for channel in range(count)]


# CONVERSIONS
def fp32_to_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


def float_to_fp32(value):
    """FP32 bits of a float that FP32 holds exactly."""
    bits = struct.unpack(">I", struct.pack(">f", value))[0]
    if value == value and fp32_to_float(bits) != value:
        raise ValueError(f"{value!r} is not exact in FP32")
    return bits


def bf16_to_float(bits):
    return fp32_to_float(bits << 16)


def float_to_bf16(value):
    """BF16 bits of a float that BF16 holds exactly."""
    bits = float_to_fp32(value)
    if bits & 0xFFFF:
        raise ValueError(f"{value!r} is not exact in BF16")
    return bits >> 16


# BLOCK
class EagBlock:
    """Accumulators of one block, updated in arrival order and drained on a last beat."""

    def __init__(self):
        self.accumulators = [[[0] * CHANNELS for _ in range(ROWS)] for _ in range(NODES)]
        self.overflow = False
        self.invalid = False

    def clear_flags(self):
        self.overflow = False
        self.invalid = False

    def beat(self, messages, weights, node, row, last=False):
        """Accumulate one beat; a last beat is accumulated and then drains the block.

        Returns the egress beats of the drain, or an empty list.
        """
        if len(messages) != CHANNELS or len(weights) != CHANNELS:
            raise ValueError("a beat carries exactly 8 messages and 8 weights")
        if not 0 <= node < NODES or not 0 <= row < ROWS:
            raise ValueError(f"node {node} row {row} out of range")

        accumulators = self.accumulators[node][row]
        for channel in range(CHANNELS):
            result = lane(messages[channel], weights[channel], accumulators[channel])
            accumulators[channel] = result.sum
            self.overflow |= result.overflow
            self.invalid |= result.invalid

        if last:
            return self.drain()
        return []

    def drain(self):
        beats = []
        for node in range(NODES):
            for row in range(ROWS):
                data = pack_words(self.accumulators[node][row], 32)
                last = node == NODES - 1 and row == ROWS - 1
                beats.append(EgressBeat(node, row, data, last))
                self.accumulators[node][row] = [0] * CHANNELS
        return beats
