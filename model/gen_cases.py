"""Writes the testbench cases under tests/cases from fixed seeds."""

import math
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cabac_model import (
    CONTROL, CTU_END, GROUP, ROW_END, SYNTAX, TU_HEADER, ArithmeticEncoder, Engine, System,
    pack_group, pack_header, pack_row_start, pack_slice_start, pack_syntax, pack_words,
)
import cabac_decoder

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
ECO_CASES = os.path.join(ROOT, "eco", "cases")

# Step numbers of the testbench (see tests/cases/README.rst)
STEP_DISABLE_HIGH = 1
STEP_ENABLE_ALL = 2
STEP_POWER_DOWN = 3
STEP_BIST_SWITCHED_OFF = 4
STEP_CLOCK_RESET = 5
STEP_POWER_UP = 6
STEP_REGISTER_RESET = 7
STEP_SWITCHED_RESET = 8
STEP_IDLE_PAIR = 9

# Context indices the generator uses for CU syntax
SPLIT_CU = 120
PART_MODE = 124
PREV_INTRA_LUMA = 128
CHROMA_MODE = 129
SPLIT_TRANSFORM = 130
CBF_LUMA = 133
CBF_CHROMA = 135


# Records

def bypass_entries(value, count):
    entries = []
    while count > 0:
        chunk = min(count, 8)
        count -= chunk
        entries.append(("bypass", (value >> count) & ((1 << chunk) - 1), chunk))
    return entries


def syntax_records(entries):
    return [(SYNTAX, pack_syntax(entries[i:i + 20])) for i in range(0, len(entries), 20)]


def tu_records(header, groups):
    return [(TU_HEADER, pack_header(**header))] + [(GROUP, pack_group(g)) for g in groups]


# Coefficients

def level_limit(slice_flags):
    if slice_flags["extended_precision"]:
        return min((1 << slice_flags["log2_range"]) - 1, (1 << 19) - 1)
    return 32767


def log_uniform(rng, top):
    return max(1, min(top, int(2 ** rng.uniform(0, math.log2(top + 1)))))


def fix_parity(groups, header, slice_flags):
    """Gives every group with a hidden sign the parity that the hidden sign needs."""
    if not slice_flags["sign_hiding"]:
        return
    if header.get("bypass") or header.get("implicit_rdpcm") or header.get("rdpcm"):
        return
    for group in groups:
        positions = [n for n in range(16) if group[n]]
        if not positions or positions[-1] - positions[0] <= 3:
            continue
        first = positions[0]
        odd = sum(abs(v) for v in group) & 1
        magnitude = abs(group[first])
        group[first] = -magnitude if odd else magnitude


def make_groups(rng, log2_size, style, slice_flags):
    count = 1 << (2 * (log2_size - 2))
    top = level_limit(slice_flags)
    groups = [[0] * 16 for _ in range(count)]

    def value(kind):
        if kind == "small":
            magnitude = rng.choice([1, 1, 1, 1, 2, 2, 3, 4, 7])
        elif kind == "escape":
            magnitude = log_uniform(rng, top)
        elif kind == "workload":
            magnitude = rng.randint(24576, 32767)
        else:
            magnitude = rng.choice([1, 2, 3]) if rng.random() < 0.8 else log_uniform(rng, min(top, 4096))
        return magnitude if rng.random() < 0.5 else -magnitude

    if style == "workload":
        for group in groups:
            for n in range(16):
                group[n] = value("workload")
    elif style == "dense":
        for group in groups:
            for n in range(16):
                if rng.random() < 0.85:
                    group[n] = value("mixed")
    elif style == "small":
        for group in groups:
            for n in range(16):
                group[n] = value("small")
    elif style == "escape":
        for group in groups:
            for n in range(16):
                if rng.random() < 0.7:
                    group[n] = value("escape")
    elif style == "sparse":
        last = rng.randrange(count)
        for i in range(last + 1):
            if i == last or rng.random() < 0.3:
                for n in range(16):
                    if rng.random() < 0.25:
                        groups[i][n] = value("mixed")
        if not any(groups[last]):
            groups[last][rng.randrange(16)] = value("mixed")
    elif style == "dc_only":
        groups[0][0] = value("mixed")
    elif style == "last_only":
        groups[count - 1][rng.randrange(16)] = value("small")
    elif style == "first_and_last":
        groups[0][rng.randrange(16)] = value("small")
        groups[count - 1][15] = value("escape")
    else:
        raise ValueError(style)
    if not any(any(g) for g in groups):
        groups[0][0] = 1
    return groups


