import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

SYMBOLS = 512
CHANNELS = 4
TAPS = 16
DELAYS = 64
SNAPSHOTS = SYMBOLS // 64
PILOT_LLR = 127

# Revision 1.1 saturates extrinsic LLRs to -127..127, since the board's decoder
# reads -128 as an erasure. Release 1.0 lets -128 through.
SYMMETRIC_EXTRINSIC = False


# NUMBER RULES

def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def scale(value, shift):
    if shift >= 0:
        return value * (1 << shift)
    return rshr(value, -shift)


def scale_wide(value, shift):
    # Vector form of scale for int64 arrays whose result is saturated to 16 bits.
    # Left shifts above 24 give the same saturated result as the exact shift, and
    # right shifts above 62 give 0, so both are clamped to keep int64 exact.
    return scale(value, min(max(shift, -62), 24))


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def sat8(value):
    return sat(value, 8)


def sat16(value):
    return sat(value, 16)


def extrinsic_llr(wide):
    if SYMMETRIC_EXTRINSIC:
        return min(max(wide, -127), 127)
    return sat8(wide)


def reciprocal(mant):
    index = (mant >> 9) & 0x3F
    s0 = (1 << 22) // (129 + 2 * index)
    t = (mant * s0) >> 15
    return (s0 * ((1 << 16) - t)) >> 15


# REGISTERS

@dataclass
class Config:
    passes: int = 4
    cursor: int = 8
    window: int = 8
    forget: int = 6
    pinit: int = 4
    shift: int = 12
    gain: int = 64

    @property
    def m(self):
        return min(max(self.forget, 2), 10)

    @property
    def e0(self):
        return min(max(self.pinit, -24), 15)

    @property
    def window_start(self):
        return min(max(self.window, self.cursor - 15), self.cursor, 48)

    def registers(self):
        return {
            0x05: (self.passes - 1) & 0x3,
            0x06: (self.cursor & 0x3F) | ((self.window & 0x3F) << 8),
            0x07: (self.forget & 0xF) | ((self.pinit & 0xFF) << 8),
            0x08: (self.shift & 0x1F) | ((self.gain & 0xFF) << 8),
        }

    @classmethod
    def from_registers(cls, registers):
        passes = registers.get(0x05, 0x0003)
        taps = registers.get(0x06, 0x0808)
        rls = registers.get(0x07, 0x0406)
        llr_scale = registers.get(0x08, 0x400C)
        pinit = (rls >> 8) & 0xFF
        if pinit >= 128:
            pinit -= 256
        return cls(passes=(passes & 0x3) + 1,
                   cursor=taps & 0x3F,
                   window=(taps >> 8) & 0x3F,
                   forget=rls & 0xF,
                   pinit=pinit,
                   shift=llr_scale & 0x1F,
                   gain=(llr_scale >> 8) & 0xFF)


# SOFT-SYMBOL MAPPER

def soft_mean(llr):
    magnitude = abs(int(llr))
    if magnitude < 8:
        mean = (7 * magnitude) >> 1
    elif magnitude < 16:
        mean = 28 + ((5 * (magnitude - 8)) >> 1)
    elif magnitude < 32:
        mean = 48 + ((3 * (magnitude - 16)) >> 2)
    elif magnitude < 64:
        mean = 60 + ((magnitude - 32) >> 3)
    else:
        mean = 64
    return -mean if llr < 0 else mean


MEAN_TABLE = np.array([soft_mean(llr) for llr in range(-128, 128)], dtype=np.int64)


def map_soft(apriori):
    llrs = np.asarray(apriori, dtype=np.int64).reshape(SYMBOLS, 2)
    mean_i = MEAN_TABLE[llrs[:, 0] + 128]
    mean_q = MEAN_TABLE[llrs[:, 1] + 128]
    variance = 8192 - mean_i * mean_i - mean_q * mean_q
    return mean_i, mean_q, variance


# TEST DECODER

