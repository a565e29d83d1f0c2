import importlib
import os
import shutil
import subprocess
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402
import nr_encoder  # noqa: E402
import nr_tables  # noqa: E402
import pdec_model as model  # noqa: E402

import py3gpp  # noqa: E402
from py3gpp.helper import frozen_pos_table, polar_precode_interleave  # noqa: E402

rate_match_module = importlib.import_module("py3gpp.nrRateMatchPolar")

CASES = os.path.join(ROOT, "tests", "cases")
SET_NAMES = ["workload", "mixed", "retry", "errors", "backtoback"]


# TABLES AGAINST THE PACKAGE

def table_mismatches():
    found = []
    if list(nr_tables.RELIABILITY) != [int(v) for v in frozen_pos_table]:
        found.append("reliability sequence")
    if list(nr_tables.CRC_INTERLEAVER_MAX) != [int(v) for v in polar_precode_interleave(nr_tables.K_MAX)]:
        found.append("CRC interleaver")
    for n in range(5, 10):
        size = 1 << n
        package_map = rate_match_module.subblock_interleaving(np.arange(size))
        if nr_tables.subblock_map(size) != [int(v) for v in package_map]:
            found.append(f"sub-block interleaver at N = {size}")
    rng = np.random.default_rng(7)
    for length in (1, 24, 60, 140):
        bits = [int(v) for v in rng.integers(0, 2, length)]
        package_crc = py3gpp.nrCRCEncode(np.array(bits), "24C")[length:, 0]
        if nr_encoder.crc_parity(bits) != [int(v) for v in package_crc]:
            found.append(f"CRC24C over {length} bits")
    return found


def package_encode(n, e, payload, rnti):
    with_ones = np.array([1] * 24 + list(payload))
    crc_block = py3gpp.nrCRCEncode(with_ones, "24C", mask=rnti)[24:, 0]
    codeword = py3gpp.nrPolarEncode(crc_block, e, nmax=n, iil=True)
    return [int(v) for v in py3gpp.nrRateMatchPolar(codeword, len(crc_block), e)]


def chain_cases(count=80, seed=11):
    """(n, E, K) with E >= N, where the package's rate matching applies."""
    rng = np.random.default_rng(seed)
    cases = [(9, 864, 164), (5, 32, 25), (6, 64, 64), (7, 128, 128), (8, 256, 164), (8, 2047, 32)]
    while len(cases) < count:
        e = int(rng.integers(25, 2048))
        k = int(rng.integers(25, min(164, e) + 1))
        n = model.code_exponent(e, k)
        if e >= (1 << n):
            cases.append((n, e, k))
    return cases


def chain_mismatches(cases, seed=12):
    rng = np.random.default_rng(seed)
    failed = []
    for n, e, k in cases:
        payload = [int(v) for v in rng.integers(0, 2, k - 24)]
        rnti = int(rng.integers(0, 1 << 16))
        if nr_encoder.encode(n, e, payload, rnti) != package_encode(n, e, payload, rnti):
            failed.append((n, e, k))
    return failed


def test_tables_match_package():
    assert table_mismatches() == []


def test_encoder_chain_matches_package():
    cases = chain_cases()
    assert {n for n, _, _ in cases} == set(range(5, 10))
    assert chain_mismatches(cases) == []


def swapped(values, first, second):
    values = list(values)
    values[first], values[second] = values[second], values[first]
    return tuple(values)


def corrupt_reliability(monkeypatch):
    _, threshold = model.information_set(9, 864, 164)
    below = max(index for index in range(threshold) if nr_tables.RELIABILITY[index] < 512)
    corrupted = swapped(nr_tables.RELIABILITY, threshold, below)
    monkeypatch.setattr(nr_tables, "RELIABILITY", corrupted)
    monkeypatch.setattr(model, "RELIABILITY_RANK", nr_tables.reliability_rank(corrupted))


