# CRC-32 against zlib

import random
import zlib

import numpy as np

from model.config import Region
from model.crc import INITIAL, crc32, update_pixel
from model.region import decide


def test_check_value():
    assert crc32(b"123456789") == 0xCBF43926
    assert crc32(b"") == 0


def test_matches_zlib():
    generator = random.Random(5)
    for length in list(range(0, 40)) + [127, 128, 129, 3 * 1280]:
        data = bytes(generator.randrange(256) for _ in range(length))
        assert crc32(data) == zlib.crc32(data), f"length {length}"


def test_pixel_update_matches_bytes():
    generator = random.Random(6)
    pixels = [tuple(generator.randrange(256) for _ in range(3)) for _ in range(50)]
    state = INITIAL
    for red, green, blue in pixels:
        state = update_pixel(state, red, green, blue)
    assert state ^ 0xFFFFFFFF == zlib.crc32(bytes(value for pixel in pixels for value in pixel))


def test_region_bytes_in_raster_order():
    generator = np.random.default_rng(7)
    scan = generator.integers(0, 256, (12, 20, 3))
    region = Region(enable=True, x0=3, x1=17, y0=2, y1=9, limit=10**6)
    data = bytearray()
    for y in range(2, 10):
        for x in range(3, 18):
            data += bytes(int(value) for value in scan[y, x])
    decision = decide(region, scan, scan)
    assert decision.crc == zlib.crc32(bytes(data))