def pilot_apriori(pilots, bits):
    apriori = np.zeros(2 * SYMBOLS, dtype=np.int64)
    flags = np.repeat(np.asarray(pilots, dtype=bool), 2)
    signs = np.where(np.asarray(bits) == 0, PILOT_LLR, -PILOT_LLR)
    apriori[flags] = signs[flags]
    return apriori


def next_apriori(extrinsic, pilots, apriori_first):
    flags = np.repeat(np.asarray(pilots, dtype=bool), 2)
    doubled = sat8(2 * np.asarray(extrinsic, dtype=np.int64))
    return np.where(flags, apriori_first, doubled)


# SAMPLE FRAME

def samples_to_bytes(sample_i, sample_q):
    words = np.stack([sample_i.T, sample_q.T], axis=2).astype(np.int64) & 0xFFFF
    return np.stack([words >> 8, words & 0xFF], axis=3).reshape(-1)


def bytes_to_samples(frame):
    data = np.asarray(frame, dtype=np.int64).reshape(SYMBOLS, CHANNELS, 2, 2)
    words = (data[..., 0] << 8) | data[..., 1]
    words = np.where(words >= 32768, words - 65536, words)
    return words[..., 0].T.copy(), words[..., 1].T.copy()


# TAP SELECTION

def select_taps(config, energy):
    delays = np.zeros((CHANNELS, TAPS), dtype=np.int64)
    enabled = np.ones((CHANNELS, TAPS), dtype=bool)
    for channel in range(CHANNELS):
        if energy is None:
            start = config.window_start
            delays[channel] = np.arange(start, start + TAPS)
            enabled[channel] = delays[channel] >= config.cursor
        else:
            others = [d for d in range(DELAYS) if d != config.cursor]
            others.sort(key=lambda d: (-int(energy[channel, d]), d))
            delays[channel] = sorted(others[:TAPS - 1] + [config.cursor])
    return delays, enabled


# CHANNEL TRACKER

