"""Untimed reference model of the four residual CABAC engines."""

from collections import Counter, deque

from cabac_tables import (
    CODED_SUB_BLOCK, CONTEXT_COUNT, EXPLICIT_RDPCM, EXPLICIT_RDPCM_DIR, GREATER1, GREATER2,
    LAST_X_PREFIX, LAST_Y_PREFIX, RANGE_LPS, SIG_COEFF, TRANS_LPS, TRANSFORM_SKIP,
    slice_contexts, trans_mps,
)

GROUP = 0
TU_HEADER = 1
SYNTAX = 2
CONTROL = 3

SLICE_START = 1
ROW_START = 2
CTU_END = 3
ROW_END = 4

ENGINES = 4

# A blocked engine may hold this many records before we call the bus order unsafe. The
# coefficient buffer has 85 slots, so this keeps a margin for records already in flight.
QUEUE_LIMIT = 60

CONTEXT_INDEX_MAP = [0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8]


class ModelError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed20(value):
    return value - (1 << 20) if value & (1 << 19) else value


def scan_order(size, scan_idx):
    if scan_idx == 1:
        return [(x, y) for y in range(size) for x in range(size)]
    if scan_idx == 2:
        return [(x, y) for x in range(size) for y in range(size)]
    order = []
    x = 0
    y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


# Record packing

def pack_group(coefficients):
    assert len(coefficients) == 16
    data = 0
    for n, value in enumerate(coefficients):
        assert -(1 << 19) <= value < (1 << 19)
        data |= (value & 0xFFFFF) << (20 * n)
    return data


def pack_header(log2_size, c_idx, scan_idx=0, transform_skip=0, bypass=0, code_transform_skip=0,
                code_rdpcm=0, rdpcm=0, rdpcm_dir=0, implicit_rdpcm=0):
    return (log2_size | c_idx << 3 | scan_idx << 5 | transform_skip << 7 | bypass << 8
            | code_transform_skip << 9 | code_rdpcm << 10 | rdpcm << 11 | rdpcm_dir << 12
            | implicit_rdpcm << 13)


def pack_syntax(entries):
    """entries: ('regular', context, bin), ('bypass', bins, count), ('terminate', 0)."""
    assert len(entries) <= 20
    data = 0
    for e, entry in enumerate(entries):
        if entry[0] == "regular":
            value = 1 << 14 | (entry[2] & 1) << 8 | entry[1]
        elif entry[0] == "bypass":
            assert 1 <= entry[2] <= 8
            value = 2 << 14 | (entry[2] - 1) << 8 | (entry[1] & 0xFF)
        else:
            value = 3 << 14 | (entry[1] & 1)
        data |= value << (16 * e)
    return data


def pack_slice_start(slice_qp, init_type, sign_hiding=0, alignment=0, persistent_rice=0,
                     extended_precision=0, transform_skip_context=0, log2_range=15):
    return (SLICE_START | slice_qp << 4 | init_type << 10 | sign_hiding << 12 | alignment << 13
            | persistent_rice << 14 | extended_precision << 15 | transform_skip_context << 16
            | log2_range << 17)


def pack_row_start(row, from_save=0, source=0, save_read=0):
    return ROW_START | (row & 0xFFF) << 4 | from_save << 16 | source << 17 | save_read << 19


def parse_slice(data):
    return {
        "qp": field(data, 4, 6),
        "init_type": field(data, 10, 2),
        "sign_hiding": field(data, 12, 1),
        "alignment": field(data, 13, 1),
        "persistent_rice": field(data, 14, 1),
        "extended_precision": field(data, 15, 1),
        "transform_skip_context": field(data, 16, 1),
        "log2_range": field(data, 17, 5),
    }


def parse_header(data):
    return {
        "log2_size": field(data, 0, 3),
        "c_idx": field(data, 3, 2),
        "scan_idx": field(data, 5, 2),
        "transform_skip": field(data, 7, 1),
        "bypass": field(data, 8, 1),
        "code_transform_skip": field(data, 9, 1),
        "code_rdpcm": field(data, 10, 1),
        "rdpcm": field(data, 11, 1),
        "rdpcm_dir": field(data, 12, 1),
        "implicit_rdpcm": field(data, 13, 1),
    }


