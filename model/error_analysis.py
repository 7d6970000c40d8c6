#!/usr/bin/env python3
"""Output SQNR and internal headroom of the engine at the default settings."""

import argparse
import math
import sys

import numpy as np

import cde_model
import stimulus

REQUIRED_SQNR = 45.0
OVERLAPS = (256, 1024, 2048)
ROTATOR_SETTINGS = (1, 2)


def measure(overlap, rotators, blocks_count, seed, trace):
    stream = stimulus.qpsk_stream(seed, stimulus.stream_length(overlap, blocks_count))
    blocks = stimulus.cut_blocks(stream, overlap, blocks_count)
    response = stimulus.example_response()
    scale = cde_model.SCALE_DEFAULT
    shift = cde_model.SHIFT_DEFAULT
    references = cde_model.reference(blocks, response, overlap, scale, shift)
    signal = 0.0
    noise = 0.0
    saturations = 0
    output_peak = 0
    for block, expected in zip(blocks, references):
        result, count = cde_model.engine_block(block, response, scale, shift, rotators, None, trace)
        kept = result[overlap:, 0] + 1j * result[overlap:, 1]
        signal += float(np.sum(np.abs(expected) ** 2))
        noise += float(np.sum(np.abs(kept - expected) ** 2))
        saturations += count
        output_peak = max(output_peak, int(np.abs(result[overlap:]).max()))
    return 10 * math.log10(signal / noise), saturations, output_peak


def window_energy():
    """Share of the example impulse response's energy within the shortest overlap, in dB."""
    impulse = np.fft.ifft(stimulus.example_response_ideal())
    inside = np.sum(np.abs(impulse[:OVERLAPS[0] + 1]) ** 2)
    outside = np.sum(np.abs(impulse[OVERLAPS[0] + 1:]) ** 2)
    return 10 * math.log10(inside / outside)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=8, help="blocks per run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first QPSK stream")
    arguments = parser.parse_args()

    print(f"SCALE 0x{cde_model.SCALE_DEFAULT:06X}, shift {cde_model.SHIFT_DEFAULT}, "
          f"response amplitude {stimulus.AMPLITUDE}, dispersion {stimulus.DISPERSION}, "
          f"delay {stimulus.DELAY}")
    print(f"nominal gain {stimulus.AMPLITUDE * cde_model.nominal_gain(cde_model.SCALE_DEFAULT, cde_model.SHIFT_DEFAULT):.4f}, "
          f"impulse energy within {OVERLAPS[0]} samples against outside {window_energy():.1f} dB")
    print()

    failures = []
    print(f"{'overlap':>7} {'rotators':>8} {'blocks':>6} {'SQNR dB':>8} {'saturations':>11} {'output peak':>11}")
    traces = {rotators: {} for rotators in ROTATOR_SETTINGS}
    for overlap in OVERLAPS:
        for rotators in ROTATOR_SETTINGS:
            sqnr, saturations, output_peak = measure(overlap, rotators, arguments.blocks,
                                                     arguments.seed + overlap, traces[rotators])
            print(f"{overlap:>7} {rotators:>8} {arguments.blocks:>6} {sqnr:>8.2f} {saturations:>11} {output_peak:>11}")
            if sqnr < REQUIRED_SQNR or saturations:
                failures.append(f"overlap {overlap}, rotators {rotators}")
    print()

    print(f"{'point':<18} {'peak (1)':>9} {'peak (2)':>9} {'headroom dB':>11}")
    for name in traces[1]:
        peaks = [traces[rotators][name] for rotators in ROTATOR_SETTINGS]
        headroom = 20 * math.log10((cde_model.MAX18 + 1) / max(peaks))
        print(f"{name:<18} {peaks[0]:>9} {peaks[1]:>9} {headroom:>11.1f}")

    if failures:
        print(f"FAIL: SQNR under {REQUIRED_SQNR} dB or saturation at " + "; ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