def random_header(rng, log2_size, c_idx, slice_flags, allow_tools=True):
    header = {"log2_size": log2_size, "c_idx": c_idx}
    header["scan_idx"] = rng.choice([0, 0, 1, 2]) if log2_size <= 3 else 0
    if not allow_tools:
        return header
    bypass = 1 if rng.random() < 0.1 else 0
    header["bypass"] = bypass
    if not bypass and rng.random() < 0.4:
        header["code_transform_skip"] = 1
        header["transform_skip"] = rng.randint(0, 1)
    residual_dpcm = bypass or header.get("transform_skip", 0)
    if residual_dpcm and rng.random() < 0.5:
        if slice_flags["init_type"] > 0 and rng.random() < 0.6:
            header["code_rdpcm"] = 1
            header["rdpcm"] = rng.randint(0, 1)
            if header["rdpcm"]:
                header["rdpcm_dir"] = rng.randint(0, 1)
        else:
            header["implicit_rdpcm"] = 1
    return header


def make_tu(rng, log2_size, c_idx, slice_flags, style, header=None):
    if header is None:
        header = random_header(rng, log2_size, c_idx, slice_flags)
    groups = make_groups(rng, log2_size, style, slice_flags)
    fix_parity(groups, header, slice_flags)
    return tu_records(header, groups)


# CU syntax

def intra_mode_entries(rng):
    entries = []
    if rng.random() < 0.7:
        entries.append(("regular", PREV_INTRA_LUMA, 1))
        index = rng.randint(0, 2)
        entries += bypass_entries([0, 2, 3][index], 1 if index == 0 else 2)
    else:
        entries.append(("regular", PREV_INTRA_LUMA, 0))
        entries += bypass_entries(rng.randrange(32), 5)
    return entries


def chroma_mode_entries(rng):
    if rng.random() < 0.5:
        return [("regular", CHROMA_MODE, 0)]
    return [("regular", CHROMA_MODE, 1)] + bypass_entries(rng.randrange(4), 2)


def terminate_entries():
    return [("terminate", 0)]


def workload_ctu(rng, slice_flags):
    """One 32x32 CTU holding one intra CU with three all-significant 32x32 TUs."""
    entries = [("regular", SPLIT_CU + 1, 0), ("regular", PART_MODE, 1)]
    entries.append(("regular", PREV_INTRA_LUMA, 1))
    entries += bypass_entries(0, 1)
    entries.append(("regular", CHROMA_MODE, 0))
    entries.append(("regular", SPLIT_TRANSFORM, 0))
    entries += [("regular", CBF_CHROMA, 1), ("regular", CBF_CHROMA, 1), ("regular", CBF_LUMA + 1, 1)]
    chunks = []
    for c_idx in range(3):
        header = {"log2_size": 5, "c_idx": c_idx}
        chunk = syntax_records(entries) if c_idx == 0 else []
        chunk += make_tu(rng, 5, c_idx, slice_flags, "workload", header)
        chunks.append(chunk)
    chunks[-1] += syntax_records(terminate_entries())
    return chunks


def small_tu_ctu(rng, slice_flags):
    """One 16x16 CTU split into four 8x8 NxN intra CUs with 4x4 transform-skip TUs."""
    chunks = []
    for cu in range(4):
        entries = [("regular", SPLIT_CU, 1)] if cu == 0 else []
        entries.append(("regular", PART_MODE, 0))
        modes = [intra_mode_entries(rng) for _ in range(4)]
        entries += [m[0] for m in modes]
        for m in modes:
            entries += m[1:]
        for _ in range(4):
            entries += chroma_mode_entries(rng)
        entries += [("regular", CBF_CHROMA, 1), ("regular", CBF_CHROMA, 1)]
        for block in range(4):
            block_entries = [("regular", CBF_CHROMA + 1, 1), ("regular", CBF_CHROMA + 1, 1),
                             ("regular", CBF_LUMA, 1)]
            for c_idx in range(3):
                header = {"log2_size": 2, "c_idx": c_idx, "code_transform_skip": 1,
                          "transform_skip": 1}
                chunk = []
                if c_idx == 0:
                    chunk += syntax_records((entries if block == 0 else []) + block_entries)
                chunk += make_tu(rng, 2, c_idx, slice_flags, "workload", header)
                chunks.append(chunk)
    chunks[-1] += syntax_records(terminate_entries())
    return chunks


def random_ctu(rng, slice_flags, ctu_log2, styles, tools=True):
    """A CTU of random CUs, each with random syntax bins and up to three TUs."""
    chunks = []
    remaining = 1 << (2 * ctu_log2)
    while remaining > 0:
        cu_log2 = rng.choice([s for s in (3, 4, 5) if s <= ctu_log2 and (1 << 2 * s) <= remaining])
        remaining -= 1 << (2 * cu_log2)
        entries = [("regular", SPLIT_CU + rng.randint(0, 2), rng.randint(0, 1)),
                   ("regular", PART_MODE, 1)]
        entries += intra_mode_entries(rng) + chroma_mode_entries(rng)
        for _ in range(rng.randint(0, 4)):
            choice = rng.random()
            if choice < 0.6:
                entries.append(("regular", rng.randint(120, 191), rng.randint(0, 1)))
            else:
                entries += bypass_entries(rng.getrandbits(8), rng.randint(1, 8))
        cbf = [rng.random() < 0.8 for _ in range(3)]
        if not any(cbf):
            entries.append(("terminate", 0))
        entries += [("regular", CBF_CHROMA, int(cbf[1])), ("regular", CBF_CHROMA, int(cbf[2])),
                    ("regular", CBF_LUMA + 1, int(cbf[0]))]
        first = True
        for c_idx in range(3):
            if not cbf[c_idx]:
                continue
            log2_size = max(2, cu_log2 - rng.choice([0, 0, 1, 2]))
            chunk = syntax_records(entries) if first else []
            first = False
            header = random_header(rng, log2_size, c_idx, slice_flags, tools)
            chunk += make_tu(rng, log2_size, c_idx, slice_flags, rng.choice(styles), header)
            chunks.append(chunk)
        if first:
            chunks.append(syntax_records(entries))
    chunks[-1] += syntax_records(terminate_entries())
    return chunks


