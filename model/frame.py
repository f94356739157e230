# Frame prediction and scripted frame

import argparse
import dataclasses
import pathlib

import numpy as np

from model import config
from model.blend import TOLERANCE, compose, predict
from model.config import Frame, Layer, Region
from model.fetch import BEAT_BYTES, Memory, fill_bursts, read_source, write_source
from model.region import Checker
from model.scaler import scale, source_lines, step_for, visible_size


def layer_image(layer, source, frame):
    image = np.zeros((frame.height, frame.width, 4), np.int64)
    cover = np.zeros((frame.height, frame.width), bool)
    width, height = visible_size(layer, frame)
    if not layer.enable or width == 0 or height == 0:
        return image, cover
    rows = slice(layer.dst_y, layer.dst_y + height)
    columns = slice(layer.dst_x, layer.dst_x + width)
    image[rows, columns] = scale(source, layer.step_x, layer.step_y, width, height)
    cover[rows, columns] = True
    return image, cover


def planes(frame, layers, sources):
    alphas, colors, covers = [], [], []
    for layer, source in zip(layers, sources):
        image, cover = layer_image(layer, source, frame)
        alphas.append(image[..., :1])
        colors.append(image[..., 1:])
        covers.append(cover[..., None])
    return alphas, colors, covers


def predict_frame(frame, layers, sources):
    alphas, colors, covers = planes(frame, layers, sources)
    return predict(alphas, colors, np.array(frame.background()), covers)


def compose_frame(frame, layers, sources):
    alphas, colors, covers = planes(frame, layers, sources)
    return compose(alphas, colors, np.array(frame.background()), covers)


def pattern(index, width, height, alpha):
    y, x = np.mgrid[0:height, 0:width]
    source = np.zeros((height, width, 4), np.int64)
    source[..., 0] = alpha(x, y)
    source[..., 1] = x * (5 + index) + y * 3 + 40 * index
    source[..., 2] = x * y + 17 * index
    source[..., 3] = (x ^ (2 * y)) * (index + 1)
    return (source & 0xFF).astype(np.uint8)


