import argparse
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eag_model as model  # noqa: E402
from eag_model import CANONICAL_NAN, lane  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
F32 = model.float_to_fp32
B16 = model.float_to_bf16
ONE = [0x3F80] * model.CHANNELS


# WORKED CASES
def test_product_overflow():
    assert model.multiply(0x7F00, 0x4000) == (0x7F800000, True)
    assert model.multiply(0xFF00, 0x4000) == (0xFF800000, True)
    assert lane(0x7F00, 0x4000, F32(1.0)) == (0x7F800000, True, False)
    assert lane(0x7F00, 0x4000, 0xFF800000) == (CANONICAL_NAN, True, True)
    assert lane(0x7F00, 0x4000, CANONICAL_NAN) == (CANONICAL_NAN, True, True)
    assert model.multiply(0x5F40, 0x5FC0) == (0x7F800000, True)
    assert model.multiply(0x7F00, 0x3FFF) == (0x7F7F0000, False)


def test_product_underflow():
    assert model.multiply(0x2000, 0x9F80) == (0x80000000, False)
    assert lane(0x2000, 0x9F80, 0x00000000) == (0x00000000, False, False)
    assert lane(0x2000, 0x9F80, 0x80000000) == (0x80000000, False, False)
    assert lane(0x2000, 0x9F80, F32(-1.5)) == (F32(-1.5), False, False)
    assert lane(0x2000, 0x9F80, 0x00800000) == (0x00800000, False, False)
    assert model.multiply(0x2000, 0x2000) == (0x00800000, False)
    assert model.multiply(0x1FC0, 0x2040) == (0x00900000, False)
    assert model.multiply(0x1FFF, 0x2000) == (0x00000000, False)


def test_rounding():
    assert lane(0x3380, 0x3F80, F32(1.0)).sum == F32(1.0)
    assert lane(0x3380, 0x3F80, 0x3F800001).sum == 0x3F800002
    assert lane(0xB300, 0x3F80, F32(1.0)).sum == F32(1.0)
    assert lane(0xB301, 0x3F80, F32(1.0)).sum == 0x3F7FFFFF
    assert lane(0x3381, 0x3F80, F32(1.0)).sum == 0x3F800001
    assert lane(0x3380, 0x3F80, 0x3FFFFFFF).sum == F32(2.0)
    assert lane(0x3F80, 0x3F80, F32(2.0 ** 24)).sum == F32(2.0 ** 24)
    assert lane(0x3F80, 0x3F80, F32(2.0 ** 24 + 2)).sum == F32(2.0 ** 24 + 4)


def test_signed_zeros():
    assert lane(0xBF80, 0x3F80, F32(1.0)) == (0x00000000, False, False)
    assert lane(0x3F80, 0x3F80, F32(-1.0)) == (0x00000000, False, False)
    assert lane(0x8000, 0x3F80, 0x80000000).sum == 0x80000000
    assert lane(0x8000, 0xBF80, 0x80000000).sum == 0x00000000
    assert lane(0x8000, 0x3F80, 0x00000000).sum == 0x00000000
    assert lane(0x8001, 0x3F80, 0x80000000).sum == 0x80000000
    assert lane(0x0001, 0x3F80, 0x80000000).sum == 0x00000000


def test_sum_range():
    assert lane(0x7300, 0x3F80, 0x7F7FFFFF) == (0x7F800000, True, False)
    assert lane(0x72FF, 0x3F80, 0x7F7FFFFF) == (0x7F7FFFFF, False, False)
    assert lane(0xF300, 0x3F80, 0xFF7FFFFF) == (0xFF800000, True, False)
    assert lane(0xF300, 0x3F80, 0x7F7FFFFF) == (0x7F7FFFFE, False, False)
    assert lane(0x8080, 0x3F80, 0x00C00000) == (0x00000000, False, False)
    assert lane(0x0080, 0x3F80, 0x80C00000) == (0x80000000, False, False)
    assert lane(0x8080, 0x3F80, 0x00FFFFFF) == (0x00000000, False, False)
    assert lane(0x8080, 0x3F80, 0x01000000) == (0x00800000, False, False)