def light_ctu(rng):
    """A CTU that carries CU syntax only (every cbf 0)."""
    entries = [("regular", SPLIT_CU, 0), ("regular", PART_MODE, 1)]
    entries += intra_mode_entries(rng) + chroma_mode_entries(rng)
    entries += [("regular", CBF_CHROMA, 0), ("regular", CBF_CHROMA, 0), ("regular", CBF_LUMA + 1, 0)]
    entries += terminate_entries()
    return [syntax_records(entries)]


# Bus order

class Unit:
    def __init__(self, records, needs=(), gives=()):
        self.records = records
        self.needs = set(needs)
        self.gives = set(gives)


class Phase:
    """Per-engine units of one stretch between directives, put in bus order by interleave()."""

    def __init__(self):
        self.units = {k: [] for k in range(4)}

    def add(self, engine, records, needs=(), gives=()):
        self.units[engine].append(Unit(records, needs, gives))

    def row(self, engine, row, ctus, slice_data=None, from_save=0, source=0, save_read=0,
            needs=()):
        head = []
        if slice_data is not None:
            head.append((CONTROL, slice_data))
        head.append((CONTROL, pack_row_start(row, from_save, source, save_read)))
        wanted = set(needs)
        if from_save:
            wanted.add(("save", source, (row - 1) & 0xFFF))
        self.add(engine, head, wanted, [("start", engine, row)])
        for index, ctu in enumerate(ctus):
            chunks = [list(c) for c in ctu]
            chunks[-1].append((CONTROL, CTU_END))
            if index == len(ctus) - 1:
                chunks[-1].append((CONTROL, ROW_END))
            for position, chunk in enumerate(chunks):
                gives = []
                if position == len(chunks) - 1:
                    gives.append(("ctu", engine, row, index))
                    if index == 1 and save_read:
                        gives.append(("save", engine, row))
                self.add(engine, chunk, gives=gives)

    def interleave(self, emitted):
        order = []
        positions = {k: 0 for k in range(4)}
        while any(positions[k] < len(self.units[k]) for k in range(4)):
            progressed = False
            for k in range(4):
                if positions[k] >= len(self.units[k]):
                    continue
                unit = self.units[k][positions[k]]
                if not unit.needs <= emitted:
                    continue
                order += [(k, kind, data) for kind, data in unit.records]
                emitted |= unit.gives
                positions[k] += 1
                progressed = True
            if not progressed:
                raise RuntimeError("bus order cannot be built: units wait on each other")
        return order


class Case:
    def __init__(self, name, folder=CASES):
        self.name = name
        self.folder = os.path.join(folder, name)
        self.lines = []
        self.system = System()
        self.emitted = set()
        self.isolated = False

    def play(self, phase):
        for engine, kind, data in phase.interleave(self.emitted):
            self.lines.append((0, engine, kind, data))
            self.system.push(engine, kind, data)

    def send(self, engine, kind, data):
        """One record in the given place of the bus order."""
        self.lines.append((0, engine, kind, data))
        self.system.push(engine, kind, data)

    def step(self, number, data=0):
        self.lines.append((number, 0, 0, data))
        self.emitted = set()
        everyone = {0, 1, 2, 3}
        powered = {0, 1} if self.isolated else everyone
        system = self.system
        if number == STEP_DISABLE_HIGH:
            system.step(number, active={0, 1})
        elif number == STEP_ENABLE_ALL:
            system.step(number, active=everyone)
        elif number == STEP_POWER_DOWN:
            self.isolated = True
            system.step(number, reset={2, 3}, active={0, 1})
        elif number == STEP_BIST_SWITCHED_OFF:
            system.step(number)
            for engine in system.engines:
                engine.store = None
                engine.save = None
        elif number == STEP_CLOCK_RESET:
            system.step(number, reset=everyone, active=powered)
        elif number == STEP_POWER_UP:
            self.isolated = False
            system.step(number, reset={2, 3}, active=everyone)
        elif number == STEP_REGISTER_RESET:
            system.step(number)
        elif number == STEP_SWITCHED_RESET:
            system.step(number, reset={2, 3})
        elif number == STEP_IDLE_PAIR:
            system.step(number)
        else:
            raise ValueError(number)

    def write(self):
        self.system.check_drained("end of case")
        folder = self.folder
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "records.hex"), "w") as handle:
            for directive, engine, kind, data in self.lines:
                value = directive << 328 | engine << 322 | kind << 320 | data
                handle.write(f"{value:084x}\n")
        counts = [len(self.lines)]
        for engine in self.system.engines:
            words = pack_words(engine.rows)
            counts.append(len(words))
            with open(os.path.join(folder, f"ss{engine.index}.hex"), "w") as handle:
                for last, count, data in words:
                    handle.write(f"{last << 67 | count << 64 | data:017x}\n")
        groups = [engine.groups_taken for engine in self.system.engines]
        with open(os.path.join(folder, "counts.hex"), "w") as handle:
            for value in counts + groups:
                handle.write(f"{value:08x}\n")
        return counts, groups


