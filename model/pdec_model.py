#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nr_tables  # noqa: E402

LIST_SIZE = 8
LLR_MAX = 127
METRIC_MAX = 4095
MARGIN_MAX = 4095
N_MIN_EXP = 5
N_MAX_EXP = 9
K_MIN = 25
K_MAX = 164
E_MAX = 2047
CRC_BITS = 24
START_DELAY = 16
FORMAT_DELAY = 2
TRACEBACK_EXTRA = 4

RELIABILITY_RANK = nr_tables.reliability_rank()
CRC_COLUMNS = [nr_tables.crc_column(m) for m in range(nr_tables.K_MAX)]


# DESCRIPTOR

def code_exponent(e, k):
    """n of section 5.3.1 with n_min 5, n_max 9 and R_min 1/8."""
    ceil_log_e = (e - 1).bit_length()
    if 8 * e <= 9 * (1 << (ceil_log_e - 1)) and 16 * k < 9 * e:
        n1 = ceil_log_e - 1
    else:
        n1 = ceil_log_e
    n2 = (8 * k - 1).bit_length()
    return max(min(n1, n2, N_MAX_EXP), N_MIN_EXP)


def pack_descriptor(n, e, k, rnti, tag):
    return ((n - 5) & 7) | (e & 0x7FF) << 3 | (k & 0xFF) << 14 | (rnti & 0xFFFF) << 22 | (tag & 3) << 38


def unpack_descriptor(desc):
    return {
        "n": (desc & 7) + 5,
        "e": (desc >> 3) & 0x7FF,
        "k": (desc >> 14) & 0xFF,
        "rnti": (desc >> 22) & 0xFFFF,
        "tag": (desc >> 38) & 3,
    }


def descriptor_valid(n, e, k):
    if not K_MIN <= k <= K_MAX or not 1 <= e <= E_MAX or k > e or n > N_MAX_EXP:
        return False
    if k > (1 << n):
        return False
    return n == code_exponent(e, k)


def expected_beats(e):
    return (e + 7) // 8


# RATE MATCHING AND FROZEN SET

def rate_mode(code_length, e, k):
    if e >= code_length:
        return "repetition"
    if 16 * k <= 7 * e:
        return "puncturing"
    return "shortening"


def information_set(n, e, k):
    """Information flags per leaf and the rank threshold T."""
    code_length = 1 << n
    interleave = nr_tables.subblock_map(code_length)
    pre_frozen = [False] * code_length
    mode = rate_mode(code_length, e, k)
    if mode == "puncturing":
        for j in range(code_length - e):
            pre_frozen[interleave[j]] = True
        if 4 * e >= 3 * code_length:
            limit = (3 * code_length - 2 * e + 3) // 4
        else:
            limit = (9 * code_length - 4 * e + 15) // 16
        for i in range(min(limit, code_length)):
            pre_frozen[i] = True
    elif mode == "shortening":
        for j in range(e, code_length):
            pre_frozen[interleave[j]] = True

    count = 0
    threshold = None
    for index in range(len(nr_tables.RELIABILITY) - 1, -1, -1):
        leaf = nr_tables.RELIABILITY[index]
        if leaf >= code_length or pre_frozen[leaf]:
            continue
        count += 1
        if count == k:
            threshold = index
            break
    if threshold is None:
        raise ValueError(f"fewer than K = {k} unfrozen bits for N = {code_length}, E = {e}")

    info = [not pre_frozen[i] and RELIABILITY_RANK[i] >= threshold for i in range(code_length)]
    return info, threshold


def saturate(value, limit=LLR_MAX):
    return max(-limit, min(limit, value))


def rate_recover(n, e, k, channel):
    """Combine E port LLRs into N decoder LLRs in natural order."""
    code_length = 1 << n
    interleave = nr_tables.subblock_map(code_length)
    mode = rate_mode(code_length, e, k)
    combined = [0] * code_length
    received = [False] * code_length
    offset = code_length - e if mode == "puncturing" else 0
    for index in range(e):
        j = (index + offset) % code_length
        if received[j]:
            combined[j] = saturate(combined[j] + channel[index])
        else:
            combined[j] = saturate(channel[index])
            received[j] = True
    if mode == "shortening":
        for j in range(e, code_length):
            combined[j] = LLR_MAX

    natural = [0] * code_length
    for j in range(code_length):
        natural[interleave[j]] = combined[j]
    return natural


# CRC

