#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import argparse
import shutil
import sys
import zlib
from pathlib import Path

import numpy as np

from sfs_model import (
    ADDR_CTRL,
    ADDR_FREQ_BASE,
    ADDR_FREQ_STEP,
    ADDR_HYP_EN,
    ADDR_LOCK_THRESH,
    ADDR_ROW,
    ADDR_SCALE,
    ADDR_SF_LEN,
    ADDR_TRACK_THRESH,
    ADDR_VERIFY_CFG,
    LOCK,
    ROOT,
    SEARCH,
    SELECT,
    VERIFY,
    ModelError,
    SfsModel,
    check_sincos_rtl,
    split_record,
)
from sfs_tx import Superframe, transmit

CASES_DIR = ROOT / "tests" / "cases"
SEED = 0x5F5C
CASE_FILES = ("count.hex", "sym.hex", "apb.hex", "rec.hex", "strobe.hex", "cand.hex", "hdr.hex")

USAGE = """Every folder under tests/cases/ is written by this script from the reference model and must not be
edited by hand. Run it again after any change to the model, to rtl/sfs_pkg.sv (HYP_PER_PART) or to a case."""


# CASE SET-UP
def configure(sf_len, row, n_verify=4, loss_limit=3, lock_thresh=16384, track_thresh=2048, freq_base=0,
              freq_step=32768, hyp_en=None, scale=None):
    events = [
        (0, ADDR_SF_LEN, sf_len),
        (0, ADDR_VERIFY_CFG, (loss_limit << 8) | n_verify),
        (0, ADDR_LOCK_THRESH, lock_thresh),
        (0, ADDR_TRACK_THRESH, track_thresh),
        (0, ADDR_ROW, row),
        (0, ADDR_FREQ_BASE, freq_base),
        (0, ADDR_FREQ_STEP, freq_step),
    ]
    if hyp_en is not None:
        events.append((0, ADDR_HYP_EN, hyp_en))
    if scale is not None:
        events.append((0, ADDR_SCALE, scale))
    events.append((0, ADDR_CTRL, 1))
    return events