# Slices

def slice_flags(qp, init_type, sign_hiding=1, alignment=0, persistent_rice=0,
                extended_precision=0, transform_skip_context=0, log2_range=15):
    return {"qp": qp, "init_type": init_type, "sign_hiding": sign_hiding, "alignment": alignment,
            "persistent_rice": persistent_rice, "extended_precision": extended_precision,
            "transform_skip_context": transform_skip_context, "log2_range": log2_range}


def slice_record(flags):
    return pack_slice_start(flags["qp"], flags["init_type"], flags["sign_hiding"],
                            flags["alignment"], flags["persistent_rice"],
                            flags["extended_precision"], flags["transform_skip_context"],
                            flags["log2_range"])


THROUGHPUT_SLICE = slice_flags(32, 0, sign_hiding=1, alignment=1, persistent_rice=1)


def wavefront_picture(phase, flags, first_row, engines, ctus_per_row, make_ctu,
                      fresh_engines=None):
    """Rows first_row.. on the given engines in turn, each from the save of the row above."""
    started = set()
    for offset, engine in enumerate(engines):
        row = first_row + offset
        slice_data = None
        if fresh_engines is None or engine in fresh_engines:
            if engine not in started:
                slice_data = slice_record(flags)
        started.add(engine)
        ctus = [make_ctu() for _ in range(ctus_per_row)]
        last = offset == len(engines) - 1
        phase.row(engine, row, ctus, slice_data, from_save=1 if offset else 0,
                  source=engines[offset - 1] if offset else 0, save_read=0 if last else 1)


# Cases

def case_workload():
    rng = random.Random(1001)
    case = Case("workload")
    phase = Phase()
    for engine in range(4):
        ctus = [workload_ctu(rng, THROUGHPUT_SLICE) for _ in range(2)]
        phase.row(engine, engine, ctus, slice_record(THROUGHPUT_SLICE))
    case.play(phase)
    return case


def case_small_tu():
    rng = random.Random(1002)
    flags = dict(THROUGHPUT_SLICE, transform_skip_context=1)
    case = Case("small_tu")
    phase = Phase()
    for engine in range(4):
        ctus = [small_tu_ctu(rng, flags) for _ in range(4)]
        phase.row(engine, engine, ctus, slice_record(flags))
    case.play(phase)
    return case


def case_back_to_back():
    rng = random.Random(1003)
    flags = slice_flags(27, 0, sign_hiding=1, alignment=1, persistent_rice=1)
    case = Case("back_to_back")
    phase = Phase()
    for engine in range(4):
        ctus = []
        for _ in range(2):
            ctu = []
            for c_idx in (0, 1):
                header = {"log2_size": 5, "c_idx": c_idx}
                style = rng.choice(["small", "dense", "sparse", "first_and_last"])
                ctu.append(make_tu(rng, 5, c_idx, flags, style, header))
            ctu[-1] += syntax_records(terminate_entries())
            ctus.append(ctu)
        phase.row(engine, engine, ctus, slice_record(flags))
    case.play(phase)
    return case


def case_one_engine():
    rng = random.Random(1004)
    flags = slice_flags(30, 0, sign_hiding=1, alignment=0, persistent_rice=1)
    case = Case("one_engine")
    phase = Phase()
    chunks = []
    for cu in range(4):
        entries = [("regular", SPLIT_CU + 2, 1)] if cu == 0 else []
        entries += [("regular", SPLIT_CU, 0), ("regular", PART_MODE, 1)]
        entries += intra_mode_entries(rng) + chroma_mode_entries(rng)
        entries += [("regular", SPLIT_TRANSFORM, 0), ("regular", CBF_CHROMA, 1),
                    ("regular", CBF_CHROMA, 1), ("regular", CBF_LUMA + 1, 1)]
        for c_idx in range(3):
            header = {"log2_size": 5, "c_idx": c_idx}
            chunk = syntax_records(entries) if c_idx == 0 else []
            style = rng.choice(["sparse", "sparse", "dc_only", "last_only", "dense"])
            chunk += make_tu(rng, 5, c_idx, flags, style, header)
            chunks.append(chunk)
    chunks[-1] += syntax_records(terminate_entries())
    phase.row(0, 0, [chunks, light_ctu(rng)], slice_record(flags))
    case.play(phase)
    return case


