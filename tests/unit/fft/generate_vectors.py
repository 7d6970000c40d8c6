#!/usr/bin/env python3
"""Write the 64-point FFT unit test vectors from the model's fft64().

The frames, their scaling and run gaps are listed in schedule.hex, the samples
of every frame in input.hex, and for each configuration the expected outputs of
the live frames and a saturation flag for every row.
"""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cde_model import fft64  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "unit_fft")
POINTS = 64
FRAME = 4096
ROWS = FRAME // POINTS
LOW = -(1 << 17)
HIGH = (1 << 17) - 1

# live, scale, run-low cycles before, idle cycles after run rises, stop after cycles (0: whole frame)
SCHEDULE = [
    (1, 0x3F, 0, 5, 0),
    (0, 0x3F, 0, 0, 0),
    (1, 0x3F, 0, 0, 0),
    (1, 0x00, 100, 17, 0),
    (0, 0x00, 0, 0, 2000),
    (1, 0x2A, 50, 1, 0),
    (1, 0x15, 3, 40, 0),
]


def row_samples(kind, rng):
    if kind == "full":
        return [(rng.randint(LOW, HIGH), rng.randint(LOW, HIGH)) for _ in range(POINTS)]
    if kind == "medium":
        return [(rng.randint(-(1 << 14), 1 << 14), rng.randint(-(1 << 14), 1 << 14)) for _ in range(POINTS)]
    if kind == "extreme":
        return [(rng.choice((LOW, HIGH)), rng.choice((LOW, HIGH))) for _ in range(POINTS)]
    if kind == "constant":
        value = (rng.choice((LOW, HIGH)), rng.choice((LOW, HIGH)))
        return [value] * POINTS
    return [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(POINTS)]


# saturating rows stand between small ones, so the bench can tell which row a flag belongs to
PATTERN = ["full", "small", "small", "small", "extreme", "small", "small", "medium",
           "constant", "small", "small", "small"]


def pack(pair):
    real, imaginary = pair
    return ((imaginary & 0x3FFFF) << 18) | (real & 0x3FFFF)


def main():
    rng = random.Random(6401)
    frames = []
    for index in range(len(SCHEDULE)):
        rows = [row_samples(PATTERN[(row + index) % len(PATTERN)], rng) for row in range(ROWS)]
        frames.append(rows)

    os.makedirs(CASES, exist_ok=True)
    with open(os.path.join(CASES, "schedule.hex"), "w") as handle:
        handle.write(f"{len(SCHEDULE):08x}\n")
        for live, scale, run_low, idle, stop in SCHEDULE:
            handle.write(f"{live:01x}{scale:02x}{run_low:03x}{idle:03x}{stop:04x}\n")
    with open(os.path.join(CASES, "input.hex"), "w") as handle:
        for rows in frames:
            for row in rows:
                for pair in row:
                    handle.write(f"{pack(pair):09x}\n")

    for inverse in (0, 1):
        for rotators in (1, 2):
            name = f"inverse{inverse}_rotators{rotators}"
            expected = []
            flags = []
            for (live, scale, _, _, _), rows in zip(SCHEDULE, frames):
                for row in rows:
                    outputs, saturations = fft64(row, scale, inverse, rotators)
                    if live:
                        expected.extend(outputs)
                    flags.append(1 if live and saturations else 0)
            with open(os.path.join(CASES, f"expected_{name}.hex"), "w") as handle:
                for pair in expected:
                    handle.write(f"{pack(pair):09x}\n")
            with open(os.path.join(CASES, f"row_sat_{name}.hex"), "w") as handle:
                for flag in flags:
                    handle.write(f"{flag}\n")
            print(f"{name}: {len(expected)} outputs, {sum(flags)} saturating live rows")


if __name__ == "__main__":
    main()
