import numpy as np
import pytest

from ellesmere import spurs

RATE = 800e6
POINTS = 8192
OFFSETS = (40, -40, 20, -20)
GAINS = (0.005, -0.005, -0.003, 0.002)
SKEWS = (0.0, 4e-12, -3e-12, 2e-12)


def converter_codes(bin_index, count):
    # per-slice skew, gain and offset
    n = np.arange(count)
    s = n % 4
    amplitude = 8192 * 10 ** (-1 / 20)
    phase = 2 * np.pi * bin_index / POINTS * (n + np.array(SKEWS)[s] * RATE)
    codes = 8192 + np.array(OFFSETS)[s] / 4 + (1 + np.array(GAINS)[s]) * amplitude * np.sin(phase)
    return np.round(codes).astype(np.int64)


def corrected(codes, offsets, coefficients):
    s = np.arange(len(codes)) % 4
    x = (codes << 2) - 32768 - np.array(offsets)[s]
    y = np.zeros(len(codes) - 6, dtype=np.int64)
    for k in range(-3, 4):
        y += coefficients[s[3:-3], k + 3] * x[3 + k:len(x) - 3 + k]
    y = (y + (1 << 15)) >> 16
    return np.clip(y, -(1 << 16), (1 << 16) - 1)


def worst_spur(stream, bin_index):
    # image and offset spur bins
    spectrum = np.abs(np.fft.fft(stream[:POINTS]))
    bins = {(k * POINTS // 4 + sign * bin_index) % POINTS for k in range(1, 4) for sign in (1, -1)}
    bins |= {POINTS // 4, POINTS // 2}
    bins -= {bin_index, POINTS - bin_index}
    return 20 * np.log10(max(spectrum[b] for b in bins) / spectrum[bin_index])


@pytest.mark.parametrize("frequency", [20e6, 110e6, 210e6, 299e6])
def test_interleave_spurs_after_correction(frequency):
    bin_index = int(round(frequency / RATE * POINTS)) | 1
    codes = converter_codes(bin_index, POINTS + 6)
    identity = np.zeros((4, 7), dtype=np.int64)
    identity[:, 3] = 65536
    coefficients = np.asarray(spurs.correction_coefficients(GAINS, SKEWS), dtype=np.int64)
    assert coefficients.shape == (4, 7)

    before = worst_spur(corrected(codes, (0, 0, 0, 0), identity), bin_index)
    after = worst_spur(corrected(codes, OFFSETS, coefficients), bin_index)
    assert before > -70
    assert after <= -70


def test_model_spur_figures_agree():
    bin_index = int(round(110e6 / RATE * POINTS)) | 1
    codes = converter_codes(bin_index, POINTS + 6)
    identity = np.zeros((4, 7), dtype=np.int64)
    identity[:, 3] = 65536
    before = worst_spur(corrected(codes, (0, 0, 0, 0), identity), bin_index)

    figures = spurs.spur_levels(110e6, points=POINTS)
    assert abs(figures["frequency"] - bin_index * RATE / POINTS) < 1
    model_before = max(figures["before"].values())
    model_after = max(figures["after"].values())
    assert abs(model_before - before) < 3
    assert model_after <= -70
