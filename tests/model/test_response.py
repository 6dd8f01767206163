import numpy as np
import pytest

from ellesmere import cascade, coeffs
from ellesmere.response import stage_sets
from reference import RATIOS, cascade_magnitude

POINTS = 512
SIDES = (coeffs.HBA, coeffs.HBB, coeffs.HBC)


def passband_and_aliases(ratio):
    # fold onto the output band
    magnitude = cascade_magnitude(ratio, *SIDES, POINTS)
    edge = int(0.4 * POINTS)
    passband = magnitude[:edge + 1]
    aliased = []
    for k in range(1, ratio):
        aliased.append(magnitude[k * POINTS - edge:k * POINTS + edge + 1])
    return passband, np.concatenate(aliased)


@pytest.mark.parametrize("ratio", RATIOS)
def test_passband_ripple(ratio):
    passband, _ = passband_and_aliases(ratio)
    ripple = 20 * np.log10(passband)
    assert abs(ripple[0]) < 1e-9
    assert np.max(np.abs(ripple)) <= 0.01


@pytest.mark.parametrize("ratio", RATIOS)
def test_alias_rejection(ratio):
    _, aliased = passband_and_aliases(ratio)
    assert 20 * np.log10(np.max(aliased)) <= -90.0


@pytest.mark.parametrize("ratio", [8, 32, 4096])
def test_model_response_matches(ratio):
    magnitude = cascade_magnitude(ratio, *SIDES, 64)
    grid = np.arange(0, ratio * 64 // 2 + 1, max(1, ratio // 8))
    frequencies = grid / (ratio * 64)
    response = np.abs(np.asarray([cascade.response(ratio, f) for f in frequencies], dtype=float))
    assert np.allclose(response, magnitude[grid], rtol=1e-6, atol=1e-9)


def test_stopband_of_each_set():
    from reference import halfband_impulse

    for side, stopband in ((coeffs.HBA, 0.45), (coeffs.HBB, 0.40), (coeffs.HBC, 0.30)):
        spectrum = np.abs(np.fft.rfft(halfband_impulse(side), 1 << 16))
        frequencies = np.arange(len(spectrum)) / (1 << 16)
        assert 20 * np.log10(np.max(spectrum[frequencies >= stopband])) <= -90.0


def bit_exact_rejection(ratio, sides, outputs=1024, phase=0.5):
    # worst coherent bin from the coefficient response, then the same tone through the stages
    size = ratio * outputs
    magnitude = cascade_magnitude(ratio, *sides, outputs)[:size // 2 + 1]
    j = np.arange(size // 2 + 1)
    folded = np.minimum(j % outputs, outputs - j % outputs)
    in_alias = (j >= outputs - int(0.4 * outputs)) & (folded <= int(0.4 * outputs))
    worst = int(np.argmax(np.where(in_alias, magnitude, 0.0)))
    n = np.arange(size + 2 * ratio * 64)
    u = np.round(32000 * np.cos(2 * np.pi * worst * n / size + phase)).astype(np.int64)
    first = 0
    for side in stage_sets(ratio, *sides):
        first, u = cascade.halfband(u, first, side)
    out = np.clip(u, -32768, 32767)[:outputs].astype(float)
    level = np.abs(np.fft.rfft(out))[folded[worst]] * 2 / outputs
    return -20 * np.log10(level / 32000)


@pytest.mark.parametrize("ratio", RATIOS)
def test_alias_rejection_bit_exact(ratio):
    assert bit_exact_rejection(ratio, SIDES) >= 90.0


def test_bit_exact_rejection_fails_with_short_last_stage():
    # HBB in the last stage leaves under 20 dB at the first alias band
    assert bit_exact_rejection(8, (coeffs.HBA, coeffs.HBB, coeffs.HBB)) < 90.0
