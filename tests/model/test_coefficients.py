import json
import pathlib

import pytest

from ellesmere import cascade, coeffs

SETS = {"HBA": (3, 0.05, 0.45), "HBB": (5, 0.10, 0.40), "HBC": (14, 0.20, 0.30)}


@pytest.mark.parametrize("name", sorted(SETS))
def test_set_properties(name):
    side = tuple(int(h) for h in getattr(coeffs, name))
    assert len(side) == SETS[name][0]
    assert all(-(1 << 17) <= h < (1 << 17) for h in side)
    assert all(abs(h) < (1 << 17) for h in side)

    # dc gain exactly one
    assert (1 << 17) + 2 * sum(side) == 1 << 18



def test_generated_file_matches_package():
    path = pathlib.Path(coeffs.__file__).with_name("halfband_coeffs.json")
    data = json.loads(path.read_text())
    assert "generated" in data
    assert data["scale"] == 1 << 18
    for name, (count, passband, stopband) in SETS.items():
        entry = data["filters"][name]
        assert tuple(entry["h"]) == tuple(int(h) for h in getattr(coeffs, name))
        assert (entry["passband"], entry["stopband"]) == (passband, stopband)


@pytest.mark.parametrize("ratio", [1 << k for k in range(3, 13)])
def test_stage_filters(ratio):
    levels = ratio.bit_length() - 1
    expected = [coeffs.HBA] + [coeffs.HBB] * (levels - 2) + [coeffs.HBC]
    assert [tuple(int(h) for h in stage) for stage in cascade.stage_filters(ratio)] == \
        [tuple(int(h) for h in stage) for stage in expected]
