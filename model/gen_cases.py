import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tdfe_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
FULL_SCALE = 1 << 15
MAIN_AMPLITUDE = 0.125


@dataclass
class Case:
    name: str
    seed: int
    passes: int
    snr_db: float = 6.0
    config: dict = field(default_factory=dict)
    edges: bool = False


CASES = [
    Case("block_a", seed=1001, passes=4),
    Case("block_b", seed=2002, passes=4),
    Case("block_p1", seed=3003, passes=1),
]

# Only written when named. Seed 4029 was searched for a pass 1 that holds every
# edge class of the extrinsic clamp.
ECO_CASES = [
    Case("block_clamp", seed=4029, passes=1, edges=True),
]

REGISTER_DEFAULTS = dict(cursor=8, window=8, forget=6, pinit=-4, shift=20, gain=64)


# PILOTS AND DATA

def pilot_flags():
    flags = np.zeros(model.SYMBOLS, dtype=bool)
    flags[:32] = True
    for start in range(64, model.SYMBOLS, 64):
        flags[start:start + 4] = True
    return flags


def qpsk(bits):
    return (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])


# CHANNEL

def make_arrivals(rng, cursor):
    # main arrival, one precursor, three near and two far post-cursor arrivals
    delays = [cursor]
    powers_db = [0.0]
    delays.append(int(rng.integers(max(cursor - 6, 0), cursor)))
    powers_db.append(float(rng.uniform(-14, -10)))
    near = rng.choice(np.arange(cursor + 1, cursor + 16), size=3, replace=False)
    far = rng.choice(np.arange(cursor + 16, 64), size=2, replace=False)
    delays += [int(d) for d in near] + [int(d) for d in far]
    powers_db += list(rng.uniform(-8, -3, size=3)) + list(rng.uniform(-15, -9, size=2))
    amplitudes = MAIN_AMPLITUDE * 10 ** (np.array(powers_db) / 20)
    phases = rng.uniform(0, 2 * np.pi, size=len(delays))
    drift = rng.uniform(-4e-4, 4e-4) + rng.uniform(-1e-4, 1e-4, size=len(delays))
    return np.array(delays), amplitudes, phases, drift


def channel_output(rng, symbols, cursor, snr_db):
    n = np.arange(model.SYMBOLS)
    received = np.zeros((model.CHANNELS, model.SYMBOLS), dtype=complex)
    arrivals = []
    for c in range(model.CHANNELS):
        delays, amplitudes, phases, drift = make_arrivals(rng, cursor)
        for d, amplitude, phase, rate in zip(delays, amplitudes, phases, drift):
            source = n + cursor - d
            inside = (source >= 0) & (source < model.SYMBOLS)
            gain = amplitude * np.exp(1j * (phase + 2 * np.pi * rate * n))
            received[c, inside] += gain[inside] * symbols[source[inside]]
        signal_power = 2 * np.sum(amplitudes ** 2)
        noise_power = signal_power / 10 ** (snr_db / 10)
        noise = rng.normal(size=(2, model.SYMBOLS)) * np.sqrt(noise_power / 2)
        received[c] += noise[0] + 1j * noise[1]
        arrivals.append((delays, amplitudes, phases, drift))
    sample_i = np.round(received.real * FULL_SCALE).astype(np.int64)
    sample_q = np.round(received.imag * FULL_SCALE).astype(np.int64)
    peak = max(np.abs(sample_i).max(), np.abs(sample_q).max())
    if peak >= FULL_SCALE:
        raise ValueError(f"samples clip: peak {peak}")
    return sample_i, sample_q, arrivals


def make_block(case):
    rng = np.random.default_rng(case.seed)
    config = model.Config(passes=case.passes, **{**REGISTER_DEFAULTS, **case.config})
    bits = rng.integers(0, 2, size=2 * model.SYMBOLS)
    pilots = pilot_flags()
    sample_i, sample_q, arrivals = channel_output(rng, qpsk(bits), config.cursor, case.snr_db)
    apriori = model.pilot_apriori(pilots, bits)
    return config, bits, pilots, sample_i, sample_q, apriori, arrivals


# FILES

def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    text = "".join(f"{int(v) & mask:0{digits}x}\n" for v in values)
    path.write_text(text)


# CLAMP EDGES

EDGE_CLASSES = [
    ("-127", lambda wide: wide == -127),
    ("-128", lambda wide: wide == -128),
    ("below -128", lambda wide: wide < -128),
    ("+127", lambda wide: wide == 127),
    ("above +127", lambda wide: wide > 127),
]


def edge_counts(results):
    wide = np.concatenate([result.extrinsic_wide for result in results])
    return {name: int(np.sum(test(wide))) for name, test in EDGE_CLASSES}