def crc_rows(k):
    _, rows = nr_tables.crc_interleaver(k)
    return rows


def crc_deinterleave(interleaved, k):
    pi, _ = nr_tables.crc_interleaver(k)
    natural = [0] * k
    for position, value in zip(pi, interleaved):
        natural[position] = value
    return natural


# SUCCESSIVE CANCELLATION LIST DECODER

def f_function(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) ^ (b < 0), -magnitude, magnitude)


def g_function(a, b, beta):
    return np.clip(b + np.where(beta != 0, -a, a), -LLR_MAX, LLR_MAX)


def cut_margin(ranked_metrics, valid_count):
    """Rank 8 minus rank 7, or the largest margin where no real ninth extension exists."""
    if valid_count >= 9 and ranked_metrics[8] < METRIC_MAX:
        return ranked_metrics[8] - ranked_metrics[7]
    return MARGIN_MAX


@dataclass
class Attempt:
    flip_k: int
    passed: bool = False
    slot: int = 0
    metric: int = 0
    valid: list = field(default_factory=list)
    metrics: list = field(default_factory=list)
    syndromes: list = field(default_factory=list)
    trace_words: list = field(default_factory=list)
    gap_words: list = field(default_factory=list)
    bits: list = field(default_factory=list)
    parents: list = field(default_factory=list)


class ListDecoder:
    def __init__(self, n, e, k, rnti, channel, trace=None):
        self.n = n
        self.code_length = 1 << n
        self.k = k
        self.rnti = rnti
        self.info, self.rank_threshold = information_set(n, e, k)
        self.llr_in = np.array(rate_recover(n, e, k, channel), dtype=np.int32)
        rows = crc_rows(k)
        self.columns = [CRC_COLUMNS[m] for m in rows]
        self.syndrome_start = nr_tables.crc_init(k)
        self.trace = trace

    def run(self, flip_k=-1):
        n = self.n
        self.attempt = Attempt(flip_k=flip_k)
        self.flip_k = flip_k
        self.valid = [True] + [False] * (LIST_SIZE - 1)
        self.metric = [0] + [METRIC_MAX] * (LIST_SIZE - 1)
        self.syndrome = [self.syndrome_start] * LIST_SIZE
        self.k_index = 0
        self.llr = [None] * (n + 1)
        self.llr[n] = np.tile(self.llr_in, (LIST_SIZE, 1))
        self.left_sums = [None] * n
        if self.trace:
            self.trace(f"attempt flip_k {flip_k}")

        self.node(n, 0)

        attempt = self.attempt
        attempt.valid = list(self.valid)
        attempt.metrics = list(self.metric)
        attempt.syndromes = list(self.syndrome)
        passing = [j for j in range(LIST_SIZE) if self.valid[j] and self.syndrome[j] == self.rnti]
        candidates = passing if passing else [j for j in range(LIST_SIZE) if self.valid[j]]
        attempt.passed = bool(passing)
        attempt.slot = min(candidates, key=lambda j: (self.metric[j], j))
        attempt.metric = self.metric[attempt.slot]
        if self.trace:
            self.trace(f"end pass {int(attempt.passed)} slot {attempt.slot} metric {attempt.metric}")
        return attempt

    def node(self, stage, first_leaf):
        if stage == 0:
            return self.leaf(first_leaf)
        half = 1 << (stage - 1)

        parent = self.llr[stage]
        self.llr[stage - 1] = f_function(parent[:, :half], parent[:, half:])
        self.left_sums[stage - 1] = self.node(stage - 1, first_leaf)

        # Reload because an information leaf below may have reordered the slots.
        parent = self.llr[stage]
        self.llr[stage - 1] = g_function(parent[:, :half], parent[:, half:], self.left_sums[stage - 1])
        right = self.node(stage - 1, first_leaf + half)
        return np.concatenate((self.left_sums[stage - 1] ^ right, right), axis=1)

    def leaf(self, index):
        leaf_llr = [int(v) for v in self.llr[0][:, 0]]
        if not self.info[index]:
            for j in range(LIST_SIZE):
                if leaf_llr[j] < 0:
                    self.metric[j] = min(METRIC_MAX, self.metric[j] - leaf_llr[j])
            if self.trace:
                self.trace_leaf(index, leaf_llr, None, None, None)
            return np.zeros((LIST_SIZE, 1), dtype=np.int32)

        # EXTENSIONS
        k = self.k_index
        ext_metric = []
        for e in range(2 * LIST_SIZE):
            slot = e >> 1
            hard = 1 if leaf_llr[slot] < 0 else 0
            cost = abs(leaf_llr[slot]) if (e & 1) != hard else 0
            ext_metric.append(min(METRIC_MAX, self.metric[slot] + cost))
        order = sorted(range(2 * LIST_SIZE), key=lambda e: (not self.valid[e >> 1], ext_metric[e], e))

        margin = cut_margin([ext_metric[e] for e in order], 2 * sum(self.valid))

        # SELECTION
        skip = 1 if k == self.flip_k else 0
        chosen = order[skip:skip + LIST_SIZE]
        parents = [e >> 1 for e in chosen]
        bits = [e & 1 for e in chosen]
        self.valid = [self.valid[p] for p in parents]
        self.metric = [ext_metric[e] for e in chosen]
        self.syndrome = [self.syndrome[p] ^ (self.columns[k] if b else 0) for p, b in zip(parents, bits)]

        index_array = np.array(parents)
        for stage in range(self.n):
            self.llr[stage] = self.llr[stage][index_array]
            if self.left_sums[stage] is not None:
                self.left_sums[stage] = self.left_sums[stage][index_array]

        # TRACE AND GAP WORDS
        word = 0
        for j in range(LIST_SIZE):
            word |= bits[j] << j
            word |= parents[j] << (8 + 3 * j)
        self.attempt.trace_words.append(word)
        self.attempt.bits.append(bits)
        self.attempt.parents.append(parents)
        if self.flip_k < 0:
            self.attempt.gap_words.append((margin, index))
        if self.trace:
            self.trace_leaf(index, leaf_llr, parents, bits, margin if self.flip_k < 0 else None, k)
            self.trace(f"  trace    {word:08x}")
        self.k_index += 1
        return np.array(bits, dtype=np.int32).reshape(LIST_SIZE, 1)

    def trace_leaf(self, index, leaf_llr, parents, bits, margin, k=None):
        info = parents is not None
        line = f"leaf {index} info {int(info)}"
        if info:
            line += f" k {k}"
        self.trace(line)
        self.trace("  llr      " + " ".join(f"{v:4d}" for v in leaf_llr))
        if info:
            self.trace("  parent   " + " ".join(f"{v:4d}" for v in parents))
            self.trace("  bit      " + " ".join(f"{v:4d}" for v in bits))
        self.trace("  valid    " + " ".join(f"{int(v):4d}" for v in self.valid))
        self.trace("  metric   " + " ".join(f"{v:4d}" for v in self.metric))
        self.trace("  syndrome " + " ".join(f"{v:06x}" for v in self.syndrome))
        if margin is not None:
            self.trace(f"  margin   {margin}")


