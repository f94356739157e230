# Region decisions

from dataclasses import replace

import numpy as np

from model.config import Region
from model.frame import run_scripted_frame
from model.region import Checker, decide


def test_region_decisions():
    prediction = np.full((8, 10, 3), 50)
    scan = prediction.copy()
    scan[2, 3, 0] = 60
    scan[5, 6, 2] = 40
    region = Region(enable=True, x0=2, x1=7, y0=1, y1=6, limit=1)
    decision = decide(region, scan, prediction)
    assert (decision.count, decision.fault) == (2, True)
    assert not decide(replace(region, limit=2), scan, prediction).fault
    crc_region = Region(enable=True, crc_check=True, x0=0, x1=1, y0=0, y1=0, limit=5, crc_ref=decision.crc)
    assert decide(crc_region, scan, prediction).fault
    assert decide(region, scan, prediction, written=True) is None
    assert decide(replace(region, x1=10), scan, prediction) is None
    assert decide(replace(region, enable=False), scan, prediction) is None
    assert decide(Region(enable=True, x0=5, x1=4, y0=0, y1=0), scan, prediction) is None
    assert decide(Region(enable=True, x0=0, x1=4, y0=2, y1=1), scan, prediction) is None


def test_judgment_stops_at_the_cut():
    prediction = np.zeros((4, 4, 3))
    scan = np.full((4, 4, 3), 9)
    regions = [Region(enable=True, x0=0, x1=1, y0=0, y1=0), Region(enable=True, x0=0, x1=3, y0=3, y1=3)]
    checker = Checker(regions)
    decisions = checker.frame(scan, prediction, judged_until=8)
    assert decisions[0].count == 2 and decisions[1] is None
    assert checker.fault == [True, False] and checker.frames == 0
    checker.frame(np.zeros((4, 4, 3)), prediction)
    assert checker.fault == [True, False]
    assert checker.frames == 1 and checker.count == [0, 0]
    assert checker.irq(True) and not checker.irq(False)


def test_scripted_frame():
    result = run_scripted_frame()
    assert int(np.abs(result["clean"] - result["prediction"]).max()) <= 2
    decisions = result["decisions"]
    assert [None if d is None else d.count for d in decisions] == [5, 0, 0, 5, 0, 0, 5, None]
    assert [None if d is None else d.fault for d in decisions] == [True, False, False, True, False, True, False, None]
    assert result["checker"].frames == 1
