# Pyramid cascade detector reference model

from collections import namedtuple

import numpy as np

WIDTH = 640
BEATS_PER_ROW = 160
PIXELS_PER_BEAT = 4
WINDOW = 8
WORD_PIXELS = 32
WEIGHT_WORDS = 256
WEIGHTS_PER_WORD = 32
PARTS_PER_WORD = 8

# Register addresses
ID = 0x0000
CTRL = 0x0008
STATUS = 0x000C
LANES = 0x0010
STRIPE_ROWS = 0x0020
SHIFT = 0x0024
THRESH_L2 = 0x0028
THRESH_L1 = 0x002C
THRESH_L0 = 0x0030
COUNTER_BASE = 0x0040
WEIGHT_BASE = 0x2000
WEIGHT_END = 0x4000

CTRL_EN = 1
CTRL_CLEAR = 2

COUNTER_NAMES = (
    "STRIPES",
    "WINDOWS_L2",
    "WINDOWS_L1",
    "WINDOWS_L0",
    "POSITIVES_L2",
    "POSITIVES_L1",
    "DETECTIONS",
    "ROW_ERRORS",
    "BEATS",
    "STALLS",
)

CONFIG_RESET = {STRIPE_ROWS: 2160, SHIFT: 0, THRESH_L2: 0, THRESH_L1: 0, THRESH_L0: 0}
CONFIG_MASK = {STRIPE_ROWS: 0xFFF, SHIFT: 0x1FFFFFF, THRESH_L2: 0xFFFFFFFF, THRESH_L1: 0xFFFFFFFF, THRESH_L0: 0xFFFFFFFF}

OKAY = "OKAY"
ERROR = "ERROR"

Beat = namedtuple("Beat", "data last user boundary")
StripeConfig = namedtuple("StripeConfig", "rows shift thresholds")
Detection = namedtuple("Detection", "x y score")


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def effective_stripe_rows(value):
    return max(32, (value & 0xFFF) & ~3)


def layer_shifts(shift_register, level):
    fields = [(shift_register >> (5 * field)) & 31 for field in range(5)]
    return {2: fields[0:1], 1: fields[1:3], 0: fields[3:5]}[level]


# Pyramid

def decimate(image):
    pixels = image.astype(np.int64)
    total = pixels[0::2, 0::2] + pixels[0::2, 1::2] + pixels[1::2, 0::2] + pixels[1::2, 1::2]
    return (total + 2) >> 2


def pyramid(image):
    level1 = decimate(image)
    return [image.astype(np.int64), level1, decimate(level1)]


def window_inputs(image, positions):
    if not positions:
        return np.zeros((0, WINDOW * WINDOW), dtype=np.int64)
    views = np.lib.stride_tricks.sliding_window_view(image, (WINDOW, WINDOW))
    xs = np.array([x for x, _ in positions])
    ys = np.array([y for _, y in positions])
    return views[ys, xs].reshape(len(positions), WINDOW * WINDOW).astype(np.int64)


def children(position):
    x, y = position
    return [(2 * x, 2 * y), (2 * x + 8, 2 * y), (2 * x, 2 * y + 8), (2 * x + 8, 2 * y + 8)]


# Weight bank

def weight_of(word, index):
    value = (word >> (8 * index)) & 0xFF
    return value - 256 if value & 0x80 else value


def weight_array(words):
    array = np.zeros((WEIGHT_WORDS, WEIGHTS_PER_WORD), dtype=np.int64)
    for address, word in enumerate(words):
        for index in range(WEIGHTS_PER_WORD):
            array[address, index] = weight_of(word, index)
    return array


def word_from_weights(weights):
    word = 0
    for index, weight in enumerate(weights):
        word |= (int(weight) & 0xFF) << (8 * index)
    return word


class WeightAssembly:
    """Weight write assembly register and the bank behind it."""

    def __init__(self, words=None):
        self.words = list(words) if words is not None else [0] * WEIGHT_WORDS
        self.clear()

    def clear(self):
        self.collecting = None
        self.parts = {}

    def write(self, address, data):
        word, part = divmod((address - WEIGHT_BASE) >> 2, PARTS_PER_WORD)

        # Restart on another word
        if word != self.collecting:
            self.collecting = word
            self.parts = {}
        self.parts[part] = data & 0xFFFFFFFF
        if part != PARTS_PER_WORD - 1:
            return OKAY

        # Commit on part 7
        if any(earlier not in self.parts for earlier in range(PARTS_PER_WORD - 1)):
            return ERROR
        value = 0
        for index in range(PARTS_PER_WORD):
            value |= self.parts[index] << (32 * index)
        self.words[word] = value
        self.clear()
        return OKAY

    def read(self, address):
        word, part = divmod((address - WEIGHT_BASE) >> 2, PARTS_PER_WORD)
        return (self.words[word] >> (32 * part)) & 0xFFFFFFFF


# Networks