class ArithmeticEncoder:
    def __init__(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0
        self.bits = []
        self.regular_bins = 0
        self.bypass_bins = 0
        self.aligned_bins = 0

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding > 0:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, contexts, index, bin_value):
        state = contexts[index]
        mps = state >> 6
        probability = state & 63
        lps_range = RANGE_LPS[probability][(self.range >> 6) & 3]
        self.range -= lps_range
        if bin_value != mps:
            self.low += self.range
            self.range = lps_range
            if probability == 0:
                mps = 1 - mps
            probability = TRANS_LPS[probability]
        else:
            probability = trans_mps(probability)
        contexts[index] = mps << 6 | probability
        self.regular_bins += 1
        self.renormalize()

    def bypass(self, bin_value):
        if self.range == 256:
            self.aligned_bins += 1
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1
        self.bypass_bins += 1

    def bypass_bits(self, value, count):
        for position in range(count - 1, -1, -1):
            self.bypass((value >> position) & 1)

    def align(self):
        self.range = 256

    def terminate(self, bin_value):
        self.range -= 2
        if bin_value:
            self.low += self.range
            self.flush()
        else:
            self.renormalize()

    def flush(self):
        self.range = 2
        self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        tail = ((self.low >> 7) & 3) | 1
        self.bits.append(tail >> 1)
        self.bits.append(tail & 1)

    def finish_row(self):
        self.terminate(1)
        while len(self.bits) % 8:
            self.bits.append(0)
        data = bytearray()
        for start in range(0, len(self.bits), 8):
            value = 0
            for bit in self.bits[start:start + 8]:
                value = value << 1 | bit
            data.append(value)
        return bytes(data)


def last_position_code(position):
    """Prefix, suffix and suffix length of last_sig_coeff_x/y."""
    if position < 4:
        return position, 0, 0
    group = position.bit_length() - 1
    prefix = 2 * group + ((position >> (group - 1)) & 1)
    base = (2 + (prefix & 1)) << (group - 1)
    return prefix, position - base, group - 1


