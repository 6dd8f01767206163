import numpy as np
import pytest

from ellesmere import cascade, coeffs
from reference import RATIOS, cascade as reference_cascade, halfband_stage, saturate, support_half_width

SIDES = (coeffs.HBA, coeffs.HBB, coeffs.HBC)


def random_y(count, seed):
    return np.random.default_rng(seed).integers(-(1 << 16), 1 << 16, count)


@pytest.mark.parametrize("name", ["HBA", "HBB", "HBC"])
def test_single_stage(name):
    side = getattr(coeffs, name)
    u = random_y(300, len(side))
    first, out = cascade.halfband(u, 17, side)
    expected_first, expected = halfband_stage(17, u, side)
    assert first == expected_first
    assert [int(v) for v in out] == expected


@pytest.mark.parametrize("name", ["HBA", "HBB", "HBC"])
def test_single_stage_saturates(name):
    # full-scale samples with the signs of the taps drive the sum beyond 17 bits
    side = getattr(coeffs, name)
    n = len(side)
    signs = [1 if h > 0 else -1 for h in side]
    u = np.zeros(4 * n - 1, dtype=np.int64)
    u[2 * n - 1] = 65535
    for p in range(1, n + 1):
        u[2 * n - 1 + 2 * p - 1] = 65535 * signs[p - 1]
        u[2 * n - 1 - 2 * p + 1] = 65535 * signs[p - 1]
    first, out = cascade.halfband(u, 1, side)
    assert (first, [int(v) for v in out]) == (n, [65535])
    first, out = cascade.halfband(-u, 1, side)
    assert (first, [int(v) for v in out]) == (n, [-65536])
    assert halfband_stage(1, u, side) == (n, [65535])


@pytest.mark.parametrize("ratio", RATIOS)
def test_support_half_width(ratio):
    assert cascade.support(ratio) == 18 * ratio - 13
    assert support_half_width(ratio, *SIDES) == 18 * ratio - 13


@pytest.mark.parametrize("ratio", RATIOS)
def test_decimate_against_direct_evaluation(ratio):
    reach = 18 * ratio - 13
    count = 2 * reach + 1 + 3 * ratio + 5
    t0 = 4096 * 977 + 12345
    y = random_y(count, ratio)
    j0, out = cascade.decimate(y, t0, ratio)
    expected_first, expected = reference_cascade(y, t0, ratio, *SIDES)
    assert j0 == expected_first
    assert [int(v) for v in out] == expected


@pytest.mark.parametrize("ratio", RATIOS)
def test_outputs_only_with_full_support(ratio):
    reach = 18 * ratio - 13
    t0 = 4096 * 5 + 8 * ratio + 3
    count = 2 * reach + 4 * ratio
    last = t0 + count - 1
    j0, out = cascade.decimate(random_y(count, 3), t0, ratio)
    first_expected = -(-(t0 + reach) // ratio)
    last_expected = (last - reach) // ratio
    assert j0 == first_expected
    assert j0 + len(out) - 1 == last_expected
    assert j0 * ratio - reach >= t0 > (j0 - 1) * ratio - reach

    assert tuple(cascade.output_range(t0, last, ratio)) == (first_expected, last_expected)


def test_too_short_gives_no_output():
    ratio = 16
    reach = 18 * ratio - 13
    j0, out = cascade.decimate(random_y(2 * reach, 9), 0, ratio)
    assert len(out) == 0


@pytest.mark.parametrize("ratio", [8, 64, 4096])
def test_samples_outside_support_do_not_matter(ratio):
    reach = 18 * ratio - 13
    t0 = 0
    y = random_y(2 * reach + 2 * ratio + 1, 5)
    j0, out = cascade.decimate(y, t0, ratio)
    j = j0 + 1
    changed = y.copy()
    changed[j * ratio + reach + 1 - t0:] = 65535
    changed[:j * ratio - reach - t0] = -65536
    j1, out1 = cascade.decimate(changed, t0, ratio)
    assert out1[j - j1] == out[j - j0]


@pytest.mark.parametrize("ratio", RATIOS)
def test_delta_centred_on_output(ratio):
    reach = 18 * ratio - 13
    centre_output = 4096 + 40
    t_delta = centre_output * ratio
    t0 = t_delta - reach - 10 * ratio
    y = np.zeros(2 * (reach + 10 * ratio) + 1, dtype=np.int64)
    y[t_delta - t0] = 60000
    j0, out = cascade.decimate(y, t0, ratio)
    values = {j0 + i: int(v) for i, v in enumerate(out)}
    assert centre_output in values
    peak = values[centre_output]
    assert peak == max(values.values())
    assert peak > 0
    for offset in range(1, 10):
        assert values[centre_output - offset] == values[centre_output + offset]


def test_stage_indices_and_values():
    ratio = 64
    t0 = 1000
    y = random_y(4000, 11)
    results = cascade.stages(y, t0, ratio)
    assert len(results) == 6

    first, samples = t0, list(y)
    for stage, side in enumerate([coeffs.HBA] + [coeffs.HBB] * 4 + [coeffs.HBC]):
        first, samples = halfband_stage(first, samples, side)
        got_first, got = results[stage]
        assert got_first == first
        assert [int(v) for v in got] == samples


def test_output_saturates_to_16_bits():
    ratio = 8
    reach = 18 * ratio - 13
    y = np.full(2 * reach + 40, 65535, dtype=np.int64)
    _, out = cascade.decimate(y, 0, ratio)
    assert [int(v) for v in out] == [saturate(65535, 16)] * len(out)
    _, out = cascade.decimate(-y - 1, 0, ratio)
    assert [int(v) for v in out] == [-32768] * len(out)


def test_ratio_is_a_power_of_two_from_8_to_4096():
    assert [cascade.ratio_log2(ratio) for ratio in RATIOS] == list(range(3, 13))
    for ratio in (4, 12, 24, 8192):
        with pytest.raises(ValueError):
            cascade.ratio_log2(ratio)
