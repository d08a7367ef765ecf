import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import tdfe_model as model  # noqa: E402

SEEDS = [11, 12, 13, 14, 15, 16, 17, 18]


def decision_errors(extrinsic, bits, pilots):
    # errors of the LLR signs against the sent bits, training symbols left out
    data = np.repeat(~pilots, 2)
    decided = (np.asarray(extrinsic) < 0).astype(int)
    return float(np.mean(decided[data] != bits[data]))


def first_pass(seed, pilot_pattern, all_taps=False, window=8):
    case = gen_cases.Case(f"review_{seed}", seed=seed, passes=1, config={"window": window})
    config, bits, _, sample_i, sample_q, _, _ = gen_cases.make_block(case)
    pilots = pilot_pattern()
    apriori = model.pilot_apriori(pilots, bits)
    select = model.select_taps
    if all_taps:
        def select_all(config, energy):
            delays, enabled = select(config, energy)
            return delays, np.ones_like(enabled)
        model.select_taps = select_all
    try:
        results, _ = model.run_block(config, sample_i, sample_q, apriori, pilots, record=True)
    finally:
        model.select_taps = select
    return results[0], bits, pilots


def no_pilots():
    return np.zeros(model.SYMBOLS, dtype=bool)


def leading_pilots():
    flags = np.zeros(model.SYMBOLS, dtype=bool)
    flags[:32] = True
    return flags


# PASS 1 WITHOUT A PHASE REFERENCE

def test_training_removes_rotation():
    rotated = 0
    for seed in SEEDS:
        result, bits, pilots = first_pass(seed, no_pilots)
        if decision_errors(result.extrinsic, bits, pilots) > 0.3:
            rotated += 1
        result, bits, pilots = first_pass(seed, gen_cases.pilot_flags)
        errors = decision_errors(result.extrinsic, bits, pilots)
        assert errors < 0.1, f"seed {seed}: {errors:.3f} of decisions wrong with training"
    assert rotated > 0, "no block came out rotated without training symbols"
    return f"{rotated} of {len(SEEDS)} blocks rotated without training, none with it"


# UNEXCITED LATER TAPS IN PASS 1

def test_later_taps_disabled():
    # The shared exponent follows the growing diagonal of the unexcited taps.
    # In this arithmetic a positive mantissa rounds to 1 rather than 0 under
    # the normalization shift, so the gain loses precision but does not reach 0.
    rises = []
    for seed in SEEDS[:4]:
        result, _, _ = first_pass(seed, leading_pilots, all_taps=True, window=0)
        every_tap = result.exponents
        result, _, _ = first_pass(seed, leading_pilots, window=0)
        disabled = result.exponents
        rises += [a - b for a, b in zip(every_tap, disabled)]
    assert max(rises) >= 8, f"exponent rose by at most {max(rises)} with every tap enabled"
    return f"exponent {min(rises)} to {max(rises)} higher with every tap enabled than with later taps disabled"


def main():
    passed = 0
    failed = 0
    for test in (test_training_removes_rotation, test_later_taps_disabled):
        try:
            note = test()
            print(f"PASS {test.__name__}: {note}")
            passed += 1
        except AssertionError as error:
            print(f"FAIL {test.__name__}: {error}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
