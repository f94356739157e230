#!/usr/bin/env python3
# Synchronizer flop metastability fit

import argparse
import concurrent.futures
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flop.sp")

CORNERS = {
    "slow": {"library": "mos_ss", "temperature": 125, "supply": 1.08},
    "typical": {"library": "mos_tt", "temperature": 25, "supply": 1.20},
}

# Pin order of each cell after Q, CLK, D and RESET_B, with the scan inputs held inactive
CELLS = {
    "sg13g2_dfrbpq_1": "vdd vss",
    "sg13g2_dfrbpq_2": "vdd vss",
    "sg13g2_sdfrbpq_1": "vss vss vdd vss",
    "sg13g2_sdfrbpq_2": "vss vss vdd vss",
}

# Swept input and starting level of each edge
# A release sweeps RESET_B against the clock with D held high, as in a reset synchronizer.
EDGES = {
    "rise": {"start": 0, "pins": "d reset_n"},
    "fall": {"start": 1, "pins": "d reset_n"},
    "release": {"start": 0, "pins": "vdd d"},
}

# Data edge placement, in the deck's own time base
EARLY_DATA = 1.3e-9
LATE_DATA = 2.6e-9
BISECT_LIMIT = 1e-17
OFFSETS = [10 ** (exponent / 2.0) for exponent in range(-32, -20)]
STOP_TIME = 5e-9


class FitError(Exception):
    pass


def write_setup(folder, args, data_time):
    corner = CORNERS[args.corner]
    lines = [
        "* Generated for one point of the sweep",
        ".lib cornerMOSlv.lib %s" % corner["library"],
        ".temp %g" % corner["temperature"],
        ".param supply=%g" % corner["supply"],
        ".param data_start=%d" % EDGES[args.edge]["start"],
        ".param data_time=%.18e" % data_time,
        ".param wire_cap=%g" % args.wire_cap,
        ".param stop_time=%g" % STOP_TIME,
        ".subckt flop_under_test q clock d reset_n vdd vss",
        "x q clock %s %s %s" % (EDGES[args.edge]["pins"], CELLS[args.cell], args.cell),
        ".ends",
        ".subckt flop_load q clock d reset_n vdd vss",
        "x q clock d reset_n %s %s" % (CELLS[args.cell], args.cell),
        ".ends",
    ]
    with open(os.path.join(folder, "setup.sp"), "w") as setup:
        setup.write("\n".join(lines) + "\n")


def simulate(args, data_time):
    folder = tempfile.mkdtemp(dir=args.work)
    try:
        # Keep each run on one thread, so that the job count sets the load
        shutil.copy(args.spiceinit, os.path.join(folder, ".spiceinit"))
        with open(os.path.join(folder, ".spiceinit"), "a") as spiceinit:
            spiceinit.write("\nset num_threads=1\n")
        write_setup(folder, args, data_time)
        environment = dict(os.environ, PDK_ROOT=args.pdk_root, PDK="ihp-sg13g2")
        result = subprocess.run(["ngspice", "-b", args.deck], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=600)
    finally:
        shutil.rmtree(folder, ignore_errors=True)
    text = result.stdout + result.stderr
    if "Timestep too small" in text or "simulation(s) aborted" in text:
        raise FitError("ngspice stopped at data time %.6e s" % data_time)
    values = {}
    for match in re.finditer(r"^(\w+)\s+=\s+([-+0-9.eE]+)", text, re.MULTILINE):
        values[match.group(1)] = float(match.group(2))
    if "clock_edge" not in values or "data_edge" not in values:
        raise FitError("deck gave no clock or data edge at data time %.6e s" % data_time)
    point = {"data_time": data_time, "captured": "q_edge" in values}
    if point["captured"]:
        point["clock_to_q"] = values["q_edge"] - values["clock_edge"]
    resolved = [values[name] for name in ("master_high", "master_low") if name in values]
    if resolved:
        point["resolution"] = max(resolved) - values["clock_edge"]
    point["setup_at_pins"] = values["clock_edge"] - values["data_edge"]
    return point


def run_all(pool, args, data_times):
    return list(pool.map(lambda data_time: simulate(args, data_time), data_times))