@pytest.mark.parametrize("corruption", ["reliability", "crc_interleaver", "subblock", "generator"])
def test_package_checks_catch_a_corrupted_table(monkeypatch, corruption):
    if corruption == "reliability":
        corrupt_reliability(monkeypatch)
    elif corruption == "crc_interleaver":
        monkeypatch.setattr(nr_tables, "CRC_INTERLEAVER_MAX", swapped(nr_tables.CRC_INTERLEAVER_MAX, 70, 71))
    elif corruption == "subblock":
        monkeypatch.setattr(nr_tables, "SUBBLOCK_PATTERN", swapped(nr_tables.SUBBLOCK_PATTERN, 3, 4))
    else:
        monkeypatch.setattr(nr_tables, "CRC24C_POLY", nr_tables.CRC24C_POLY ^ (1 << 13))
    assert table_mismatches() != []
    assert chain_mismatches(chain_cases(count=20)) != []


# GENERATED SYSTEMVERILOG PACKAGE

PACKAGE = os.path.join(ROOT, "rtl", "pdec_tables_pkg.sv")
GENERATOR = os.path.join(ROOT, "scripts", "gen_tables.py")

DUMP_BENCH = """module dump_tables;
  import pdec_tables_pkg::*;
  initial begin
    for (int i = 0; i < 1024; i++) $display("rel_seq %0d %0h", i, rel_seq(i[9:0]));
    for (int i = 0; i < 128; i++) $display("rel_seq_row %0d %0h", i, rel_seq_row(i[6:0]));
    for (int i = 0; i < 512; i++) $display("rel_rank %0d %0h", i, rel_rank(i[8:0]));
    for (int i = 0; i < 32; i++) $display("sbi_pattern %0d %0h", i, sbi_pattern(i[4:0]));
    for (int i = 0; i < 32; i++) $display("sbi_inverse %0d %0h", i, sbi_inverse(i[4:0]));
    for (int i = 0; i < 256; i++) $display("crc_pi_max %0d %0h", i, crc_pi_max(i[7:0]));
    for (int i = 0; i < 256; i++) $display("crc_column %0d %0h", i, crc_column(i[7:0]));
    for (int i = 0; i < 256; i++) $display("crc_init %0d %0h", i, crc_init(i[7:0]));
    $finish;
  end
endmodule
"""


def expected_roms():
    sequence = nr_tables.RELIABILITY
    rank = nr_tables.reliability_rank()
    roms = {}
    roms["rel_seq"] = list(sequence)
    roms["rel_seq_row"] = [sum(sequence[8 * row + k] << (10 * k) for k in range(8)) for row in range(128)]
    roms["rel_rank"] = rank[:512]
    roms["sbi_pattern"] = list(nr_tables.SUBBLOCK_PATTERN)
    roms["sbi_inverse"] = nr_tables.subblock_inverse()
    roms["crc_pi_max"] = list(nr_tables.CRC_INTERLEAVER_MAX) + [0] * (256 - nr_tables.K_MAX)
    roms["crc_column"] = [nr_tables.crc_column(m) for m in range(nr_tables.K_MAX)] + [0] * (256 - nr_tables.K_MAX)
    roms["crc_init"] = [nr_tables.crc_init(k) for k in range(256)]
    return roms


def simulated_rom_mismatches(package_path, work):
    bench = os.path.join(work, "dump_tables.sv")
    with open(bench, "w") as handle:
        handle.write(DUMP_BENCH)
    image = os.path.join(work, "dump_tables.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", image, package_path, bench], check=True)
    output = subprocess.run(["vvp", "-n", image], check=True, capture_output=True, text=True).stdout
    seen = {}
    roms = expected_roms()
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in roms:
            seen.setdefault(fields[0], []).append(int(fields[2], 16))
    mismatches = []
    for name, values in roms.items():
        if seen.get(name) != values:
            mismatches.append(name)
    return mismatches


def test_package_is_current():
    subprocess.run([sys.executable, GENERATOR, "--check"], check=True)


def test_package_check_catches_a_stale_file(tmp_path):
    stale = tmp_path / "pdec_tables_pkg.sv"
    shutil.copy(PACKAGE, stale)
    stale.write_text(stale.read_text().replace("10'd0: rel_seq = 10'h000;", "10'd0: rel_seq = 10'h001;"))
    result = subprocess.run([sys.executable, GENERATOR, "--check", "--out", str(stale)])
    assert result.returncode != 0


