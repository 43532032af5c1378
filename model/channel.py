import numpy as np

from che_model import DATA, PRBS, TAPS, pack_coefficients

AMPLITUDE = 300                          # input LSBs for a data carrier of unit power
PILOT_BOOST = (4 / 3, 4 / 3, 7 / 4, 7 / 4, 7 / 3, 7 / 3, 7 / 3, 7 / 3)
CONTINUAL_BOOST = 4 / 3


# MULTIPATH CHANNEL
# Delays are fractions of the useful symbol, so one channel serves every FFT
# size. The Doppler of advance() is fd times the symbol duration.
class Channel:
    def __init__(self, rng, first_delay, spread, taps=12, paths=16):
        self.delays = np.sort(first_delay + spread * np.concatenate(([0.0, 1.0], rng.uniform(0, 1, taps - 2))))
        power = np.exp(-3.0 * (self.delays - first_delay) / max(spread, 1e-9))
        self.amplitudes = np.sqrt(power / power.sum() / paths)[:, None]
        self.arrival = np.cos(rng.uniform(0, 2 * np.pi, (taps, paths)))
        self.phases = rng.uniform(0, 2 * np.pi, (taps, paths))

    @property
    def centre(self):
        return 0.5 * (self.delays[0] + self.delays[-1])

    def centring_delay(self):
        return int(round(1024 * self.centre)) % 1024

    def advance(self, doppler):
        self.phases += 2 * np.pi * doppler * self.arrival

    def response(self, kmax):
        gains = (self.amplitudes * np.exp(1j * self.phases)).sum(axis=1)
        carriers = np.arange(kmax + 1)[:, None]
        return (gains[None, :] * np.exp(-2j * np.pi * carriers * self.delays[None, :])).sum(axis=1)


# SCATTERED PILOTS
# Dx and Dy of PP1 to PP8, and the extended-carrier offset Kext, as ETSI EN 302 755 gives them (scattered
# pilot locations). Only 8K has an extended mode here. The rule is kept apart from the model's, so that a
# pilot placed wrongly in either shows up as a channel error.
PATTERN_SPACING = ((3, 4), (6, 2), (6, 4), (12, 2), (12, 4), (24, 2), (24, 4), (6, 16))
EXTENDED_OFFSET = {3: 48}


def scattered_pilots(mode):
    dx, dy = PATTERN_SPACING[mode.pattern]
    carriers = np.arange(mode.kmax + 1)
    shifted = carriers - (EXTENDED_OFFSET[mode.fft] if mode.extended else 0)
    if mode.kind == DATA:
        pilots = shifted % (dx * dy) == dx * (mode.index % dy)
    else:
        pilots = shifted % dx == 0
    pilots[0] = pilots[-1] = True
    return pilots


# TRANSMITTED SYMBOL
def pilot_signs(mode):
    bits = np.array(PRBS[mode.offset:mode.offset + mode.kmax + 1]) ^ mode.pn
    return 1.0 - 2.0 * bits


def transmit(rng, mode, continual):
    kmax = mode.kmax
    if rng.uniform() < 0.5:
        levels = np.array([-1.0, 1.0]) / np.sqrt(2)
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10)
    symbols = rng.choice(levels, kmax + 1) + 1j * rng.choice(levels, kmax + 1)

    scattered = scattered_pilots(mode)
    signs = pilot_signs(mode)
    symbols[scattered] = PILOT_BOOST[mode.pattern] * signs[scattered]
    listed = np.array([carrier for carrier in continual if carrier <= kmax], dtype=int)
    if listed.size:
        symbols[listed] = CONTINUAL_BOOST * signs[listed]
    return symbols


def receive(rng, symbols, response, snr_db):
    noise = AMPLITUDE * 10 ** (-snr_db / 20) / np.sqrt(2)
    received = AMPLITUDE * response * symbols
    received += noise * (rng.standard_normal(symbols.size) + 1j * rng.standard_normal(symbols.size))
    sample_i = np.clip(np.round(received.real), -2048, 2047).astype(int)
    sample_q = np.clip(np.round(received.imag), -2048, 2047).astype(int)
    return sample_i, sample_q


# CONTINUAL-PILOT TABLE
def continual_table(rng, kmax, count):
    span = kmax - 16 - 8
    gaps = rng.integers(3, max(4, 2 * span // count - 3), count)
    positions = 5 + np.cumsum(gaps)
    return [int(position) for position in positions if position <= kmax - 16][:96]


def table_words(positions):
    entries = list(positions)
    if len(entries) < 96:
        entries.append(0)
    if len(entries) % 2:
        entries.append(0)
    return [entries[n] | entries[n + 1] << 16 for n in range(0, len(entries), 2)]


# INTERPOLATION COEFFICIENTS
# Wiener taps for a centred channel with a flat delay profile. The spread is
# the profile width over the useful symbol divided by Dx, so the correlation
# over delta carriers is sinc(spread * delta / Dx). The design spread should
# be about 1.3 times that of the channel, to keep the passband flat.
def interpolator_taps(dx, slot, spread, noise=0.003, taps=TAPS):
    def correlation(delta):
        return np.sinc(spread * np.asarray(delta, dtype=float) / dx)

    offsets = np.array([(t - taps // 2 + 1) * dx - slot for t in range(taps)])
    columns = np.arange(taps) * dx
    matrix = correlation(columns[:, None] - columns[None, :]) + noise * np.eye(taps)
    weights = np.linalg.solve(matrix, correlation(offsets))
    value = [int(np.clip(round(1024 * w), -2048, 2047)) for w in weights]
    near = int(round(1024 * (dx - slot) / dx))
    return value, [near, 1024 - near]


def coefficient_writes(coef_class, dx, spread, taps=TAPS):
    writes = []
    for slot in range(dx // 2 + 1):
        value, slope = interpolator_taps(dx, slot, spread, taps=taps)
        for word, data in enumerate(pack_coefficients(value, slope, taps)):
            writes.append((0x0100 + coef_class * 64 + slot * 4 + word, data))
    return writes
