#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "sfs_pkg.sv"
SINCOS = ROOT / "rtl" / "sfs_sincos.sv"

# REGISTER ADDRESSES
ADDR_CTRL = 0x004
ADDR_SF_LEN = 0x010
ADDR_VERIFY_CFG = 0x014
ADDR_LOCK_THRESH = 0x018
ADDR_TRACK_THRESH = 0x01C
ADDR_ROW = 0x020
ADDR_HYP_EN = 0x024
ADDR_SCALE = 0x028
ADDR_FREQ_BASE = 0x02C
ADDR_FREQ_STEP = 0x030

RESTART_ADDRESSES = (ADDR_ROW, ADDR_HYP_EN, ADDR_FREQ_BASE, ADDR_FREQ_STEP)
STOPPED_ONLY_ADDRESSES = (ADDR_SF_LEN, ADDR_VERIFY_CFG, ADDR_LOCK_THRESH, ADDR_TRACK_THRESH)

# LOCK STATES
SEARCH, SELECT, VERIFY, LOCK = 0, 1, 2, 3
STATE_NAMES = ("SEARCH", "SELECT", "VERIFY", "LOCK")

# FIELD SIZES
START_LEN = 270
PAD_LEN = 14
FORMAT_LEN = 450
TAPS = 128
FILL = 255
HEADER_WORDS = 113
MAX_WINDOWS = 16
WINDOW_LEN = 32
PHASE_MASK = (1 << 24) - 1
SCORE_MAX = (1 << 24) - 1


class ModelError(Exception):
    pass


