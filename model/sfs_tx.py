from dataclasses import dataclass

import numpy as np

from sfs_model import FORMAT_LEN, PAD_LEN, START_LEN, format_chips, start_chips

FULL_SCALE = 32767


@dataclass
class Superframe:
    row: int
    fmt: int
    length: int
    field: bool = True


@dataclass
class Transmission:
    words: np.ndarray
    field_ends: list  # stream index of the last start-field symbol
    field_fmts: list
    field_rows: list


def qpsk(rng, count):
    return (1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count))


def transmit(superframes, lead, total, freq, rng, snr_db=None, amplitude=16384, phase0=0.0):
    """Stream of s_axis_tdata words. freq is the carrier in cycles per symbol, a number or one value per symbol."""
    parts = [qpsk(rng, lead)]
    field_ends, field_fmts, field_rows = [], [], []
    index = lead
    for frame in superframes:
        body = qpsk(rng, frame.length)
        if frame.field:
            chips = np.concatenate([np.ones(PAD_LEN), start_chips(frame.row), format_chips(frame.fmt)])
            body[: START_LEN + FORMAT_LEN] = chips * (1 + 1j)
            field_ends.append(index + START_LEN - 1)
            field_fmts.append(frame.fmt)
            field_rows.append(frame.row)
        parts.append(body)
        index += frame.length
    symbols = np.concatenate(parts)
    if len(symbols) < total:
        raise ValueError(f"transmission of {len(symbols)} symbols is shorter than {total}")
    symbols = symbols[:total]

    # carrier and noise
    freq = np.broadcast_to(np.asarray(freq, dtype=float), (total,))
    phase = phase0 + 2 * np.pi * np.concatenate([[0.0], np.cumsum(freq[:-1])])
    received = symbols * np.exp(1j * phase)
    if snr_db is not None:
        sigma = np.sqrt(10 ** (-snr_db / 10))
        received = received + sigma * (rng.standard_normal(total) + 1j * rng.standard_normal(total))

    # 16-bit quantization
    i_part = np.clip(np.round(received.real * amplitude), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    q_part = np.clip(np.round(received.imag * amplitude), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    words = ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)

    keep = [k for k, end in enumerate(field_ends) if end < total]
    return Transmission(
        words=words,
        field_ends=[field_ends[k] for k in keep],
        field_fmts=[field_fmts[k] for k in keep],
        field_rows=[field_rows[k] for k in keep],
    )
