"""Sora-BTAG reference model tests."""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import btag_model as model


def row_config(z=(0, 0, 0, 0), r=(0, 0, 0, 0), n=(0, 0, 0, 0)):
    """Configuration whose 16 units share one setting per row kind.

    Each row kind is (input weight, recurrent weight, bias, shift), the weight
    repeated over every input or state position.
    """
    config = {key: np.zeros(shape, dtype=np.int64) for key, shape in model.CONFIG_SHAPES.items()}
    for kind, (weight_in, weight_rec, bias, shift) in enumerate((z, r, n)):
        config["gate_w"][kind::3] = weight_in
        config["gate_u"][kind::3] = weight_rec
        config["gate_b"][kind::3] = bias
        config["gate_s"][kind::3] = shift
    return config


def trace_config():
    """Configuration with z = 1, n = T(x0), y_j = max(0, h0), scores (y0, -y0, 3)."""
    config = row_config(z=(0, 0, -128, 0), r=(0, 0, 0, 0), n=(0, 0, 0, 0))
    config["gate_w"][model.GATE_N::3, 0] = 1
    config["relu_u"][:, 0] = 1
    config["score_v"][0, 0] = 1
    config["score_v"][1, 0] = -1
    config["score_b"][2] = 3
    return config


def scalar_step(config, x, h):
    """Plain-integer step written from the specification, one row at a time."""
    def sat(value, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))

    def curve(value):
        magnitude = abs(value)
        segment = min(magnitude >> 4, 7)
        offset = magnitude - 16 * segment
        positive = 128 - (128 >> segment) + ((4 * offset) >> segment)
        return positive if value >= 0 else -positive

    result = []
    for unit in range(16):
        parts = []
        for kind in range(3):
            row = 3 * unit + kind
            input_sum = sum(int(config["gate_w"][row][k]) * int(x[k]) for k in range(8))
            recurrent_sum = sum(int(config["gate_u"][row][j]) * int(h[j]) for j in range(16))
            parts.append((input_sum, recurrent_sum, int(config["gate_b"][row]), int(config["gate_s"][row])))
        gates = []
        for input_sum, recurrent_sum, bias, shift in parts[:2]:
            gates.append(128 + curve(sat(sat(input_sum + recurrent_sum + bias, 12) >> shift, 8)))
        input_sum, recurrent_sum, bias, shift = parts[2]
        a = sat(sat(input_sum + bias, 12) >> shift, 8)
        v = sat(sat(recurrent_sum, 12) >> shift, 8)
        n = curve(sat(a + sat((gates[1] * v + 128) >> 8, 8), 8))
        difference = int(h[unit]) - n
        result.append(sat(n + ((gates[0] * difference + 128) >> 8), 8))
    return result


class TernaryAndSaturation(unittest.TestCase):

    def test_codes(self):
        """Ternary codes 00, 01, 10, 11 give 0, +1, 0, -1"""
        self.assertEqual([model.ternary(code) for code in range(4)], [0, 1, 0, -1])

    def test_saturate_ends(self):
        """sat12 and sat8 clamp at both ends and pass the limits"""
        self.assertEqual(model.saturate(3200, 12), 2047)
        self.assertEqual(model.saturate(-3200, 12), -2048)
        self.assertEqual(model.saturate(2047, 12), 2047)
        self.assertEqual(model.saturate(-2048, 12), -2048)
        self.assertEqual(model.saturate(128, 8), 127)
        self.assertEqual(model.saturate(-129, 8), -128)
        self.assertEqual(model.saturate(-128, 8), -128)