def read_hyp_per_part(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+HYP_PER_PART\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError(f"HYP_PER_PART not found in {path}")
    value = int(match.group(1))
    if not 1 <= value <= 3:
        raise ModelError(f"HYP_PER_PART = {value} is outside 1 to 3")
    return value


def sincos_table():
    phase = np.arange(64)
    cos = np.floor(63 * np.cos(2 * np.pi * phase / 64) + 0.5).astype(np.int64)
    sin = np.floor(63 * np.sin(2 * np.pi * phase / 64) + 0.5).astype(np.int64)
    return cos, sin


COS_T, SIN_T = sincos_table()


def check_sincos_rtl(path=SINCOS):
    """Compare the case table of the RTL with the formula and return the number of entries checked."""
    text = Path(path).read_text()
    entry = re.compile(
        r"6'd(\d+)\s*:\s*begin\s*cos_out\s*=\s*(-?)\s*8'sd(\d+)\s*;\s*sin_out\s*=\s*(-?)\s*8'sd(\d+)\s*;\s*end"
    )
    seen = {}
    for match in entry.finditer(text):
        phase = int(match.group(1))
        cos = int(match.group(3)) * (-1 if match.group(2) else 1)
        sin = int(match.group(5)) * (-1 if match.group(4) else 1)
        if phase in seen:
            raise ModelError(f"{path}: phase {phase} appears twice")
        seen[phase] = (cos, sin)
    if sorted(seen) != list(range(64)):
        raise ModelError(f"{path}: expected phases 0 to 63, found {len(seen)} entries")
    for phase, (cos, sin) in seen.items():
        if (cos, sin) != (COS_T[phase], SIN_T[phase]):
            raise ModelError(
                f"{path}: phase {phase} holds ({cos}, {sin}), the table gives ({COS_T[phase]}, {SIN_T[phase]})"
            )
    return len(seen)


def scramble_sequence():
    q = np.zeros(256, dtype=np.int64)
    q[0] = 1
    for k in range(248):
        q[k + 8] = q[k] ^ q[k + 3] ^ q[k + 5] ^ q[k + 7]
    return q


SOSF_SCRAMBLE = scramble_sequence()


def parity(values):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(8):
        result ^= (values >> bit) & 1
    return result


def start_chips(row, scramble=True):
    """The 256 chips (+1 or -1) of the start field after its padding."""
    k = np.arange(256)
    bits = parity(row & k)
    if scramble:
        bits = bits ^ SOSF_SCRAMBLE
    return 1 - 2 * bits


def format_chips(fmt, length=FORMAT_LEN):
    k = np.arange(length)
    return 1 - 2 * parity(fmt & (k % 16))


def scale_symbols(raw, shift):
    """Scale 16-bit I or Q to the 8-bit broadcast value, shift given per symbol."""
    raw = np.asarray(raw, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return np.clip((raw + rounding) >> shift, -127, 127)


def derotate(sym_i, sym_q, freq):
    """Derotate with the hypothesis phase, starting at 0 on the first symbol given."""
    index = np.arange(len(sym_i), dtype=np.int64)
    phase = ((index * freq) & PHASE_MASK) >> 18
    cos = COS_T[phase]
    sin = SIN_T[phase]
    rot_i = sym_i * cos + sym_q * sin
    rot_q = sym_q * cos - sym_i * sin
    return rot_i, rot_q


def hypothesis_metric(sym_i, sym_q, row, freq, scramble=True, plan=False):
    """Metric of one hypothesis over the symbols since its last restart, -1 where it is not valid."""
    count = len(sym_i)
    metric = np.full(count, -1, dtype=np.int64)
    if count <= FILL:
        return metric

    rot_i, rot_q = derotate(sym_i, sym_q, freq)
    x_i = np.clip((rot_i + 512) >> 10, -7, 7)
    x_q = np.clip((rot_q + 512) >> 10, -7, 7)

    # both halves at once
    chips = start_chips(row, scramble)
    weights = np.stack([chips[:TAPS], chips[TAPS:]], axis=1)
    corr_i = sliding_window_view(x_i, TAPS) @ weights
    corr_q = sliding_window_view(x_q, TAPS) @ weights
    c8_i = np.clip((corr_i + 4) >> 3, -127, 127)
    c8_q = np.clip((corr_q + 4) >> 3, -127, 127)

    # 128-symbol delay of the first half
    product = c8_i[:-TAPS, 0] * c8_i[TAPS:, 1] + c8_q[:-TAPS, 0] * c8_q[TAPS:, 1]
    metric[FILL:] = np.maximum(product, 0)

    # The plan's metric, kept to show what the scrambled halves fix: one correlator on the first half
    # and the magnitude of the differential product.
    if plan:
        cross = c8_q[:-TAPS, 0] * c8_i[TAPS:, 0] - c8_i[:-TAPS, 0] * c8_q[TAPS:, 0]
        dot = c8_i[:-TAPS, 0] * c8_i[TAPS:, 0] + c8_q[:-TAPS, 0] * c8_q[TAPS:, 0]
        metric[FILL:] = magnitude(dot, cross)
    return metric


def compress_score(score):
    if score <= 0:
        return 0
    exponent = score.bit_length()
    if exponent >= 5:
        mantissa = (score >> (exponent - 5)) & 0xF
    else:
        mantissa = (score << (5 - exponent)) & 0xF
    if exponent > 15:
        raise ModelError(f"score {score} does not compress into four exponent bits")
    return (exponent << 4) | mantissa


def magnitude(x_i, x_q):
    a = np.abs(x_i)
    b = np.abs(x_q)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def decode_format(cap_i, cap_q, freq):
    rot_i, rot_q = derotate(cap_i, cap_q, freq)
    y_i = (rot_i + 32) >> 6
    y_q = (rot_q + 32) >> 6
    chips = np.stack([format_chips(fmt) for fmt in range(16)])
    block_i = (chips * y_i).reshape(16, 9, 50).sum(axis=2)
    block_q = (chips * y_q).reshape(16, 9, 50).sum(axis=2)
    totals = magnitude(block_i, block_q).sum(axis=1)
    return int(np.argmax(totals)), totals


def header_words(cap_i, cap_q):
    packed = ((cap_q & 0xFF) << 8) | (cap_i & 0xFF)
    padded = np.zeros(HEADER_WORDS * 4, dtype=np.int64)
    padded[:FORMAT_LEN] = packed
    words = []
    for i in range(HEADER_WORDS):
        word = 0
        for s in range(4):
            word |= int(padded[4 * i + s]) << (16 * s)
        words.append(word)
    return words


def freq_word(base, step, g, count):
    return (base + (g - count // 2) * step) & PHASE_MASK


def record_word(state, passed=0, fmt_valid=0, fmt=0, hyp=0, pos=0, seq=0, score=0):
    return (
        (state << 62)
        | (passed << 61)
        | (fmt_valid << 60)
        | ((fmt & 0xF) << 56)
        | ((hyp & 0xF) << 52)
        | ((pos & 0xFFFFF) << 32)
        | ((seq & 0xFF) << 24)
        | min(score, SCORE_MAX)
    )


def split_record(word):
    return {
        "state": (word >> 62) & 3,
        "pass": (word >> 61) & 1,
        "fmt_valid": (word >> 60) & 1,
        "fmt": (word >> 56) & 0xF,
        "hyp": (word >> 52) & 0xF,
        "pos": (word >> 32) & 0xFFFFF,
        "seq": (word >> 24) & 0xFF,
        "score": word & SCORE_MAX,
    }


@dataclass
class Registers:
    ctrl: int = 0
    sf_len: int = 612540
    verify_cfg: int = 0x304
    lock_thresh: int = 16384
    track_thresh: int = 2048
    row: int = 0
    hyp_en: int = 0
    scale: int = 8
    freq_base: int = 0
    freq_step: int = 32768

    @property
    def n_verify(self):
        return self.verify_cfg & 0xF

    @property
    def loss_limit(self):
        return (self.verify_cfg >> 8) & 0xF


@dataclass
class Result:
    records: list = field(default_factory=list)
    strobes: list = field(default_factory=list)
    cand: list = field(default_factory=list)
    hdr: list = None
    hdr_bank: int = None
    superframes: list = field(default_factory=list)
    scaled_i: np.ndarray = None
    scaled_q: np.ndarray = None


class SfsModel:
    def __init__(self, hyp_per_part=None, scramble=True):
        self.hyp_per_part = hyp_per_part if hyp_per_part is not None else read_hyp_per_part()
        self.n_hyp = 4 * self.hyp_per_part
        self.scramble = scramble

    # REGISTER WRITES
    def write(self, regs, address, data):
        n = self.n_hyp
        if address == ADDR_CTRL:
            regs.ctrl = data & 3
        elif address in STOPPED_ONLY_ADDRESSES and regs.ctrl & 1:
            raise ModelError(f"write to 0x{address:03X} while CTRL.ENABLE is 1 ends with an error")
        elif address == ADDR_SF_LEN:
            if not 1024 <= data <= 0xFFFFF:
                raise ModelError(f"SF_LEN {data} out of range")
            regs.sf_len = data
        elif address == ADDR_VERIFY_CFG:
            if not (1 <= data & 0xF <= 15 and 1 <= (data >> 8) & 0xF <= 15):
                raise ModelError(f"VERIFY_CFG 0x{data:X} out of range")
            regs.verify_cfg = data & 0xF0F
        elif address == ADDR_LOCK_THRESH:
            regs.lock_thresh = data & 0xFFFFFFFF
        elif address == ADDR_TRACK_THRESH:
            regs.track_thresh = data & 0xFFFF
        elif address == ADDR_ROW:
            regs.row = data & 0xFF
        elif address == ADDR_HYP_EN:
            regs.hyp_en = data & ((1 << n) - 1)
        elif address == ADDR_SCALE:
            if (data & 0xF) > 8:
                raise ModelError(f"SCALE.SHIFT {data & 0xF} out of range")
            regs.scale = data & 0xF
        elif address == ADDR_FREQ_BASE:
            regs.freq_base = data & PHASE_MASK
        elif address == ADDR_FREQ_STEP:
            regs.freq_step = data & PHASE_MASK
        else:
            raise ModelError(f"write to unknown or read-only address 0x{address:03X}")

    # METRICS OF EVERY HYPOTHESIS
    def metrics(self, words, events):
        count = len(words)
        words = np.asarray(words, dtype=np.int64)
        raw_i = ((words & 0xFFFF) ^ 0x8000) - 0x8000
        raw_q = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000

        regs = Registers(hyp_en=(1 << self.n_hyp) - 1)
        shift = np.zeros(count, dtype=np.int64)
        segments = []
        by_symbol = {}
        for k, address, data in events:
            by_symbol.setdefault(k, []).append((address, data))

        # configuration in force for each symbol
        start = 0
        snapshot = None
        for n in range(count + 1):
            restart = False
            for address, data in by_symbol.get(n, []):
                if address == ADDR_CTRL:
                    regs.ctrl = data & 3
                    continue
                self.write(regs, address, data)
                restart |= address in RESTART_ADDRESSES
            if n == 0 or restart or n == count:
                if snapshot is not None and n > start:
                    segments.append((start, n, snapshot))
                start = n
                snapshot = (regs.row, regs.hyp_en, regs.freq_base, regs.freq_step)
            if n < count:
                shift[n] = regs.scale

        sym_i = scale_symbols(raw_i, shift)
        sym_q = scale_symbols(raw_q, shift)

        metric = np.full((self.n_hyp, count), -1, dtype=np.int64)
        enabled = np.zeros((self.n_hyp, count), dtype=bool)
        for first, last, (row, hyp_en, base, step) in segments:
            for g in range(self.n_hyp):
                if not (hyp_en >> g) & 1:
                    continue
                enabled[g, first:last] = True
                freq = freq_word(base, step, g, self.n_hyp)
                metric[g, first:last] = hypothesis_metric(
                    sym_i[first:last], sym_q[first:last], row, freq, self.scramble
                )
        return sym_i, sym_q, metric, enabled

    # STATE MACHINE
    def run(self, words, events):
        count = len(words)
        sym_i, sym_q, metric, enabled = self.metrics(words, events)
        best_id = np.argmax(metric, axis=0)
        best_score = metric[best_id, np.arange(count)]

        result = Result(scaled_i=sym_i, scaled_q=sym_q)
        regs = Registers(hyp_en=(1 << self.n_hyp) - 1)
        by_symbol = {}
        for k, address, data in events:
            by_symbol.setdefault(k, []).append((address, data))

        pending = []  # (time, order, epoch, fields)
        epoch = 0
        running = False
        first_search_done = False
        hdr_bank = 0
        hdr_valid = False
        delivered = np.full(count, -1, dtype=np.int64)
        lock_at = np.zeros(count, dtype=bool)

        for n in range(count):
            for address, data in by_symbol.get(n, []):
                was_running = running
                self.write(regs, address, data)
                if address == ADDR_CTRL:
                    running = bool(regs.ctrl & 1)
                    if running and not was_running:
                        epoch += 1
                        state = SEARCH
                        pos = 0
                        sf_index = 0
                        sf_start = n
                        table = [0] * 256
                        seg_state = None
                        sf_best = None
                        verify_round = 0
                        sums = np.zeros((self.n_hyp, 512), dtype=np.int64)
                        first_lock = False
                        pstar = None
                        hyp_star = None
                        miss = 0
                        stored_dir = 0
                        direction_due = None
                        loss = False
                        judged = []
                    elif was_running and not running:
                        pending = [item for item in pending if item[2] != epoch or item[0] < n]
            if not running:
                continue

            sf_len = regs.sf_len
            seg_len = (sf_len + 255) >> 8
            seg_count = (sf_len + seg_len - 1) // seg_len

            # SCORE AT THE DECISION
            if state == VERIFY:
                addr = window_map.get(pos)
                if addr is None:
                    present, score, sid = False, 0, 0
                else:
                    present = False
                    score, sid = 0, 0
                    for g in range(self.n_hyp):
                        if not enabled[g, n]:
                            continue
                        value = max(int(metric[g, n]), 0)
                        sums[g, addr] = value if verify_round == 0 else sums[g, addr] + value
                        if not present or sums[g, addr] > score:
                            present, score, sid = True, int(sums[g, addr]), g
            else:
                present = bool(best_score[n] >= 0)
                score = int(best_score[n]) if present else 0
                sid = int(best_id[n]) if present else 0
            delivered[n] = score if present else -1
            lock_at[n] = state == LOCK

            if state in (SEARCH, VERIFY) and present:
                if sf_best is None or score > sf_best[0]:
                    sf_best = (score, sid, pos)

            # SEARCH SEGMENTS
            if state == SEARCH:
                if present and (seg_state is None or score > seg_state[0]):
                    seg_state = (score, sid, pos)
                seg = pos // seg_len
                if pos == min((seg + 1) * seg_len, sf_len) - 1:
                    if seg_state is None:
                        table[seg] = 0
                    else:
                        table[seg] = (compress_score(seg_state[0]) << 24) | (seg_state[1] << 20) | seg_state[2]
                    seg_state = None

            # LOCK TRACKING
            if state == LOCK:
                if pos == pstar:
                    passed = present and score >= regs.track_thresh and not loss
                    if passed:
                        if not regs.ctrl & 2:
                            result.strobes.append(n)
                        miss = 0
                        hyp_star = sid
                    elif not loss:
                        miss += 1
                        if miss >= regs.loss_limit:
                            loss = True
                    direction_due = (n + 1, n)

                    captured = not (first_lock and pstar < 32)
                    fields = dict(
                        state=LOCK, passed=int(passed), hyp=hyp_star, pos=pstar, score=score if present else 0
                    )
                    judged.append((n, pstar, passed, hyp_star))
                    # A decoded LOCK record is produced after the last captured symbol, so it can follow a boundary.
                    if passed and captured:
                        last = n + FORMAT_LEN
                        if last < count:
                            cap_i = sym_i[n + 1 : last + 1]
                            cap_q = sym_q[n + 1 : last + 1]
                            freq = freq_word(regs.freq_base, regs.freq_step, hyp_star, self.n_hyp)
                            fmt, _ = decode_format(cap_i, cap_q, freq)
                            bank = hdr_bank ^ 1
                            if result.hdr is None:
                                result.hdr = header_words(cap_i, cap_q)
                                result.hdr_bank = bank
                            hdr_bank, hdr_valid = bank, True
                            fields.update(fmt_valid=1, fmt=fmt)
                            pending.append((last + 0.5, len(pending), epoch, fields))
                    else:
                        pending.append((n, len(pending), epoch, fields))

                if direction_due is not None and n == direction_due[0]:
                    centre_index = direction_due[1]
                    left = max(int(delivered[centre_index - 1]), 0) if centre_index > 0 and lock_at[centre_index - 1] else 0
                    centre = max(int(delivered[centre_index]), 0)
                    right = max(int(delivered[n]), 0)
                    if left > centre and left >= right:
                        direction = -1
                    elif right > centre and right > left:
                        direction = 1
                    else:
                        direction = 0
                    if direction != 0 and direction == stored_dir:
                        pstar = (pstar + direction) % sf_len
                        stored_dir = 0
                    else:
                        stored_dir = direction
                    direction_due = None

            # SUPERFRAME BOUNDARY
            if pos == sf_len - 1:
                info = dict(index=sf_index, state=STATE_NAMES[state], start=sf_start, end=n)
                if state == SEARCH:
                    score_, sid_, pos_ = sf_best if sf_best else (0, 0, 0)
                    pending.append((n, len(pending), epoch, dict(state=SEARCH, hyp=sid_, pos=pos_, score=score_)))
                    if not first_search_done:
                        result.cand = table[:seg_count]
                        first_search_done = True
                    windows = select_windows(table[:seg_count], sf_len)
                    info.update(best=sf_best)
                    state = SELECT
                elif state == SELECT:
                    pending.append((n, len(pending), epoch, dict(state=SELECT, score=len(windows))))
                    info.update(windows=[w for w, _ in windows])
                    if windows:
                        window_map = {}
                        for k, (start_pos, _) in enumerate(windows):
                            for offset in range(WINDOW_LEN):
                                window_map[start_pos + offset] = WINDOW_LEN * k + offset
                        verify_round = 0
                        state = VERIFY
                    else:
                        state = SEARCH
                elif state == VERIFY:
                    score_, sid_, pos_ = sf_best if sf_best else (0, 0, 0)
                    pending.append((n, len(pending), epoch, dict(state=VERIFY, hyp=sid_, pos=pos_, score=score_)))
                    info.update(best=sf_best)
                    verify_round += 1
                    if verify_round >= regs.n_verify:
                        if sf_best is not None and sf_best[0] >= regs.lock_thresh:
                            state = LOCK
                            pstar, hyp_star = pos_, sid_
                            first_lock = True
                            miss = 0
                            stored_dir = 0
                            loss = False
                        else:
                            state = SEARCH
                elif state == LOCK:
                    info.update(judged=judged)
                    first_lock = False
                    if loss:
                        state = SEARCH
                        direction_due = None
                judged = []
                result.superframes.append(info)
                sf_best = None
                seg_state = None
                sf_index += 1
                sf_start = n + 1
                pos = 0
            else:
                pos += 1

        pending.sort(key=lambda item: (item[0], item[1]))
        sequence = {}
        for _, _, record_epoch, fields in pending:
            seq = sequence.get(record_epoch, 0)
            sequence[record_epoch] = seq + 1
            result.records.append(record_word(seq=seq, **fields))
        return result


def select_windows(entries, sf_len):
    """Single pass over the candidate table. Returns kept (window start, compressed score) in position order."""
    kept = []
    for entry in entries:
        compressed = (entry >> 24) & 0xFF
        if compressed == 0:
            continue
        position = entry & 0xFFFFF
        start = min(max(position - 16, 0), sf_len - WINDOW_LEN)
        if kept and start - kept[-1][0] < WINDOW_LEN:
            if compressed > kept[-1][1]:
                kept[-1] = (start, compressed)
        elif len(kept) < MAX_WINDOWS:
            kept.append((start, compressed))
        else:
            smallest = min(range(len(kept)), key=lambda i: (kept[i][1], i))
            if compressed > kept[smallest][1]:
                del kept[smallest]
                kept.append((start, compressed))
    return kept


# SIDELOBE CHECK
def field_metric(row, sent_row=None, scramble=True, plan=False, amplitude=64, margin=600):
    sent_row = row if sent_row is None else sent_row
    chips = np.concatenate([np.ones(PAD_LEN, dtype=np.int64), start_chips(sent_row, scramble)])
    symbols = np.zeros(margin + START_LEN + margin, dtype=np.int64)
    symbols[margin : margin + START_LEN] = amplitude * chips
    metric = hypothesis_metric(symbols, symbols, row, 0, scramble, plan)
    return metric, margin + START_LEN - 1


def worst_sidelobes(scramble=True, plan=False):
    shares = np.zeros(256)
    offsets = np.zeros(256, dtype=np.int64)
    for row in range(256):
        metric, peak = field_metric(row, scramble=scramble, plan=plan)
        near = metric[peak - START_LEN : peak + START_LEN + 1].astype(float)
        near[START_LEN] = 0
        worst = int(np.argmax(near))
        shares[row] = near[worst] / metric[peak]
        offsets[row] = worst - START_LEN
    return shares, offsets


def command_sidelobes(args):
    limit = args.limit / 100
    scramble = not args.no_scramble
    shares, offsets = worst_sidelobes(scramble, args.plan_metric)
    order = np.argsort(shares)[::-1]
    label = "unscrambled" if args.no_scramble else "scrambled"
    metric_name = "magnitude metric of one correlator" if args.plan_metric else "clamped real-part metric"
    print(f"{label} start field, {metric_name}, worst noiseless sidelobe within {START_LEN} symbols of the peak")
    for row in order[: args.show]:
        print(f"  row {row:3d}: {100 * shares[row]:5.1f}% at offset {offsets[row]:+d}")
    print(f"  row   1: {100 * shares[1]:5.1f}% at offset {offsets[1]:+d}")
    failing = [int(r) for r in np.nonzero(shares > limit)[0]]

    # rows r and r+128
    crossed = np.zeros(256)
    for row in range(256):
        own, peak = field_metric(row, scramble=scramble, plan=args.plan_metric)
        other, _ = field_metric(row, sent_row=row ^ 128, scramble=scramble, plan=args.plan_metric)
        crossed[row] = other.max() / own[peak]
    confused = [int(r) for r in np.nonzero(crossed >= 0.5)[0]]
    print(f"largest metric of row r with row r^128 sent: {100 * crossed.max():.1f}% of its own peak")

    if failing:
        print(f"FAIL: {len(failing)} rows exceed {args.limit:g}% (first {failing[:8]})")
    if confused:
        print(f"FAIL: {len(confused)} rows reach half their peak on row r^128")
    if failing or confused:
        return 1
    print(f"PASS: worst row {order[0]} at {100 * shares[order[0]]:.2f}%, limit {args.limit:g}%")
    return 0


def command_sincos(args):
    entries = check_sincos_rtl(args.file)
    print(f"PASS: {entries} entries of {args.file} match round(63 cos), round(63 sin)")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-exact reference model of Hegemone-SFS.")
    commands = parser.add_subparsers(dest="command", required=True)

    sidelobes = commands.add_parser("sidelobes", help="check every row's noiseless sidelobes")
    sidelobes.add_argument("--limit", type=float, default=5.0, help="largest share of the peak, percent")
    sidelobes.add_argument("--no-scramble", action="store_true", help="leave the scrambling sequence out")
    sidelobes.add_argument("--plan-metric", action="store_true", help="use the plan's single correlator and magnitude")
    sidelobes.add_argument("--show", type=int, default=5, help="rows to list, worst first")
    sidelobes.set_defaults(handler=command_sidelobes)

    sincos = commands.add_parser("sincos", help="check the RTL sine and cosine table")
    sincos.add_argument("--file", type=Path, default=SINCOS)
    sincos.set_defaults(handler=command_sincos)

    args = parser.parse_args(argv)
    try:
        return args.handler(args)
    except ModelError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
