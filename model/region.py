# Region decisions

from dataclasses import dataclass

import numpy as np

from model.blend import TOLERANCE, misses
from model.crc import crc32

COUNT_MASK = 0x1FFFFF


@dataclass(frozen=True)
class Decision:
    count: int
    crc: int
    fault: bool


def decide(region, scan, prediction, tolerance=(TOLERANCE,) * 3, judged_until=None, written=False):
    # Decide at the region's last pixel, or not at all
    height, width = scan.shape[:2]
    if not region.enable or written:
        return None
    if region.x1 >= width or region.y1 >= height:
        return None
    if region.x0 > region.x1 or region.y0 > region.y1:
        return None
    last = region.y1 * width + region.x1
    if judged_until is not None and last >= judged_until:
        return None

    rows = slice(region.y0, region.y1 + 1)
    columns = slice(region.x0, region.x1 + 1)
    inside = np.asarray(scan)[rows, columns]
    count = int(misses(inside, np.asarray(prediction)[rows, columns], tolerance).sum())
    crc = crc32(inside.astype(np.uint8).tobytes())
    fault = count > region.limit or (region.crc_check and crc != region.crc_ref)
    return Decision(count & COUNT_MASK, crc, fault)


def judge_frame(regions, scan, prediction, tolerance=(TOLERANCE,) * 3, judged_until=None, written=()):
    decisions = []
    for index, region in enumerate(regions):
        decisions.append(decide(region, scan, prediction, tolerance, judged_until, index in written))
    return decisions


class Checker:
    def __init__(self, regions, tolerance=(TOLERANCE,) * 3):
        self.regions = list(regions)
        self.tolerance = tolerance
        self.count = [0] * len(self.regions)
        self.crc = [0] * len(self.regions)
        self.fault = [False] * len(self.regions)
        self.frames = 0

    def frame(self, scan, prediction, judged_until=None, written=()):
        decisions = judge_frame(self.regions, scan, prediction, self.tolerance, judged_until, written)
        for index, decision in enumerate(decisions):
            if decision is None:
                continue
            self.count[index] = decision.count
            self.crc[index] = decision.crc
            self.fault[index] = self.fault[index] or decision.fault
        height, width = scan.shape[:2]
        if judged_until is None or judged_until >= width * height:
            self.frames = (self.frames + 1) & 0xFFFF
        return decisions

    def clear(self, index):
        self.fault[index] = False

    def irq(self, irq_enable):
        return bool(irq_enable) and any(self.fault)
