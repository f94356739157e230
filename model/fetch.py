# Line fill and line-buffer layout

from dataclasses import dataclass

import numpy as np

BEAT_BYTES = 16
BURST_BEATS = 8
BURST_BYTES = BEAT_BYTES * BURST_BEATS
PAGE_BYTES = 4096
ADDRESS_MASK = 0xFFFFFFFF

LINE_PIXELS = 1024
BUFFER_WORDS = 512
WORD_BYTES = 8
ALPHA_WORD = 384


@dataclass(frozen=True)
class Burst:
    layer: int
    plane: str
    line: int
    address: int
    first_word: int


class Memory:
    def __init__(self):
        self.pages = {}

    def write(self, address, data):
        data = bytes(data)
        done = 0
        while done < len(data):
            location = (address + done) & ADDRESS_MASK
            offset = location % PAGE_BYTES
            size = min(PAGE_BYTES - offset, len(data) - done)
            page = self.pages.setdefault(location // PAGE_BYTES, bytearray(PAGE_BYTES))
            page[offset:offset + size] = data[done:done + size]
            done += size

    def read(self, address, length):
        data = bytearray(length)
        done = 0
        while done < length:
            location = (address + done) & ADDRESS_MASK
            offset = location % PAGE_BYTES
            size = min(PAGE_BYTES - offset, length - done)
            page = self.pages.get(location // PAGE_BYTES)
            if page is not None:
                data[done:done + size] = page[offset:offset + size]
            done += size
        return bytes(data)


def color_bursts(width):
    return -(-3 * width // BURST_BYTES)


def alpha_bursts(width):
    return -(-width // BURST_BYTES)


def line_bursts(index, layer, line):
    planes = (
        ("color", layer.color_base, layer.color_stride, color_bursts(layer.src_w), 0),
        ("alpha", layer.alpha_base, layer.alpha_stride, alpha_bursts(layer.src_w), ALPHA_WORD),
    )
    bursts = []
    for plane, base, stride, count, first_word in planes:
        if base % BURST_BYTES or stride % BURST_BYTES:
            raise ValueError(f"layer {index} {plane} base or stride not 128-byte aligned")
        start = base + line * stride
        for number in range(count):
            address = (start + number * BURST_BYTES) & ADDRESS_MASK
            word = first_word + number * BURST_BEATS * 2
            bursts.append(Burst(index, plane, line, address, word))
    return bursts


def fill_bursts(layers, lines):
    # Take one burst from each layer in turn
    queues = []
    for index, layer in enumerate(layers):
        if layer.enable and lines[index] is not None:
            queues.append(line_bursts(index, layer, lines[index]))
    order = []
    while any(queues):
        for queue in queues:
            if queue:
                order.append(queue.pop(0))
    return order


def beat_writes(first_word, beat, data):
    word = first_word + 2 * beat
    low = int.from_bytes(data[:WORD_BYTES], "little")
    high = int.from_bytes(data[WORD_BYTES:BEAT_BYTES], "little")
    return [(word, low), (word + 1, high)]


def line_writes(memory, layer, line):
    writes = []
    for burst in line_bursts(0, layer, line):
        data = memory.read(burst.address, BURST_BYTES)
        for beat in range(BURST_BEATS):
            beat_data = data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]
            writes += beat_writes(burst.first_word, beat, beat_data)
    return writes


def fill_buffer(memory, layer, line, words=None):
    if words is None:
        words = np.zeros(BUFFER_WORDS, dtype="<u8")
    else:
        words = np.array(words, dtype="<u8")
    for word, value in line_writes(memory, layer, line):
        words[word] = value
    return words


def buffer_pixels(words, width):
    data = np.asarray(words, dtype="<u8").tobytes()
    color = np.frombuffer(data[:ALPHA_WORD * WORD_BYTES], np.uint8)[:3 * width]
    alpha = np.frombuffer(data[ALPHA_WORD * WORD_BYTES:], np.uint8)[:width]
    return np.column_stack([alpha, color.reshape(width, 3)])


def pixel_location(plane, pixel, channel=0):
    # Return the SRAM word and the byte within it
    if plane == "color":
        offset = 3 * pixel + channel
        return offset // WORD_BYTES, offset % WORD_BYTES
    return ALPHA_WORD + pixel // WORD_BYTES, pixel % WORD_BYTES


def read_source(memory, layer):
    # Gather ARGB straight from memory, without the line buffer
    source = np.zeros((layer.src_h, layer.src_w, 4), np.uint8)
    for line in range(layer.src_h):
        color = memory.read(layer.color_base + line * layer.color_stride, 3 * layer.src_w)
        alpha = memory.read(layer.alpha_base + line * layer.alpha_stride, layer.src_w)
        source[line, :, 0] = np.frombuffer(alpha, np.uint8)
        source[line, :, 1:] = np.frombuffer(color, np.uint8).reshape(layer.src_w, 3)
    return source


def write_source(memory, layer, source):
    source = np.asarray(source, np.uint8)
    for line in range(layer.src_h):
        memory.write(layer.color_base + line * layer.color_stride, source[line, :, 1:].tobytes())
        memory.write(layer.alpha_base + line * layer.alpha_stride, source[line, :, 0].tobytes())