class Tracker:
    def __init__(self, config, delays, enabled):
        self.m = config.m
        self.delays = delays
        self.main = int(np.flatnonzero(delays == config.cursor)[0])
        self.h_i = np.zeros(TAPS, dtype=np.int64)
        self.h_q = np.zeros(TAPS, dtype=np.int64)
        diagonal = np.where(enabled, 1 << 14, 0)
        self.p_i = np.diag(diagonal).astype(np.int64)
        self.p_q = np.zeros((TAPS, TAPS), dtype=np.int64)
        self.exponent = config.e0
        self.pending = 0

    def cancel(self, y_i, y_q, x_i, x_q):
        others = np.arange(TAPS) != self.main
        sum_i = int(np.sum((self.h_i * x_i + self.h_q * x_q)[others]))
        sum_q = int(np.sum((self.h_i * x_q - self.h_q * x_i)[others]))
        return sat16(y_i - rshr(sum_i, 6)), sat16(y_q - rshr(sum_q, 6))

    def update(self, z_i, z_q, x_i, x_q, trace=None):
        m = self.m
        main_i = int(self.h_i[self.main])
        main_q = int(self.h_q[self.main])
        x_main_i = int(x_i[self.main])
        x_main_q = int(x_q[self.main])
        e_i = sat16(z_i - rshr(main_i * x_main_i + main_q * x_main_q, 6))
        e_q = sat16(z_q - rshr(main_i * x_main_q - main_q * x_main_i, 6))

        # P times x
        acc_i = self.p_i @ x_i - self.p_q @ x_q
        acc_q = self.p_i @ x_q + self.p_q @ x_i
        pi_i = sat16(rshr(acc_i, 7))
        pi_q = sat16(rshr(acc_q, 7))
        g = max(int(np.sum(x_i * pi_i + x_q * pi_q)), 0)

        # gamma and reciprocal
        g24 = min((1 << 48) - 1, (1 << 24) - (1 << (24 - m)) + scale(g, self.exponent + 5))
        eg = g24.bit_length() - 1 - 24
        mant = g24 >> (9 + eg)
        r = reciprocal(mant)

        # gain
        k_i = sat16(rshr(pi_i * r, 15))
        k_q = sat16(rshr(pi_q * r, 15))
        gain_exponent = self.exponent - 13 - eg

        # taps
        self.h_i = sat16(self.h_i + scale_wide(k_i * e_i + k_q * e_q, gain_exponent))
        self.h_q = sat16(self.h_q + scale_wide(k_q * e_i - k_i * e_q, gain_exponent))

        # P update on the upper triangle
        outer_i = np.outer(k_i, pi_i) + np.outer(k_q, pi_q)
        outer_q = np.outer(k_q, pi_i) - np.outer(k_i, pi_q)
        q_i = self.p_i - scale_wide(outer_i, gain_exponent + 1)
        q_q = self.p_q - scale_wide(outer_q, gain_exponent + 1)
        q_i = sat16(scale_wide(q_i + rshr(q_i, m), -self.pending))
        q_q = sat16(scale_wide(q_q + rshr(q_q, m), -self.pending))
        np.fill_diagonal(q_q, 0)
        upper_i = np.triu(q_i)
        upper_q = np.triu(q_q)
        self.p_i = upper_i + np.triu(upper_i, 1).T
        self.p_q = upper_q - np.triu(upper_q, 1).T

        # exponent
        exponent_before = self.exponent
        pending_before = self.pending
        self.exponent += self.pending
        largest = int(max(np.abs(upper_i).max(), np.abs(upper_q).max()))
        if largest >= 1 << 14:
            pending = 1
        elif 0 < largest < 1 << 13:
            pending = -1
        else:
            pending = 0
        if not -64 <= self.exponent + pending <= 63:
            pending = 0
        self.pending = pending

        if trace is not None:
            trace.update(e=(e_i, e_q), pi=(pi_i.tolist(), pi_q.tolist()), g=g, G24=g24,
                         eg=eg, mant=mant, r=r, k=(k_i.tolist(), k_q.tolist()),
                         K=gain_exponent, E_used=exponent_before, ns_used=pending_before,
                         h=(self.h_i.tolist(), self.h_q.tolist()), E=self.exponent,
                         ns=self.pending, mx=largest)
            entries = [(0, 0), (0, 1), (self.main, self.main), (TAPS - 1, TAPS - 1)]
            trace["P"] = {f"{i},{j}": (int(self.p_i[i, j]), int(self.p_q[i, j]))
                          for i, j in entries}


# BLOCK

@dataclass
class PassResult:
    extrinsic: np.ndarray
    extrinsic_wide: np.ndarray
    delays: np.ndarray
    main: list
    snapshots: np.ndarray
    sums_i: np.ndarray
    sums_q: np.ndarray
    energy: np.ndarray
    regressors: list = None
    taps: list = None
    exponents: list = None