class Curve(unittest.TestCase):

    def test_segment_points(self):
        """T at the segment boundaries, computed from the curve formula"""
        points = {0: 0, 1: 4, 15: 60, 16: 64, 31: 94, 32: 96, 47: 111, 48: 112, 63: 119, 64: 120,
                  79: 123, 80: 124, 95: 125, 96: 126, 111: 126, 112: 127, 127: 127}
        for value, expected in points.items():
            self.assertEqual(model.curve(value), expected, value)
            self.assertEqual(model.curve(-value), -expected, -value)

    def test_input_extremes(self):
        """T(-128) folds on 9 bits to -127, T(127) = 127"""
        self.assertEqual(model.curve(-128), -127)
        self.assertEqual(model.curve(127), 127)
        self.assertEqual(model.tanh(-128), -127)
        self.assertEqual(model.tanh(127), 127)

    def test_sigmoid_range(self):
        """Sigmoid gives 1 at -128, 128 at 0 and 255 at 127"""
        self.assertEqual(model.sigmoid(-128), 1)
        self.assertEqual(model.sigmoid(0), 128)
        self.assertEqual(model.sigmoid(127), 255)
        self.assertEqual(model.sigmoid(-1), 124)

    def test_monotonic_and_odd(self):
        """T rises monotonically over -128..127 and is odd"""
        values = model.curve(np.arange(-128, 128))
        self.assertTrue(np.all(np.diff(values) >= 0))
        self.assertTrue(np.all(model.curve(np.arange(0, 128)) == -model.curve(-np.arange(0, 128))))


class Products(unittest.TestCase):

    def test_update_review_case(self):
        """h = 127, n = -127, z = 255 gives h' = 126 with the 9-bit difference"""
        self.assertEqual(model.update(127, -127, 255), 126)

    def test_update_extremes(self):
        """Update at h and n of -128 and 127 with z of 0 and 255"""
        cases = [
            (127, -127, 0, -127),
            (-128, 127, 255, -127),
            (-128, 127, 0, 127),
            (127, -128, 255, 126),
            (127, -128, 0, -128),
            (-128, -128, 255, -128),
            (127, 127, 255, 127),
            (-128, -128, 0, -128),
            (127, 127, 0, 127),
        ]
        for h, n, z, expected in cases:
            self.assertEqual(model.update(h, n, z), expected, (h, n, z))

    def test_update_sum_bounds(self):
        """The update sum before sat8 stays within -128..127 over every h, n and z"""
        h = np.arange(-128, 128).reshape(256, 1, 1)
        n = np.arange(-128, 128).reshape(1, 256, 1)
        z = np.arange(0, 256).reshape(1, 1, 256)
        raw = n + ((z * (h - n) + 128) >> 8)
        self.assertEqual(int(raw.max()), 127)
        self.assertEqual(int(raw.min()), -128)

    def test_reset_product_bounds(self):
        """The reset product before sat8 stays within -127..127 over every r and v"""
        r = np.arange(0, 256).reshape(256, 1)
        v = np.arange(-128, 128).reshape(1, 256)
        product = model.round_product(r, v)
        self.assertEqual(int(product.max()), 127)
        self.assertEqual(int(product.min()), -127)

    def test_rounding_ties(self):
        """Products round half up: 0.5 to 1, -0.5 to 0, 1.5 to 2, -1.5 to -1"""
        self.assertEqual(model.round_product(128, 1), 1)
        self.assertEqual(model.round_product(128, -1), 0)
        self.assertEqual(model.round_product(128, 3), 2)
        self.assertEqual(model.round_product(128, -3), -1)
        self.assertEqual(model.update(1, 0, 128), 1)
        self.assertEqual(model.update(-1, 0, 128), 0)
        self.assertEqual(model.update(3, 0, 128), 2)
        self.assertEqual(model.update(-3, 0, 128), -1)

    def test_candidate(self):
        """Reset product ties and the saturating candidate sum"""
        self.assertEqual(model.candidate(0, 1, 128), 4)
        self.assertEqual(model.candidate(0, -1, 128), 0)
        self.assertEqual(model.candidate(0, -3, 128), -4)
        self.assertEqual(model.candidate(127, 127, 255), 127)
        self.assertEqual(model.candidate(-128, -128, 255), -127)
        self.assertEqual(model.candidate(-128, -128, 0), -127)
        self.assertEqual(model.candidate(100, 100, 255), 127)