def test_package_simulates_to_the_tables(tmp_path):
    assert simulated_rom_mismatches(PACKAGE, str(tmp_path)) == []


def test_package_simulation_catches_a_wrong_entry(tmp_path):
    wrong = tmp_path / "pdec_tables_pkg.sv"
    text = open(PACKAGE).read()
    line = "      8'd25: crc_init = 24'h65c482;"
    assert line in text
    wrong.write_text(text.replace(line, "      8'd25: crc_init = 24'h65c483;"))
    assert simulated_rom_mismatches(str(wrong), str(tmp_path)) == ["crc_init"]


# CODE PARAMETERS

@pytest.mark.parametrize("e, k, n", [(864, 164, 9), (32, 25, 5), (33, 25, 6), (288, 100, 8), (289, 100, 9),
                                     (300, 25, 8), (2047, 25, 8), (120, 64, 7), (60, 25, 6)])
def test_code_exponent(e, k, n):
    assert model.code_exponent(e, k) == n


def test_descriptor_checks():
    assert model.descriptor_valid(9, 864, 164)
    assert not model.descriptor_valid(9, 864, 165)
    assert not model.descriptor_valid(5, 32, 24)
    assert not model.descriptor_valid(5, 0, 25)
    assert not model.descriptor_valid(5, 30, 31)
    assert not model.descriptor_valid(9, 100, 40)


def test_information_sets_have_room():
    rng = np.random.default_rng(3)
    for _ in range(300):
        e = int(rng.integers(25, 2048))
        k = int(rng.integers(25, min(164, e) + 1))
        n = model.code_exponent(e, k)
        info, _ = model.information_set(n, e, k)
        assert sum(info) == k
    with pytest.raises(ValueError):
        model.information_set(5, 32, 40)


# ROUND TRIPS

ROUND_TRIP = [(32, 25), (28, 25), (64, 40), (60, 25), (100, 40), (120, 64), (200, 60), (250, 140),
              (300, 25), (864, 164), (400, 100), (300, 164), (2047, 99)]


def round_trip(e, k, snr_db, seed, receive_rnti_offset=0):
    rng = np.random.default_rng(seed)
    n = model.code_exponent(e, k)
    payload = [int(v) for v in rng.integers(0, 2, k - 24)]
    rnti = int(rng.integers(0, 1 << 16))
    llrs = nr_encoder.channel_llrs(nr_encoder.encode(n, e, payload, rnti), snr_db, rng)
    decoded = model.decode(n, e, k, rnti ^ receive_rnti_offset, llrs, 0, 0xFFF)
    return decoded, payload


@pytest.mark.parametrize("e, k", ROUND_TRIP)
def test_round_trip_at_high_snr(e, k):
    for seed in range(3):
        decoded, payload = round_trip(e, k, 10.0, seed)
        assert decoded.passed and decoded.payload == payload


def test_round_trip_fails_with_another_rnti():
    decoded, _ = round_trip(864, 164, 10.0, 0, receive_rnti_offset=0x5A5A)
    assert not decoded.passed and decoded.payload == [0] * 140


def test_noiseless_codeword_has_zero_metric_and_matching_syndrome():
    n, e, k = 9, 864, 164
    payload = [1, 0] * 70
    llrs = [8 - 16 * bit for bit in nr_encoder.encode(n, e, payload, 0x1234)]
    decoded = model.decode(n, e, k, 0x1234, llrs, 0, 0xFFF)
    assert decoded.passed and decoded.metric == 0 and decoded.payload == payload


# ATTEMPT LENGTH

SPEC_LENGTHS = {(32, 25, 8): 228, (128, 25, 8): 515, (512, 164, 8): 2603, (512, 164, 4): 3212}


def length_mismatches(function):
    return [key for key, value in SPEC_LENGTHS.items() if function(*key) != value]


def test_attempt_lengths_match_the_specification():
    assert length_mismatches(model.attempt_length) == []
    assert model.attempt_length(512, 164, 8) <= 3000
    assert model.attempt_length(512, 164, 4) <= 3400
    assert model.result_latency(512, 164, 1, 8) == 16 + 2 * 2603 + 164 + 6