def traceback(attempt, k):
    slot = attempt.slot
    interleaved = [0] * k
    for index in range(k - 1, -1, -1):
        interleaved[index] = attempt.bits[index][slot]
        slot = attempt.parents[index][slot]
    return crc_deinterleave(interleaved, k)


@dataclass
class Decoded:
    passed: bool
    retrials: int
    metric: int
    payload: list
    attempts: list
    flip_order: list


def decode(n, e, k, rnti, channel, retry, threshold, trace=None):
    decoder = ListDecoder(n, e, k, rnti, channel, trace)
    first = decoder.run()
    attempts = [first]
    flip_order = [position for _, position in sorted((margin, position) for position, (margin, _) in
                                                      enumerate(first.gap_words))]
    last = first
    retrials = 0
    while not last.passed and last.metric < threshold and retrials < retry:
        retrials += 1
        last = decoder.run(flip_k=flip_order[retrials - 1])
        attempts.append(last)

    payload_bits = k - CRC_BITS
    if last.passed:
        payload = traceback(last, k)[:payload_bits]
    else:
        payload = [0] * payload_bits
    return Decoded(last.passed, retrials, last.metric, payload, attempts, flip_order)


# RESULT WORDS

def status_word(passed=False, descriptor_error=False, protocol_error=False, retrials=0, metric=0, tag=0, k=0):
    return (int(passed) | int(descriptor_error) << 1 | int(protocol_error) << 2 | (retrials & 7) << 3
            | (metric & 0xFFF) << 6 | (tag & 3) << 18 | (k & 0xFF) << 20)