def centre(g, n_hyp, freq_base=0, freq_step=32768):
    word = (freq_base + (g - n_hyp // 2) * freq_step) % (1 << 24)
    if word >= 1 << 23:
        word -= 1 << 24
    return word / (1 << 24)


def frames(count, sf_len, row, rng, **changes):
    """count superframes of sf_len with random format bits, then per-index changes {index: dict}."""
    result = [Superframe(row=row, fmt=int(rng.integers(0, 16)), length=sf_len) for _ in range(count)]
    for index, fields in changes.items():
        for key, value in fields.items():
            setattr(result[int(index)], key, value)
    return result


def stream_length(count, sf_len, pstar=None):
    """Whole superframes, and enough of the next one to finish a format field that crosses the boundary."""
    tail = 0
    if pstar is not None and pstar + 450 >= sf_len:
        tail = pstar + 450 - sf_len + 9
    return count * sf_len + tail


def rng_for(name):
    return np.random.default_rng([SEED, zlib.crc32(name.encode())])


# CASES
def case_workload(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1250, 16, 77, 200
    g = n_hyp // 2 + 1
    plan = frames(count + 1, sf_len, row, rng)
    for index in range(1, len(plan)):
        while plan[index].fmt == plan[index - 1].fmt:
            plan[index].fmt = int(rng.integers(0, 16))
    tx = transmit(plan, lead, stream_length(count, sf_len, lead + 269), centre(g, n_hyp), rng, snr_db=3.0)
    return dict(tx=tx, events=configure(sf_len, row), sf_len=sf_len, hyp=g, pstar=lead + 269, min_lock=8)


def case_between(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1024, 10, 142, 333
    g = n_hyp // 2 - 2
    freq = (centre(g, n_hyp) + centre(g + 1, n_hyp)) / 2
    tx = transmit(frames(count + 1, sf_len, row, rng), lead, stream_length(count, sf_len, lead + 269), freq, rng,
                  snr_db=2.0)
    events = configure(sf_len, row, scale=8)

    # A SCALE write just before the field must not restart the hypotheses.
    events.append((8 * sf_len + lead + 200, ADDR_SCALE, 8))
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=(g, g + 1), pstar=lead + 269, min_lock=3)


def part_case(part):
    def build(name, n_hyp):
        rng = rng_for(name)
        per_part = n_hyp // 4
        g = part * per_part + part % per_part
        sf_len, count = 1024, 6
        row = (29, 96, 163, 230)[part]
        lead = (260, 301, 377, 150)[part]
        freq_base = (0, 0x001000, 0xFFF800, 0x000200)[part]
        hyp_en = None
        if part == 3:
            hyp_en = ((1 << n_hyp) - 1) & ~1
        tx = transmit(frames(count + 1, sf_len, row, rng), lead, stream_length(count, sf_len, lead + 269),
                      centre(g, n_hyp, freq_base),
                      rng, snr_db=3.0)
        events = configure(sf_len, row, n_verify=1, lock_thresh=4096, freq_base=freq_base, hyp_en=hyp_en)
        return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=lead + 269, min_lock=2, part=part)
    return build


def case_slip(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1024, 15, 58, 300
    g = n_hyp // 2
    plan = frames(count + 1, sf_len, row, rng)
    plan[5].length = sf_len + 1
    for index in range(10, len(plan)):
        plan[index].field = False
    tx = transmit(plan, lead, sf_len * count, centre(g, n_hyp), rng, snr_db=3.0)
    events = configure(sf_len, row, n_verify=2, loss_limit=3, lock_thresh=8192)
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=lead + 269, slip_frame=6, removed_frame=10)


def case_rowchange(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, lead = 1024, 14, 300
    first_row, second_row = 19, 201
    new_lead = 151
    g = n_hyp // 2 - 1
    plan = frames(count + 1, sf_len, first_row, rng)
    plan[6].field = False
    plan[6].length = sf_len - lead + new_lead
    for index in range(7, len(plan)):
        plan[index].row = second_row
    tx = transmit(plan, lead, sf_len * count, centre(g, n_hyp), rng, snr_db=3.0)
    change = 6 * sf_len + 400
    events = configure(sf_len, first_row, n_verify=2, loss_limit=2, lock_thresh=8192)
    events.append((change, ADDR_ROW, second_row))
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=lead + 269, new_pstar=new_lead + 269,
                change=change)


def case_wrongrow(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1024, 8, 37, 280
    g = n_hyp // 2
    tx = transmit(frames(count + 1, sf_len, row + 128, rng), lead, sf_len * count, centre(g, n_hyp), rng,
                  snr_db=3.0)
    events = configure(sf_len, row, n_verify=2, lock_thresh=8192)
    return dict(tx=tx, events=events, sf_len=sf_len)


def case_row1(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1024, 13, 1, 310
    g = n_hyp // 2 + 1
    tx = transmit(frames(count + 1, sf_len, row, rng), lead, stream_length(count, sf_len, lead + 269),
                  centre(g, n_hyp), rng, snr_db=-3.0)
    events = configure(sf_len, row, n_verify=2, lock_thresh=8192)
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=lead + 269, min_lock=8)


def case_drift(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1536, 13, 250, 320
    first, last = n_hyp // 2 - 2, n_hyp // 2 + 1
    total = sf_len * count
    index = np.arange(total)
    ramp_start, ramp_end = 5 * sf_len, 11 * sf_len
    share = np.clip((index - ramp_start) / (ramp_end - ramp_start), 0, 1)
    freq = centre(first, n_hyp) + share * (centre(last, n_hyp) - centre(first, n_hyp))
    tx = transmit(frames(count + 1, sf_len, row, rng), lead, total, freq, rng, snr_db=3.0)
    events = configure(sf_len, row, n_verify=2, lock_thresh=8192)
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=(first, last), pstar=lead + 269, min_lock=8)


def case_wrap(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1024, 22, 113, 756
    g = n_hyp // 2 - 1
    plan = frames(count + 1, sf_len, row, rng)

    # p* starts at 1, steps left to 0 and across the boundary to SF_LEN - 1, then right back to 0.
    plan[7].length = sf_len - 1
    plan[11].length = sf_len - 1
    plan[15].length = sf_len + 1
    tx = transmit(plan, lead, stream_length(count, sf_len, sf_len - 1), centre(g, n_hyp), rng, snr_db=3.0)
    events = configure(sf_len, row, n_verify=1, loss_limit=4, lock_thresh=4096)
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=(lead + 269) % sf_len)


def case_nohyp(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1024, 8, 204, 450
    g = n_hyp // 2
    tx = transmit(frames(count + 1, sf_len, row, rng), lead, stream_length(count, sf_len, lead + 269),
                  centre(g, n_hyp), rng, snr_db=3.0)

    # No hypothesis runs in the first two superframes, so SELECT keeps no window.
    events = configure(sf_len, row, n_verify=1, lock_thresh=4096, hyp_en=0)
    enable_at = 2 * sf_len + 100
    events.append((enable_at, ADDR_HYP_EN, (1 << n_hyp) - 1))
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=lead + 269, enable_at=enable_at)


def case_strong(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1024, 20, 88, 420
    g = n_hyp // 4

    # A clean, strong field over 15 VERIFY superframes takes the sums past bit 15.
    tx = transmit(frames(count + 1, sf_len, row, rng), lead, stream_length(count, sf_len, lead + 269),
                  centre(g, n_hyp), rng, snr_db=20.0, amplitude=23000)
    events = configure(sf_len, row, n_verify=15, lock_thresh=200000)
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=lead + 269, min_lock=2)


def case_silent(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, quiet = 1024, 9, 61, 2
    lead = quiet * sf_len + 300
    g = 1
    tx = transmit(frames(count + 1, sf_len, row, rng), lead, stream_length(count, sf_len, lead + 269),
                  centre(g, n_hyp), rng, snr_db=3.0)

    # Zero input scores 0 everywhere, so every hop of the chain meets a tie and the lowest id must win.
    tx.words[: quiet * sf_len] = 0
    events = configure(sf_len, row, n_verify=3, lock_thresh=8192)
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=(lead + 269) % sf_len, min_lock=2)


def case_sw_off(name, n_hyp):
    rng = rng_for(name)
    per_part = n_hyp // 4
    sf_len, count, row, lead = 1024, 6, 214, 412
    g = per_part

    # Every hypothesis of SW is disabled, so its hop has no score of its own and must pass SE's on to NW.
    hyp_en = ((1 << n_hyp) - 1) & ~(((1 << per_part) - 1) << (2 * per_part))
    tx = transmit(frames(count + 1, sf_len, row, rng), lead, stream_length(count, sf_len, lead + 269),
                  centre(g, n_hyp), rng, snr_db=3.0)
    events = configure(sf_len, row, n_verify=1, lock_thresh=4096, hyp_en=hyp_en)
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=lead + 269, min_lock=2, off_part=2)


def case_clipped(name, n_hyp):
    rng = rng_for(name)
    per_part = n_hyp // 4
    sf_len, count, row, lead = 1024, 6, 170, 365
    g = per_part - 1
    step = 32768
    freq_base = (n_hyp // 2 - g) * step

    # The carrier is at 0 on NE's last hypothesis and SHIFT 4 clips every symbol, so every sample of the
    # field is +-7. Both sums then reach 896, which rounds to 112, the largest C8 that four-bit samples give.
    tx = transmit(frames(count + 1, sf_len, row, rng), lead, stream_length(count, sf_len, lead + 269),
                  centre(g, n_hyp, freq_base, step), rng, snr_db=20.0)
    events = configure(sf_len, row, n_verify=2, freq_base=freq_base, freq_step=step, scale=4)
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=lead + 269, min_lock=2)


def case_onhyp(name, n_hyp):
    rng = rng_for(name)
    sf_len, count, row, lead = 1024, 10, 45, 280
    g = 0
    step = 32768

    # F(0) is 0x220, so the low phase bits change on every symbol and only their carries move the table
    # address. With the carrier exactly on hypothesis 0, an error in those bits changes its scores.
    freq_base = (n_hyp // 2 - g) * step + 0x220
    tx = transmit(frames(count + 1, sf_len, row, rng), lead, stream_length(count, sf_len, lead + 269),
                  centre(g, n_hyp, freq_base, step), rng, snr_db=3.0)
    events = configure(sf_len, row, n_verify=2, lock_thresh=8192, freq_base=freq_base, freq_step=step)
    return dict(tx=tx, events=events, sf_len=sf_len, hyp=g, pstar=lead + 269, min_lock=6)


CASES = {
    "workload": case_workload,
    "between": case_between,
    "part_ne": part_case(0),
    "part_se": part_case(1),
    "part_sw": part_case(2),
    "part_nw": part_case(3),
    "slip": case_slip,
    "rowchange": case_rowchange,
    "wrongrow": case_wrongrow,
    "row1": case_row1,
    "drift": case_drift,
    "wrap": case_wrap,
    "nohyp": case_nohyp,
    "strong": case_strong,
    "silent": case_silent,
    "sw_off": case_sw_off,
    "clipped": case_clipped,
    "onhyp": case_onhyp,
}


# FILES
def write_hex(path, values, digits):
    path.write_text("".join(f"{int(value):0{digits}x}\n" for value in values))


def write_case(folder, words, events, result):
    if folder.exists():
        for name in CASE_FILES:
            (folder / name).unlink(missing_ok=True)
    folder.mkdir(parents=True, exist_ok=True)
    counts = [len(words), len(events), len(result.records), len(result.strobes), len(result.cand)]
    if result.hdr is not None:
        counts.append(result.hdr_bank)
    write_hex(folder / "count.hex", counts, 8)
    write_hex(folder / "sym.hex", words, 8)
    write_hex(folder / "apb.hex", [(k << 44) | (address << 32) | data for k, address, data in events], 16)
    write_hex(folder / "rec.hex", result.records, 16)
    write_hex(folder / "strobe.hex", result.strobes, 8)
    write_hex(folder / "cand.hex", result.cand, 8)
    if result.hdr is not None:
        write_hex(folder / "hdr.hex", result.hdr, 16)


# CHECKS
class Findings:
    def __init__(self):
        self.errors = []

    def expect(self, condition, message):
        if not condition:
            self.errors.append(message)
        return condition


def lock_records(records):
    return [r for r in records if r["state"] == LOCK]


def check_common(case, result, records, findings):
    tx = case["tx"]
    ends = set(tx.field_ends)
    stray = [n for n in result.strobes if n not in ends]
    findings.expect(not stray, f"strobes off the start field at {stray[:4]}")
    fmt_by_end = dict(zip(tx.field_ends, tx.field_fmts))
    passing = [r for r in records if r["state"] == LOCK and r["pass"]]
    findings.expect(len(passing) == len(result.strobes), "passing LOCK records and strobes differ in number")
    wrong = 0
    decoded = 0
    for record, strobe in zip(passing, result.strobes):
        if record["fmt_valid"]:
            decoded += 1
            wrong += record["fmt"] != fmt_by_end.get(strobe, -1)
    findings.expect(wrong == 0, f"{wrong} of {decoded} format fields decoded wrong")
    findings.expect([r["seq"] for r in records] == [k % 256 for k in range(len(records))], "sequence numbers")
    return decoded


def summary_lock(records):
    locked = lock_records(records)
    if not locked:
        return "no lock"
    first = next(k for k, r in enumerate(records) if r["state"] == LOCK)
    positions = sorted({r["pos"] for r in locked})
    hyps = []
    for r in locked:
        if not hyps or hyps[-1] != r["hyp"]:
            hyps.append(r["hyp"])
    return f"lock at record {first}, {len(locked)} LOCK, p* {positions}, hyp {'>'.join(map(str, hyps))}"


def check_case(name, case, result, n_hyp):
    findings = Findings()
    records = [split_record(word) for word in result.records]
    decoded = check_common(case, result, records, findings)
    locked = lock_records(records)
    sf_len = case["sf_len"]

    if name in ("workload", "between", "row1", "drift", "strong", "silent", "sw_off", "clipped", "onhyp") \
            or name.startswith("part_"):
        findings.expect(len(locked) >= case["min_lock"], f"only {len(locked)} LOCK superframes")
        findings.expect(all(r["pass"] for r in locked), "a LOCK superframe missed")
        findings.expect(all(r["pos"] == case["pstar"] % sf_len for r in locked), "p* moved or is wrong")
        findings.expect(decoded >= len(locked) - 1, f"only {decoded} formats decoded in {len(locked)} LOCK")
    if name in ("workload", "strong", "silent", "sw_off", "clipped", "onhyp"):
        findings.expect(all(r["hyp"] == case["hyp"] for r in locked), "hyp is not the carrier's")
    if name == "workload":
        findings.expect(len({r["fmt"] for r in locked if r["fmt_valid"]}) > 1, "format bits never change")
    if name == "between":
        findings.expect(all(r["hyp"] in case["hyp"] for r in locked), "hyp is neither neighbour")
    if name.startswith("part_"):
        per_part = n_hyp // 4
        findings.expect(all(r["hyp"] == case["hyp"] for r in locked), "hyp is not the carrier's")
        findings.expect(all(r["hyp"] // per_part == case["part"] for r in locked), "winner in another partition")
    if name == "sw_off":
        per_part = n_hyp // 4
        findings.expect(all(r["hyp"] // per_part != case["off_part"] for r in records if r["state"] != SELECT),
                        "a record names a disabled hypothesis")
    if name == "clipped":
        full = 2 * 112 * 112
        scored = [r for r in records if r["state"] in (SEARCH, LOCK)]
        findings.expect(scored and all(r["score"] == full and r["hyp"] == case["hyp"] for r in scored),
                        f"a SEARCH or LOCK score is not {full} on the carrier's hypothesis")
    if name == "row1":
        findings.expect(len({r["pos"] for r in locked}) == 1, "p* moved")
    if name == "drift":
        first, last = case["hyp"]
        findings.expect(locked and locked[0]["hyp"] == first, "lock not on the first hypothesis")
        findings.expect(locked and locked[-1]["hyp"] == last, "hyp did not follow the carrier")
        findings.expect(len({r["hyp"] for r in locked}) >= 3, "hyp did not step through the hypotheses")
    if name == "wrongrow":
        findings.expect(not locked, "locked on row r + 128")
        findings.expect(not result.strobes, "strobe given on row r + 128")
    if name == "slip":
        pstar = case["pstar"]
        slip_start = case["slip_frame"] * sf_len
        removed = case["removed_frame"] * sf_len
        before = [r for r in locked if r["pos"] == pstar]
        after = [r for r in locked if r["pos"] == pstar + 1]
        findings.expect(len(before) >= 2 and all(r["pass"] for r in before[:2]), "no lock before the slip")
        moved = [n for n in result.strobes if slip_start <= n < removed]
        findings.expect(moved and moved[0] < slip_start + 3 * sf_len, "p* did not move within two superframes")
        findings.expect(len(after) >= 2, "too few LOCK superframes after the slip")
        findings.expect(not [n for n in result.strobes if n >= removed], "strobe after the field was removed")
        misses = [r for r in locked if not r["pass"] and r["pos"] == pstar + 1]
        loss = next((k for k, r in enumerate(records) if k and records[k - 1]["state"] == LOCK
                     and r["state"] == SEARCH), None)
        findings.expect(loss is not None and len(misses) == 3, "LOCK not left after LOSS_LIMIT misses")
    if name == "rowchange":
        change = case["change"]
        old = [n for n in result.strobes if n < change]
        new = [n for n in result.strobes if n > change]
        findings.expect(len(old) >= 2, "no lock before the row change")
        findings.expect(len(new) >= 2, "no reacquisition after the row change")
        findings.expect(all(n % sf_len == case["new_pstar"] for n in new), "reacquired at the wrong position")
        findings.expect(any(r["state"] == SEARCH for r in records[len(old):]), "LOCK not left after the change")
    if name == "wrap":
        positions = [r["pos"] for r in locked]
        first = next((k for k, r in enumerate(records) if r["state"] == LOCK), None)
        findings.expect(first is not None and records[first]["pos"] == case["pstar"] < 32
                        and not records[first]["fmt_valid"], "first LOCK p* is not below 32 or was decoded")
        findings.expect(positions[:1] == [1] and 0 in positions and sf_len - 1 in positions,
                        f"p* did not step from 1 across the boundary: {sorted(set(positions))}")
        findings.expect(positions and positions[-1] == 0, "p* did not step right across the boundary")
        findings.expect(all(r["state"] == LOCK for r in records[first:]), "LOCK was left")
        findings.expect(any(r["fmt_valid"] and r["pos"] == sf_len - 1 for r in locked),
                        "no format field decoded across the boundary")
    if name == "strong":
        verify = [r for r in records if r["state"] == VERIFY]
        findings.expect(len(verify) == 15 and verify[-1]["score"] >= 1 << 17, "VERIFY sums stay below 2^17")
        findings.expect(all(r["hyp"] == case["hyp"] and r["pos"] == case["pstar"] for r in verify),
                        "a VERIFY superframe found another peak")
    if name == "silent":
        first = records[0] if records else None
        findings.expect(first is not None and first["state"] == SEARCH and first["score"] == 0 and first["hyp"] == 0
                        and first["pos"] > 0, "the silent SEARCH does not report a present score of 0 at id 0")
        findings.expect(len(records) > 1 and records[1]["state"] == SELECT and records[1]["score"] == 0,
                        "SELECT kept a window of zero scores")
    if name == "nohyp":
        early = records[:2]
        findings.expect([r["state"] for r in early] == [SEARCH, SELECT], "no SEARCH and SELECT first")
        findings.expect(all(r["hyp"] == 0 and r["pos"] == 0 and r["score"] == 0 for r in early),
                        "a record before HYP_EN carries a score or a window")
        findings.expect(len(records) > 2 and records[2]["state"] == SEARCH, "SELECT with no window did not search")
        findings.expect(len(result.cand) > 0 and not any(result.cand), "a candidate entry is not zero")
        findings.expect(locked and all(r["pass"] and r["pos"] == case["pstar"] for r in locked),
                        "no lock after HYP_EN was written")

    states = "".join("SEVL"[r["state"]] for r in records)
    text = summary_lock(records)
    extra = f", hdr bank {result.hdr_bank}" if result.hdr is not None else ""
    line = (f"{name:9s} S={len(case['tx'].words)} R={len(records)} T={len(result.strobes)} K={len(result.cand)} "
            f"{states} {text}, fmt {decoded} decoded{extra}")
    return findings.errors, line


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the bench cases from the reference model.",
                                     epilog=USAGE)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder for the case folders")
    parser.add_argument("--hyp-per-part", type=int, help="override the value read from the package")
    args = parser.parse_args(argv)

    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases {unknown}")

    try:
        check_sincos_rtl()
        model = SfsModel(args.hyp_per_part)
    except ModelError as error:
        print(f"FAIL: {error}")
        return 1

    failed = 0
    for name in names:
        case = CASES[name](name, model.n_hyp)
        try:
            result = model.run(case["tx"].words, case["events"])
        except ModelError as error:
            print(f"{name:9s} FAIL: {error}")
            failed += 1
            continue
        errors, line = check_case(name, case, result, model.n_hyp)
        write_case(args.out / name, case["tx"].words, case["events"], result)
        print(("FAIL " if errors else "ok   ") + line)
        for error in errors:
            print(f"       {error}")
        failed += bool(errors)

    print(f"{len(names) - failed} of {len(names)} cases pass (HYP_PER_PART = {model.hyp_per_part})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