def test_specials():
    assert lane(0x7F80, 0x3F80, 0xFF800000) == (CANONICAL_NAN, False, True)
    assert lane(0x7F80, 0x3F80, F32(1.0)) == (0x7F800000, False, False)
    assert lane(0x7F80, 0x0000, F32(1.0)) == (CANONICAL_NAN, False, True)
    assert lane(0x7F80, 0x0001, F32(1.0)) == (CANONICAL_NAN, False, True)
    assert lane(0x7F80, 0xFF80, 0x00000000) == (0xFF800000, False, False)
    assert lane(0xFFC1, 0x3F80, F32(1.0)) == (CANONICAL_NAN, False, True)
    assert lane(0x3F80, 0x3F80, 0xFFFFFFFF) == (CANONICAL_NAN, False, True)
    assert lane(0x7F81, 0x0000, F32(1.0)) == (CANONICAL_NAN, False, True)
    try:
        model.add(0x00000001, 0x3F800000)
    except ValueError:
        pass
    else:
        raise AssertionError("a subnormal accumulator was accepted")


# BLOCK CASES
def channel_sums(block_beats, node, row):
    for beat in block_beats:
        if (beat.node, beat.row) == (node, row):
            return model.unpack_words(beat.data, 32)
    raise AssertionError(f"node {node} row {row} not drained")


def test_drain_order_and_clear():
    block = model.EagBlock()
    ramp = [B16(float(channel + 1)) for channel in range(model.CHANNELS)]
    drained = block.beat(ramp, ONE, 255, 3, last=True)
    assert len(drained) == model.EGRESS_BEATS
    assert [(beat.node, beat.row) for beat in drained] == [
        (node, row) for node in range(model.NODES) for row in range(model.ROWS)
    ]
    assert [beat.last for beat in drained] == [False] * (model.EGRESS_BEATS - 1) + [True]
    assert drained[-1].data >> 32 * 7 & 0xFFFFFFFF == F32(8.0)
    assert drained[-1].data & 0xFFFFFFFF == F32(1.0)
    assert all(beat.data == 0 for beat in drained[:-1])

    again = block.beat([0x8000] * model.CHANNELS, ONE, 255, 3, last=True)
    assert all(beat.data == 0 for beat in again)


def test_node_across_batches():
    block = model.EagBlock()
    two = [B16(2.0)] * model.CHANNELS
    for node in (1, 5, 5, 9):
        for row in range(model.ROWS):
            block.beat(two, ONE, node, row)
    for node in (0, 5, 200):
        for row in range(model.ROWS):
            block.beat([B16(0.75)] * model.CHANNELS, [B16(-2.0)] * model.CHANNELS, node, row)
    drained = block.beat(ONE, ONE, 7, 0, last=True)
    for row in range(model.ROWS):
        assert channel_sums(drained, 5, row) == [F32(2.5)] * model.CHANNELS
        assert channel_sums(drained, 1, row) == [F32(2.0)] * model.CHANNELS
        assert channel_sums(drained, 200, row) == [F32(-1.5)] * model.CHANNELS
    assert channel_sums(drained, 7, 0) == [F32(1.0)] * model.CHANNELS


def test_rows_out_of_order_and_repeats():
    block = model.EagBlock()
    for row in (3, 1, 0, 2, 1, 1):
        block.beat([B16(float(row + 1))] * model.CHANNELS, ONE, 42, row)
    drained = block.drain()
    assert channel_sums(drained, 42, 0) == [F32(1.0)] * model.CHANNELS
    assert channel_sums(drained, 42, 1) == [F32(6.0)] * model.CHANNELS
    assert channel_sums(drained, 42, 2) == [F32(3.0)] * model.CHANNELS
    assert channel_sums(drained, 42, 3) == [F32(4.0)] * model.CHANNELS


def test_arrival_order():
    block = model.EagBlock()
    big = [B16(2.0 ** 24)] * model.CHANNELS
    for messages in (big, ONE, ONE):
        block.beat(messages, ONE, 10, 0)
    for messages in (ONE, ONE, big):
        block.beat(messages, ONE, 11, 0)
    drained = block.drain()
    assert channel_sums(drained, 10, 0) == [F32(2.0 ** 24)] * model.CHANNELS
    assert channel_sums(drained, 11, 0) == [F32(2.0 ** 24 + 2)] * model.CHANNELS


def test_sticky_flags():
    block = model.EagBlock()
    messages = list(ONE)
    weights = list(ONE)
    messages[3] = 0x7F00
    weights[3] = 0x4000
    block.beat(messages, weights, 3, 0)
    assert block.overflow and not block.invalid
    block.beat(ONE, ONE, 3, 0)
    messages = list(ONE)
    messages[6] = 0x7F80
    weights = list(ONE)
    weights[6] = 0x0000
    block.beat(messages, weights, 4, 2)
    drained = block.beat(ONE, ONE, 4, 2, last=True)
    assert block.overflow and block.invalid
    sums = channel_sums(drained, 3, 0)
    assert sums[3] == 0x7F800000 and sums[0] == F32(2.0)
    assert channel_sums(drained, 4, 2)[6] == CANONICAL_NAN
    block.beat(ONE, ONE, 0, 0, last=True)
    assert block.overflow and block.invalid
    block.clear_flags()
    assert not block.overflow and not block.invalid