def run_pass(config, sample_i, sample_q, apriori, first, energy_before,
             trace=None, record=False):
    mean_i, mean_q, variance = map_soft(apriori)
    delays, enabled = select_taps(config, None if first else energy_before)
    trackers = [Tracker(config, delays[c], enabled[c]) for c in range(CHANNELS)]
    sums_i = np.zeros((CHANNELS, DELAYS), dtype=np.int64)
    sums_q = np.zeros((CHANNELS, DELAYS), dtype=np.int64)
    extrinsic = np.zeros(2 * SYMBOLS, dtype=np.int64)
    extrinsic_wide = np.zeros(2 * SYMBOLS, dtype=np.int64)
    snapshots = np.zeros((SNAPSHOTS, CHANNELS, TAPS, 2), dtype=np.int64)
    regressors = [np.zeros((SYMBOLS, TAPS), dtype=complex) for _ in range(CHANNELS)]
    taps = [np.zeros((SYMBOLS, TAPS), dtype=complex) for _ in range(CHANNELS)]
    padded = DELAYS + SYMBOLS + DELAYS
    soft_i = np.zeros(padded, dtype=np.int64)
    soft_q = np.zeros(padded, dtype=np.int64)
    soft_i[DELAYS:DELAYS + SYMBOLS] = mean_i
    soft_q[DELAYS:DELAYS + SYMBOLS] = mean_q
    correlator_offsets = DELAYS + config.cursor - np.arange(DELAYS)

    for n in range(SYMBOLS):
        traced = trace is not None and trace[1] == n
        record_trace = {} if traced else None

        # cancellation and combining
        x_i = [soft_i[DELAYS + n + config.cursor - delays[c]] for c in range(CHANNELS)]
        x_q = [soft_q[DELAYS + n + config.cursor - delays[c]] for c in range(CHANNELS)]
        z = [trackers[c].cancel(int(sample_i[c, n]), int(sample_q[c, n]), x_i[c], x_q[c])
             for c in range(CHANNELS)]
        u_i = 0
        u_q = 0
        for c in range(CHANNELS):
            main_i = int(trackers[c].h_i[trackers[c].main])
            main_q = int(trackers[c].h_q[trackers[c].main])
            u_i += main_i * z[c][0] - main_q * z[c][1]
            u_q += main_i * z[c][1] + main_q * z[c][0]
        wide_i = rshr(sat16(rshr(u_i, config.shift)) * config.gain, 6)
        wide_q = rshr(sat16(rshr(u_q, config.shift)) * config.gain, 6)
        llr_i = extrinsic_llr(wide_i)
        llr_q = extrinsic_llr(wide_q)
        extrinsic_wide[2 * n] = wide_i
        extrinsic_wide[2 * n + 1] = wide_q
        extrinsic[2 * n] = llr_i
        extrinsic[2 * n + 1] = llr_q

        # main symbol
        if first and variance[n] != 0:
            x_main_i = 64 if u_i >= 0 else -64
            x_main_q = 64 if u_q >= 0 else -64
        else:
            x_main_i = int(mean_i[n])
            x_main_q = int(mean_q[n])
        soft_i[DELAYS + n] = x_main_i
        soft_q[DELAYS + n] = x_main_q
        for c in range(CHANNELS):
            x_i[c][trackers[c].main] = x_main_i
            x_q[c][trackers[c].main] = x_main_q

        # tracker and correlator
        s_i = soft_i[correlator_offsets + n]
        s_q = soft_q[correlator_offsets + n]
        for c in range(CHANNELS):
            channel_trace = None
            if traced and trace[2] == c:
                channel_trace = record_trace
                channel_trace.update(pass_number=trace[0], symbol=n, channel=c,
                                     delays=delays[c].tolist(), main=trackers[c].main,
                                     x=(x_i[c].tolist(), x_q[c].tolist()),
                                     y=(int(sample_i[c, n]), int(sample_q[c, n])),
                                     z=z[c], U=(u_i, u_q), llr=(llr_i, llr_q),
                                     x_main=(x_main_i, x_main_q))
            trackers[c].update(z[c][0], z[c][1], x_i[c], x_q[c], channel_trace)
            y_i = int(sample_i[c, n])
            y_q = int(sample_q[c, n])
            sums_i[c] = sat16(sums_i[c] + rshr(y_i * s_i + y_q * s_q, 14))
            sums_q[c] = sat16(sums_q[c] + rshr(y_q * s_i - y_i * s_q, 14))
            if record:
                regressors[c][n] = x_i[c] + 1j * x_q[c]
                taps[c][n] = trackers[c].h_i + 1j * trackers[c].h_q
            if channel_trace is not None:
                channel_trace["C_row"] = (sums_i[c].tolist(), sums_q[c].tolist())
                print_trace(channel_trace)

        # snapshots
        if n % 64 == 63:
            for c in range(CHANNELS):
                snapshots[n // 64, c, :, 0] = trackers[c].h_i
                snapshots[n // 64, c, :, 1] = trackers[c].h_q

    energy = sums_i * sums_i + sums_q * sums_q
    return PassResult(extrinsic=extrinsic, extrinsic_wide=extrinsic_wide, delays=delays,
                      main=[tracker.main for tracker in trackers],
                      snapshots=snapshots, sums_i=sums_i, sums_q=sums_q, energy=energy,
                      regressors=regressors if record else None,
                      taps=taps if record else None,
                      exponents=[tracker.exponent for tracker in trackers])


def run_block(config, sample_i, sample_q, apriori_first, pilots, trace=None, record=False):
    results = []
    aprioris = [np.asarray(apriori_first, dtype=np.int64)]
    energy = None
    for number in range(1, config.passes + 1):
        if number > 1:
            aprioris.append(next_apriori(results[-1].extrinsic, pilots, apriori_first))
        pass_trace = trace if trace is not None and trace[0] == number else None
        result = run_pass(config, sample_i, sample_q, aprioris[-1], number == 1, energy,
                          pass_trace, record)
        energy = result.energy
        results.append(result)
    return results, aprioris


# MEMORY WINDOW

def memory_words(result, config):
    snapshot = np.zeros(512, dtype=np.int64)
    for k in range(SNAPSHOTS):
        for c in range(CHANNELS):
            for j in range(TAPS):
                h_i, h_q = result.snapshots[k, c, j]
                snapshot[(k << 6) | (c << 4) | j] = ((h_i & 0xFFFF) << 16) | (h_q & 0xFFFF)
    sums = ((result.sums_i & 0xFFFF) << 16) | (result.sums_q & 0xFFFF)
    energy = np.concatenate([sums.reshape(-1), result.energy.reshape(-1)])
    delays = np.zeros(CHANNELS * TAPS, dtype=np.int64)
    for c in range(CHANNELS):
        for j in range(TAPS):
            main_flag = 1 << 8 if j == result.main[c] else 0
            delays[(c << 4) | j] = int(result.delays[c, j]) | main_flag
    return snapshot, energy, delays


# TRACE

def print_trace(trace):
    for name, value in trace.items():
        print(f"{name:>12} {value}")


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(case_dir):
    case_dir = Path(case_dir)
    registers = {}
    for word in read_hex(case_dir / "config"):
        registers[word >> 16] = word & 0xFFFF
    config = Config.from_registers(registers)
    sample_i, sample_q = bytes_to_samples(read_hex(case_dir / "samples"))
    apriori = np.array([v - 256 if v >= 128 else v for v in read_hex(case_dir / "apriori_p1")])
    pilots = np.array(read_hex(case_dir / "pilots"), dtype=bool)
    return config, sample_i, sample_q, apriori, pilots


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case.")
    parser.add_argument("case", help="case directory, for example tests/cases/block_a")
    parser.add_argument("--trace", nargs=3, type=int, metavar=("PASS", "SYMBOL", "CHANNEL"),
                        help="print the datapath values of one symbol step")
    parser.add_argument("--symmetric-extrinsic", action="store_true",
                        help="saturate extrinsic LLRs to -127..127 (revision 1.1)")
    arguments = parser.parse_args()
    global SYMMETRIC_EXTRINSIC
    SYMMETRIC_EXTRINSIC = arguments.symmetric_extrinsic
    config, sample_i, sample_q, apriori, pilots = read_case(arguments.case)
    trace = tuple(arguments.trace) if arguments.trace else None
    results, _ = run_block(config, sample_i, sample_q, apriori, pilots, trace)
    for number, result in enumerate(results, 1):
        llrs = result.extrinsic
        print(f"pass {number}: mean |LLR| {np.mean(np.abs(llrs)):.1f}, "
              f"saturated {np.mean(np.abs(llrs) >= 127):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