class Step(unittest.TestCase):

    def test_upper_saturation(self):
        """x = h = 127, all weights +1, bias 127, shift 0: every narrowing saturates high"""
        config = row_config(z=(1, 1, 127, 0), r=(1, 1, 127, 0), n=(1, 1, 127, 0))
        state = model.gru_step(config, [127] * 8, [127] * 16)
        self.assertEqual(list(state), [127] * 16)

    def test_lower_saturation(self):
        """x = h = -128, all weights +1, bias -128: z = r = 1, n = -127, h' = -127"""
        config = row_config(z=(1, 1, -128, 0), r=(1, 1, -128, 0), n=(1, 1, -128, 0))
        state = model.gru_step(config, [-128] * 8, [-128] * 16)
        self.assertEqual(list(state), [-127] * 16)

    def test_review_case_through_step(self):
        """h = 127 with z = 255 and n = T(-128) = -127 gives h' = 126 in every unit"""
        config = row_config(z=(0, 1, 0, 0), r=(0, 0, 0, 0), n=(-1, 0, -128, 0))
        state = model.gru_step(config, [127] * 8, [127] * 16)
        self.assertEqual(list(state), [126] * 16)

    def test_sat12_visible_through_shift(self):
        """Shift 11 shows sat12: 2047 >> 11 = 0 and -2048 >> 11 = -1"""
        # Clamp 3191 to 2047 in z and 2048 to 2047 in v, giving z = 128, n = 0, h' = -64
        config = row_config(z=(1, -1, 127, 11), r=(0, 0, 127, 0), n=(0, -1, 0, 11))
        state = model.gru_step(config, [127] * 8, [-128] * 16)
        self.assertEqual(list(state), [-64] * 16)

        # Clamp -3200 to -2048 in z, giving q = -1, z = 124, h' = -62
        config = row_config(z=(1, 1, -128, 11), r=(0, 0, 0, 0), n=(0, 0, 0, 0))
        state = model.gru_step(config, [-128] * 8, [-128] * 16)
        self.assertEqual(list(state), [-62] * 16)

    def test_sat8_after_shift(self):
        """sat8 after shift 3 clamps 1143 >> 3 = 142 to 127, and shift 15 floors -1016 to -1"""
        config = row_config(z=(0, 0, -128, 0), r=(0, 0, 127, 0), n=(1, 0, 127, 3))
        state = model.gru_step(config, [127] * 8, [0] * 16)
        self.assertEqual(list(state), [127] * 16)
        config = row_config(z=(0, 0, -128, 0), r=(0, 0, 127, 0), n=(1, 0, 127, 15))
        state = model.gru_step(config, [127] * 8, [0] * 16)
        self.assertEqual(list(state), [0] * 16)
        config = row_config(z=(0, 0, -128, 0), r=(0, 0, 127, 0), n=(-1, 0, 0, 15))
        state = model.gru_step(config, [127] * 8, [0] * 16)
        self.assertEqual(list(state), [-4] * 16)

    def test_units_use_their_rows(self):
        """Row 3u + g belongs to unit u: only unit 5 sees its own n row"""
        config = row_config(z=(0, 0, -128, 0))
        config["gate_w"][3 * 5 + model.GATE_N, 2] = 1
        state = model.gru_step(config, [0, 0, 16, 0, 0, 0, 0, 0], [0] * 16)
        expected = [0] * 16
        expected[5] = 64
        self.assertEqual(list(state), expected)

    def test_against_scalar_reference(self):
        """Random configurations and inputs match a plain-integer step"""
        rng = np.random.default_rng(7)
        for trial in range(200):
            config = model.decode_config(rng.integers(0, 256, model.RING_BYTES))
            x = rng.integers(-128, 128, 8)
            h = rng.integers(-128, 128, 16)
            self.assertEqual(list(model.gru_step(config, x, h)), scalar_step(config, x, h), trial)


class Head(unittest.TestCase):

    def test_relu_and_scores(self):
        """ReLU of +-100 >> 2 then three score rows with their own shifts"""
        config = row_config()
        config["relu_b"][0::2] = 100
        config["relu_b"][1::2] = -100
        config["relu_s"][:] = 2
        config["score_v"][0] = 1
        config["score_v"][1] = -1
        config["score_v"][2] = 1
        config["score_b"][:] = [0, 0, -128]
        config["score_s"][:] = [0, 1, 3]
        self.assertEqual(model.head(config, [0] * 16), (127, -100, 9))

    def test_saturation(self):
        """Head sums saturate at 12 bits at both ends"""
        config = row_config()
        config["relu_u"][:] = 1
        config["relu_b"][:] = 127
        config["score_v"][0] = 1
        config["score_v"][1] = -1
        config["score_v"][2] = -1
        config["score_b"][:] = [127, -128, -128]
        config["score_s"][:] = [4, 4, 15]
        self.assertEqual(model.head(config, [127] * 16), (127, -128, -1))


