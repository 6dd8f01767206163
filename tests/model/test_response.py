import numpy as np
import pytest

from ellesmere import cascade, coeffs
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