def payload_words(payload):
    words = [0] * ((len(payload) + 31) // 32)
    for j, bit in enumerate(payload):
        words[j // 32] |= bit << (31 - j % 32)
    return words


def lane_llrs(beats, e):
    values = []
    for beat in beats:
        for lane in range(8):
            raw = (beat >> (6 * lane)) & 0x3F
            values.append(raw - 64 if raw & 0x20 else raw)
    return values[:e]


@dataclass
class Result:
    words: list
    fixed_latency: bool
    decoded: Decoded = None


def candidate_result(desc, beats, last_at, retry, threshold, trace=None):
    """Expected result beats of one candidate as seen at the ports."""
    fields = unpack_descriptor(desc)
    n, e, k, tag = fields["n"], fields["e"], fields["k"], fields["tag"]
    if not descriptor_valid(n, e, k):
        return Result([status_word(descriptor_error=True, tag=tag, k=k)], True)
    if last_at != expected_beats(e) - 1 or len(beats) != expected_beats(e):
        return Result([status_word(protocol_error=True, tag=tag, k=k)], False)

    decoded = decode(n, e, k, fields["rnti"], lane_llrs(beats, e), retry, threshold, trace)
    status = status_word(passed=decoded.passed, retrials=decoded.retrials, metric=decoded.metric, tag=tag, k=k)
    return Result([status] + payload_words(decoded.payload), True, decoded)


# SCHEDULE

def attempt_length(code_length, k, parallel=8):
    """A(N, K) at P f/g units per path."""
    n = code_length.bit_length() - 1
    bank_stage = (2 * parallel).bit_length()
    total = 0
    for stage in range(n):
        nodes = code_length >> (stage + 1)
        data = max(1, (1 << stage) // parallel)
        if stage == n - 1:
            f_cost = g_cost = code_length // 8 + (4 if parallel == 4 else 3)
        elif stage >= bank_stage - 1:
            f_cost = data + 3
            g_cost = data + 3 if stage < bank_stage else data + 4
        else:
            f_cost = g_cost = data
        total += nodes * (f_cost + g_cost)
    for stage in range(bank_stage, n):
        total += (code_length >> (stage + 1)) * (stage - bank_stage + 4)
    return total + 6 * k + 4


def result_latency(code_length, k, retry, parallel=8):
    """L(N, K, R) from the accepted last beat to res_first."""
    return (START_DELAY + (1 + retry) * attempt_length(code_length, k, parallel)
            + k + TRACEBACK_EXTRA + FORMAT_DELAY)


# COMMAND LINE

def read_cases(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    records = []
    position = 0
    while words[position] != (1 << 64) - 1:
        head, control = words[position], words[position + 1]
        beat_count = (head >> 40) & 0x1FF
        result_count = (control >> 16) & 7
        position += 2
        beats = words[position:position + beat_count]
        position += beat_count
        expected = words[position:position + result_count]
        position += result_count
        records.append({
            "desc": head & ((1 << 40) - 1),
            "last_at": (head >> 49) & 0x1FF,
            "retry": control & 7,
            "threshold": (control >> 3) & 0xFFF,
            "beats": beats,
            "expected": expected,
        })
    return records


def print_lengths():
    print(f"{'n':>2} {'N':>4} {'K':>4} {'A(P=8)':>7} {'A(P=4)':>7} {'L(R=0,P=8)':>11} {'L(R=0,P=4)':>11}")
    for n in range(N_MIN_EXP, N_MAX_EXP + 1):
        code_length = 1 << n
        for k in range(K_MIN, min(K_MAX, code_length) + 1):
            print(f"{n:2d} {code_length:4d} {k:4d} {attempt_length(code_length, k, 8):7d} "
                  f"{attempt_length(code_length, k, 4):7d} {result_latency(code_length, k, 0, 8):11d} "
                  f"{result_latency(code_length, k, 0, 4):11d}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command")
    commands.add_parser("lengths", help="print A(N, K) and L(N, K, 0) for every n and K")
    trace_parser = commands.add_parser("trace", help="decode one record of a case file with a leaf trace")
    trace_parser.add_argument("cases")
    trace_parser.add_argument("record", type=int)
    args = parser.parse_args()

    if args.command == "trace":
        record = read_cases(args.cases)[args.record]
        result = candidate_result(record["desc"], record["beats"], record["last_at"], record["retry"],
                                  record["threshold"], trace=print)
        print("result " + " ".join(f"{word:08x}" for word in result.words))
        if result.words != record["expected"]:
            sys.exit("result differs from the case file")
    else:
        print_lengths()


if __name__ == "__main__":
    main()
