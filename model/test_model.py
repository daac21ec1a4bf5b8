"""Round trip of random TUs through the model and the independent decoder."""

import os
import random
import sys
import traceback
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cabac_model import (
    CONTROL, CTU_END, ROW_END, SYNTAX, System, last_position_code, pack_row_start, pack_syntax,
    pack_words, unpack_words,
)
from cabac_decoder import DecodeError, check_lines
import gen_cases

TRIALS = int(os.environ.get("MODEL_TRIALS", "300"))
EVENTS = Counter()


def random_slice(rng):
    extended = rng.randint(0, 1)
    return gen_cases.slice_flags(
        qp=rng.randint(0, 51), init_type=rng.randint(0, 2), sign_hiding=rng.randint(0, 1),
        alignment=rng.randint(0, 1), persistent_rice=rng.randint(0, 1),
        extended_precision=extended, transform_skip_context=rng.randint(0, 1),
        log2_range=rng.randint(16, 22) if extended else 15)


def random_tu(rng, flags):
    log2_size = rng.randint(2, 5)
    c_idx = rng.randint(0, 2)
    header = gen_cases.random_header(rng, log2_size, c_idx, flags)
    header["scan_idx"] = rng.randint(0, 2)
    style = rng.choice(["sparse", "dense", "small", "escape", "dc_only", "last_only",
                        "first_and_last"])
    return gen_cases.make_tu(rng, log2_size, c_idx, flags, style, header)


def random_syntax(rng):
    entries = []
    for _ in range(rng.randint(1, 20)):
        choice = rng.random()
        if choice < 0.6:
            entries.append(("regular", rng.randint(0, 191), rng.randint(0, 1)))
        elif choice < 0.95:
            count = rng.randint(1, 8)
            entries.append(("bypass", rng.getrandbits(count), count))
        else:
            entries.append(("terminate", 0))
    return [(SYNTAX, pack_syntax(entries))]


def trial(rng):
    """Two wavefront rows on two engines: random syntax and TUs, StatCoeff carried by the save."""
    flags = random_slice(rng)
    producer, consumer = rng.sample(range(4), 2)
    row = rng.randint(1, 4095)
    lines = []

    def emit(engine, records):
        lines.extend((0, engine, kind, data) for kind, data in records)

    for engine, number, from_save in ((producer, row - 1, 0), (consumer, row, 1)):
        records = [(CONTROL, gen_cases.slice_record(flags)),
                   (CONTROL, pack_row_start(number & 0xFFF, from_save, producer, 1 - from_save))]
        for _ in range(3):
            for _ in range(rng.randint(1, 4)):
                if rng.random() < 0.3:
                    records += random_syntax(rng)
                records += random_tu(rng, flags)
            records.append((CONTROL, CTU_END))
        records.append((CONTROL, ROW_END))
        emit(engine, records)

    system = System()
    for directive, engine, kind, data in lines:
        system.push(engine, kind, data)
    system.check_drained("end of trial")
    for engine in system.engines:
        EVENTS.update(engine.events)
    rows = []
    for engine in system.engines:
        words = pack_words(engine.rows)
        if unpack_words(words) != engine.rows:
            raise AssertionError("word packing does not round trip")
        rows.append(engine.rows)
    check_lines(lines, rows)


def check_last_position():
    for position in range(32):
        prefix, suffix, length = last_position_code(position)
        if prefix <= 3:
            value = prefix
        else:
            value = (1 << ((prefix >> 1) - 1)) * (2 + (prefix & 1)) + suffix
        assert value == position and suffix < (1 << length) or length == 0 and suffix == 0


# One row of five regular bins (0, 1, 1, 0, 0) on one context, and the two bytes that the
# standard's initValue gives. The decoder reads the model's own table, so only rows worked
# out from the standard catch a wrong entry.
KNOWN_ROWS = [
    (26, 0, 122, bytes([0x7E, 0xF8])),
    (30, 1, 105, bytes([0xC8, 0xA4])),
    (30, 0, 3, bytes([0xE0, 0xFC])),
]


def check_known_rows():
    for slice_qp, init_type, context, expected in KNOWN_ROWS:
        system = System()
        system.push(0, CONTROL, gen_cases.slice_record(gen_cases.slice_flags(slice_qp, init_type)))
        system.push(0, CONTROL, pack_row_start(0))
        system.push(0, SYNTAX, pack_syntax([("regular", context, bin_value) for bin_value in (0, 1, 1, 0, 0)]))
        system.push(0, CONTROL, CTU_END)
        system.push(0, CONTROL, ROW_END)
        rows = system.engines[0].rows
        if rows != [expected]:
            raise AssertionError(f"context {context} at init type {init_type}: {[row.hex() for row in rows]}, "
                                 f"expected {expected.hex()}")


def check_decoder_catches_corruption(rng):
    """The round trip must fail when one substream bit is flipped."""
    flags = random_slice(rng)
    records = [(CONTROL, gen_cases.slice_record(flags)), (CONTROL, pack_row_start(7))]
    for _ in range(3):
        records += random_tu(rng, flags)
    records += [(CONTROL, ROW_END)]
    lines = [(0, 0, kind, data) for kind, data in records]
    system = System()
    for _, engine, kind, data in lines:
        system.push(engine, kind, data)
    data = bytearray(system.engines[0].rows[0])
    data[len(data) // 2] ^= 0x10
    try:
        check_lines(lines, [[bytes(data)], [], [], []])
    except DecodeError:
        return
    raise AssertionError("a flipped substream bit went unnoticed")


def main():
    rng = random.Random(20250)
    passed = 0
    failed = 0
    checks = [("last position code", check_last_position), ("known rows", check_known_rows)]
    checks += [(f"corruption {k}", lambda: check_decoder_catches_corruption(rng)) for k in range(20)]
    checks += [(f"round trip {k}", lambda: trial(rng)) for k in range(TRIALS)]
    for name, check in checks:
        try:
            check()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
    covered = sorted(key for key in EVENTS if not key.startswith("TU log2"))
    print("exercised: " + ", ".join(f"{key} {EVENTS[key]}" for key in covered))
    print(f"TU kinds exercised: {sum(1 for key in EVENTS if key.startswith('TU log2'))} of 36")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