def case_picture():
    rng = random.Random(1005)
    first = slice_flags(30, 0, sign_hiding=1, alignment=0)
    second = slice_flags(35, 1, sign_hiding=1, alignment=1, persistent_rice=1)
    styles = ["sparse", "dense", "small"]
    case = Case("picture")

    def ctu():
        return random_ctu(rng, first, 4, styles, tools=False)

    def ctu_second():
        return random_ctu(rng, second, 4, styles)

    # picture one: rows 0..2 on engines 0..2, row 2's save unread
    # picture two: rows 3..6 on engines 3, 0, 1, 2; engine 1 starts row 1 only after engine 0
    # has reached its row-4 save point, so engine 0 waits to overwrite the row-0 save
    phase = Phase()
    phase.row(0, 0, [light_ctu(rng), light_ctu(rng), ctu()], slice_record(first), save_read=1)
    phase.row(3, 3, [light_ctu(rng), light_ctu(rng), ctu_second()], slice_record(second),
              save_read=1)
    phase.row(0, 4, [light_ctu(rng), light_ctu(rng), ctu_second()], slice_record(second),
              from_save=1, source=3, save_read=1)
    phase.row(1, 1, [ctu(), ctu(), ctu()], slice_record(first), from_save=1, source=0,
              save_read=1, needs=[("save", 0, 4), ("ctu", 3, 3, 2)])
    phase.row(2, 2, [ctu(), ctu(), ctu()], slice_record(first), from_save=1, source=1,
              save_read=0)
    phase.row(1, 5, [ctu_second(), ctu_second(), ctu_second()], slice_record(second),
              from_save=1, source=0, save_read=1)
    phase.row(2, 6, [ctu_second(), ctu_second(), ctu_second()], slice_record(second),
              from_save=1, source=1, save_read=0)
    case.play(phase)
    return case


def case_engines():
    rng = random.Random(1006)
    flags = slice_flags(26, 0, sign_hiding=1, alignment=1, persistent_rice=1)
    styles = ["sparse", "dense", "small"]
    case = Case("engines")

    def ctu():
        return random_ctu(rng, flags, 4, styles)

    phase = Phase()
    wavefront_picture(phase, flags, 0, [0, 1, 2, 3], 3, ctu)
    case.play(phase)

    case.step(STEP_DISABLE_HIGH)
    phase = Phase()
    wavefront_picture(phase, flags, 4, [0, 1, 0, 1], 3, ctu)
    for engine in (2, 3):
        phase.add(engine, syntax_records([("regular", SPLIT_CU, 1), ("terminate", 0)]))
    case.play(phase)

    case.step(STEP_ENABLE_ALL)
    phase = Phase()
    wavefront_picture(phase, flags, 8, [0, 1, 2, 3], 3, ctu)
    case.play(phase)

    idle_pairs(case, flags, 12)
    return case


def dropped_row(rng, flags, row):
    """Records of a whole row, tagged for an isolated engine."""
    records = [(CONTROL, slice_record(flags)), (CONTROL, pack_row_start(row))]
    for chunk in random_ctu(rng, flags, 3, ["small"]):
        records += chunk
    records += [(CONTROL, CTU_END), (CONTROL, ROW_END)]
    return records


def case_power():
    rng = random.Random(1007)
    flags = slice_flags(30, 0, sign_hiding=1, alignment=1, persistent_rice=1)
    styles = ["sparse", "small"]
    case = Case("power")

    def ctu():
        return random_ctu(rng, flags, 4, styles)

    phase = Phase()
    wavefront_picture(phase, flags, 0, [0, 1, 2, 3], 2, ctu)
    case.play(phase)

    case.step(STEP_POWER_DOWN)
    phase = Phase()
    wavefront_picture(phase, flags, 4, [0, 1], 2, ctu)
    phase.add(2, dropped_row(rng, flags, 6))
    phase.add(3, dropped_row(rng, flags, 7))
    case.play(phase)

    case.step(STEP_BIST_SWITCHED_OFF)
    phase = Phase()
    wavefront_picture(phase, flags, 8, [0, 1], 2, ctu)
    case.play(phase)

    case.step(STEP_CLOCK_RESET)
    phase = Phase()
    wavefront_picture(phase, flags, 0, [0, 1], 2, ctu)
    phase.add(2, dropped_row(rng, flags, 2))
    case.play(phase)

    case.step(STEP_POWER_UP)
    phase = Phase()
    wavefront_picture(phase, flags, 4, [0, 1, 2, 3], 2, ctu)
    case.play(phase)
    return case