def test_attempt_length_check_catches_a_wrong_count():
    def one_cycle_short(code_length, k, parallel):
        return model.attempt_length(code_length, k, parallel) - 1
    assert length_mismatches(one_cycle_short) == list(SPEC_LENGTHS)


# CUT MARGINS AND RETRIALS

def later_flip_recovery(limit=400):
    """First seed whose attempt 0 fails and whose retrial 1 recovers the sent payload."""
    for seed in range(limit):
        rng = np.random.default_rng([91, seed])
        e, k = 120, 50
        n = model.code_exponent(e, k)
        payload = [int(v) for v in rng.integers(0, 2, k - 24)]
        rnti = int(rng.integers(0, 1 << 16))
        llrs = nr_encoder.channel_llrs(nr_encoder.encode(n, e, payload, rnti), -4.0, rng)
        decoded = model.decode(n, e, k, rnti, llrs, 1, 0xFFF)
        if not decoded.attempts[0].passed and decoded.passed:
            return decoded, payload
    return None, None


def r7_problems(decoded, payload):
    problems = []
    margins = [margin for margin, _ in decoded.attempts[0].gap_words]
    if margins[:3] != [model.MARGIN_MAX] * 3:
        problems.append("margins of the first three information bits")
    if decoded.flip_order[0] < 3:
        problems.append("first flip inside the first three information bits")
    if not decoded.passed or decoded.retrials != 1 or decoded.payload != payload:
        problems.append("retrial 1 did not recover the payload")
    return problems


def test_r7_margins_and_later_flip():
    decoded, payload = later_flip_recovery()
    assert decoded is not None
    assert r7_problems(decoded, payload) == []


def test_r7_check_catches_a_naive_margin(monkeypatch):
    monkeypatch.setattr(model, "cut_margin", lambda ranked, count: ranked[8] - ranked[7])
    rng = np.random.default_rng([91, 0])
    n, e, k = 7, 120, 50
    payload = [int(v) for v in rng.integers(0, 2, k - 24)]
    llrs = nr_encoder.channel_llrs(nr_encoder.encode(n, e, payload, 5), -4.0, rng)
    decoded = model.decode(n, e, k, 5, llrs, 1, 0xFFF)
    assert "margins of the first three information bits" in r7_problems(decoded, payload)
    assert decoded.flip_order[0] < 3


def test_threshold_is_a_strict_bound():
    rng = np.random.default_rng(4)
    llrs = [int(v) for v in rng.integers(-32, 32, 120)]
    first = model.decode(7, 120, 50, 0, llrs, 3, 0xFFF)
    assert not first.attempts[0].passed and first.attempts[0].metric > 0
    metric = first.attempts[0].metric
    assert model.decode(7, 120, 50, 0, llrs, 3, metric).retrials == 0
    assert model.decode(7, 120, 50, 0, llrs, 3, metric + 1).retrials >= 1
    assert model.decode(7, 120, 50, 0, llrs, 0, 0xFFF).retrials == 0


def test_trace_lists_every_leaf():
    lines = []
    rng = np.random.default_rng(2)
    llrs = nr_encoder.channel_llrs(nr_encoder.encode(5, 32, [0], 9), 6.0, rng)
    model.decode(5, 32, 25, 9, llrs, 0, 0xFFF, trace=lines.append)
    leaves = [line for line in lines if line.startswith("leaf ")]
    assert len(leaves) == 32
    assert sum(" info 1" in line for line in leaves) == 25
    assert any(line.startswith("  parent") for line in lines)


# VECTOR FILES