def test_tiny_products_on_cleared_rows():
    block = model.EagBlock()
    drained = block.beat([0x2000] * model.CHANNELS, [0x9F80] * model.CHANNELS, 60, 1, last=True)
    assert channel_sums(drained, 60, 1) == [0] * model.CHANNELS
    block.beat([B16(-3.0)] * model.CHANNELS, ONE, 60, 1)
    drained = block.beat([0x2000] * model.CHANNELS, [0x9F80] * model.CHANNELS, 60, 1, last=True)
    assert channel_sums(drained, 60, 1) == [F32(-3.0)] * model.CHANNELS


# CASE FILES
def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].replace("_", "").strip()
        if text:
            words.append(int(text, 16))
    return words


def test_arith_file():
    words = read_hex(CASES_DIR / "arith.hex")
    assert len(words) >= 300
    for word in words:
        message = word >> 84 & 0xFFFF
        weight = word >> 68 & 0xFFFF
        accumulator = word >> 36 & 0xFFFFFFFF
        result = lane(message, weight, accumulator)
        assert word >> 4 & 0xFFFFFFFF == result.sum
        assert word & 0xF == int(result.overflow) << 1 | int(result.invalid)


def test_block_files():
    beats = read_hex(CASES_DIR / "directed_beats.hex")
    egress = read_hex(CASES_DIR / "directed_egress.hex")
    passes = read_hex(CASES_DIR / "directed_passes.hex")
    assert sum(word >> 4 for word in passes) == len(beats)
    assert len(egress) == model.EGRESS_BEATS * len(passes)

    block = model.EagBlock()
    expected = iter(egress)
    for word in beats:
        node = word >> 264 & 0xFF
        row = word >> 260 & 0xF
        last = word >> 256 & 0xF
        messages = model.unpack_words(word >> 128 & (1 << 128) - 1, 16)
        weights = model.unpack_words(word & (1 << 128) - 1, 16)
        for beat in block.beat(messages, weights, node, row, bool(last)):
            line = next(expected)
            assert line >> 264 == beat.node and line >> 260 & 0xF == beat.row
            assert line >> 256 & 0xF == int(beat.last) and line & (1 << 256) - 1 == beat.data
    assert next(expected, None) is None


# CROSS-CHECKS
def bf16_fraction(bits):
    exponent = bits >> 7 & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction(128 + (bits & 0x7F), 128) * Fraction(2) ** (exponent - 127)
    return -value if bits & 0x8000 else value


def reference_product(message, weight):
    """Specified product from exact rationals, as (kind, value or sign, overflow)."""
    kinds = []
    for bits in (message, weight):
        exponent = bits >> 7 & 0xFF
        kinds.append("nan" if exponent == 0xFF and bits & 0x7F else "infinity" if exponent == 0xFF else
                     "zero" if exponent == 0 else "finite")
    sign = (message ^ weight) >> 15 & 1
    if "nan" in kinds or set(kinds) == {"infinity", "zero"}:
        return "nan", None, False
    if "infinity" in kinds:
        return "infinity", sign, False
    value = bf16_fraction(message) * bf16_fraction(weight)
    if abs(value) >= Fraction(2) ** 128:
        return "infinity", sign, True
    if abs(value) < Fraction(2) ** -126:
        return "zero", sign, False
    return "finite", value, False


def fp32_fraction(bits):
    exponent = bits >> 23 & 0xFF
    value = Fraction(0x800000 + (bits & 0x7FFFFF), 0x800000) * Fraction(2) ** (exponent - 127)
    return -value if bits >> 31 else value


def compare_product(message, weight):
    kind, value, overflow = reference_product(message, weight)
    bits, flag = model.multiply(message, weight)
    assert flag == overflow, (hex(message), hex(weight))
    if kind == "nan":
        assert bits == CANONICAL_NAN, (hex(message), hex(weight))
    elif kind == "infinity":
        assert bits == value << 31 | 0x7F800000, (hex(message), hex(weight))
    elif kind == "zero":
        assert bits == value << 31, (hex(message), hex(weight))
    else:
        assert 0 < bits >> 23 & 0xFF < 0xFF and fp32_fraction(bits) == value, (hex(message), hex(weight))


