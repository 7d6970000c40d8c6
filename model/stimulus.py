"""Example dispersion response and test streams shared by the analysis and the vectors."""

import numpy as np

from cde_model import FRAME

DISPERSION = 192
DELAY = 128
AMPLITUDE = 23593
QPSK_LEVEL = 511


def example_response_ideal():
    """Quadratic-phase all-pass response, delayed to the middle of a 256-sample overlap."""
    frequency = np.fft.fftfreq(FRAME)
    phase = -np.pi * DISPERSION * frequency ** 2 - 2 * np.pi * DELAY * frequency
    return np.exp(1j * phase)


def example_response():
    """The example response quantized to 16-bit components, as (hr, hi) pairs."""
    response = example_response_ideal() * AMPLITUDE
    return [(int(a), int(b)) for a, b in zip(np.round(response.real), np.round(response.imag))]


def qpsk_stream(seed, length):
    """Random full-scale QPSK samples as (i, q) pairs."""
    rng = np.random.default_rng(seed)
    return rng.choice([-QPSK_LEVEL, QPSK_LEVEL], size=(length, 2))


def cut_blocks(stream, overlap, count):
    """Overlapping 4,096-sample blocks of a stream, advancing by 4,096 - overlap."""
    step = FRAME - overlap
    needed = (count - 1) * step + FRAME
    if len(stream) < needed:
        raise ValueError(f"stream of {len(stream)} samples is shorter than {needed}")
    return [[(int(i), int(q)) for i, q in stream[n * step:n * step + FRAME]] for n in range(count)]


def stream_length(overlap, count):
    return (count - 1) * (FRAME - overlap) + FRAME
