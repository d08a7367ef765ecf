import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import tdfe_model as model  # noqa: E402


def bit_error_rate(extrinsic, bits, pilots):
    data = ~np.repeat(pilots, 2)
    decided = (np.asarray(extrinsic) < 0).astype(int)
    return float(np.mean(decided[data] != bits[data]))


def float_rls(regressors, samples, enabled, e0, m):
    forget = 1 - 2.0 ** -m
    p = np.diag(np.where(enabled, 2.0 ** e0, 0.0)).astype(complex)
    h = np.zeros(model.TAPS, dtype=complex)
    taps = np.zeros((model.SYMBOLS, model.TAPS), dtype=complex)
    errors = np.zeros(model.SYMBOLS, dtype=complex)
    for n in range(model.SYMBOLS):
        x = regressors[n] / 64
        error = samples[n] / 2 ** 15 - np.vdot(h, x)
        pi = p @ x
        k = pi / (forget + np.vdot(x, pi).real)
        h = h + k * np.conj(error)
        p = (p - np.outer(k, np.conj(pi))) / forget
        taps[n] = h
        errors[n] = error
    return taps, errors


def fixed_errors(regressors, samples, taps):
    before = np.vstack([np.zeros((1, model.TAPS)), taps[:-1]]) / 2 ** 15
    return samples / 2 ** 15 - np.sum(np.conj(before) * regressors / 64, axis=1)


def compare_tracker(config, sample_i, sample_q, result, number, channel):
    samples = sample_i[channel] + 1j * sample_q[channel]
    regressors = result.regressors[channel]
    fixed = result.taps[channel] / 2 ** 15
    enabled = result.delays[channel] >= config.cursor if number == 1 else np.ones(model.TAPS, bool)
    reference, reference_errors = float_rls(regressors, samples, enabled, config.e0, config.m)
    settled = slice(64, model.SYMBOLS)
    distance = np.linalg.norm(fixed - reference, axis=1) / np.maximum(
        np.linalg.norm(reference, axis=1), 1e-12)
    errors = fixed_errors(regressors, samples, result.taps[channel])
    return {
        "median": float(np.median(distance[settled])),
        "max": float(np.max(distance[settled])),
        "fixed_mse_db": 10 * np.log10(np.mean(np.abs(errors[settled]) ** 2)),
        "float_mse_db": 10 * np.log10(np.mean(np.abs(reference_errors[settled]) ** 2)),
        "fixed_main": fixed[-1, result.main[channel]],
        "float_main": reference[-1, result.main[channel]],
    }


def main():
    parser = argparse.ArgumentParser(description="Bit error rates and float comparison.")
    parser.add_argument("--pinit", type=int, help="override RLS.PINIT for every case")
    parser.add_argument("--channel", type=int, default=0)
    arguments = parser.parse_args()

    for case in gen_cases.CASES:
        if arguments.pinit is not None:
            case.config = {**case.config, "pinit": arguments.pinit}
        config, bits, pilots, sample_i, sample_q, apriori, _ = gen_cases.make_block(case)
        start = time.perf_counter()
        results, _ = model.run_block(config, sample_i, sample_q, apriori, pilots, record=True)
        elapsed = time.perf_counter() - start
        print(f"{case.name}: {config}, {elapsed:.1f} s")
        for number, result in enumerate(results, 1):
            ber = bit_error_rate(result.extrinsic, bits, pilots)
            saturated = int(np.sum(np.abs(result.snapshots).max(axis=(0, 2, 3)) >= 32767))
            llrs = np.abs(result.extrinsic)
            comparison = compare_tracker(config, sample_i, sample_q, result, number,
                                         arguments.channel)
            print(f"  pass {number}: BER {ber:.4f}, mean |LLR| {llrs.mean():5.1f}, "
                  f"|LLR| = 127 {np.mean(llrs >= 127):.3f}, "
                  f"channels with saturated taps {saturated}")
            print(f"    channel {arguments.channel} fixed against float RLS after symbol 63: "
                  f"tap distance median {comparison['median']:.4f} "
                  f"max {comparison['max']:.4f}, error power fixed "
                  f"{comparison['fixed_mse_db']:.2f} dB float {comparison['float_mse_db']:.2f} dB, "
                  f"final main tap fixed {comparison['fixed_main']:.4f} "
                  f"float {comparison['float_main']:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