def cross_check_product_fractions(generator, pairs):
    """Products against exact rationals: every significand pair at the range edges, random pairs."""
    checked = 0
    fractions = np.arange(128)
    for total in (-130, -128, -127, -126, -125, 125, 126, 127, 128, 129):
        message_exponent = 127 + total // 2
        weight_exponent = total + 127 - (message_exponent - 127)
        for message_fraction in fractions:
            for weight_fraction in fractions:
                sign = int(generator.integers(4))
                message = (sign & 1) << 15 | message_exponent << 7 | int(message_fraction)
                weight = (sign >> 1) << 15 | weight_exponent << 7 | int(weight_fraction)
                compare_product(message, weight)
                checked += 1

    # Every exponent pair, random significands and signs
    for message_exponent in range(256):
        for weight_exponent in range(256):
            message = int(generator.integers(2)) << 15 | message_exponent << 7 | int(generator.integers(128))
            weight = int(generator.integers(2)) << 15 | weight_exponent << 7 | int(generator.integers(128))
            compare_product(message, weight)
            checked += 1

    for message, weight in generator.integers(0, 1 << 16, size=(pairs, 2)).tolist():
        compare_product(message, weight)
        checked += 1
    return checked


def reference_lanes(messages, weights, accumulators):
    """Specified lane from numpy, with float64 products (exact) and float32 sums (nearest even)."""
    def bf16_float64(bits):
        bits = bits.astype(np.uint32)
        flushed = np.where(bits & 0x7F80 == 0, bits & 0x8000, bits)
        return (flushed << 16).view(np.float32).astype(np.float64)

    with np.errstate(all="ignore"):
        product = bf16_float64(messages) * bf16_float64(weights)
        finite = np.isfinite(product)
        product_overflow = finite & (np.abs(product) >= 2.0 ** 128)
        product = np.where(product_overflow, np.copysign(np.inf, product), product)
        product = np.where(finite & (np.abs(product) < 2.0 ** -126), np.copysign(0.0, product), product)
        product = product.astype(np.float32)

        accumulator = accumulators.astype(np.uint32).view(np.float32)
        total = accumulator + product
        tiny = (total != 0) & (np.abs(total) < np.float32(2.0 ** -126))
        total = np.where(tiny, np.copysign(np.float32(0.0), total), total)
        sum_overflow = np.isinf(total) & np.isfinite(accumulator) & np.isfinite(product)
        invalid = np.isnan(total)
        bits = np.where(invalid, np.uint32(CANONICAL_NAN), total.view(np.uint32))
    return bits, product_overflow | sum_overflow, invalid, tiny


def random_fp32(generator, count, exponents):
    signs = generator.integers(0, 2, count, dtype=np.uint32) << 31
    fractions = generator.integers(0, 1 << 23, count, dtype=np.uint32)
    short = generator.random(count) < 0.3
    keep = generator.integers(0, 24, count, dtype=np.uint32)
    fractions = np.where(short, fractions & ~((np.uint32(1) << (23 - keep)) - 1) & 0x7FFFFF, fractions)
    return signs | exponents.astype(np.uint32) << 23 | fractions


def with_specials(generator, words, zero_share, infinity_share, nan_share):
    draw = generator.random(words.size)
    signs = words & 0x80000000
    words = np.where(draw < zero_share, signs, words)
    words = np.where((draw >= zero_share) & (draw < zero_share + infinity_share), signs | 0x7F800000, words)
    nan = (draw >= zero_share + infinity_share) & (draw < zero_share + infinity_share + nan_share)
    return np.where(nan, signs | 0x7F800000 | generator.integers(1, 1 << 23, words.size, dtype=np.uint32), words)


