# Hand-computed point updates

from unittest import mock

import pytest

import wse_model as model

NO_TAPS = ((0, 0, 0, 0),) * 4
NO_SHIFT = (0, 0, 0, 0, 0)
CENTRE_ONLY = (1, 0, 0, 0, 0)
LAPLACIAN = (model.LAPLACIAN_COEF, model.LAPLACIAN_SHIFT)


def near_taps(west=0, east=0, north=0, south=0):
    return ((west, east, north, south),) + ((0, 0, 0, 0),) * 3


def flat_taps(value):
    return ((value,) * 4,) * 4


# name, computation, expected value worked out by hand
CASES = [
    ("L rounds +0.5 up", lambda: model.laplacian(2048, NO_TAPS, CENTRE_ONLY, NO_SHIFT), 1),
    ("L rounds -0.5 up", lambda: model.laplacian(-2048, NO_TAPS, CENTRE_ONLY, NO_SHIFT), 0),
    ("L rounds -1.5 up", lambda: model.laplacian(-6144, NO_TAPS, CENTRE_ONLY, NO_SHIFT), -1),
    ("L rounds +1.5 up", lambda: model.laplacian(6144, NO_TAPS, CENTRE_ONLY, NO_SHIFT), 2),
    ("floor of -1 >>> 1", lambda: model.laplacian(2048, near_taps(west=1), (1, -1, 0, 0, 0), (0, 1, 0, 0, 0)), 0),
    ("floor of -3 >>> 1", lambda: model.laplacian(2049, near_taps(east=1), (1, -3, 0, 0, 0), (0, 1, 0, 0, 0)), 0),
    ("L clamps high", lambda: model.laplacian(0, near_taps(32767, 32767, 32767, 32767), (0, 32767, 0, 0, 0), NO_SHIFT),
     (1 << 19) - 1),
    ("L clamps low", lambda: model.laplacian(0, near_taps(32767, 32767, 32767, 32767), (0, -32768, 0, 0, 0), NO_SHIFT),
     -(1 << 19)),
    ("L widest product", lambda: model.laplacian(0, near_taps(-32768, -32768, -32768, -32768), (0, -32768, 0, 0, 0),
                                                 (0, 15, 0, 0, 0)), 32),
    ("L of a flat field", lambda: model.laplacian(100, flat_taps(100), *LAPLACIAN), 0),
    ("L of a peak", lambda: model.laplacian(1000, near_taps(100, 100, 100, 100), *LAPLACIAN), -5054),
    ("term rounds +0.5 up", lambda: model.update(0, 0, 32768, 1), 1),
    ("term rounds -0.5 up", lambda: model.update(0, 0, 32768, -1), 0),
    ("term rounds -1.5 up", lambda: model.update(0, 0, 32768, -3), -1),
    ("p(n+1) clamps high", lambda: model.update(32767, -32768, 0, 0), 32767),
    ("p(n+1) clamps low", lambda: model.update(-32768, 32767, 0, 0), -32768),
    ("term clamps high", lambda: model.update(0, 0, 65535, (1 << 19) - 1), 32767),
    ("term clamps low", lambda: model.update(0, 0, 65535, -(1 << 19)), -32768),
    ("update of a peak", lambda: model.update(1000, 990, 8192, -5054), 378),
]


def failing_cases():
    failures = []
    for name, compute, expected in CASES:
        actual = compute()
        print(f"{name}: {actual} (expected {expected})")
        if actual != expected:
            failures.append(name)
    return failures


def round_half_even(value, shift):
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_half_away(value, shift):
    half = 1 << (shift - 1)
    if value < 0:
        return -((-value + half) >> shift)
    return (value + half) >> shift


def test_hand_cases():
    assert failing_cases() == []


@pytest.mark.parametrize("variant", [round_half_even, round_half_away])
def test_hand_cases_reject_wrong_rounding(variant):
    with mock.patch.object(model, "round_half_up", variant):
        failures = failing_cases()
    print(f"{variant.__name__} fails {len(failures)} cases")
    assert failures


def test_laplacian_never_clamps():
    taps = (1, 4, 4, 4, 4)
    bound = sum(abs(coef) * count * 32768 / 2 ** (12 + shift) for coef, count, shift in zip(LAPLACIAN[0], taps, LAPLACIAN[1]))
    print(f"largest |L| with the Laplacian set is below {bound:.0f}")
    assert bound < (1 << 19) - 1