def hidden_matrix_64(weights, base, neurons):
    matrix = np.zeros((64, neurons), dtype=np.int64)
    for neuron in range(neurons):
        matrix[:32, neuron] = weights[base + 2 * neuron]
        matrix[32:, neuron] = weights[base + 2 * neuron + 1]
    return matrix


def network_layers(weights, level):
    """Weight matrices of one level, inputs by outputs, output layer last."""
    if level == 2:
        return [hidden_matrix_64(weights, 0, 8), weights[16, :8].reshape(8, 1)]

    if level == 1:
        second = np.zeros((16, 16), dtype=np.int64)
        for pair in range(8):
            second[:, 2 * pair] = weights[49 + pair, :16]
            second[:, 2 * pair + 1] = weights[49 + pair, 16:]
        return [hidden_matrix_64(weights, 17, 16), second, weights[57, :16].reshape(16, 1)]

    second = np.zeros((32, 16), dtype=np.int64)
    for neuron in range(16):
        second[:, neuron] = weights[122 + neuron]
    return [hidden_matrix_64(weights, 58, 32), second, weights[138, :16].reshape(16, 1)]


def activate(sums, shift):
    result = np.maximum(sums, 0)
    if shift > 0:
        result = (result + (1 << (shift - 1))) >> shift
    return np.minimum(result, 255)


def evaluate_network(weights, level, shift_register, inputs):
    """Return the scores and the hidden activations of each layer."""
    matrices = network_layers(weights, level)
    activations = inputs
    hidden = []
    for matrix, shift in zip(matrices[:-1], layer_shifts(shift_register, level)):
        activations = activate(activations @ matrix, shift)
        hidden.append(activations)
    scores = (activations @ matrices[-1])[:, 0]

    # No sum of 64 byte products reaches 2^31, so the scores never wrap
    assert np.all(np.abs(scores) < (1 << 31))
    return scores, hidden


# Window selection