def case_resets():
    rng = random.Random(1008)
    flags = slice_flags(33, 0, sign_hiding=1, alignment=1, persistent_rice=1)
    styles = ["sparse", "small", "dense"]
    case = Case("resets")

    def ctu():
        return random_ctu(rng, flags, 4, styles)

    phase = Phase()
    wavefront_picture(phase, flags, 0, [0, 1, 2, 3], 2, ctu)
    case.play(phase)

    case.step(STEP_CLOCK_RESET)
    phase = Phase()
    wavefront_picture(phase, flags, 0, [0, 1, 2, 3], 2, ctu)
    case.play(phase)

    # rows after the register reset reuse the slice state that the engines kept
    case.step(STEP_REGISTER_RESET)
    phase = Phase()
    wavefront_picture(phase, flags, 4, [0, 1, 2, 3], 2, ctu, fresh_engines=set())
    case.play(phase)

    # engines 2 and 3 restart from reset, engines 0 and 1 keep their slice state
    case.step(STEP_SWITCHED_RESET)
    phase = Phase()
    wavefront_picture(phase, flags, 8, [0, 1, 2, 3], 2, ctu, fresh_engines={2, 3})
    case.play(phase)
    return case


MIXED_SLICES = [
    slice_flags(22, 0, sign_hiding=1, alignment=0, persistent_rice=0),
    slice_flags(37, 1, sign_hiding=1, alignment=1, persistent_rice=1, extended_precision=1,
                transform_skip_context=1, log2_range=18),
    slice_flags(4, 2, sign_hiding=0, alignment=1, persistent_rice=1, extended_precision=1,
                log2_range=22),
    slice_flags(51, 1, sign_hiding=1, alignment=0, persistent_rice=0, transform_skip_context=1),
]


def case_mixed():
    rng = random.Random(1009)
    styles = ["sparse", "dense", "small", "escape", "dc_only", "last_only", "first_and_last"]
    case = Case("mixed")
    phase = Phase()
    row = 0
    orders = [[0, 1, 2, 3], [1, 2, 3, 0], [2, 3], [3, 0, 1]]
    ctu_sizes = [4, 4, 5, 3]
    for flags, engines, ctu_log2 in zip(MIXED_SLICES, orders, ctu_sizes):
        wavefront_picture(phase, flags, row, engines, 2,
                          lambda: random_ctu(rng, flags, ctu_log2, styles))
        row += len(engines)
    case.play(phase)
    return case


def case_stalls():
    rng = random.Random(1010)
    styles = ["sparse", "dense", "small", "escape"]
    flags = slice_flags(29, 2, sign_hiding=1, alignment=1, persistent_rice=1,
                        extended_precision=1, log2_range=17)
    case = Case("stalls")
    phase = Phase()
    wavefront_picture(phase, flags, 40, [2, 3, 0, 1, 2, 3], 2,
                      lambda: random_ctu(rng, flags, 4, styles))
    case.play(phase)
    return case


def fixed_ctu(tus, lead=()):
    """A CTU of one CU whose TUs are given as (header, groups), one TU a turn."""
    chunks = []
    for index, (header, groups) in enumerate(tus):
        chunk = []
        if index == 0:
            chunk += syntax_records([("regular", SPLIT_CU, 0), ("regular", PART_MODE, 1)] + list(lead))
        chunk += tu_records(header, [list(g) for g in groups])
        chunks.append(chunk)
    chunks[-1] += syntax_records(terminate_entries())
    return chunks


def one_group(levels):
    """A 4x4 TU from {scan position: level}."""
    group = [0] * 16
    for position, level in levels.items():
        group[position] = level
    return {"log2_size": 2, "c_idx": 0}, [group]


def rice_climb_tu():
    # Sixty sub-blocks whose first remaining level lies in [3 << 14, 3 << 15) take the
    # persistent statistic to 60 and no further, so sub-block 3 starts at Rice parameter 15.
    # There 110000 follows 50000 in a pair and steps the parameter on bits 15 and 16, and
    # 1000 is coded after it.
    groups = [[0] * 16 for _ in range(64)]
    for index in range(4, 64):
        groups[index][0] = 60000
    groups[3][15] = 50000
    groups[3][14] = 110000
    groups[3][13] = 1000
    return {"log2_size": 5, "c_idx": 0}, groups


def greater2_tus():
    # The greater2 position 5 heads the pair (5, 4), so only position 5 has base level 3.
    return [one_group({5: 4, 4: 3, 3: 3, 2: 2}), one_group({6: 1, 5: -6, 4: -3, 3: 2, 1: 2})]


def raster_tus():
    # 16x16 TUs in horizontal and vertical order, last sub-block off the first column
    tus = []
    for scan_idx, last_group, position in ((1, 6, 3), (2, 9, 12), (1, 15, 15)):
        groups = [[0] * 16 for _ in range(16)]
        groups[last_group][position] = 2
        groups[1][0] = -1
        groups[0][0] = 3
        tus.append(({"log2_size": 4, "c_idx": 0, "scan_idx": scan_idx}, groups))
    return tus


# Seeds of packer_trial_ctu() whose CU bins, coded first in a row, leave the packer holding
# a byte and one 0xFF byte when the TU's first aligned chunk of eight bytes arrives. They were
# found by simulating 4,000 seeds, and only about one in a thousand does so.
PACKER_TRIALS = (1999, 2617, 4106, 5035)