class Words(unittest.TestCase):

    def test_track_word(self):
        """Track word fields at their bit positions"""
        word = model.track_word([1, -1, 16, -128, 127, 0, 0, 0], 5, 11, 1)
        self.assertEqual(word, 0xDD0000007F8010FF01)
        self.assertEqual(model.unpack_track_word(word), ([1, -1, 16, -128, 127, 0, 0, 0], 5, 11, 1))

    def test_score_word(self):
        """Score word of jet 0 with 12 tracks and of jet 7 with none"""
        self.assertEqual(model.score_word((127, -128, -1), 0, 12), 0xC8FF807F)
        self.assertEqual(model.score_word((5, -6, 7), 7, 0), 0x0707FA05)
        self.assertEqual(model.unpack_score_word(0xC8FF807F), ((127, -128, -1), 0, 1, 12))


class ConfigurationRing(unittest.TestCase):

    def test_positions(self):
        """Single fields land at their byte and bits"""
        config = row_config()
        config["gate_w"][17, 5] = -1
        config["gate_u"][47, 15] = 1
        config["relu_u"][15, 0] = -1
        config["score_v"][2, 15] = 1
        config["gate_b"][0] = -1
        config["relu_b"][15] = -128
        config["score_b"][2] = 127
        config["gate_s"][0] = 15
        config["gate_s"][1] = 1
        config["relu_s"][0] = 5
        config["score_s"][2] = 9
        ring = model.encode_config(config)
        expected = [0] * 465
        expected[103] = 0x0C
        expected[287] = 0x40
        expected[348] = 0x03
        expected[363] = 0x40
        expected[364] = 0xFF
        expected[427] = 0x80
        expected[430] = 0x7F
        expected[431] = 0x1F
        expected[455] = 0x05
        expected[464] = 0x09
        self.assertEqual(ring, expected)

    def test_decode_codes(self):
        """Byte 0b11100100 at U0..U3 of row 17 decodes to 0, +1, 0, -1"""
        ring = [0] * 465
        ring[6 * 17 + 2] = 0b11100100
        ring[0] = 0b10101010
        ring[381] = 0x80
        ring[439] = 0xA0
        config = model.decode_config(ring)
        self.assertEqual(list(config["gate_u"][17][:4]), [0, 1, 0, -1])
        self.assertEqual(list(config["gate_w"][0]), [0] * 8)
        self.assertEqual(int(config["gate_b"][17]), -128)
        self.assertEqual(int(config["gate_s"][17]), 10)
        self.assertEqual(int(config["gate_s"][16]), 0)

    def test_round_trip(self):
        """Configuration to bytes and back, and bytes without code 10 to configuration and back"""
        rng = np.random.default_rng(3)
        config = {key: rng.integers(-1, 2, shape) for key, shape in model.CONFIG_SHAPES.items()}
        for key in ("gate_b", "relu_b", "score_b"):
            config[key] = rng.integers(-128, 128, model.CONFIG_SHAPES[key])
        for key in ("gate_s", "relu_s", "score_s"):
            config[key] = rng.integers(0, 16, model.CONFIG_SHAPES[key])
        decoded = model.decode_config(model.encode_config(config))
        for key in model.CONFIG_SHAPES:
            self.assertTrue(np.array_equal(decoded[key], config[key]), key)

        ring = list(rng.integers(0, 256, 465))
        for index in range(364):
            byte = ring[index]
            for pair in range(4):
                if (byte >> (2 * pair)) & 3 == 2:
                    byte &= ~(3 << (2 * pair))
            ring[index] = byte
        ring[464] &= 0x0F
        self.assertEqual(model.encode_config(model.decode_config(ring)), [int(byte) for byte in ring])

    def test_loading_order(self):
        """Byte 464 is sent first and ends at position 464 after 465 shifts"""
        ring = [(7 * index + 1) & 0xFF for index in range(465)]
        order = model.ring_send_order(ring)
        self.assertEqual(order[0], ring[464])
        self.assertEqual(order[-1], ring[0])
        loaded, outputs = model.ring_shift([0] * 465, order)
        self.assertEqual(loaded, ring)
        self.assertEqual(outputs, [0] * 465)
        emptied, outputs = model.ring_shift(loaded, [0] * 3)
        self.assertEqual(outputs, [ring[464], ring[463], ring[462]])
        self.assertEqual(emptied[:4], [0, 0, 0, ring[0]])


