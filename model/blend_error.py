# Blend order difference

import argparse
import sys
import time

import numpy as np

from model.blend import TOLERANCE, compose, predict


def single_layer(report=print):
    # Try every alpha, color and background
    levels = np.arange(256, dtype=np.int64)
    color, background = (grid.ravel() for grid in np.meshgrid(levels, levels, indexing="ij"))
    worst, example = -1, None
    for alpha in range(256):
        alphas = [np.full(color.shape, alpha, np.int64)]
        difference = np.abs(predict(alphas, [color], background) - compose(alphas, [color], background))
        position = int(difference.argmax())
        if difference[position] > worst:
            worst = int(difference[position])
            example = (background[position], [(alpha, color[position])])
        if alpha % 64 == 63:
            report(f"  single layer: alpha 0 to {alpha} done, largest difference {worst}")
    return worst, example


def layered(layers, samples, generator, chunk, report=print):
    # Draw alphas, colors and backgrounds uniformly
    worst, example = -1, None
    done = 0
    while done < samples:
        size = min(chunk, samples - done)
        alphas = [generator.integers(0, 256, size) for _ in range(layers)]
        colors = [generator.integers(0, 256, size) for _ in range(layers)]
        background = generator.integers(0, 256, size)
        difference = np.abs(predict(alphas, colors, background) - compose(alphas, colors, background))
        position = int(difference.argmax())
        if difference[position] > worst:
            worst = int(difference[position])
            example = (background[position], [(a[position], c[position]) for a, c in zip(alphas, colors)])
        done += size
        report(f"  {layers} layers: {done:,} of {samples:,}, largest difference {worst}")
    return worst, example


def measure(samples, seed, chunk=500_000, report=print):
    results = {1: single_layer(report)}
    generator = np.random.default_rng(seed)
    for layers in (2, 3, 4):
        results[layers] = layered(layers, samples, generator, chunk, report)
    return results


def describe(example):
    background, layers = example
    stack = ", ".join(f"(A {int(alpha)}, C {int(color)})" for alpha, color in layers)
    alphas = [np.int64(alpha) for alpha, _ in layers]
    colors = [np.int64(color) for _, color in layers]
    predicted = int(predict(alphas, colors, np.int64(background)))
    composed = int(compose(alphas, colors, np.int64(background)))
    return f"background {int(background)}, layers bottom up {stack}: predictor {predicted}, compositor {composed}"


def main():
    parser = argparse.ArgumentParser(description="Largest difference between the two blend orders")
    parser.add_argument("--samples", type=int, default=2_000_000, help="random cases for each layer count")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.monotonic()
    print(f"single layer exhaustive, then {arguments.samples:,} random cases each of 2, 3 and 4 layers (seed {arguments.seed})")
    results = measure(arguments.samples, arguments.seed)
    print(f"done in {time.monotonic() - start:.1f} s")
    for layers, (worst, example) in results.items():
        print(f"{layers} layer{'s' if layers > 1 else ''}: largest difference {worst}, for example {describe(example)}")

    figure = max(worst for worst, _ in results.values())
    print(f"FIGURE blend_order_difference {figure}")
    if figure != TOLERANCE:
        print(f"the TOL reset value {TOLERANCE} differs from the measured figure {figure}")
        return 1
    print(f"the TOL reset value {TOLERANCE} equals the measured figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
