# Line fill bursts and buffer layout

import numpy as np

from model.config import Layer
from model.fetch import (
    ALPHA_WORD,
    Memory,
    buffer_pixels,
    fill_bursts,
    fill_buffer,
    line_bursts,
    pixel_location,
    read_source,
    write_source,
)


def full_layer(index=0, width=1024):
    return Layer(
        enable=True,
        color_base=0x80000000 + index * 0x400000,
        alpha_base=0x80300000 + index * 0x100000,
        color_stride=3 * 1024,
        alpha_stride=1024,
        src_w=width,
        src_h=1024,
    )


def test_full_line_bursts():
    layer = full_layer()
    bursts = line_bursts(0, layer, 5)
    color = [burst for burst in bursts if burst.plane == "color"]
    alpha = [burst for burst in bursts if burst.plane == "alpha"]
    assert len(color) == 24 and len(alpha) == 8
    assert [burst.address for burst in color] == [0x80000000 + 5 * 3072 + 128 * n for n in range(24)]
    assert [burst.address for burst in alpha] == [0x80300000 + 5 * 1024 + 128 * n for n in range(8)]
    assert [burst.first_word for burst in color] == list(range(0, 384, 16))
    assert [burst.first_word for burst in alpha] == list(range(384, 512, 16))
    for burst in bursts:
        assert burst.address % 128 == 0
        assert burst.address // 4096 == (burst.address + 127) // 4096


def test_burst_counts_by_width():
    for width, color, alpha in ((1, 1, 1), (42, 1, 1), (43, 2, 1), (128, 3, 1), (129, 4, 2), (1000, 24, 8)):
        bursts = line_bursts(0, full_layer(width=width), 0)
        assert sum(burst.plane == "color" for burst in bursts) == color, f"width {width}"
        assert sum(burst.plane == "alpha" for burst in bursts) == alpha, f"width {width}"


def test_unaligned_base_refused():
    try:
        line_bursts(0, Layer(enable=True, color_base=0x40, src_w=16, src_h=1), 0)
    except ValueError:
        return
    raise AssertionError("a base off the 128-byte grid was accepted")


def test_fill_round_robin():
    layers = [full_layer(index) for index in range(4)]
    order = fill_bursts(layers, [3, 3, None, 3])
    assert len(order) == 3 * 32
    assert [burst.layer for burst in order[:6]] == [0, 1, 3, 0, 1, 3]
    for index in (0, 1, 3):
        own = [burst for burst in order if burst.layer == index]
        assert own == line_bursts(index, layers[index], 3)


def test_word_and_byte_of_each_pixel():
    assert pixel_location("color", 0, 0) == (0, 0)
    assert pixel_location("color", 2, 2) == (1, 0)
    assert pixel_location("color", 1023, 2) == (383, 7)
    assert pixel_location("alpha", 0) == (ALPHA_WORD, 0)
    assert pixel_location("alpha", 1023) == (511, 7)


def test_buffer_holds_the_source_line():
    generator = np.random.default_rng(13)
    layer = Layer(
        enable=True,
        color_base=0x1000,
        alpha_base=0x9000,
        color_stride=3072,
        alpha_stride=1024,
        src_w=1024,
        src_h=3,
    )
    source = generator.integers(0, 256, (3, 1024, 4)).astype(np.uint8)
    memory = Memory()
    write_source(memory, layer, source)
    assert (read_source(memory, layer) == source).all()
    words = fill_buffer(memory, layer, 2)
    assert (buffer_pixels(words, 1024) == source[2]).all()

    # Check one pixel by its word and byte
    word, byte = pixel_location("color", 700, 1)
    assert (int(words[word]) >> (8 * byte)) & 0xFF == source[2, 700, 2]
    word, byte = pixel_location("alpha", 700)
    assert (int(words[word]) >> (8 * byte)) & 0xFF == source[2, 700, 0]