def aligned(size):
    return -(-size // 128) * 128


def scripted_layer(index, src_w, src_h, dst_x, dst_y, dst_w, dst_h):
    color_base = 0x00100000 + index * 0x10000
    return Layer(
        enable=True,
        color_base=color_base,
        alpha_base=color_base + 0x8000,
        color_stride=aligned(3 * src_w),
        alpha_stride=aligned(src_w),
        src_w=src_w,
        src_h=src_h,
        dst_x=dst_x,
        dst_y=dst_y,
        dst_w=dst_w,
        dst_h=dst_h,
        step_x=step_for(src_w, dst_w),
        step_y=step_for(src_h, dst_h),
    )


def scripted_frame():
    frame = Frame(width=96, height=64, bg=0x203040)
    layers = [
        scripted_layer(0, 96, 64, 0, 0, 96, 64),
        scripted_layer(1, 40, 32, 8, 6, 50, 40),
        scripted_layer(2, 16, 12, 56, 4, 32, 24),
        scripted_layer(3, 12, 10, 88, 56, 12, 10),
    ]
    alphas = [
        lambda x, y: 255 + 0 * x,
        lambda x, y: 8 * x + 4 * y,
        lambda x, y: 128 + 0 * x,
        lambda x, y: 255 - 20 * y,
    ]
    sources = [
        pattern(index, layer.src_w, layer.src_h, alphas[index])
        for index, layer in enumerate(layers)
    ]
    regions = [
        Region(enable=True, x0=0, x1=95, y0=0, y1=63),
        Region(enable=True, x0=8, x1=57, y0=6, y1=45),
        Region(enable=True, x0=56, x1=87, y0=4, y1=27),
        Region(enable=True, x0=60, x1=79, y0=40, y1=55, limit=2),
        Region(enable=True, crc_check=True, x0=0, x1=31, y0=48, y1=63),
        Region(enable=True, crc_check=True, x0=0, x1=31, y0=48, y1=63),
        Region(enable=True, x0=60, x1=95, y0=32, y1=63, limit=8),
        Region(enable=True, x0=90, x1=100, y0=0, y1=7),
    ]
    defects = [(62, 41), (65, 44), (70, 47), (75, 50), (79, 55)]
    return frame, layers, sources, regions, defects


def hex_lines(image):
    pixels = np.asarray(image, np.int64).reshape(-1, 3)
    return [f"{(red << 16) | (green << 8) | blue:06x}" for red, green, blue in pixels]


def memory_lines(memory):
    lines = []
    for page in sorted(memory.pages):
        data = memory.pages[page]
        lines.append(f"@{page * 4096 // BEAT_BYTES:x}")
        for offset in range(0, len(data), BEAT_BYTES):
            beat = int.from_bytes(data[offset:offset + BEAT_BYTES], "little")
            lines.append(f"{beat:032x}")
    return lines


def run_scripted_frame():
    frame, layers, sources, regions, defects = scripted_frame()

    # Place the source planes in memory
    memory = Memory()
    for layer, source in zip(layers, sources):
        write_source(memory, layer, source)
    sources = [read_source(memory, layer) for layer in layers]

    # Predict and compose
    prediction = predict_frame(frame, layers, sources)
    scan = compose_frame(frame, layers, sources)
    clean = scan.copy()

    # Freeze one reference and break the other
    reference = Checker(regions[4:5]).frame(scan, prediction)[0].crc
    regions[4] = dataclasses.replace(regions[4], crc_ref=reference)
    regions[5] = dataclasses.replace(regions[5], crc_ref=reference ^ 1)

    # Inject the scanout defects and judge
    for x, y in defects:
        scan[y, x, 1] ^= 0x40
    checker = Checker(regions, (TOLERANCE,) * 3)
    decisions = checker.frame(scan, prediction)
    return dict(
        frame=frame,
        layers=layers,
        regions=regions,
        defects=defects,
        memory=memory,
        prediction=prediction,
        clean=clean,
        scan=scan,
        checker=checker,
        decisions=decisions,
    )


def main():
    parser = argparse.ArgumentParser(description="Expected region results of the scripted frame")
    parser.add_argument("--registers", action="store_true", help="print the register writes")
    parser.add_argument("--output", type=pathlib.Path, help="folder for memory, scanout and prediction files")
    arguments = parser.parse_args()

    result = run_scripted_frame()
    frame = result["frame"]
    layers = result["layers"]
    regions = result["regions"]
    checker = result["checker"]

    # Describe the frame
    print(f"frame {frame.width} x {frame.height}, background 0x{frame.bg:06x}")
    for index, layer in enumerate(layers):
        lines = source_lines(layer, frame)
        print(
            f"layer {index}: {layer.src_w} x {layer.src_h} to {layer.dst_w} x {layer.dst_h} "
            f"at ({layer.dst_x}, {layer.dst_y}), step 0x{layer.step_x:05x} 0x{layer.step_y:05x}, "
            f"source lines {lines[0]} to {lines[-1]}"
        )
    first_fill = fill_bursts(layers, [0] * len(layers))
    print(f"fill of source line 0: {len(first_fill)} bursts, first at 0x{first_fill[0].address:08x}")
    difference = int(np.abs(result["clean"] - result["prediction"]).max())
    print(f"largest difference between scanout and prediction: {difference}")
    print(f"defects: green xor 0x40 at {', '.join(f'({x}, {y})' for x, y in result['defects'])}")

    # Print the expected registers of each region
    print()
    print("region   x0   x1   y0   y1  limit  crc_ref     count  crc         fault")
    table = []
    for index, (region, decision) in enumerate(zip(regions, result["decisions"])):
        settings = f"{index:6d} {region.x0:4d} {region.x1:4d} {region.y0:4d} {region.y1:4d} {region.limit:6d}"
        settings += f"  {region.crc_ref:08x}" if region.crc_check else "  -       "
        if decision is None:
            outcome = "  no decision"
        else:
            outcome = f"  {decision.count:5d}  {decision.crc:08x}    {int(decision.fault)}"
        table.append(settings + outcome)
        print(table[-1])
    flags = sum(int(fault) << index for index, fault in enumerate(checker.fault))
    print(f"FRAMES {checker.frames}, flt_region 0x{flags:02x}")

    # List the register writes
    writes = config.frame_writes(frame)
    for index, layer in enumerate(layers):
        writes += config.layer_writes(index, layer)
    writes.append((config.COMMIT, 1))
    writes.append((config.TOL, config.tolerance_word((TOLERANCE,) * 3)))
    for index, region in enumerate(regions):
        writes += config.region_writes(index, region)
    writes.append((config.PCTRL, 3))
    if arguments.registers:
        print()
        for address, value in writes:
            print(f"write 0x{address:04x} 0x{value:08x}")

    # Write the files for the testbench
    if arguments.output:
        folder = arguments.output
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "registers.txt").write_text("".join(f"{a:04x} {v:08x}\n" for a, v in writes))
        (folder / "memory.hex").write_text("\n".join(memory_lines(result["memory"])) + "\n")
        (folder / "scan.hex").write_text("\n".join(hex_lines(result["scan"])) + "\n")
        (folder / "prediction.hex").write_text("\n".join(hex_lines(result["prediction"])) + "\n")
        (folder / "regions.txt").write_text("\n".join(table) + "\n")
        print(f"wrote registers.txt, memory.hex, scan.hex, prediction.hex and regions.txt to {folder}")


if __name__ == "__main__":
    main()
