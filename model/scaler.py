# Bilinear layer scaler

import numpy as np

FRACTION_BITS = 16
PHASE_BITS = 6
PHASES = 1 << PHASE_BITS
ONE = 1 << FRACTION_BITS


def lerp(first, second, phase):
    return (first * (PHASES - phase) + second * phase + PHASES // 2) >> PHASE_BITS


def step_for(source, destination):
    return (source << FRACTION_BITS) // destination


def taps(count, step, size):
    position = np.arange(count, dtype=np.int64) * step
    index = position >> FRACTION_BITS
    phase = (position >> (FRACTION_BITS - PHASE_BITS)) & (PHASES - 1)
    first = np.minimum(index, size - 1)
    second = np.minimum(index + 1, size - 1)
    return first, second, phase


def scale(source, step_x, step_y, width, height):
    # Blend vertically first, then horizontally, on every ARGB channel
    source = np.asarray(source, np.int64)
    rows, columns = source.shape[:2]
    top, bottom, vertical = taps(height, step_y, rows)
    left, right, horizontal = taps(width, step_x, columns)
    vertical = vertical[:, None, None]
    upper = source[top]
    lower = source[bottom]
    left_column = lerp(upper[:, left], lower[:, left], vertical)
    right_column = lerp(upper[:, right], lower[:, right], vertical)
    return lerp(left_column, right_column, horizontal[None, :, None])


def visible_size(layer, frame):
    width = max(0, min(layer.dst_w, frame.width - layer.dst_x))
    height = max(0, min(layer.dst_h, frame.height - layer.dst_y))
    return width, height


def source_lines(layer, frame):
    # List the source lines that the visible output lines read
    if not layer.enable:
        return []
    width, height = visible_size(layer, frame)
    if width == 0 or height == 0:
        return []
    top, bottom, _ = taps(height, layer.step_y, layer.src_h)
    return sorted(set(top.tolist()) | set(bottom.tolist()))