def packer_trial_ctu(seed):
    """Random CU bins, then a 4x4 TU of three escapes near the 20-bit limit."""
    rng = random.Random(seed)
    lead = []
    for _ in range(rng.randint(4, 40)):
        if rng.random() < 0.7:
            lead.append(("regular", rng.randint(120, 191), rng.randint(0, 1)))
        else:
            lead += bypass_entries(rng.getrandbits(8), rng.randint(1, 8))
    group = [0] * 16
    for position in rng.sample(range(16), 3):
        level = rng.randint(1 << 17, (1 << 19) - 1)
        group[position] = level if rng.random() < 0.5 else -level
    return fixed_ctu([({"log2_size": 2, "c_idx": 0}, [group])], lead)


def case_corners():
    flags = slice_flags(30, 0, sign_hiding=0, alignment=1, persistent_rice=1,
                        extended_precision=1, log2_range=22)
    trials = [packer_trial_ctu(seed) for seed in PACKER_TRIALS]
    case = Case("corners")
    phase = Phase()

    # picture one: the save of engine 2 goes to engine 0, then engine 0's to engine 1
    phase.row(2, 0, trials[0:2], slice_record(flags), save_read=1)
    phase.row(0, 1, [fixed_ctu(greater2_tus()), fixed_ctu([rice_climb_tu()])],
              slice_record(flags), from_save=1, source=2, save_read=1)
    phase.row(1, 2, [fixed_ctu([rice_climb_tu()]), fixed_ctu(raster_tus())],
              slice_record(flags), from_save=1, source=0, save_read=0)

    # picture two: engine 2 to engine 1, then engine 1 to engine 3
    phase.row(2, 3, trials[2:4], slice_record(flags), save_read=1)
    phase.row(1, 4, [fixed_ctu(raster_tus()), fixed_ctu([rice_climb_tu()])],
              slice_record(flags), from_save=1, source=2, save_read=1)
    phase.row(3, 5, [fixed_ctu(greater2_tus()), fixed_ctu(raster_tus())],
              slice_record(flags), from_save=1, source=1, save_read=0)

    # the second trial of each row again at the start of a row, where it meets the packer
    # as it was found
    for offset, trial in enumerate(trials[1::2]):
        phase.row(2, 6 + offset, [trial])
    case.play(phase)
    return case


def case_two_consumers():
    rng = random.Random(1012)
    flags = slice_flags(31, 0, sign_hiding=1, alignment=1, persistent_rice=1)
    case = Case("two_consumers")

    def ctu():
        return random_ctu(rng, flags, 4, ["sparse", "small"])

    # Engine 1 codes a long row of an earlier picture. Engine 3 codes row 0 and then row 2, and
    # must keep the save of row 2 until engine 1 has read that of row 0. Engine 0 starts row 3
    # at once and asks engine 3 for the save of row 2, so when engine 1 reaches row 1 both ask
    # engine 3 together, the lower engine for the row not yet offered.
    phase = Phase()
    phase.row(1, 20, [workload_ctu(rng, flags)], slice_record(flags))
    phase.row(3, 0, [light_ctu(rng), ctu()], slice_record(flags), save_read=1)
    phase.row(1, 1, [ctu(), ctu()], None, from_save=1, source=3)
    phase.row(3, 2, [light_ctu(rng), ctu()], slice_record(flags), save_read=1)
    phase.row(0, 3, [ctu(), ctu()], slice_record(flags), from_save=1, source=3)
    phase.row(2, 21, [ctu()], slice_record(flags))
    case.play(phase)
    return case


# Runs of outstanding bits

class AlignmentWatch(ArithmeticEncoder):
    """The model's encoder, noting the bits put and the top of the interval at its first
    alignment."""

    def __init__(self):
        super().__init__()
        self.at_alignment = None

    def align(self):
        if self.at_alignment is None:
            self.at_alignment = (len(self.bits), self.low + self.range)
        super().align()


def row_model(flags, records):
    """The model's engine after a slice start, a row start and these records."""
    engine = Engine(0)
    engine.take(CONTROL, slice_record(flags), None)
    engine.take(CONTROL, pack_row_start(0), None)
    engine.coder = AlignmentWatch()
    for kind, data in records:
        engine.take(kind, data, None)
    return engine


def straddle_bins(coder, count):
    """Bypass bins that keep the next bit boundary inside the interval, so that every one of
    them leaves as an outstanding bit that a carry can still reach. None where the interval
    does not hold the boundary to begin with."""
    low = coder.low
    bins = []
    for _ in range(count):
        for value in (0, 1):
            doubled = 2 * low + (coder.range if value else 0)
            if 1024 - coder.range < doubled < 1024:
                break
        else:
            return None
        low = doubled - 512
        bins.append(value)
    return bins


def bins_entries(bins):
    value = 0
    for bin_value in bins:
        value = value << 1 | bin_value
    return bypass_entries(value, len(bins))


