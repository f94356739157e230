# Blend orders and tolerance

import numpy as np

from model.blend import TOLERANCE, compose, misses, predict
from model.blend_error import measure


def test_blend_order_figure():
    results = measure(samples=100_000, seed=3, report=lambda line: None)
    assert results[1][0] == 1
    assert max(worst for worst, _ in results.values()) == TOLERANCE


def test_opaque_and_clear_layers():
    levels = np.arange(256, dtype=np.int64)
    color, background = np.meshgrid(levels, levels, indexing="ij")
    for order in (predict, compose):
        assert (order([255], [color], background) == color).all()
        assert (order([0], [color], background) == background).all()
        assert (order([0, 255], [background, color], 0) == color).all()


def test_uncovered_layer_is_skipped():
    assert predict([255, 255], [10, 20], 30, covers=[True, False]) == 10
    assert compose([255, 255], [10, 20], 30, covers=[False, False]) == 30


def test_tolerance_is_exclusive():
    prediction = np.array([[100, 100, 100]])
    assert not misses(np.array([[102, 98, 100]]), prediction).any()
    assert misses(np.array([[100, 100, 103]]), prediction).all()
    assert not misses(np.array([[100, 100, 103]]), prediction, (2, 2, 3)).any()
