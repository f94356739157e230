# Configuration and register map

from dataclasses import dataclass

ID = 0x0000
CTRL = 0x0004
COMMIT = 0x0008
STATUS = 0x000C
ACTIVE = 0x0010
BG = 0x0014
PERF_LINE = 0x0018
PERF_FILL = 0x001C

LAYER_BASE = 0x0100
LAYER_SPAN = 0x40
LCTRL = 0x00
COLOR_BASE = 0x04
ALPHA_BASE = 0x08
STRIDE = 0x0C
SRC_SIZE = 0x10
DST_POS = 0x14
DST_SIZE = 0x18
STEP_X = 0x1C
STEP_Y = 0x20

TOL = 0x1000
PCTRL = 0x1004
PSTATUS = 0x1008
FRAMES = 0x100C

REGION_BASE = 0x2000
REGION_SPAN = 0x20
RCTRL = 0x00
RX = 0x04
RY = 0x08
LIMIT = 0x0C
CRC_REF = 0x10
COUNT = 0x14
CRC = 0x18
RSTATUS = 0x1C

ID_VALUE = 0x4F425601
NUM_LAYERS = 4
NUM_REGIONS = 64
ONE = 0x10000


@dataclass(frozen=True)
class Frame:
    width: int = 1280
    height: int = 1024
    bg: int = 0x000000

    def background(self):
        return ((self.bg >> 16) & 0xFF, (self.bg >> 8) & 0xFF, self.bg & 0xFF)


@dataclass(frozen=True)
class Layer:
    enable: bool = False
    color_base: int = 0
    alpha_base: int = 0
    color_stride: int = 0
    alpha_stride: int = 0
    src_w: int = 0
    src_h: int = 0
    dst_x: int = 0
    dst_y: int = 0
    dst_w: int = 0
    dst_h: int = 0
    step_x: int = ONE
    step_y: int = ONE


@dataclass(frozen=True)
class Region:
    enable: bool = False
    crc_check: bool = False
    x0: int = 0
    x1: int = 0
    y0: int = 0
    y1: int = 0
    limit: int = 0
    crc_ref: int = 0


def pair(low, high):
    return (low & 0x7FF) | (high & 0x7FF) << 16


def frame_writes(frame, rate=0):
    return [
        (CTRL, rate),
        (ACTIVE, pair(frame.width, frame.height)),
        (BG, frame.bg & 0xFFFFFF),
    ]


def layer_writes(index, layer):
    base = LAYER_BASE + LAYER_SPAN * index
    stride = (layer.color_stride & 0xFF80) | (layer.alpha_stride & 0xFF80) << 16
    return [
        (base + LCTRL, int(layer.enable)),
        (base + COLOR_BASE, layer.color_base & 0xFFFFFF80),
        (base + ALPHA_BASE, layer.alpha_base & 0xFFFFFF80),
        (base + STRIDE, stride),
        (base + SRC_SIZE, pair(layer.src_w, layer.src_h)),
        (base + DST_POS, pair(layer.dst_x, layer.dst_y)),
        (base + DST_SIZE, pair(layer.dst_w, layer.dst_h)),
        (base + STEP_X, layer.step_x & 0x1FFFF),
        (base + STEP_Y, layer.step_y & 0x1FFFF),
    ]


def region_writes(index, region):
    base = REGION_BASE + REGION_SPAN * index
    return [
        (base + RX, pair(region.x0, region.x1)),
        (base + RY, pair(region.y0, region.y1)),
        (base + LIMIT, region.limit & 0x1FFFFF),
        (base + CRC_REF, region.crc_ref & 0xFFFFFFFF),
        (base + RCTRL, int(region.enable) | int(region.crc_check) << 1),
    ]


def tolerance_word(tolerance):
    red, green, blue = tolerance
    return red | green << 8 | blue << 16