# Fit y = intercept - tau * ln(offset) by least squares
def fit_log(offsets, values):
    xs = [math.log(offset) for offset in offsets]
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(values) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, values))
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - (intercept + slope * x) for x, y in zip(xs, values)]
    total = sum((y - mean_y) ** 2 for y in values)
    r_squared = 1.0 - sum(r * r for r in residuals) / total if total > 0 else 0.0
    return -slope, intercept, residuals, r_squared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", choices=sorted(CELLS), required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), default="slow")
    parser.add_argument("--edge", choices=sorted(EDGES), default="rise")
    parser.add_argument("--wire-cap", type=float, default=2e-15)
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--spiceinit", default=None)
    parser.add_argument("--work", default="build/mtbf/work")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    args.deck = os.path.abspath(args.deck)
    if args.spiceinit is None:
        args.spiceinit = os.path.join(args.pdk_root, "ihp-sg13g2/libs.tech/ngspice/.spiceinit")
    os.makedirs(args.work, exist_ok=True)
    label = "%s %s %s" % (args.cell, args.corner, args.edge)
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)

    # Take the clock-to-Q far from the window
    nominal = simulate(args, EARLY_DATA)
    if not nominal["captured"]:
        raise FitError("%s: Q did not follow data %.0f ps ahead of the clock, so there is no window to sweep" % (label, nominal["setup_at_pins"] * 1e12))
    print("fit: %s: nominal clock-to-Q %.1f ps" % (label, nominal["clock_to_q"] * 1e12), flush=True)

    # Bracket the balance point
    late = simulate(args, LATE_DATA)
    if late["captured"]:
        raise FitError("%s: the flop captured data that came after the clock, so it never went metastable" % label)
    low, high = EARLY_DATA, LATE_DATA

    # Narrow it with several points per round
    # Once the outcome stops being monotonic the simulator's own noise has been reached,
    # and the bracket found so far is kept.
    while high - low > BISECT_LIMIT:
        step = (high - low) / (args.jobs + 1)
        times = [low + step * (index + 1) for index in range(args.jobs)]
        points = run_all(pool, args, times)
        outcomes = [point["captured"] for point in points]
        if any(outcomes[index + 1] and not outcomes[index] for index in range(len(outcomes) - 1)):
            print("fit: %s: outcome not monotonic at %.2e s, bracket kept" % (label, high - low), flush=True)
            break
        for time, captured in zip(times, outcomes):
            if captured:
                low = time
            else:
                high = time
                break
    balance = 0.5 * (low + high)
    bracket = high - low
    print("fit: %s: balance point bracketed to %.2e s" % (label, bracket), flush=True)

    # Sweep both sides of the balance point
    offsets = [offset for offset in OFFSETS if offset > 4 * bracket]
    capture = run_all(pool, args, [balance - offset for offset in offsets])
    miss = run_all(pool, args, [balance + offset for offset in offsets])
    for offset, point in zip(offsets, capture):
        delay = "%.1f ps" % (point["clock_to_q"] * 1e12) if point["captured"] else "unresolved"
        print("fit: %s: offset %.2e s clock-to-Q %s" % (label, offset, delay), flush=True)

    # Keep the straight part of the capture side
    # Far from the balance point the delay bends over to the nominal clock-to-Q, and next
    # to it the simulator's accuracy runs out. The end point with the larger residual is
    # dropped until every residual is within 2 ps.
    used = sorted((offset, point["clock_to_q"]) for offset, point in zip(offsets, capture)
                  if point["captured"] and point["clock_to_q"] > nominal["clock_to_q"] + 20e-12)
    while True:
        if len(used) < 5:
            raise FitError("%s: only %d points in the metastable range, too few for a fit" % (label, len(used)))
        tau, intercept, residuals, r_squared = fit_log([u[0] for u in used], [u[1] for u in used])
        if max(abs(r) for r in residuals) <= 2e-12:
            break
        used = used[1:] if abs(residuals[0]) > abs(residuals[-1]) else used[:-1]
    if tau <= 0 or tau > 1e-9 or r_squared < 0.99:
        raise FitError("%s: fit tau %.3g s with R2 %.4f is not a metastable resolution" % (label, tau, r_squared))
    fit_range = (min(u[0] for u in used), max(u[0] for u in used))

    # Compare the master's resolution on both sides
    # With tau fixed, each side's intercept gives its share of the window.
    def side_intercept(points):
        values = [point["resolution"] + tau * math.log(offset)
                  for offset, point in zip(offsets, points)
                  if "resolution" in point and fit_range[0] <= offset <= fit_range[1]]
        if len(values) < 3:
            raise FitError("%s: master resolution missing on one side" % label)
        return sum(values) / len(values)

    capture_side = side_intercept(capture)
    miss_side = side_intercept(miss)
    miss_share = math.exp((miss_side - capture_side) / tau)

    # Window against the nominal clock-to-Q
    window = math.exp((intercept - nominal["clock_to_q"]) / tau) * (1.0 + miss_share)
    rms = math.sqrt(sum(r * r for r in residuals) / len(residuals))
    result = {
        "cell": args.cell,
        "corner": args.corner,
        "edge": args.edge,
        "supply_v": CORNERS[args.corner]["supply"],
        "temperature_c": CORNERS[args.corner]["temperature"],
        "wire_cap_f": args.wire_cap,
        "nominal_clock_to_q_s": nominal["clock_to_q"],
        "setup_at_balance_s": simulate(args, balance)["setup_at_pins"],
        "bracket_s": bracket,
        "tau_s": tau,
        "intercept_s": intercept,
        "t0_s": window,
        "miss_side_share": miss_share,
        "fit_points": len(used),
        "fit_offset_min_s": fit_range[0],
        "fit_offset_max_s": fit_range[1],
        "r_squared": r_squared,
        "rms_residual_s": rms,
        "capture": [dict(point, offset=offset) for offset, point in zip(offsets, capture)],
        "miss": [dict(point, offset=offset) for offset, point in zip(offsets, miss)],
    }
    with open(args.output, "w") as output:
        json.dump(result, output, indent=1)
    print("fit: %s: tau %.2f ps, T0 %.3g s, R2 %.5f, rms %.2f ps over %d points (%.1e to %.1e s)"
          % (label, tau * 1e12, window, r_squared, rms * 1e12, len(used), fit_range[0], fit_range[1]), flush=True)


if __name__ == "__main__":
    try:
        main()
    except FitError as error:
        print("fit: FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)
