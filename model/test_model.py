#!/usr/bin/env python3
# Reference model self-checks

import sys
import traceback

import numpy as np

import pcd_model as model
from pcd_model import CTRL, CTRL_EN, ERROR, OKAY, STRIPE_ROWS, THRESH_L0, THRESH_L1, THRESH_L2, WEIGHT_BASE

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def weight_address(word, part):
    return WEIGHT_BASE + 32 * word + 4 * part


def zero_stripe_beats(rows, value=0):
    beats = []
    for row in range(rows):
        for beat in range(model.BEATS_PER_ROW):
            first = row == 0 and beat == 0
            beats.append(model.Beat(value, beat == model.BEATS_PER_ROW - 1, first, first))
    return beats


# Pyramid

@check
def decimation_of_known_pattern():
    image = np.array([
        [1, 2, 0, 0, 255, 255, 3, 4],
        [3, 4, 0, 1, 255, 255, 5, 6],
        [0, 0, 0, 0, 10, 11, 0, 1],
        [0, 1, 1, 1, 12, 13, 1, 0],
    ])
    level1 = model.decimate(image)
    assert level1.tolist() == [[3, 0, 255, 5], [0, 1, 12, 1]], level1.tolist()
    level2 = model.decimate(level1)
    assert level2.tolist() == [[1, 68]], level2.tolist()


# Activation

@check
def rounding_shift_and_saturation():
    cases = [
        # shift, sum, output
        (0, 17, 17), (0, 255, 255), (0, 300, 255), (0, -5, 0), (0, 0, 0),
        (1, 3, 2), (1, 5, 3), (1, 4, 2), (1, 1, 1), (1, -1, 0),
        (1, 508, 254), (1, 509, 255), (1, 600, 255),
        (2, 6, 2), (2, 5, 1), (2, 1021, 255), (2, 1017, 254),
        (31, 2_088_960, 0), (30, 1 << 29, 1),
    ]
    for shift, total, expected in cases:
        result = int(model.activate(np.array([total]), shift)[0])
        assert result == expected, f"shift {shift} sum {total}: {result}, expected {expected}"


@check
def tiny_window_score_by_hand():
    words = [0] * 256
    words[0] = model.word_from_weights([1] * 32)
    words[2] = model.word_from_weights([-128] + [0] * 31)
    words[3] = model.word_from_weights([0] * 31 + [127])
    words[16] = model.word_from_weights([2, -3] + [0] * 30)
    weights = model.weight_array(words)
    inputs = np.arange(64).reshape(1, 64)

    # Neuron 0: sum 496, shift 1 gives 248. Neuron 1: 127 x 63 = 8001, saturates.
    scores, hidden = model.evaluate_network(weights, 2, 1, inputs)
    assert hidden[0][0, :2].tolist() == [248, 255], hidden[0][0, :2].tolist()
    assert int(scores[0]) == 2 * 248 - 3 * 255 == -269, scores


@check
def level1_pair_layout():
    rng = np.random.default_rng(1)
    words = [model.word_from_weights(rng.integers(-128, 128, 32)) for _ in range(256)]
    weights = model.weight_array(words)
    first, second, output = model.network_layers(weights, 1)
    assert first[:32, 3].tolist() == weights[17 + 6].tolist()
    assert first[32:, 3].tolist() == weights[18 + 6].tolist()
    assert second[:, 4].tolist() == weights[51, :16].tolist()
    assert second[:, 5].tolist() == weights[51, 16:].tolist()
    assert output[:, 0].tolist() == weights[57, :16].tolist()


@check
def shift_fields():
    register = 1 | 2 << 5 | 3 << 10 | 4 << 15 | 31 << 20
    assert model.layer_shifts(register, 2) == [1]
    assert model.layer_shifts(register, 1) == [2, 3]
    assert model.layer_shifts(register, 0) == [4, 31]


# Records

@check
def record_bit_layout():
    detection = model.Detection(632, 4084, -1)
    assert model.detection_record(detection, 5) == 0x017FD278FFFFFFFF
    assert model.detection_record(model.Detection(1, 2, 0x1234), 0) == 0x0000080100001234
    assert model.end_of_stripe_record(3, 7) == 0x81C0000000000003


# Weight assembly

@check
def weight_assembly_commit_and_errors():
    assembly = model.WeightAssembly()

    # Commit parts 0 to 6 in any order, then part 7
    for part in (6, 0, 5, 1, 4, 2, 3):
        assert assembly.write(weight_address(9, part), 0x11111111 * part) == OKAY
    assert assembly.write(weight_address(9, 7), 0x77777777) == OKAY
    assert assembly.read(weight_address(9, 7)) == 0x77777777
    assert assembly.read(weight_address(9, 2)) == 0x22222222

    # Part 7 right after a commit
    assert assembly.write(weight_address(9, 7), 0) == ERROR
    assert assembly.read(weight_address(9, 7)) == 0x77777777

    # Part 7 with part 3 missing
    for part in (0, 1, 2, 4, 5, 6):
        assembly.write(weight_address(10, part), 0xFFFFFFFF)
    assert assembly.write(weight_address(10, 7), 0xFFFFFFFF) == ERROR
    assert assembly.words[10] == 0

    # Another word's part restarts the collection
    for part in range(7):
        assembly.write(weight_address(11, part), 0xAAAAAAAA)
    assembly.write(weight_address(12, 0), 0xBBBBBBBB)
    assert assembly.write(weight_address(11, 7), 0xAAAAAAAA) == ERROR
    assert assembly.words[11] == 0