def read_words(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py")
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def record_problems(path):
    words = read_words(path)
    problems = []
    if len(words) >= 65536 or words[-1] != (1 << 64) - 1:
        problems.append("size or end word")
    for index, record in enumerate(model.read_cases(path)):
        result = model.candidate_result(record["desc"], record["beats"], record["last_at"], record["retry"],
                                        record["threshold"])
        if result.words != record["expected"]:
            problems.append(f"record {index} result")
    return problems


@pytest.mark.parametrize("name", SET_NAMES)
def test_case_files_decode_to_their_results(name):
    assert record_problems(os.path.join(CASES, f"{name}.hex")) == []


def test_case_check_catches_a_wrong_result(tmp_path):
    source = os.path.join(CASES, "backtoback.hex")
    lines = open(source).read().splitlines()
    records = model.read_cases(source)
    last = len(records) - 1
    target = f"{records[last]['expected'][-1]:016X}"
    position = len(lines) - 2
    assert lines[position] == target
    lines[position] = f"{records[last]['expected'][-1] ^ 1:016X}"
    wrong = tmp_path / "backtoback.hex"
    wrong.write_text("\n".join(lines) + "\n")
    assert record_problems(str(wrong)) == [f"record {last} result"]


def test_case_files_are_reproducible(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(tmp_path)], check=True)
    for name in SET_NAMES:
        assert (tmp_path / f"{name}.hex").read_text() == open(os.path.join(CASES, f"{name}.hex")).read()


def control_fields(path):
    fields = []
    for record in model.read_cases(path):
        descriptor = model.unpack_descriptor(record["desc"])
        status = record["expected"][0]
        fields.append({
            "n": descriptor["n"], "e": descriptor["e"], "k": descriptor["k"], "retry": record["retry"],
            "passed": bool(status & 1), "descriptor_error": bool(status & 2), "protocol_error": bool(status & 4),
            "retrials": (status >> 3) & 7,
        })
    return fields


def coverage_problems(paths):
    sets = {name: control_fields(path) for name, path in paths.items()}
    problems = []

    workload = sets["workload"]
    if len(workload) < 6 or any((r["n"], r["k"]) != (9, 164) for r in workload):
        problems.append("workload shape")
    for retry in (0, 1):
        if not any(r["passed"] for r in workload if r["retry"] == retry):
            problems.append(f"workload pass at R = {retry}")

    mixed = sets["mixed"]
    if {r["n"] for r in mixed} != set(range(5, 10)):
        problems.append("mixed code lengths")
    if {model.rate_mode(1 << r["n"], r["e"], r["k"]) for r in mixed} != {"repetition", "puncturing", "shortening"}:
        problems.append("mixed rate matching")
    if all(r["passed"] for r in mixed):
        problems.append("mixed CRC failure")

    retry = sets["retry"]
    if not {r["retrials"] for r in retry if r["passed"]} >= {1, 2, 3}:
        problems.append("retry recoveries")
    if not any(not r["passed"] and r["retrials"] == 0 and r["retry"] > 0 for r in retry):
        problems.append("retry threshold stop")
    if not any(not r["passed"] and r["retrials"] == r["retry"] > 0 for r in retry):
        problems.append("retry all fail")
    if sum(not r["passed"] and r["retrials"] == 7 for r in retry) < 8:
        problems.append("retry weak candidates")

    errors = sets["errors"]
    if sum(r["descriptor_error"] for r in errors) < 6 or sum(r["protocol_error"] for r in errors) < 3:
        problems.append("error kinds")

    backtoback = [(r["n"], r["k"], r["retry"], r["passed"]) for r in sets["backtoback"]]
    if backtoback[:2] != [(9, 164, 0, True), (5, 25, 0, True)]:
        problems.append("back-to-back pair")
    if not all(r["retrials"] > 0 for r in sets["backtoback"][2:]):
        problems.append("back-to-back weak candidates")
    return problems


def test_case_sets_cover_their_purpose():
    paths = {name: os.path.join(CASES, f"{name}.hex") for name in SET_NAMES}
    assert coverage_problems(paths) == []


def test_coverage_check_catches_swapped_sets():
    paths = {name: os.path.join(CASES, f"{name}.hex") for name in SET_NAMES}
    paths["mixed"], paths["retry"] = paths["workload"], paths["errors"]
    assert coverage_problems(paths) == ["mixed code lengths", "mixed rate matching", "mixed CRC failure",
                                        "retry recoveries", "retry threshold stop", "retry all fail",
                                        "retry weak candidates"]


def test_coverage_check_catches_a_short_back_to_back_set():
    paths = {name: os.path.join(CASES, f"{name}.hex") for name in SET_NAMES}
    paths["backtoback"] = paths["workload"]
    assert coverage_problems(paths) == ["back-to-back pair", "back-to-back weak candidates"]
