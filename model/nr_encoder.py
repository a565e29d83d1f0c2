import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nr_tables  # noqa: E402
import pdec_model  # noqa: E402

LLR_SCALE = 8
PORT_MIN = -32
PORT_MAX = 31


def crc_parity(bits, poly=None):
    poly = nr_tables.CRC24C_POLY if poly is None else poly
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= poly & 0xFFFFFF
    return [(register >> (23 - i)) & 1 for i in range(24)]


def crc_attach(payload, rnti):
    """section 7.3.2: CRC24C over 24 ones and the payload, last 16 bits scrambled."""
    parity = crc_parity([1] * 24 + list(payload))
    for i in range(16):
        parity[8 + i] ^= (rnti >> (15 - i)) & 1
    return list(payload) + parity


def crc_interleave(bits):
    pi, _ = nr_tables.crc_interleaver(len(bits))
    return [bits[position] for position in pi]


def polar_transform(u):
    x = np.array(u, dtype=np.int32)
    step = 1
    while step < len(x):
        for start in range(0, len(x), 2 * step):
            x[start:start + step] ^= x[start + step:start + 2 * step]
        step *= 2
    return x


def rate_match(coded, e, k):
    code_length = len(coded)
    interleave = nr_tables.subblock_map(code_length)
    y = [int(coded[interleave[j]]) for j in range(code_length)]
    mode = pdec_model.rate_mode(code_length, e, k)
    offset = code_length - e if mode == "puncturing" else 0
    return [y[(index + offset) % code_length] for index in range(e)]


def encode(n, e, payload, rnti):
    """Payload bits to E rate-matched bits of a DCI candidate."""
    k = len(payload) + 24
    interleaved = crc_interleave(crc_attach(payload, rnti))
    info, _ = pdec_model.information_set(n, e, k)
    u = [0] * (1 << n)
    positions = [i for i, flag in enumerate(info) if flag]
    for position, bit in zip(positions, interleaved):
        u[position] = bit
    return rate_match(polar_transform(u), e, k)


def channel_llrs(bits, snr_db, rng):
    """BPSK of amplitude 1 over AWGN at Es/N0 = snr_db, quantised as round(8 y) clipped to -32..31.

    Min-sum decoding does not depend on the noise variance, so the samples are not scaled by it.
    """
    sigma = np.sqrt(0.5 / 10 ** (snr_db / 10))
    symbols = 1.0 - 2.0 * np.array(bits, dtype=float)
    received = symbols + sigma * rng.standard_normal(len(bits))
    return [int(v) for v in np.clip(np.rint(LLR_SCALE * received), PORT_MIN, PORT_MAX)]


def pack_beats(llrs, rng):
    """8 LLRs a beat, lane k in bits 6k+5:6k. Lanes past E carry random filler."""
    beats = []
    for start in range(0, len(llrs), 8):
        lanes = list(llrs[start:start + 8])
        lanes += [int(v) for v in rng.integers(PORT_MIN, PORT_MAX + 1, 8 - len(lanes))]
        word = 0
        for lane, value in enumerate(lanes):
            word |= (value & 0x3F) << (6 * lane)
        beats.append(word)
    return beats