@check
def weight_assembly_resets_and_enable():
    detector = model.Detector()
    for reset in (detector.core_reset, detector.ahb_reset):
        for part in range(7):
            assert detector.write_register(weight_address(20, part), 0x12345678) == OKAY
        reset()
        assert detector.write_register(weight_address(20, 7), 0x12345678) == ERROR
        assert detector.weights.words[20] == 0

    # Weight access while enabled has no effect on the collection
    for part in range(7):
        detector.write_register(weight_address(21, part), 0x0F0F0F0F)
    detector.write_register(CTRL, CTRL_EN)
    assert detector.write_register(weight_address(22, 0), 1) == ERROR
    assert detector.read_register(weight_address(21, 0)) == (ERROR, 0)
    detector.write_register(CTRL, 0)
    assert detector.write_register(weight_address(21, 7), 0x0F0F0F0F) == OKAY
    assert detector.weights.words[21] == int("0F" * 32, 16)

    # The bank keeps its contents through a core reset
    detector.core_reset()
    assert detector.read_register(weight_address(21, 3)) == (OKAY, 0x0F0F0F0F)


# Windows

@check
def early_end_window_set():
    def count(rows, complete, beats):
        return len(model.level2_windows(rows, complete, beats))

    assert count(32, 32, 0) == 153
    assert count(48, 48, 0) == 5 * 153
    assert count(48, 30, 159) == 0
    assert count(48, 31, 159) == 121
    assert count(48, 32, 0) == 153
    assert count(48, 34, 159) == 153
    assert count(48, 35, 31) == 153
    assert count(48, 35, 32) == 153 + 25
    assert count(48, 35, 70) == 153 + 57
    assert count(48, 35, 95) == 153 + 57
    assert count(48, 35, 96) == 153 + 89
    assert count(48, 35, 159) == 153 + 121
    assert count(48, 36, 0) == 2 * 153
    positions = model.level2_windows(48, 35, 70)
    assert positions[152] == (152, 0) and positions[153] == (0, 1) and positions[-1] == (56, 1)


@check
def stripe_rows_field():
    for value, rows in ((0, 32), (31, 32), (35, 32), (36, 36), (37, 36), (2160, 2160), (0x1023, 32), (0xFFF, 4092)):
        assert model.effective_stripe_rows(value) == rows, (value, rows)


# Stream

@check
def record_order_and_counters():
    config = {0: [(STRIPE_ROWS, 32), (THRESH_L2, 0), (THRESH_L1, 0), (THRESH_L0, 0)]}
    records, counters = model.run([0] * 256, zero_stripe_beats(32), config)
    expected = dict(zip(model.COUNTER_NAMES, [1, 153, 612, 2448, 153, 612, 2448, 0, 5120, None]))
    assert counters == list(expected.values()), counters
    first = [((data >> 32) & 0x3FF, (data >> 42) & 0xFFF) for _, data in records[:12]]
    assert first == [(0, 0), (8, 0), (0, 8), (8, 8), (16, 0), (24, 0), (16, 8), (24, 8), (0, 16), (8, 16), (0, 24), (8, 24)], first
    assert records[-1] == (1, (1 << 63) | 2448)


@check
def malformed_rows():
    detector = model.Detector()
    detector.write_register(STRIPE_ROWS, 32)
    detector.write_register(CTRL, CTRL_EN)

    # Discard beats before the first tuser
    for _ in range(5):
        detector.accept_beat(0xFFFFFFFF, True, False)
    assert detector.stripe is None and detector.counters["BEATS"] == 5

    # Pad a short row, then run a long row into the next one
    detector.accept_beat(0x04030201, False, True)
    detector.accept_beat(0x08070605, True, False)
    stripe = detector.stripe
    assert stripe.complete_rows == 1 and stripe.image[0, :8].tolist() == [1, 2, 3, 4, 5, 6, 7, 8]
    assert not stripe.image[0, 8:].any()
    for beat in range(162):
        detector.accept_beat(0x09090909, beat == 161, False)
    assert stripe.complete_rows == 3 and detector.counters["ROW_ERRORS"] == 3
    assert stripe.image[2, :8].tolist() == [9] * 8 and not stripe.image[2, 8:].any()

    # End the stripe with a stray tuser and open the next
    detector.accept_beat(0, False, True)
    assert detector.counters["STRIPES"] == 1 and detector.stripe is not stripe
    assert detector.records == [(1, 1 << 63)]
    assert detector.counters["BEATS"] == 5 + 2 + 162 + 1


@check
def configuration_per_stripe_and_numbering():
    config = {0: [(STRIPE_ROWS, 32), (THRESH_L2, 0x7FFFFFFF)]}
    beats = []
    for stripe in range(10):
        config.setdefault(stripe, [])
        beats += zero_stripe_beats(1)
    config[3] = [(THRESH_L2, 0x80000000)]
    detector = model.Detector()
    detector.write_register(CTRL, CTRL_EN)
    stripe = 0
    for beat in beats:
        if beat.boundary:
            for address, data in config[stripe]:
                detector.write_register(address, data)
            stripe += 1
        detector.accept_beat(beat.data, beat.last, beat.user)

    # Change the threshold inside the open stripe
    detector.write_register(THRESH_L2, 0x7FFFFFFF)
    for beat in zero_stripe_beats(32)[1:]:
        detector.accept_beat(beat.data, beat.last, beat.user)
    numbers = [(data >> 54) & 7 for last, data in detector.records if last]
    assert numbers == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1], numbers
    assert detector.counters["WINDOWS_L2"] == 153 and detector.counters["POSITIVES_L2"] == 153


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=1)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