def write_case(case, directory):
    config, bits, pilots, sample_i, sample_q, apriori, _ = make_block(case)
    results, aprioris = model.run_block(config, sample_i, sample_q, apriori, pilots)
    if case.edges:
        counts = edge_counts(results)
        print(f"{case.name} extrinsic LLRs before the clamp: "
              + ", ".join(f"{name} {count}" for name, count in counts.items()))
        missing = [name for name, count in counts.items() if count == 0]
        if missing:
            raise ValueError(f"{case.name} has no extrinsic LLR at {', '.join(missing)}")
    directory.mkdir(parents=True, exist_ok=True)
    for old in directory.glob("*"):
        old.unlink()

    registers = config.registers()
    config_words = [(address << 16) | value for address, value in sorted(registers.items())]
    config_words.append((0x01 << 16) | 0x0001)
    write_hex(directory / "config", config_words, 6)
    write_hex(directory / "samples", model.samples_to_bytes(sample_i, sample_q), 2)
    write_hex(directory / "pilots", pilots.astype(int), 1)
    write_hex(directory / "bits", bits, 1)
    for number, values in enumerate(aprioris, 1):
        write_hex(directory / f"apriori_p{number}", values, 2)
    for number, result in enumerate(results, 1):
        write_hex(directory / f"ext_p{number}", result.extrinsic, 2)
    snapshot, energy, delays = model.memory_words(results[-1], config)
    write_hex(directory / "snapshot", snapshot, 8)
    write_hex(directory / "energy", energy, 8)
    write_hex(directory / "taps", delays, 8)
    return results


README = """\
Test cases
==========

The files in this directory are generated by ``model/gen_cases.py`` from the
reference model ``model/tdfe_model.py`` and must not be edited by hand. They are
regenerated with::

    python3 model/gen_cases.py

Each case is one block of 512 QPSK symbols through a simulated four-channel
multipath channel with fixed seeds. Every channel has seven arrivals with slow
phase drift (the main one at delay 8 with 0.125 of full scale, one precursor
and five later arrivals out to delay 63) and noise at 6 dB SNR. Symbols 0 to 31
and the first four of every further 64 are training symbols. ``block_a`` and
``block_b`` run four passes and are meant to be sent back to back, since the
second must not depend on the first. ``block_p1`` runs one pass.

Every file holds one hexadecimal value per line, without prefix, and can be read
with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - value
   * - config
     - 5
     - 24-bit {register address[7:0], data[15:0]}, written in file order. The last line sets CTRL.ENABLE
   * - samples
     - 8192
     - sample port bytes in frame order
   * - pilots
     - 512
     - 1 for a training symbol
   * - bits
     - 1024
     - sent data bits, I then Q for each symbol (0 maps to +1)
   * - apriori_p1 to apriori_pN
     - 1024
     - 8-bit two's-complement a-priori LLR of pass N, I then Q for each symbol
   * - ext_p1 to ext_pN
     - 1024
     - 8-bit two's-complement extrinsic LLR expected from pass N, in port order
   * - snapshot
     - 512
     - 32-bit memory 0 word at each address after the last pass
   * - energy
     - 512
     - 32-bit memory 1 word at each address after the last pass (256 correlator sums, then 256 energies)
   * - taps
     - 64
     - 32-bit memory 2 word at each address after the last pass

The a-priori LLRs of pass 2 onwards follow the testbench's decoder rule. A
training symbol gets +127 for a bit 0 and -127 for a bit 1 on each half, and
every other symbol gets sat8(2 L), where L is the extrinsic LLR of the previous
pass.
"""


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases.")
    parser.add_argument("--output", type=Path, default=CASES_DIR)
    parser.add_argument("--symmetric-extrinsic", action="store_true",
                        help="saturate extrinsic LLRs to -127..127 (revision 1.1)")
    parser.add_argument("cases", nargs="*",
                        help="case names (default: every case but " + ", ".join(c.name for c in ECO_CASES) + ")")
    arguments = parser.parse_args()
    model.SYMMETRIC_EXTRINSIC = arguments.symmetric_extrinsic
    known = {case.name: case for case in CASES + ECO_CASES}
    unknown = [name for name in arguments.cases if name not in known]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    selected = [known[name] for name in arguments.cases] if arguments.cases else CASES
    arguments.output.mkdir(parents=True, exist_ok=True)
    for case in selected:
        write_case(case, arguments.output / case.name)
        print(f"wrote {arguments.output / case.name}")
    (arguments.output / "README.rst").write_text(README)
    return 0


if __name__ == "__main__":
    sys.exit(main())