def straddle_ctu(rng, flags, run, aligned):
    """Random CU bins, then `run` bypass bins that all stay outstanding. Without `aligned`
    the row ends there and the flush settles the run. With it, a 4x4 TU of one escape
    follows, and the CTU is kept only if its first aligned chunk settles the run."""
    lead = []
    for _ in range(rng.randint(4, 20)):
        if rng.random() < 0.6:
            lead.append(("regular", rng.randint(120, 191), rng.randint(0, 1)))
        else:
            lead += bypass_entries(rng.getrandbits(8), rng.randint(1, 8))
    coder = row_model(flags, syntax_records(lead)).coder
    bins = straddle_bins(coder, run)
    if bins is None:
        return None
    entries = lead + bins_entries(bins)
    if not aligned:
        return [syntax_records(entries + terminate_entries())]

    group = [0] * 16
    level = rng.randint(1 << 16, (1 << 19) - 1)
    group[0] = level if rng.random() < 0.5 else -level
    tu = tu_records({"log2_size": 2, "c_idx": 0}, [group])

    # While bits are outstanding the model's low counts from the carry point at 512, so
    # the run is still open at the alignment if no bit was put and the interval reaches 512.
    before = row_model(flags, syntax_records(entries)).coder
    put, top = row_model(flags, syntax_records(entries) + tu).coder.at_alignment
    if put != len(before.bits) or top <= 512:
        return None
    return [syntax_records(entries) + tu + syntax_records(terminate_entries())]


def case_carry_runs():
    rng = random.Random(1014)
    flags = slice_flags(30, 0, sign_hiding=0, alignment=1, persistent_rice=0)
    case = Case("carry_runs")
    phase = Phase()

    # The flush rows' runs leave about 6 and 14 bytes of 0xFF, where the held byte, the
    # run and the flush bytes reach past a word. The aligned rows draw theirs.
    flush_runs = list(range(52, 68)) + list(range(116, 124))
    row = 0
    for engine in range(4):
        ctus = []
        while len(ctus) < len(flush_runs) + 12:
            aligned = len(ctus) >= len(flush_runs)
            run = rng.randint(16, 80) if aligned else flush_runs[len(ctus)]
            ctu = straddle_ctu(rng, flags, run, aligned)
            if ctu is not None:
                ctus.append(ctu)
        for index, ctu in enumerate(ctus):
            phase.row(engine, row, [ctu], slice_record(flags) if index == 0 else None)
            row += 1
    case.play(phase)
    return case


# Release 1.3 traffic for the drop flags, on engines 0 and 1 while engines 2 and 3 are powered down
def case_drop_flags():
    rng = random.Random(1013)
    flags = slice_flags(27, 1, sign_hiding=1, alignment=1, persistent_rice=1)
    case = Case("drop_flags", ECO_CASES)
    phase = Phase()
    wavefront_picture(phase, flags, 0, [0, 1, 0, 1], 2,
                      lambda: random_ctu(rng, flags, 4, ["sparse", "small", "dense"]))
    case.play(phase)
    return case


def idle_pairs(case, flags, first_row):
    """Each engine in turn leads the next by one cycle with the same record of 160 bypass bins,
    at 24 offsets to a STATUS read, each pair in fresh rows of one CTU."""
    rng = random.Random(1013)
    entries = bypass_entries(rng.getrandbits(160), 160)
    started = set()
    row = first_row
    for first in range(4):
        second = (first + 1) % 4
        for offset in range(24):
            case.step(STEP_IDLE_PAIR, offset)
            for engine in (first, second):
                if engine not in started:
                    case.send(engine, CONTROL, slice_record(flags))
                    started.add(engine)
                case.send(engine, CONTROL, pack_row_start(row))
                row += 1
            for engine in (first, second):
                case.send(engine, SYNTAX, pack_syntax(entries))
            for engine in (first, second):
                case.send(engine, CONTROL, CTU_END)
                case.send(engine, CONTROL, ROW_END)


BUILDERS = [case_workload, case_small_tu, case_back_to_back, case_one_engine, case_picture,
            case_engines, case_power, case_resets, case_mixed, case_stalls,
            case_corners, case_two_consumers, case_carry_runs, case_drop_flags]


def main():
    names = sys.argv[1:]
    for builder in BUILDERS:
        name = builder.__name__[len("case_"):]
        if names and name not in names:
            continue
        case = builder()
        counts, groups = case.write()
        cabac_decoder.check_case(case.folder)
        # rough engine cycles: one a regular or unaligned bypass bin, one an aligned chunk of 32
        estimate = [e.regular_bins + e.bypass_bins - e.aligned_bins + e.events["aligned chunks of 32"]
                    for e in case.system.engines]
        print(f"{name}: lines {counts[0]} words {counts[1:]} groups {groups} cycles about {estimate}")
        print(f"  dropped {case.system.dropped}")
        for text in case.system.notes:
            print(f"  {text}")
        if os.environ.get("CASE_EVENTS"):
            events = Counter()
            for engine in case.system.engines:
                events.update(engine.events)
            for key in sorted(events):
                print(f"  {key}: {events[key]}")


if __name__ == "__main__":
    main()
