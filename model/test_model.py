#!/usr/bin/env python3
"""Self-checks of the bit-exact model, runnable directly or under pytest."""

import math
import os
import sys
import tempfile
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cde_model  # noqa: E402
import gen_vectors  # noqa: E402
import stimulus  # noqa: E402


def random_rows(seed, rows, limit):
    rng = np.random.default_rng(seed)
    return rng.integers(-limit, limit + 1, size=(rows, 64, 2))


def as_complex(pairs):
    pairs = np.array(pairs)
    return pairs[:, 0] + 1j * pairs[:, 1]


def test_coefficient_matches_direct_rounding():
    for e in range(4096):
        angle = 2 * math.pi * e / 4096
        direct = tuple(int(math.copysign(math.floor(abs(65536 * f(angle)) + 0.5), f(angle)))
                       for f in (math.cos, math.sin))
        assert cde_model.coefficient(e) == direct, f"coefficient({e})"


def test_constant_factors_match_the_specification():
    rng = np.random.default_rng(3)
    a = rng.integers(-2 ** 17, 2 ** 17, size=1000)
    b = rng.integers(-2 ** 17, 2 ** 17, size=1000)
    sat = np.clip
    low, high = cde_model.MIN18, cde_model.MAX18
    w8 = (cde_model.rnd(46341 * (a + b), 16), cde_model.rnd(46341 * (b - a), 16))
    w8_cubed = (cde_model.rnd(46341 * (b - a), 16), cde_model.rnd(46341 * (-a - b), 16))
    expected = {
        (1024, False): (b, -a),
        (1024, True): (-b, a),
        (512, False): w8,
        (1536, False): w8_cubed,
        (512, True): (cde_model.rnd(46341 * (a - b), 16), cde_model.rnd(46341 * (a + b), 16)),
        (1536, True): (cde_model.rnd(46341 * (-a - b), 16), cde_model.rnd(46341 * (a - b), 16)),
    }
    for (exponent, conjugate), (real, imaginary) in expected.items():
        got_re, got_im, _ = cde_model.rotate(a, b, exponent, conjugate)
        assert np.array_equal(got_re, sat(real, low, high)), (exponent, conjugate)
        assert np.array_equal(got_im, sat(imaginary, low, high)), (exponent, conjugate)
    unchanged_re, unchanged_im, count = cde_model.rotate(a, b, 0, False)
    assert np.array_equal(unchanged_re, a) and np.array_equal(unchanged_im, b) and count == 0


def test_fft64_forward_matches_numpy():
    for rotators in (1, 2):
        for row in random_rows(10 + rotators, 40, 1000):
            out, count = cde_model.fft64([tuple(v) for v in row], 0, False, rotators)
            expected = np.fft.fft(row[:, 0] + 1j * row[:, 1])[cde_model.BITREV6]
            assert count == 0
            assert np.abs(as_complex(out) - expected).max() < 8, rotators


def test_fft64_scaled_forward_matches_numpy():
    for rotators in (1, 2):
        for row in random_rows(20 + rotators, 40, 2 ** 16):
            out, count = cde_model.fft64([tuple(v) for v in row], 0x3F, False, rotators)
            expected = np.fft.fft(row[:, 0] + 1j * row[:, 1])[cde_model.BITREV6] / 64
            assert count == 0
            assert np.abs(as_complex(out) - expected).max() < 3, rotators


def test_fft64_inverse_of_forward():
    for rotators in (1, 2):
        for row in random_rows(30 + rotators, 40, 1000):
            forward, _ = cde_model.fft64([tuple(v) for v in row], 0, False, rotators)
            back, count = cde_model.fft64(forward, 0, True, rotators)
            expected = 64 * (row[:, 0] + 1j * row[:, 1])
            assert count == 0
            assert np.abs(as_complex(back) - expected).max() < 64, rotators


def test_fft64_rotator_settings_agree():
    for inverse in (False, True):
        for row in random_rows(40 + inverse, 40, 2000):
            pairs = [tuple(v) for v in row]
            one, _ = cde_model.fft64(pairs, 0, inverse, 1)
            two, _ = cde_model.fft64(pairs, 0, inverse, 2)
            assert np.abs(as_complex(one) - as_complex(two)).max() < 8, inverse


def test_fft64_saturates_on_full_scale_dc():
    pairs = [(65408, 65408)] * 64
    _, count = cde_model.fft64(pairs, 0, False, 1)
    assert count > 0
    _, count = cde_model.fft64(pairs, 0x3F, False, 1)
    assert count == 0


def test_full_scale_tones_do_not_saturate():
    response = stimulus.example_response()
    time = np.arange(cde_model.FRAME)
    for frequency in (0, 1, 100, 1000, 2047, 2048, 3000, 4095):
        tone = 511 * np.exp(2j * np.pi * frequency * time / cde_model.FRAME)
        block = np.stack([np.round(tone.real), np.round(tone.imag)], axis=1).astype(np.int64)
        _, count = cde_model.engine_block(block, response, cde_model.SCALE_DEFAULT,
                                          cde_model.SHIFT_DEFAULT)
        assert count == 0, f"tone at bin {frequency} saturates {count} times"


def test_engine_matches_double_precision_reference():
    overlap = 1024
    blocks = gen_vectors.random_blocks(99, overlap, 2)
    response = stimulus.example_response()
    scale = cde_model.SCALE_DEFAULT
    shift = cde_model.SHIFT_DEFAULT
    for rotators in (1, 2):
        outputs, flags = cde_model.engine(blocks, response, overlap, scale, shift, rotators)
        references = cde_model.reference(blocks, response, overlap, scale, shift)
        signal = sum(np.sum(np.abs(r) ** 2) for r in references)
        noise = sum(np.sum(np.abs(as_complex(o) - r) ** 2) for o, r in zip(outputs, references))
        sqnr = 10 * math.log10(signal / noise)
        assert sqnr >= 45, f"SQNR {sqnr:.2f} dB at rotators {rotators}"
        assert flags == {"sat": False, "gap": False}
        assert all(len(kept) == cde_model.FRAME - overlap for kept in outputs)


def test_vectors_on_disk_match_a_fresh_generation():
    with tempfile.TemporaryDirectory() as directory:
        results = gen_vectors.generate(directory)
        assert results, "no case generated"
        for name in results:
            for file_name in ("params.hex", "response.hex", "input.hex", "expected.hex", "README.txt"):
                with open(os.path.join(directory, name, file_name)) as handle:
                    fresh = handle.read()
                with open(os.path.join(gen_vectors.CASES_DIRECTORY, name, file_name)) as handle:
                    stored = handle.read()
                assert fresh == stored, f"{name}/{file_name} differs from a fresh generation"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