class Event(unittest.TestCase):

    def test_null_steps_and_counts(self):
        """Null steps carry the state, empty jets score the zero state, counts per jet"""
        features = [16, 0, 0, 0, 0, 0, 0, 0]
        negative = [-16, 0, 0, 0, 0, 0, 0, 0]
        slots = {(0, 0): features, (1, 0): features, (1, 2): negative, (2, 1): features, (4, 11): features}
        for rank in range(12):
            slots[(5, rank)] = features
        words = model.event_scores(trace_config(), slots)
        # h0 = 64 gives scores (64, -64, 3); h0 = -63 gives (0, 0, 3)
        expected = [0x1803C040, 0x21030000, 0x1203C040, 0x03030000,
                    0x1403C040, 0xC503C040, 0x06030000, 0x07030000]
        self.assertEqual(words, expected)

    def test_empty_event(self):
        """An event with no tracks still gives eight words"""
        config = row_config()
        config["score_b"][:] = [5, -6, 7]
        words = model.event_scores(config, {})
        self.assertEqual(words, [0x0807FA05] + [0x0007FA05 | (jet << 24) for jet in range(1, 8)])


TRACK = [16, 0, 0, 0, 0, 0, 0, 0]
RESET = [(0, 40)]
HIT = 0x0003C040
EMPTY = 0x00030000


def first(cycle, jet=0, rank=0, features=TRACK):
    return (cycle, model.track_word(features, jet, rank, 1))


def track(cycle, jet, rank, features=TRACK):
    return (cycle, model.track_word(features, jet, rank, 0))


def expected_words(counts):
    """Score words of the trace configuration when every track is TRACK."""
    words = []
    for jet, count in enumerate(counts):
        word = (HIT if count else EMPTY) | (jet << 24) | (count << 28)
        words.append(word | (1 << 27) if jet == 0 else word)
    return words