def cross_check_add(generator, count):
    """FP32 add against numpy float32 addition with the flush rules applied."""
    base = generator.integers(1, 255, count)
    edge = generator.random(count)
    base = np.where(edge < 0.1, generator.integers(1, 9, count), base)
    base = np.where(edge > 0.9, generator.integers(247, 255, count), base)
    offset = np.where(generator.random(count) < 0.5, generator.integers(-3, 4, count),
                      generator.integers(-28, 29, count))
    offset = np.where(generator.random(count) < 0.1, generator.integers(-253, 254, count), offset)
    accumulators = with_specials(generator, random_fp32(generator, count, base), 0.02, 0.005, 0.005)
    products = random_fp32(generator, count, np.clip(base + offset, 1, 254))
    product_shaped = generator.random(count) < 0.5
    products = np.where(product_shaped, products & ~np.uint32(0xFF), products)
    products = with_specials(generator, products, 0.02, 0.005, 0.005)

    with np.errstate(all="ignore"):
        left = accumulators.view(np.float32)
        right = products.view(np.float32)
        total = left + right
        tiny = (total != 0) & (np.abs(total) < np.float32(2.0 ** -126))
        total = np.where(tiny, np.copysign(np.float32(0.0), total), total)
        overflow = np.isinf(total) & np.isfinite(left) & np.isfinite(right)
        expected = np.where(np.isnan(total), np.uint32(CANONICAL_NAN), total.view(np.uint32))

        # Ties, from the exact sum in float64 (exact where a tie is possible)
        exact = left.astype(np.float64) + right.astype(np.float64)
        rounded = exact.astype(np.float32)
        neighbour = np.nextafter(rounded, np.where(exact > rounded, np.float32(np.inf), np.float32(-np.inf)))
        ties = (np.isfinite(exact) & (exact != rounded)
                & (exact - rounded.astype(np.float64) == neighbour.astype(np.float64) - exact)
                & np.isfinite(neighbour))

    for index, (accumulator, product) in enumerate(zip(accumulators.tolist(), products.tolist())):
        bits, flag = model.add(accumulator, product)
        if bits != int(expected[index]) or flag != bool(overflow[index]):
            raise AssertionError(f"add {accumulator:08x} + {product:08x}: model {bits:08x} {flag}, "
                                 f"numpy {int(expected[index]):08x} {bool(overflow[index])}")
    cancelled = (total == 0) & (left != 0) & (right != 0)
    return {
        "pairs": count,
        "ties": int(ties.sum()),
        "exact cancellations": int(cancelled.sum()),
        "flushed sums": int(tiny.sum()),
        "overflowed sums": int(overflow.sum()),
        "NaN sums": int(np.isnan(total).sum()),
    }


def cross_check_lanes(generator, count):
    """Whole lane against numpy, random BF16 operands including every special encoding."""
    messages = generator.integers(0, 1 << 16, count)
    weights = generator.integers(0, 1 << 16, count)
    near = np.clip(((messages >> 7 & 0xFF) + (weights >> 7 & 0xFF) - 127) + generator.integers(-26, 27, count), 1, 254)
    anywhere = generator.integers(1, 255, count)
    exponents = np.where(generator.random(count) < 0.7, near, anywhere)
    accumulators = with_specials(generator, random_fp32(generator, count, exponents), 0.05, 0.01, 0.01)
    bits, overflow, invalid, tiny = reference_lanes(messages, weights, accumulators)

    for index, operands in enumerate(zip(messages.tolist(), weights.tolist(), accumulators.tolist())):
        result = lane(*operands)
        if (result.sum, result.overflow, result.invalid) != (int(bits[index]), bool(overflow[index]),
                                                             bool(invalid[index])):
            raise AssertionError(f"lane {operands}: model {result}, numpy {int(bits[index]):08x} "
                                 f"{bool(overflow[index])} {bool(invalid[index])}")
    return {"triples": count, "overflow flags": int(overflow.sum()), "NaN sums": int(invalid.sum()),
            "flushed sums": int(tiny.sum())}


def cross_check_all_messages(weights):
    """Every BF16 message against a few weights, products compared with numpy float64."""
    messages = np.arange(1 << 16)
    checked = 0
    for weight in weights:
        bits, overflow, invalid, _ = reference_lanes(messages, np.full(messages.size, weight), np.zeros(messages.size))
        for message in range(1 << 16):
            result = lane(message, weight, 0)
            assert (result.sum, result.overflow, result.invalid) == (
                int(bits[message]), bool(overflow[message]), bool(invalid[message])), (hex(message), hex(weight))
            checked += 1
    return checked


# RUN
def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--pairs", type=int, default=1_000_000, help="random pairs for each cross-check")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"test_model: {len(tests)} directed tests passed")

    generator = np.random.default_rng(arguments.seed)
    checked = cross_check_product_fractions(generator, arguments.pairs // 5)
    print(f"test_model: {checked} products match exact rationals")
    weights = [0x3F80, 0xBF80, 0x4000, 0x0080, 0x7F7F, 0x0001, 0x0000, 0x8000, 0x7F80, 0xFFC0, 0x3F81, 0x1F80,
               0x5F00, 0x2080, 0xDF7F, 0x60FF]
    checked = cross_check_all_messages(weights)
    print(f"test_model: {checked} lanes (every message x {len(weights)} weights) match numpy float64 products")
    counts = cross_check_add(generator, arguments.pairs)
    print("test_model: adds match numpy float32, " + ", ".join(f"{value} {name}" for name, value in counts.items()))
    counts = cross_check_lanes(generator, arguments.pairs)
    print("test_model: lanes match numpy, " + ", ".join(f"{value} {name}" for name, value in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
