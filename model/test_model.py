import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import tdfe_model as model  # noqa: E402


# NUMBER RULES

def test_rshr_rounds_half_up():
    cases = [(5, 0, 5), (-5, 0, -5), (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1),
             (2, 2, 1), (-2, 2, 0), (-6, 2, -1), (-7, 2, -2), (6, 2, 2),
             ((1 << 40) + (1 << 9), 10, (1 << 30) + 1), (-(1 << 40) - (1 << 9) - 1, 10, -(1 << 30) - 1)]
    for value, shift, expected in cases:
        assert model.rshr(value, shift) == expected, (value, shift)
    values = np.array([value for value, _, _ in cases[:11]], dtype=np.int64)
    for shift in range(0, 4):
        vector = model.rshr(values, shift)
        assert vector.tolist() == [model.rshr(int(v), shift) for v in values]


def test_scale():
    assert model.scale(3, 2) == 12
    assert model.scale(-3, 2) == -12
    assert model.scale(-5, -1) == -2
    assert model.scale(5, -1) == 3
    assert model.scale(7, 0) == 7


def test_scale_wide_matches_exact_after_saturation():
    rng = np.random.default_rng(5)
    values = rng.integers(-(1 << 31), 1 << 31, size=200)
    values[:3] = [1, -1, 0]
    taps = rng.integers(-(1 << 15), 1 << 15, size=200)
    for shift in (-70, -63, -40, -5, 0, 5, 23, 24, 25, 40, 60):
        vector = model.sat16(taps + model.scale_wide(values, shift))
        exact = [model.sat16(int(t) + model.scale(int(v), shift)) for t, v in zip(taps, values)]
        assert vector.tolist() == exact, shift


def test_saturation():
    assert model.sat16(32768) == 32767
    assert model.sat16(-32769) == -32768
    assert model.sat16(-32768) == -32768
    assert model.sat8(128) == 127
    assert model.sat8(-128) == -128
    assert model.sat8(-129) == -128
    assert model.sat(np.array([300, -300, 5]), 8).tolist() == [127, -128, 5]


# MAPPER

def table_mean(magnitude):
    rows = [(0, 7, lambda a: (7 * a) >> 1),
            (8, 15, lambda a: 28 + ((5 * (a - 8)) >> 1)),
            (16, 31, lambda a: 48 + ((3 * (a - 16)) >> 2)),
            (32, 63, lambda a: 60 + ((a - 32) >> 3)),
            (64, 128, lambda a: 64)]
    for low, high, rule in rows:
        if low <= magnitude <= high:
            return rule(magnitude)
    raise ValueError(magnitude)


def test_mapper_table():
    for llr in range(-128, 128):
        magnitude = 128 if llr == -128 else abs(llr)
        expected = table_mean(magnitude) * (1 if llr >= 0 else -1)
        assert model.soft_mean(llr) == expected, llr
        assert abs(model.soft_mean(llr) - 64 * np.tanh(llr / 16)) <= 5, llr
    assert [model.soft_mean(a) for a in (7, 8, 15, 16, 31, 32, 63, 64)] == \
        [24, 28, 45, 48, 59, 60, 63, 64]


def test_variance_zero_only_when_known():
    llrs = np.arange(-128, 128)
    pairs = np.array([[a, b] for a in llrs[::11] for b in llrs[::13]])
    padded = np.zeros((model.SYMBOLS, 2), dtype=np.int64)
    padded[:len(pairs)] = pairs
    _, _, variance = model.map_soft(padded.reshape(-1))
    known = (np.abs(padded) >= 64).all(axis=1)
    assert ((variance == 0) == known).all()
    assert variance.min() >= 0 and variance.max() == 8192


# RECIPROCAL

def test_reciprocal_error():
    mants = np.arange(1 << 15, 1 << 16)
    errors = np.array([model.reciprocal(int(m)) for m in mants]) - (1 << 30) / mants
    assert errors.min() > -3 and errors.max() < 1


# FRAME, DECODER AND TAP SELECTION

def test_sample_byte_order():
    sample_i = np.zeros((model.CHANNELS, model.SYMBOLS), dtype=np.int64)
    sample_q = np.zeros_like(sample_i)
    sample_i[0, 0] = 0x1234
    sample_q[0, 0] = -2
    sample_i[1, 0] = -32768
    sample_q[3, 511] = 0x7F01
    frame = model.samples_to_bytes(sample_i, sample_q)
    assert len(frame) == 8192
    assert frame[:8].tolist() == [0x12, 0x34, 0xFF, 0xFE, 0x80, 0x00, 0x00, 0x00]
    assert frame[-2:].tolist() == [0x7F, 0x01]
    back_i, back_q = model.bytes_to_samples(frame)
    assert (back_i == sample_i).all() and (back_q == sample_q).all()


def test_decoder_rule():
    pilots = np.zeros(model.SYMBOLS, dtype=bool)
    pilots[0] = True
    bits = np.zeros(2 * model.SYMBOLS, dtype=int)
    bits[1] = 1
    first = model.pilot_apriori(pilots, bits)
    assert first[:4].tolist() == [127, -127, 0, 0]
    extrinsic = np.zeros(2 * model.SYMBOLS, dtype=np.int64)
    extrinsic[:6] = [-90, 90, 100, -70, 3, -128]
    following = model.next_apriori(extrinsic, pilots, first)
    assert following[:6].tolist() == [127, -127, 127, -128, 6, -128]


def test_tap_selection():
    config = model.Config(cursor=8, window=8)
    assert config.window_start == 8
    assert model.Config(cursor=30, window=2).window_start == 15
    assert model.Config(cursor=63, window=63).window_start == 48
    assert model.Config(cursor=3, window=40).window_start == 3
    delays, enabled = model.select_taps(model.Config(cursor=10, window=0), None)
    assert delays[0].tolist() == list(range(0, 16))
    assert enabled[0].tolist() == [d >= 10 for d in range(16)]
    energy = np.zeros((model.CHANNELS, model.DELAYS), dtype=np.int64)
    energy[:, 40:] = 5
    energy[:, 3] = 9
    delays, enabled = model.select_taps(config, energy)
    assert delays[0].tolist() == [3, 8] + list(range(40, 54))
    assert enabled.all()


# CASES

def test_cases_reproducible():
    case = next(c for c in gen_cases.CASES if c.name == "block_p1")
    stored = gen_cases.CASES_DIR / case.name
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.write_case(case, Path(folder) / case.name)
        made = sorted(p.name for p in (Path(folder) / case.name).iterdir())
        assert made == sorted(p.name for p in stored.iterdir())
        for name in made:
            assert (Path(folder) / case.name / name).read_text() == (stored / name).read_text(), name
    config, sample_i, sample_q, apriori, pilots = model.read_case(stored)
    assert config == gen_cases.make_block(case)[0]
    results, _ = model.run_block(config, sample_i, sample_q, apriori, pilots)
    expected = [int(v, 16) for v in (stored / "ext_p1").read_text().split()]
    assert (results[0].extrinsic & 0xFF).tolist() == expected
    block_a = next(c for c in gen_cases.CASES if c.name == "block_a")
    _, _, _, sample_i, sample_q, _, _ = gen_cases.make_block(block_a)
    frame = [int(v, 16) for v in (gen_cases.CASES_DIR / "block_a" / "samples").read_text().split()]
    assert model.samples_to_bytes(sample_i, sample_q).tolist() == frame


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