class Engine:
    def __init__(self, index):
        self.index = index
        self.rows = []
        self.groups_taken = 0
        self.regular_bins = 0
        self.bypass_bins = 0
        self.aligned_bins = 0
        self.events = Counter()
        self.reset()

    def reset(self):
        self.store = None
        self.slice = None
        self.contexts = None
        self.stat = None
        self.coder = None
        self.row = None
        self.ctu_count = 0
        self.save = None
        self.header = None
        self.groups = []
        self.queue = deque()

    def drained(self):
        return (not self.queue and self.coder is None and self.header is None
                and not (self.save and self.save["unread"]))

    # Residual coding

    def sig_context(self, header, x_coefficient, y_coefficient, previous_csbf):
        log2_size = header["log2_size"]
        chroma = header["c_idx"] > 0
        if self.slice["transform_skip_context"] and (header["transform_skip"] or header["bypass"]):
            sig = 16 if chroma else 42
        elif log2_size == 2:
            sig = CONTEXT_INDEX_MAP[(y_coefficient << 2) + x_coefficient]
        elif x_coefficient + y_coefficient == 0:
            sig = 0
        else:
            x_position = x_coefficient & 3
            y_position = y_coefficient & 3
            if previous_csbf == 0:
                sig = 2 if x_position + y_position == 0 else 1 if x_position + y_position < 3 else 0
            elif previous_csbf == 1:
                sig = 2 if y_position == 0 else 1 if y_position == 1 else 0
            elif previous_csbf == 2:
                sig = 2 if x_position == 0 else 1 if x_position == 1 else 0
            else:
                sig = 2
            if not chroma:
                if (x_coefficient >> 2) + (y_coefficient >> 2) > 0:
                    sig += 3
                if log2_size == 3:
                    sig += 9 if header["scan_idx"] == 0 else 15
                else:
                    sig += 21
            else:
                sig += 9 if log2_size == 3 else 12
        return SIG_COEFF + (27 + sig if chroma else sig)

    def code_remaining(self, value, rice):
        coder = self.coder
        quotient = value >> rice
        if quotient < 4:
            coder.bypass_bits((1 << (quotient + 1)) - 2, quotient + 1)
            coder.bypass_bits(value & ((1 << rice) - 1), rice)
            return
        coder.bypass_bits(15, 4)
        suffix = value - (4 << rice)
        order = rice + 1
        if not self.slice["extended_precision"]:
            while suffix >= (1 << order):
                coder.bypass(1)
                suffix -= 1 << order
                order += 1
            coder.bypass(0)
            coder.bypass_bits(suffix, order)
            return

        # limited EGk, clause 9.3.3.12
        log2_range = self.slice["log2_range"]
        max_extension = 28 - log2_range
        extension = 0
        while extension < max_extension and suffix >= ((2 << extension) - 1) << order:
            extension += 1
        offset = ((1 << extension) - 1) << order
        coder.bypass_bits((1 << extension) - 1, extension)
        if extension == max_extension:
            self.events["limited escape"] += 1
            assert suffix - offset < (1 << log2_range), "escape exceeds log2TransformRange"
            coder.bypass_bits(suffix - offset, log2_range)
        else:
            coder.bypass(0)
            coder.bypass_bits(suffix - offset, extension + order)

    def code_tu(self, header, groups):
        coder = self.coder
        contexts = self.contexts
        log2_size = header["log2_size"]
        chroma = 1 if header["c_idx"] > 0 else 0
        scan_idx = header["scan_idx"]

        if header["code_transform_skip"]:
            coder.decision(contexts, TRANSFORM_SKIP + chroma, header["transform_skip"])
        if header["code_rdpcm"]:
            coder.decision(contexts, EXPLICIT_RDPCM + chroma, header["rdpcm"])
            if header["rdpcm"]:
                coder.decision(contexts, EXPLICIT_RDPCM_DIR + chroma, header["rdpcm_dir"])

        blocks = 1 << (log2_size - 2)
        block_scan = scan_order(blocks, scan_idx)
        position_scan = scan_order(4, scan_idx)
        coded = [i for i, group in enumerate(groups) if any(group)]
        if not coded:
            raise ModelError("TU with no significant coefficient")
        last_block = coded[-1]
        last_position = max(n for n in range(16) if groups[last_block][n])

        # last significant position
        x_block, y_block = block_scan[last_block]
        x_inside, y_inside = position_scan[last_position]
        last_x = 4 * x_block + x_inside
        last_y = 4 * y_block + y_inside
        if scan_idx == 2:
            last_x, last_y = last_y, last_x
        if chroma:
            context_offset = 15
            context_shift = log2_size - 2
        else:
            context_offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2)
            context_shift = (log2_size + 1) >> 2
        prefix_max = (log2_size << 1) - 1
        codes = [last_position_code(last_x), last_position_code(last_y)]
        for base, (prefix, _, _) in zip((LAST_X_PREFIX, LAST_Y_PREFIX), codes):
            for bin_index in range(prefix_max):
                bin_value = 1 if bin_index < prefix else 0
                coder.decision(contexts, base + context_offset + (bin_index >> context_shift), bin_value)
                if not bin_value:
                    break
        for prefix, suffix, length in codes:
            if prefix > 3:
                coder.bypass_bits(suffix, length)

        # sub-blocks
        sub_block_flags = {}
        greater1_context = 1
        sb_type = 2 * (1 - chroma) + (1 if header["transform_skip"] or header["bypass"] else 0)
        hiding_allowed = (self.slice["sign_hiding"] and not header["bypass"]
                          and not header["implicit_rdpcm"] and not header["rdpcm"])
        for i in range(last_block, -1, -1):
            x_block, y_block = block_scan[i]
            coefficients = groups[i]
            right = sub_block_flags.get((x_block + 1, y_block), 0)
            below = sub_block_flags.get((x_block, y_block + 1), 0)
            infer_dc = False
            if 0 < i < last_block:
                flag = 1 if any(coefficients) else 0
                coder.decision(contexts, CODED_SUB_BLOCK + min(1, right + below) + 2 * chroma, flag)
                infer_dc = True
            else:
                flag = 1
            sub_block_flags[(x_block, y_block)] = flag
            if not flag:
                continue

            # sig_coeff_flag
            start = last_position - 1 if i == last_block else 15
            previous_csbf = right + 2 * below
            for n in range(start, -1, -1):
                if n == 0 and infer_dc:
                    break
                x_inside, y_inside = position_scan[n]
                significant = 1 if coefficients[n] else 0
                context = self.sig_context(header, 4 * x_block + x_inside, 4 * y_block + y_inside,
                                           previous_csbf)
                coder.decision(contexts, context, significant)
                if significant:
                    infer_dc = False

            # greater1 and greater2
            positions = [n for n in range(15, -1, -1) if coefficients[n]]
            if not positions:
                continue
            context_set = 0 if (i == 0 or chroma) else 2
            if greater1_context == 0:
                context_set += 1
            greater1_context = 1
            greater1 = {}
            greater2 = {}
            escape_present = False
            last_greater1 = -1
            for count, n in enumerate(positions):
                if count >= 8:
                    escape_present = True
                    continue
                bin_value = 1 if abs(coefficients[n]) > 1 else 0
                coder.decision(contexts, GREATER1 + 16 * chroma + 4 * context_set + greater1_context,
                               bin_value)
                greater1[n] = bin_value
                if bin_value:
                    greater1_context = 0
                    if last_greater1 == -1:
                        last_greater1 = n
                    else:
                        escape_present = True
                elif 0 < greater1_context < 3:
                    greater1_context += 1
            if last_greater1 != -1:
                bin_value = 1 if abs(coefficients[last_greater1]) > 2 else 0
                coder.decision(contexts, GREATER2 + 4 * chroma + context_set, bin_value)
                greater2[last_greater1] = bin_value
                if bin_value:
                    escape_present = True

            # signs
            first_sig = positions[-1]
            last_sig = positions[0]
            sign_hidden = hiding_allowed and last_sig - first_sig > 3
            aligned = self.slice["alignment"] and escape_present
            if aligned:
                coder.align()
                self.events["aligned sub-block"] += 1
            bypass_before = coder.bypass_bins
            if sign_hidden:
                self.events["hidden sign"] += 1
            for n in positions:
                if sign_hidden and n == first_sig:
                    continue
                coder.bypass(1 if coefficients[n] < 0 else 0)

            # coeff_abs_level_remaining
            persistent = self.slice["persistent_rice"]
            rice = self.stat[sb_type] >> 2 if persistent else 0
            first_remaining = True
            for count, n in enumerate(positions):
                level = abs(coefficients[n])
                base = 1 + greater1.get(n, 0) + greater2.get(n, 0)
                if count < 8:
                    threshold = 3 if n == last_greater1 else 2
                else:
                    threshold = 1
                if base != threshold:
                    continue
                remaining = level - base
                self.code_remaining(remaining, rice)
                if persistent and first_remaining:
                    statistic = self.stat[sb_type]
                    if remaining >= (3 << (statistic >> 2)):
                        self.stat[sb_type] = statistic + 1
                    elif 2 * remaining < (1 << (statistic >> 2)) and statistic > 0:
                        self.stat[sb_type] = statistic - 1
                    first_remaining = False
                # The cap of 4 applies only without persistent Rice adaptation, where StatCoeff
                # can start a sub-block above 4 anyway.
                if level > (3 << rice):
                    rice = rice + 1 if persistent else min(rice + 1, 4)
                    if rice > 4:
                        self.events["rice above 4"] += 1
            if aligned:
                chunk_bins = coder.bypass_bins - bypass_before
                for width in (16, 32, 64):
                    self.events[f"aligned chunks of {width}"] += -(-chunk_bins // width)

    # Records

    def take(self, kind, data, system):
        """Processes one record; returns False when the engine has to wait."""
        if kind == GROUP:
            if self.header is None:
                raise ModelError(f"engine {self.index}: group without TU header")
            self.groups.append([signed20(field(data, 20 * n, 20)) for n in range(16)])
            self.groups_taken += 1
            if len(self.groups) == 1 << (2 * (self.header["log2_size"] - 2)):
                self.code_tu(self.header, self.groups)
                self.header = None
                self.groups = []
            return True
        if self.header is not None:
            raise ModelError(f"engine {self.index}: record inside a TU")
        if kind == TU_HEADER:
            if self.coder is None:
                raise ModelError(f"engine {self.index}: TU outside a row")
            self.header = parse_header(data)
            self.events["TU log2 {log2_size} c_idx {c_idx} scan {scan_idx}".format(**self.header)] += 1
            for name in ("transform_skip", "bypass", "code_rdpcm", "rdpcm", "implicit_rdpcm"):
                if self.header[name]:
                    self.events[name] += 1
            if not 2 <= self.header["log2_size"] <= 5 or self.header["c_idx"] > 2:
                raise ModelError(f"engine {self.index}: bad TU header")
            return True
        if kind == SYNTAX:
            if self.coder is None:
                raise ModelError(f"engine {self.index}: syntax outside a row")
            self.code_syntax(data)
            return True
        return self.control(data, system)

    def code_syntax(self, data):
        for e in range(20):
            entry = field(data, 16 * e, 16)
            kind = entry >> 14
            if kind == 0:
                break
            if kind == 1:
                context = entry & 0xFF
                if context >= CONTEXT_COUNT:
                    raise ModelError("syntax context out of range")
                self.coder.decision(self.contexts, context, (entry >> 8) & 1)
            elif kind == 2:
                self.coder.bypass_bits(entry & 0xFF, field(entry, 8, 3) + 1)
            else:
                if entry & 1:
                    raise ModelError("terminate bin of 1 in a syntax record")
                self.coder.terminate(0)

    def control(self, data, system):
        operation = data & 15
        if operation == SLICE_START:
            if self.coder is not None:
                raise ModelError(f"engine {self.index}: slice start inside a row")
            self.slice = parse_slice(data)
            if not self.slice["extended_precision"] and self.slice["log2_range"] != 15:
                raise ModelError("log2_transform_range must be 15 without extended precision")
            self.store = (slice_contexts(self.slice["init_type"], self.slice["qp"]), [0] * 4)
            self.contexts = list(self.store[0])
            self.stat = list(self.store[1])
            return True
        if operation == ROW_START:
            if self.coder is not None:
                raise ModelError(f"engine {self.index}: row start inside a row")
            if self.slice is None:
                raise ModelError(f"engine {self.index}: row start before any slice start")
            row = field(data, 4, 12)
            from_save = field(data, 16, 1)
            source = field(data, 17, 2)
            if from_save:
                holder = system.engines[source].save
                wanted = (row - 1) & 0xFFF
                if not (holder and holder["unread"] and holder["row"] == wanted):
                    system.note(f"engine {self.index} waits for save of row {wanted} on engine {source}")
                    return False
                holder["unread"] = False
                self.contexts = list(holder["contexts"])
                self.stat = list(holder["stat"])
            else:
                self.contexts = list(self.store[0])
                self.stat = list(self.store[1])
            self.row = {"row": row, "save_read": field(data, 19, 1)}
            self.ctu_count = 0
            self.coder = ArithmeticEncoder()
            return True
        if operation == CTU_END:
            if self.coder is None:
                raise ModelError(f"engine {self.index}: CTU end outside a row")
            if self.ctu_count + 1 == 2 and self.row["save_read"]:
                if self.save and self.save["unread"]:
                    system.note(f"engine {self.index} waits to overwrite save of row {self.save['row']}")
                    return False
                self.save = {"row": self.row["row"], "contexts": list(self.contexts),
                             "stat": list(self.stat), "unread": True}
            self.ctu_count += 1
            return True
        if operation == ROW_END:
            if self.coder is None:
                raise ModelError(f"engine {self.index}: row end outside a row")
            self.rows.append(self.coder.finish_row())
            self.regular_bins += self.coder.regular_bins
            self.bypass_bins += self.coder.bypass_bins
            self.aligned_bins += self.coder.aligned_bins
            self.coder = None
            self.row = None
            return True
        raise ModelError(f"engine {self.index}: unknown control operation {operation}")


class System:
    """Four engines fed in bus order, with the hub's drop rule for inactive engines."""

    def __init__(self):
        self.engines = [Engine(k) for k in range(ENGINES)]
        self.active = set(range(ENGINES))
        self.notes = []
        self.dropped = [0] * ENGINES

    def note(self, text):
        if not self.notes or self.notes[-1] != text:
            self.notes.append(text)

    def push(self, engine, kind, data):
        if engine not in self.active:
            self.dropped[engine] += 1
            return
        target = self.engines[engine]
        target.queue.append((kind, data))
        self.advance()
        if len(target.queue) > QUEUE_LIMIT:
            raise ModelError(f"engine {engine} blocked with {len(target.queue)} records queued")

    def advance(self):
        progress = True
        while progress:
            progress = False
            for engine in self.engines:
                while engine.queue:
                    kind, data = engine.queue[0]
                    if not engine.take(kind, data, self):
                        break
                    engine.queue.popleft()
                    progress = True

    def check_drained(self, where):
        for engine in self.engines:
            if not engine.drained():
                raise ModelError(f"engine {engine.index} not drained at {where}")

    def step(self, number, reset=(), active=None):
        self.check_drained(f"step {number}")
        for index in reset:
            self.engines[index].reset()
        if active is not None:
            self.active = set(active)


def pack_words(rows):
    """Substream words (last, bytes, data) for the rows of one engine."""
    words = []
    for data in rows:
        for start in range(0, len(data), 8):
            chunk = data[start:start + 8]
            last = start + 8 >= len(data)
            value = int.from_bytes(chunk.ljust(8, b"\0"), "big")
            words.append((1 if last else 0, len(chunk) - 1 if last else 7, value))
    return words


def unpack_words(words):
    rows = []
    current = bytearray()
    for last, count, value in words:
        data = value.to_bytes(8, "big")
        if last:
            current += data[:count + 1]
            rows.append(bytes(current))
            current = bytearray()
        else:
            current += data
    if current:
        raise ModelError("substream ends without a last word")
    return rows