def level2_windows(stripe_rows, complete_rows, partial_beats):
    """Level-2 windows evaluated in a stripe, in raster order."""
    level2_rows = stripe_rows // 4
    full_level2_rows = complete_rows // 4
    partial_words = partial_beats // 32 if complete_rows % 4 == 3 else 0
    positions = []
    for y in range(level2_rows - WINDOW + 1):
        last_row = y + WINDOW - 1
        for x in range(WIDTH // 4 - WINDOW + 1):
            last_word = (x + WINDOW - 1) // WORD_PIXELS
            if last_row < full_level2_rows or (last_row == full_level2_rows and last_word < partial_words):
                positions.append((x, y))
    return positions


StripeResult = namedtuple("StripeResult", "windows positives detections")


def evaluate_stripe(image, config, weights, positions):
    """Run the cascade over the given level-2 windows of one stripe."""
    levels = pyramid(image)
    windows = {}
    positives = {}
    candidates = positions
    for level in (2, 1, 0):
        scores, _ = evaluate_network(weights, level, config.shift, window_inputs(levels[level], candidates))
        passed = [(position, int(score)) for position, score in zip(candidates, scores) if score >= config.thresholds[level]]
        windows[level] = len(candidates)
        positives[level] = len(passed)
        if level == 0:
            detections = [Detection(x, y, score) for (x, y), score in passed]
        else:
            candidates = [child for position, _ in passed for child in children(position)]
    return StripeResult(windows, positives, detections)


# Records

def detection_record(detection, stripe_number):
    return (detection.score & 0xFFFFFFFF) | (detection.x << 32) | (detection.y << 42) | (stripe_number << 54)


def end_of_stripe_record(count, stripe_number):
    return (count & 0xFFFFFFFF) | (stripe_number << 54) | (1 << 63)


# Block

class Stripe:
    def __init__(self, config):
        self.config = config
        self.image = np.zeros((config.rows, WIDTH), dtype=np.int64)
        self.complete_rows = 0
        self.row_beats = 0


class Detector:
    """The block as seen at its ports, with stripes finished as soon as their input ends."""

    def __init__(self, weight_words=None):
        self.weights = WeightAssembly(weight_words)
        self.records = []
        self.core_reset()

    def core_reset(self):
        self.registers = dict(CONFIG_RESET)
        self.enabled = False
        self.row_error = False
        self.stripe = None
        self.stripe_number = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.weights.clear()

    def ahb_reset(self):
        self.weights.clear()

    # Register access

    def busy(self):
        return self.stripe is not None

    def write_register(self, address, data):
        if WEIGHT_BASE <= address < WEIGHT_END:
            if self.enabled or self.busy():
                return ERROR
            return self.weights.write(address, data)

        if address == CTRL:
            if data & CTRL_CLEAR:
                self.counters = dict.fromkeys(COUNTER_NAMES, 0)
                self.row_error = False
            self.enabled = bool(data & CTRL_EN)
            if not self.enabled and self.stripe is not None:
                self.finish_stripe()
        elif address in CONFIG_MASK:
            self.registers[address] = data & CONFIG_MASK[address]
        return OKAY

    def read_register(self, address):
        if WEIGHT_BASE <= address < WEIGHT_END:
            if self.enabled or self.busy():
                return ERROR, 0
            return OKAY, self.weights.read(address)
        if address == ID:
            return OKAY, 0x50434431
        if address == CTRL:
            return OKAY, int(self.enabled)
        if address == STATUS:
            return OKAY, int(self.busy()) | (int(self.row_error) << 1)
        if address == LANES:
            return OKAY, 32
        if address in self.registers:
            return OKAY, self.registers[address]
        index = (address - COUNTER_BASE) >> 2
        if 0 <= index < len(COUNTER_NAMES):
            return OKAY, self.counters[COUNTER_NAMES[index]] & 0xFFFFFFFF
        return OKAY, 0

    def snapshot(self):
        thresholds = {
            2: to_signed32(self.registers[THRESH_L2]),
            1: to_signed32(self.registers[THRESH_L1]),
            0: to_signed32(self.registers[THRESH_L0]),
        }
        return StripeConfig(effective_stripe_rows(self.registers[STRIPE_ROWS]), self.registers[SHIFT], thresholds)

    # Pixel stream

    def accept_beat(self, data, last, user):
        """Take one accepted beat, which the caller offers only while CTRL.EN is 1."""
        assert self.enabled
        self.counters["BEATS"] += 1

        # Open a stripe, ending the open one early
        if user:
            if self.stripe is not None:
                self.finish_stripe()
            self.stripe = Stripe(self.snapshot())
        elif self.stripe is None:
            return

        # Place the beat's pixels
        stripe = self.stripe
        column = PIXELS_PER_BEAT * stripe.row_beats
        for index in range(PIXELS_PER_BEAT):
            stripe.image[stripe.complete_rows, column + index] = (data >> (8 * index)) & 0xFF
        stripe.row_beats += 1

        # End the row on tlast or after 160 beats
        if stripe.row_beats < BEATS_PER_ROW and not last:
            return
        if stripe.row_beats < BEATS_PER_ROW or not last:
            self.counters["ROW_ERRORS"] += 1
            self.row_error = True
        stripe.complete_rows += 1
        stripe.row_beats = 0
        if stripe.complete_rows == stripe.config.rows:
            self.finish_stripe()

    def finish_stripe(self):
        stripe = self.stripe
        self.stripe = None
        positions = level2_windows(stripe.config.rows, stripe.complete_rows, stripe.row_beats)
        result = evaluate_stripe(stripe.image, stripe.config, weight_array(self.weights.words), positions)

        # Count windows and positives
        for level, name in ((2, "WINDOWS_L2"), (1, "WINDOWS_L1"), (0, "WINDOWS_L0")):
            self.counters[name] += result.windows[level]
        self.counters["POSITIVES_L2"] += result.positives[2]
        self.counters["POSITIVES_L1"] += result.positives[1]
        self.counters["DETECTIONS"] += result.positives[0]
        self.counters["STRIPES"] += 1

        # Queue the records
        for detection in result.detections:
            self.records.append((0, detection_record(detection, self.stripe_number)))
        self.records.append((1, end_of_stripe_record(len(result.detections), self.stripe_number)))
        self.stripe_number = (self.stripe_number + 1) % 8
        return result

    def counter_values(self):
        """Counters as the testbench compares them, None where timing decides."""
        values = [self.counters[name] & 0xFFFFFFFF for name in COUNTER_NAMES]
        values[COUNTER_NAMES.index("STALLS")] = None
        return values


def load_weights(detector, words):
    """Write every weight word through the assembly register, parts 0 to 7."""
    for word, value in enumerate(words):
        for part in range(PARTS_PER_WORD):
            address = WEIGHT_BASE + 32 * word + 4 * part
            response = detector.write_register(address, (value >> (32 * part)) & 0xFFFFFFFF)
            assert response == OKAY


def run(weight_words, beats, config, enable_pause=None):
    """Run a beat stream and return the records and counters.

    config maps a stripe boundary index to its register writes, which are made
    before the beat that carries that boundary. enable_pause is the number of
    beats after which CTRL.EN is cleared and set again.
    """
    detector = Detector()
    load_weights(detector, weight_words)
    detector.write_register(CTRL, CTRL_EN)
    boundary = 0
    for index, beat in enumerate(beats):
        # Pause the block with CTRL.EN
        if index == enable_pause:
            detector.write_register(CTRL, 0)
            detector.write_register(CTRL, CTRL_EN)

        # Write the next stripe's configuration
        if beat.boundary:
            for address, data in config.get(boundary, []):
                detector.write_register(address, data)
            boundary += 1

        detector.accept_beat(beat.data, beat.last, beat.user)

    if detector.stripe is not None:
        raise ValueError("stream ends inside a stripe, so the block would stay busy")
    return detector.records, detector.counter_values()
