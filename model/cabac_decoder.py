"""Independent CABAC decoder that checks the model's substreams against the records."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cabac_tables import RANGE_LPS, TRANS_LPS, slice_contexts

SIG_BASE = 46
GREATER1_BASE = 90
GREATER2_BASE = 114
SUB_BLOCK_BASE = 42
LAST_BASES = (6, 24)
POSITION_MAP_4X4 = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8)

# Step numbers of the testbench table: engines reset, engines active after the step
STEP_DISABLE_HIGH = 1
STEP_ENABLE_ALL = 2
STEP_POWER_DOWN = 3
STEP_BIST_SWITCHED_OFF = 4
STEP_CLOCK_RESET = 5
STEP_POWER_UP = 6
STEP_REGISTER_RESET = 7
STEP_SWITCHED_RESET = 8
STEP_IDLE_PAIR = 9


class DecodeError(Exception):
    pass


def bits_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def positions(size, scan_idx):
    cells = [(x, y) for y in range(size) for x in range(size)]
    if scan_idx == 0:
        return sorted(cells, key=lambda c: (c[0] + c[1], c[0]))
    if scan_idx == 1:
        return sorted(cells, key=lambda c: (c[1], c[0]))
    return sorted(cells, key=lambda c: (c[0], c[1]))


class ArithmeticDecoder:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.range = 510
        self.offset = self.read(9)

    def read_bit(self):
        index = self.position >> 3
        if index > len(self.data) + 4:
            raise DecodeError("decoder ran past the end of the row")
        bit = (self.data[index] >> (7 - (self.position & 7))) & 1 if index < len(self.data) else 0
        self.position += 1
        return bit

    def read(self, count):
        value = 0
        for _ in range(count):
            value = value << 1 | self.read_bit()
        return value

    def decision(self, contexts, index):
        state = contexts[index]
        valmps = state >> 6
        pstate = state & 63
        lps = RANGE_LPS[pstate][(self.range >> 6) & 3]
        self.range -= lps
        if self.offset >= self.range:
            bin_value = 1 - valmps
            self.offset -= self.range
            self.range = lps
            if pstate == 0:
                valmps = 1 - valmps
            pstate = TRANS_LPS[pstate]
        else:
            bin_value = valmps
            if pstate < 62:
                pstate += 1
        contexts[index] = valmps << 6 | pstate
        while self.range < 256:
            self.range <<= 1
            self.offset = self.offset << 1 | self.read_bit()
        return bin_value

    def bypass(self):
        self.offset = self.offset << 1 | self.read_bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def bypass_value(self, count):
        value = 0
        for _ in range(count):
            value = value << 1 | self.bypass()
        return value

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = self.offset << 1 | self.read_bit()
        return 0


class EngineDecoder:
    def __init__(self, index, rows):
        self.index = index
        self.rows = list(rows)
        self.rows_used = 0
        self.clear()
        self.groups_checked = 0

    def clear(self):
        self.flags = None
        self.store = None
        self.contexts = None
        self.stat = None
        self.arithmetic = None
        self.row = None
        self.ctus = 0
        self.save = None
        self.header = None
        self.groups = []
        self.pending = []

    def fail(self, text):
        raise DecodeError(f"engine {self.index} row {self.row and self.row['number']}: {text}")

    def expect(self, got, want, what):
        if got != want:
            self.fail(f"{what}: decoded {got}, record says {want}")

    # Residual syntax

    def read_remaining(self, rice):
        limited = self.flags["extended"]
        width = self.flags["range"]
        longest = 32 - width
        prefix = 0
        while True:
            bit = self.arithmetic.bypass()
            if not bit:
                break
            prefix += 1
            if limited and prefix == longest:
                break
            if prefix > 40:
                raise DecodeError("coeff_abs_level_remaining prefix longer than any legal code")
        if prefix < 3:
            return (prefix << rice) + self.arithmetic.bypass_value(rice)
        if not limited:
            extra = prefix - 3
            return self.arithmetic.bypass_value(extra + rice) + (((1 << extra) + 2) << rice)
        extra = prefix - 3
        if prefix == longest:
            length = width - rice
        else:
            length = extra
        return self.arithmetic.bypass_value(length + rice) + (((1 << extra) + 2) << rice)

    def sig_index(self, header, x, y, pattern):
        luma = header["c_idx"] == 0
        size_log2 = header["log2"]
        if self.flags["ts_context"] and (header["ts"] or header["bypass"]):
            return SIG_BASE + (42 if luma else 43)
        if size_log2 == 2:
            count = POSITION_MAP_4X4[4 * y + x]
        elif x + y == 0:
            count = 0
        else:
            x_in = x & 3
            y_in = y & 3
            if pattern == 0:
                count = (2 if x_in + y_in == 0 else 1) if x_in + y_in <= 2 else 0
            elif pattern == 1:
                count = (2 if y_in == 0 else 1) if y_in <= 1 else 0
            elif pattern == 2:
                count = (2 if x_in == 0 else 1) if x_in <= 1 else 0
            else:
                count = 2
            if size_log2 == 3:
                offset = 9 if (header["scan"] == 0 or not luma) else 15
            else:
                offset = 21 if luma else 12
            count += offset + (3 if luma and (x >> 2) + (y >> 2) > 0 else 0)
        return SIG_BASE + count + (0 if luma else 27)

    def decode_last(self, base, size_log2, luma):
        offset = 3 * (size_log2 - 2) + ((size_log2 - 1) >> 2) if luma else 15
        shift = (size_log2 + 1) >> 2 if luma else size_log2 - 2
        prefix = 0
        while prefix < 2 * size_log2 - 1:
            if not self.arithmetic.decision(self.contexts, base + offset + (prefix >> shift)):
                break
            prefix += 1
        return prefix

    def last_value(self, prefix):
        if prefix <= 3:
            return prefix
        length = (prefix >> 1) - 1
        return (1 << length) * (2 + (prefix & 1)) + self.arithmetic.bypass_value(length)

    def decode_tu(self, header, expected):
        arithmetic = self.arithmetic
        contexts = self.contexts
        luma = header["c_idx"] == 0
        chroma_step = 0 if luma else 1
        if header["code_ts"]:
            self.expect(arithmetic.decision(contexts, 0 + chroma_step), header["ts"], "transform_skip_flag")
        if header["code_rdpcm"]:
            self.expect(arithmetic.decision(contexts, 2 + chroma_step), header["rdpcm"], "explicit_rdpcm_flag")
            if header["rdpcm"]:
                self.expect(arithmetic.decision(contexts, 4 + chroma_step), header["rdpcm_dir"],
                            "explicit_rdpcm_dir_flag")

        size_log2 = header["log2"]
        x_prefix = self.decode_last(LAST_BASES[0], size_log2, luma)
        y_prefix = self.decode_last(LAST_BASES[1], size_log2, luma)
        last_x = self.last_value(x_prefix)
        last_y = self.last_value(y_prefix)
        if header["scan"] == 2:
            last_x, last_y = last_y, last_x

        blocks = 1 << (size_log2 - 2)
        block_order = positions(blocks, header["scan"])
        inner_order = positions(4, header["scan"])
        found = None
        for i in range(blocks * blocks - 1, -1, -1):
            for n in range(15, -1, -1):
                xb, yb = block_order[i]
                xi, yi = inner_order[n]
                if (4 * xb + xi, 4 * yb + yi) == (last_x, last_y):
                    found = (i, n)
                    break
            if found:
                break
        if not found:
            self.fail("last position outside the TU")
        last_block, last_scan = found

        groups = [[0] * 16 for _ in range(blocks * blocks)]
        flags_by_block = [[0] * blocks for _ in range(blocks)]
        c1 = 1
        hide_possible = (self.flags["hiding"] and not header["bypass"] and not header["implicit"]
                         and not header["rdpcm"])
        persistent = self.flags["persistent"]
        statistic_index = (2 if luma else 0) + (1 if header["ts"] or header["bypass"] else 0)

        for i in range(last_block, -1, -1):
            xb, yb = block_order[i]
            right = flags_by_block[xb + 1][yb] if xb + 1 < blocks else 0
            below = flags_by_block[xb][yb + 1] if yb + 1 < blocks else 0
            significant = [0] * 16
            if i == last_block:
                significant[last_scan] = 1
                first_n = last_scan - 1
                coded = 1
                dc_inferred = False
            elif i == 0:
                first_n = 15
                coded = 1
                dc_inferred = False
            else:
                coded = arithmetic.decision(contexts, SUB_BLOCK_BASE + min(right + below, 1)
                                            + (0 if luma else 2))
                first_n = 15
                dc_inferred = True
            flags_by_block[xb][yb] = coded
            if not coded:
                continue
            pattern = right | below << 1
            for n in range(first_n, -1, -1):
                if n == 0 and dc_inferred:
                    significant[0] = 1
                    break
                xi, yi = inner_order[n]
                significant[n] = arithmetic.decision(
                    contexts, self.sig_index(header, 4 * xb + xi, 4 * yb + yi, pattern))
                if significant[n]:
                    dc_inferred = False

            nonzero = [n for n in range(15, -1, -1) if significant[n]]
            if not nonzero:
                continue
            levels = [1] * len(nonzero)
            context_set = 2 if (i > 0 and luma) else 0
            if c1 == 0:
                context_set += 1
            c1 = 1
            greater1_base = GREATER1_BASE + (0 if luma else 16) + 4 * context_set
            first_two = -1
            escape = False
            for index in range(min(8, len(nonzero))):
                flag = arithmetic.decision(contexts, greater1_base + c1)
                if flag:
                    c1 = 0
                    if first_two == -1:
                        first_two = index
                    else:
                        escape = True
                elif 0 < c1 < 3:
                    c1 += 1
                levels[index] = 1 + flag
            if c1 == 0:
                flag = arithmetic.decision(contexts, GREATER2_BASE + (0 if luma else 4) + context_set)
                levels[first_two] += flag
                if flag:
                    escape = True
            if len(nonzero) > 8:
                escape = True

            hidden = hide_possible and nonzero[0] - nonzero[-1] > 3
            if escape and self.flags["align"]:
                arithmetic.range = 256
            sign_count = len(nonzero) - (1 if hidden else 0)
            signs = arithmetic.bypass_value(sign_count) << (1 if hidden else 0)

            rice = (self.stat[statistic_index] >> 2) if persistent else 0
            update = persistent
            if c1 == 0 or len(nonzero) > 8:
                first_level_two = 1
                for index in range(len(nonzero)):
                    base = (2 + first_level_two) if index < 8 else 1
                    if levels[index] == base:
                        remaining = self.read_remaining(rice)
                        levels[index] = remaining + base
                        if levels[index] > (3 << rice):
                            rice = rice + 1 if persistent else min(rice + 1, 4)
                        if update:
                            start = self.stat[statistic_index] >> 2
                            if remaining >= (3 << start):
                                self.stat[statistic_index] += 1
                            elif 2 * remaining < (1 << start) and self.stat[statistic_index] > 0:
                                self.stat[statistic_index] -= 1
                            update = False
                    if levels[index] >= 2:
                        first_level_two = 0

            total = sum(levels)
            group = groups[i]
            for index, n in enumerate(nonzero):
                negative = (signs >> (len(nonzero) - 1 - index)) & 1
                if hidden and index == len(nonzero) - 1:
                    negative = total & 1
                group[n] = -levels[index] if negative else levels[index]

        for i in range(blocks * blocks):
            if groups[i] != expected[i]:
                self.fail(f"TU {header}: group {i} decoded {groups[i]}, record {expected[i]}")
        self.groups_checked += len(groups)

    # Records

    def handle(self, kind, data, decoders):
        if kind == 0:
            value = [bits_of(data, 20 * n, 20) for n in range(16)]
            self.groups.append([v - (1 << 20) if v >> 19 else v for v in value])
            if len(self.groups) == (1 << (self.header["log2"] - 2)) ** 2:
                self.decode_tu(self.header, self.groups)
                self.header = None
                self.groups = []
            return True
        if kind == 1:
            self.header = {
                "log2": bits_of(data, 0, 3), "c_idx": bits_of(data, 3, 2), "scan": bits_of(data, 5, 2),
                "ts": bits_of(data, 7, 1), "bypass": bits_of(data, 8, 1),
                "code_ts": bits_of(data, 9, 1), "code_rdpcm": bits_of(data, 10, 1),
                "rdpcm": bits_of(data, 11, 1), "rdpcm_dir": bits_of(data, 12, 1),
                "implicit": bits_of(data, 13, 1),
            }
            return True
        if kind == 2:
            for e in range(20):
                entry = bits_of(data, 16 * e, 16)
                entry_type = entry >> 14
                if entry_type == 0:
                    break
                if entry_type == 1:
                    self.expect(self.arithmetic.decision(self.contexts, entry & 0xFF),
                                (entry >> 8) & 1, f"syntax bin of context {entry & 0xFF}")
                elif entry_type == 2:
                    count = bits_of(entry, 8, 3) + 1
                    self.expect(self.arithmetic.bypass_value(count), entry & ((1 << count) - 1),
                                "syntax bypass bins")
                else:
                    self.expect(self.arithmetic.terminate(), 0, "syntax terminate bin")
            return True
        operation = data & 15
        if operation == 1:
            self.flags = {
                "hiding": bits_of(data, 12, 1), "align": bits_of(data, 13, 1),
                "persistent": bits_of(data, 14, 1), "extended": bits_of(data, 15, 1),
                "ts_context": bits_of(data, 16, 1), "range": bits_of(data, 17, 5),
            }
            self.store = slice_contexts(bits_of(data, 10, 2), bits_of(data, 4, 6))
            return True
        if operation == 2:
            number = bits_of(data, 4, 12)
            if bits_of(data, 16, 1):
                holder = decoders[bits_of(data, 17, 2)]
                wanted = (number - 1) & 0xFFF
                if holder.save is None or holder.save[0] != wanted or not holder.save[3]:
                    return False
                self.contexts = list(holder.save[1])
                self.stat = list(holder.save[2])
                holder.save = (holder.save[0], holder.save[1], holder.save[2], False)
            else:
                self.contexts = list(self.store)
                self.stat = [0, 0, 0, 0]
            if self.rows_used >= len(self.rows):
                raise DecodeError(f"engine {self.index}: substream has fewer rows than the records")
            self.row = {"number": number, "save_read": bits_of(data, 19, 1),
                        "bytes": self.rows[self.rows_used]}
            self.rows_used += 1
            self.arithmetic = ArithmeticDecoder(self.row["bytes"])
            self.ctus = 0
            return True
        if operation == 3:
            if self.ctus == 1 and self.row["save_read"]:
                if self.save is not None and self.save[3]:
                    return False
                self.save = (self.row["number"], list(self.contexts), list(self.stat), True)
            self.ctus += 1
            return True
        if operation == 4:
            self.expect(self.arithmetic.terminate(), 1, "row end terminate bin")
            data_bytes = self.row["bytes"]
            used = self.arithmetic.position
            total = 8 * len(data_bytes)
            if used > total or total - used >= 8:
                self.fail(f"row end at bit {used} of {total}")
            tail = int.from_bytes(data_bytes, "big") & ((1 << (total - used + 1)) - 1)
            if tail != 1 << (total - used):
                self.fail("stop bit or zero padding wrong at row end")
            self.arithmetic = None
            self.row = None
            return True
        raise DecodeError(f"unknown control {operation}")


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            words.append((value >> 67, (value >> 64) & 7, value & ((1 << 64) - 1)))
    return words


def rows_from_words(words):
    rows = []
    current = b""
    for last, count, value in words:
        data = value.to_bytes(8, "big")
        if last:
            if any(data[count + 1:]):
                raise DecodeError("unused bytes of a last word are not zero")
            rows.append(current + data[:count + 1])
            current = b""
        else:
            current += data
    if current:
        raise DecodeError("substream ends inside a row")
    return rows


def run_all(decoders):
    moved = True
    while moved:
        moved = False
        for decoder in decoders:
            while decoder.pending:
                kind, data = decoder.pending[0]
                if not decoder.handle(kind, data, decoders):
                    break
                decoder.pending.pop(0)
                moved = True
    for decoder in decoders:
        if decoder.pending or decoder.row is not None:
            raise DecodeError(f"engine {decoder.index} stuck at a drain point")


def check_lines(lines, rows_by_engine):
    """Decodes every engine and compares with the records; returns groups checked per engine."""
    decoders = [EngineDecoder(k, rows_by_engine[k]) for k in range(4)]
    active = {0, 1, 2, 3}
    isolated = False
    for directive, engine, kind, data in lines:
        if directive == 0:
            if engine in active:
                decoders[engine].pending.append((kind, data))
            continue
        run_all(decoders)
        if directive == STEP_DISABLE_HIGH:
            active = {0, 1}
        elif directive == STEP_ENABLE_ALL:
            active = {0, 1, 2, 3}
        elif directive == STEP_POWER_DOWN:
            isolated = True
            active = {0, 1}
            decoders[2].clear()
            decoders[3].clear()
        elif directive == STEP_BIST_SWITCHED_OFF:
            for decoder in decoders:
                decoder.store = None
                decoder.save = None
        elif directive == STEP_CLOCK_RESET:
            for decoder in decoders:
                decoder.clear()
            active = {0, 1} if isolated else {0, 1, 2, 3}
        elif directive == STEP_POWER_UP:
            isolated = False
            active = {0, 1, 2, 3}
            decoders[2].clear()
            decoders[3].clear()
        elif directive == STEP_SWITCHED_RESET:
            decoders[2].clear()
            decoders[3].clear()
        elif directive not in (STEP_REGISTER_RESET, STEP_IDLE_PAIR):
            raise DecodeError(f"unknown step {directive}")
    run_all(decoders)
    for decoder in decoders:
        if decoder.rows_used != len(decoder.rows):
            raise DecodeError(f"engine {decoder.index}: {len(decoder.rows) - decoder.rows_used} rows left over")
    return [decoder.groups_checked for decoder in decoders]


def check_case(folder):
    lines = []
    with open(os.path.join(folder, "records.hex")) as handle:
        for text in handle:
            value = int(text, 16)
            lines.append((value >> 328, (value >> 322) & 3, (value >> 320) & 3,
                          value & ((1 << 320) - 1)))
    rows = [rows_from_words(read_words(os.path.join(folder, f"ss{k}.hex"))) for k in range(4)]
    with open(os.path.join(folder, "counts.hex")) as handle:
        counts = [int(text, 16) for text in handle]
    expected = [len(lines)] + [sum(1 for _ in open(os.path.join(folder, f"ss{k}.hex"))) for k in range(4)]
    if counts[:5] != expected:
        raise DecodeError(f"{folder}: counts.hex {counts[:5]} does not match files {expected}")
    checked = check_lines(lines, rows)
    if counts[5:9] != checked:
        raise DecodeError(f"{folder}: group counts {counts[5:9]} but decoded {checked}")
    return checked


if __name__ == "__main__":
    for path in sys.argv[1:]:
        print(path, check_case(path))
