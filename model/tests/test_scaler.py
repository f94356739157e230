# Lerp and scaler

import numpy as np

from model.scaler import ONE, lerp, scale, step_for, taps

LEVELS = np.arange(256, dtype=np.int64)


def test_lerp_end_points():
    first, second = np.meshgrid(LEVELS, LEVELS, indexing="ij")
    assert (lerp(first, second, 0) == first).all()
    for phase in range(64):
        assert (lerp(LEVELS, LEVELS, phase) == LEVELS).all()


def test_lerp_rounding():
    assert lerp(0, 255, 63) == 251
    assert lerp(255, 0, 63) == 4
    assert lerp(0, 255, 32) == 128
    assert lerp(255, 0, 32) == 128
    assert lerp(0, 1, 32) == 1
    assert lerp(1, 0, 32) == 1
    assert lerp(0, 1, 31) == 0


def test_lerp_stays_between_inputs():
    first, second, phase = np.meshgrid(LEVELS, LEVELS, np.arange(64), indexing="ij")
    result = lerp(first, second, phase)
    assert (result >= np.minimum(first, second)).all()
    assert (result <= np.maximum(first, second)).all()


def test_one_to_one_returns_source():
    generator = np.random.default_rng(11)
    for height, width in ((1, 1), (7, 13), (3, 1024)):
        source = generator.integers(0, 256, (height, width, 4))
        assert (scale(source, ONE, ONE, width, height) == source).all()


def test_half_step_phases():
    source = np.array([[[0, 0, 64, 255], [64, 128, 0, 255]]])
    row = scale(source, 0x8000, ONE, 4, 1)
    assert row[0, :, 0].tolist() == [0, 32, 64, 64]
    assert row[0, :, 1].tolist() == [0, 64, 128, 128]
    assert row[0, :, 2].tolist() == [64, 32, 0, 0]
    column = scale(source.transpose(1, 0, 2), ONE, 0x8000, 1, 4)
    assert column[:, 0, 0].tolist() == [0, 32, 64, 64]


def test_1024_to_1280_reaches_last_pixel():
    step = step_for(1024, 1280)
    assert step == 0xCCCC
    for trial in (step, step + 1):
        first, second, phase = taps(1280, trial, 1024)
        assert int(first[-1]) == 1023
        assert int(second.max()) == 1023
        assert int(((np.arange(1280) * trial) >> 16).max()) == 1023
        assert int(phase[-1]) == ((1279 * trial) >> 10) & 63

    # Put fine detail at the right edge
    generator = np.random.default_rng(12)
    source = generator.integers(0, 256, (1, 1024, 4))
    source[0, 1023] = (255, 0, 255, 0)
    row = scale(source, step, ONE, 1280, 1)
    assert row[0, -1].tolist() == [255, 0, 255, 0]
    column = scale(source.transpose(1, 0, 2), ONE, step, 1, 1280)
    assert column[-1, 0].tolist() == [255, 0, 255, 0]