class Framing(unittest.TestCase):

    def run_framing(self, words, **options):
        options.setdefault("resets", RESET)
        return model.Framing(words, trace_config(), **options)

    def test_single_event(self):
        """Window of 200 cycles, scores at c + 196 + 2j"""
        framing = self.run_framing([first(100), track(101, 2, 1), track(299, 3, 4)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(100, 300)])
        self.assertEqual(framing.events[0]["counts"], [1, 0, 1, 1, 0, 0, 0, 0])
        cycles = [496 + 2 * jet for jet in range(8)]
        self.assertEqual(framing.scores, list(zip(cycles, expected_words([1, 0, 1, 1, 0, 0, 0, 0]))))
        self.assertEqual(framing.errors, [])
        self.assertEqual(framing.error_bits(framing.end), 0)

    def test_back_to_back(self):
        """A first-of-event word at s + 200 closes and opens in the same cycle"""
        framing = self.run_framing([first(100), first(300, 1), track(301, 1, 1)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(100, 300), (300, 500)])
        self.assertEqual(framing.events[1]["counts"], [0, 2, 0, 0, 0, 0, 0, 0])
        self.assertEqual(framing.errors, [])

    def test_early_close(self):
        """A first-of-event word at s + EP - 2P = s + 196 closes the window early"""
        framing = self.run_framing([first(100), first(296)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(100, 296), (296, 496)])
        self.assertEqual([cycle for cycle, word in framing.events[0]["scores"]], [492 + 2 * jet for jet in range(8)])
        self.assertEqual(framing.errors, [])

    def test_error_1(self):
        """A first-of-event word at s + 195 is error 1 and the rest of its event is discarded"""
        framing = self.run_framing([first(100), first(295, 1), track(297, 3, 0), track(310, 3, 1),
                                    first(400, 2), track(401, 2, 1)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(100, 300), (400, 600)])
        self.assertEqual(framing.events[0]["counts"], [1, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(framing.events[1]["counts"], [0, 0, 2, 0, 0, 0, 0, 0])
        self.assertEqual(framing.errors, [(295, 1)])
        self.assertEqual(framing.error_bits(294), 0)
        self.assertEqual(framing.error_bits(295), 2)

    def test_discard_after_reset(self):
        """Words after reset are dropped silently until a first-of-event word"""
        framing = self.run_framing([track(42, 0, 0), track(45, 1, 0)])
        self.assertEqual(framing.events, [])
        self.assertEqual(framing.errors, [])

        # Take words once the reset inside releases, two cycles after the pin
        framing = self.run_framing([first(41)])
        self.assertEqual(framing.events, [])
        framing = self.run_framing([first(42)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(42, 242)])

    def test_guard_expired_after_reset(self):
        """A core reset leaves the guard expired, so a ring load during reset does not block the next event"""
        framing = self.run_framing([first(102)], resets=[(0, 40), (50, 100)], ring_flag=[(60, 80)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(102, 302)])
        self.assertEqual(framing.errors, [])

        # Block the event while the flag is high after reset
        framing = self.run_framing([first(102)], resets=[(0, 40), (50, 100)], ring_flag=[(60, 103)])
        self.assertEqual(framing.events, [])
        self.assertEqual(framing.errors, [(102, 2)])

    def test_reset_mid_window(self):
        """A reset drops the open window, then words are discarded without error"""
        framing = self.run_framing([first(100), track(120, 1, 1), track(195, 1, 2), first(260), track(261, 3, 3)],
                                   resets=[(0, 40), (150, 190)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(260, 460)])
        self.assertEqual(framing.events[0]["counts"], [1, 0, 0, 1, 0, 0, 0, 0])
        self.assertEqual(framing.errors, [])

    def test_reset_stops_scores(self):
        """A reset inside from cycle 507 keeps the words up to 506 and clears the error bits"""
        framing = self.run_framing([first(100), track(350, 0, 1)], resets=[(0, 40), (505, 545)])
        self.assertEqual(framing.events[0]["reset"], 507)
        self.assertEqual([cycle for cycle, word in framing.scores], [496, 498, 500, 502, 504, 506])
        self.assertEqual(framing.errors, [(350, 0)])
        self.assertEqual(framing.error_bits(506), 1)
        self.assertEqual(framing.error_bits(507), 0)

    def test_rank_above_11(self):
        """A window word with rank 12 is dropped with error 0"""
        framing = self.run_framing([first(100), track(101, 1, 12), track(102, 1, 11)])
        self.assertEqual(framing.events[0]["counts"], [1, 1, 0, 0, 0, 0, 0, 0])
        self.assertEqual(framing.errors, [(101, 0)])

    def test_first_word_rank_above_11(self):
        """A first-of-event word with rank 15 opens the window, its track is dropped with error 0"""
        framing = self.run_framing([first(100, 0, 15), track(101, 0, 0)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(100, 300)])
        self.assertEqual(framing.events[0]["counts"], [1, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(framing.errors, [(100, 0)])

    def test_outside_window(self):
        """A word in the close cycle of a timed-out window is outside it"""
        framing = self.run_framing([first(100), track(299, 1, 0), track(300, 2, 0)])
        self.assertEqual(framing.events[0]["counts"], [1, 1, 0, 0, 0, 0, 0, 0])
        self.assertEqual(framing.errors, [(300, 0)])

    def test_overwrite(self):
        """A later word for the same slot replaces the earlier one"""
        framing = self.run_framing([first(100), track(101, 0, 0, [-16, 0, 0, 0, 0, 0, 0, 0])])
        self.assertEqual(framing.events[0]["counts"], [1, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(framing.scores[0], (496, 0x18030000))

    def test_error_2_ring_flag(self):
        """A first-of-event word while the flag is high is dropped, and the guard holds 32 cycles"""
        flag = [(1000, 1100)]
        framing = self.run_framing([first(1050), track(1051, 0, 1)], ring_flag=flag)
        self.assertEqual(framing.events, [])
        self.assertEqual(framing.errors, [(1050, 2)])

        framing = self.run_framing([first(1131)], ring_flag=flag)
        self.assertEqual(framing.events, [])
        self.assertEqual(framing.errors, [(1131, 2)])

        framing = self.run_framing([first(1132)], ring_flag=flag)
        self.assertEqual([event["open"] for event in framing.events], [1132])
        self.assertEqual(framing.errors, [])

    def test_error_2_early_close(self):
        """A dropped first-of-event word at s + 196 still closes the window"""
        framing = self.run_framing([first(800), first(996, 1)], ring_flag=[(990, 1000)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(800, 996)])
        self.assertTrue(framing.events[0]["undefined"])
        self.assertEqual(framing.scores, [(1192 + 2 * jet, None) for jet in range(8)])
        self.assertEqual(framing.errors, [(990, 2)])

    def test_error_2_in_flight(self):
        """The flag makes an event undefined from its first word to S_7 + 16"""
        framing = self.run_framing([first(100)], ring_flag=[(526, 527)])
        self.assertTrue(framing.events[0]["undefined"])
        self.assertEqual(framing.scores, [(496 + 2 * jet, None) for jet in range(8)])
        self.assertEqual(framing.errors, [(526, 2)])

        framing = self.run_framing([first(100)], ring_flag=[(527, 528)])
        self.assertFalse(framing.events[0]["undefined"])
        self.assertEqual(framing.errors, [])

        framing = self.run_framing([first(100)], ring_flag=[(101, 102)])
        self.assertTrue(framing.events[0]["undefined"])
        self.assertEqual(framing.errors, [(101, 2)])

    def test_configuration_change(self):
        """An event takes the configuration in effect at its first word"""
        changed = trace_config()
        changed["score_b"][2] = -3
        framing = model.Framing([first(100), first(2000)], [(0, trace_config()), (1500, changed)], resets=RESET)
        self.assertEqual(framing.events[0]["scores"][1], (498, 0x01030000))
        self.assertEqual(framing.events[1]["scores"][1], (2398, 0x01FD0000))


class FramingFourPhases(unittest.TestCase):

    def run_framing(self, words, **options):
        return model.Framing(words, trace_config(), resets=RESET, phases=4, **options)

    def test_constants(self):
        """EP = 400 and D = 375 at P = 4"""
        self.assertEqual(model.event_period(4), 400)
        self.assertEqual(model.score_delay(4), 375)
        self.assertEqual(model.score_delay(2), 196)

    def test_early_close_and_error_1(self):
        """At P = 4 the early close starts at s + 392 and scores follow at c + 375 + 4j"""
        framing = self.run_framing([first(100), first(492)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(100, 492), (492, 892)])
        self.assertEqual([cycle for cycle, word in framing.events[0]["scores"]], [867 + 4 * jet for jet in range(8)])
        framing = self.run_framing([first(100), first(491)])
        self.assertEqual(framing.errors, [(491, 1)])
        self.assertEqual([(event["open"], event["close"]) for event in framing.events], [(100, 500)])

    def test_in_flight_end(self):
        """At P = 4 the event stays in flight to S_7 + 16 = c + 375 + 28 + 16"""
        framing = self.run_framing([first(100)], ring_flag=[(919, 920)])
        self.assertTrue(framing.events[0]["undefined"])
        framing = self.run_framing([first(100)], ring_flag=[(920, 921)])
        self.assertFalse(framing.events[0]["undefined"])

    def test_word_after_reset_pin(self):
        """Core reset sampled low from cycle a = 100: a word in a + 1 is dropped without an error,
        a word in a is still classified (Sora-BTAG interface, Resets at the ports)"""
        def framing(words):
            return model.Framing(words, trace_config(), resets=[(100, 148)], phases=4,
                                 guard_init=model.GUARD_COUNT)
        for word in (track(101, 1, 14), first(101, 1, 0)):
            result = framing([first(0), word])
            self.assertEqual(result.errors, [])
            self.assertEqual([result.error_bits(cycle) for cycle in range(99, 104)], [0] * 5)
            self.assertEqual([(event["open"], event["close"]) for event in result.events], [])
        result = framing([first(0), track(100, 1, 14)])
        self.assertEqual(result.errors, [(100, 0)])
        self.assertEqual([result.error_bits(cycle) for cycle in range(99, 104)], [0, 1, 1, 0, 0])
        result = framing([first(0), first(100, 1, 0)])
        self.assertEqual(result.errors, [(100, 1)])


if __name__ == "__main__":
    unittest.main(verbosity=2)
