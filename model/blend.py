# Blend predictor and compositor

import numpy as np

TOLERANCE = 2
WEIGHT_ONE = 1 << 16


def predict(alphas, colors, background, covers=None):
    # Blend front to back, layer 3 on top
    remaining = np.int64(WEIGHT_ONE)
    total = np.int64(0)
    for index in reversed(range(len(alphas))):
        # Stretch alpha so that 255 takes the whole remaining weight
        alpha = np.asarray(alphas[index], np.int64)
        weight = (remaining * (alpha + (alpha >> 7))) >> 8
        if covers is not None:
            weight = np.where(covers[index], weight, 0)
        total = total + weight * np.asarray(colors[index], np.int64)
        remaining = remaining - weight
    total = total + remaining * np.asarray(background, np.int64)
    return np.minimum(255, (total + WEIGHT_ONE // 2) >> 16)


def compose(alphas, colors, background, covers=None):
    # Blend back to front with 8-bit results, as the compositor does
    result = np.asarray(background, np.int64)
    for index in range(len(alphas)):
        alpha = np.asarray(alphas[index], np.int64)
        color = np.asarray(colors[index], np.int64)
        blended = (color * alpha + result * (255 - alpha) + 127) // 255
        if covers is None:
            result = blended
        else:
            result = np.where(covers[index], blended, result)
    return result


def misses(scan, prediction, tolerance=(TOLERANCE,) * 3):
    difference = np.abs(np.asarray(scan, np.int64) - np.asarray(prediction, np.int64))
    return (difference > np.asarray(tolerance, np.int64)).any(axis=-1)
